// Lane install beat buffer

module ct_lane_install
  import ct_pkg::*;
  import ct_lane_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      scan_en,

  input  logic                      install_valid,
  input  logic                      install_last,
  input  logic [BEAT_BITS-1:0]      install_data,
  output logic                      install_credit,
  input  logic                      sweep_done,

  input  logic                      pop,
  output logic                      head_valid,
  output logic [1:0]                head_opcode,
  output logic [SET_BITS-1:0]       head_set,
  output logic                      head_way,
  output logic [CODEWORD_BITS-1:0]  head_payload
);

  localparam int SLOT_BITS   = (INSTALL_SLOTS > 1) ? $clog2(INSTALL_SLOTS) : 1;
  localparam int CREDIT_BITS = $clog2(INSTALL_CREDITS + 2);
  localparam int HALF_BITS   = CODEWORD_BITS / 2;

  // First beat: opcode, set, way and the low half of the payload
  typedef struct packed {
    logic [1:0]           opcode;
    logic [SET_BITS-1:0]  set;
    logic                 way;
    logic [HALF_BITS-1:0] payload;
  } first_beat_t;

  logic                   beat_clk;
  logic                   beat_valid;
  logic                   beat_last;
  logic [BEAT_BITS-1:0]   beat_data;
  first_beat_t            beat_first;

  first_beat_t            first_halves [INSTALL_SLOTS];
  logic [HALF_BITS-1:0]   second_halves [INSTALL_SLOTS];
  logic [INSTALL_SLOTS-1:0] slot_valid;
  logic [SLOT_BITS-1:0]   write_slot;
  logic [SLOT_BITS-1:0]   head_slot;
  first_beat_t            head_first;
  logic                   head_present;
  logic                   head_ignored;
  logic                   release_slot;

  logic [CREDIT_BITS-1:0] credits_owed;
  logic [CREDIT_BITS-1:0] credits_pending;

  // Register the beat at the port
  ct_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (install_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= install_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
      beat_last  <= 1'b0;
    end else begin
      beat_valid <= install_valid;
      beat_last  <= install_last;
    end
  end

  assign beat_first.opcode  = beat_data[I_OPCODE +: 2];
  assign beat_first.set     = beat_data[I_SET +: SET_BITS];
  assign beat_first.way     = beat_data[I_WAY];
  assign beat_first.payload = beat_data[BEAT_BITS-1:I_PAYLOAD];

  // Fill a slot with the two beats of one message
  for (genvar s = 0; s < INSTALL_SLOTS; s++) begin : g_slot
    logic        first_clk;
    logic        second_clk;
    first_beat_t first_half;
    logic [HALF_BITS-1:0] second_half;

    ct_clock_gate u_first_gate (
      .clk         (clk),
      .enable      ((beat_valid & ~beat_last & (write_slot == SLOT_BITS'(s))) | reset),
      .test_enable (scan_en),
      .gated_clk   (first_clk)
    );

    ct_clock_gate u_second_gate (
      .clk         (clk),
      .enable      ((beat_valid & beat_last & (write_slot == SLOT_BITS'(s))) | reset),
      .test_enable (scan_en),
      .gated_clk   (second_clk)
    );

    always_ff @(posedge first_clk) begin
      first_half <= beat_first;
    end

    always_ff @(posedge second_clk) begin
      second_half <= beat_data[HALF_BITS-1:0];
    end

    assign first_halves[s]  = first_half;
    assign second_halves[s] = second_half;
  end

  // Offer the head message, dropping opcode 3 at once
  assign head_present = slot_valid[head_slot];
  assign head_first   = first_halves[head_slot];
  assign head_ignored = head_present & (head_first.opcode == 2'd3);
  assign release_slot = (pop & head_valid) | head_ignored;

  assign head_valid   = head_present & ~head_ignored;
  assign head_opcode  = head_first.opcode;
  assign head_set     = head_first.set;
  assign head_way     = head_first.way;
  assign head_payload = {second_halves[head_slot], head_first.payload};

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid <= '0;
      write_slot <= '0;
      head_slot  <= '0;
    end else begin
      for (int s = 0; s < INSTALL_SLOTS; s++) begin
        if (beat_valid && beat_last && write_slot == SLOT_BITS'(s)) begin
          slot_valid[s] <= 1'b1;
        end else if (release_slot && head_slot == SLOT_BITS'(s)) begin
          slot_valid[s] <= 1'b0;
        end
      end
      if (beat_valid && beat_last) begin
        write_slot <= (write_slot == SLOT_BITS'(INSTALL_SLOTS - 1)) ? '0 : write_slot + 1'b1;
      end
      if (release_slot) begin
        head_slot <= (head_slot == SLOT_BITS'(INSTALL_SLOTS - 1)) ? '0 : head_slot + 1'b1;
      end
    end
  end

  // Return both beat credits of a released message, and all of them after the sweep
  assign credits_pending = credits_owed
                         + (release_slot ? CREDIT_BITS'(2) : '0)
                         + (sweep_done ? CREDIT_BITS'(INSTALL_CREDITS) : '0);

  always_ff @(posedge clk) begin
    if (reset) begin
      credits_owed   <= '0;
      install_credit <= 1'b0;
    end else begin
      credits_owed   <= credits_pending - CREDIT_BITS'(credits_pending != '0);
      install_credit <= credits_pending != '0;
    end
  end

endmodule

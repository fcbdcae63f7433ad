// Install head and beat fan-out

module ct_install_fanout
  import ct_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    port_reset,
  input  logic                    scan_en,

  input  logic                    install_valid,
  output logic                    install_ready,
  input  logic [MESSAGE_BITS-1:0] install_data,

  input  logic [LANES-1:0]        lane_credit,
  output logic [LANES-1:0]        beat_valid,
  output logic                    beat_last,
  output logic [BEAT_BITS-1:0]    beat_data
);

  localparam int CREDIT_BITS = $clog2(INSTALL_CREDITS + 1);

  logic                          accept;
  logic                          ready;
  logic                          head_valid;
  logic [MESSAGE_BITS-1:0]       head_data;
  logic                          second_valid;
  logic [MESSAGE_BITS-1:0]       second_data;
  logic                          head_valid_next;
  logic                          second_valid_next;
  logic                          load_second;
  logic                          head_room;
  logic                          second_room;

  logic [2:0]                    head_lane;
  logic                          upper_beat;
  logic                          send;
  logic                          finish;
  logic                          beat_clk;

  logic [LANES-1:0]              credit_received;
  logic [LANES-1:0][CREDIT_BITS-1:0] credit_count;
  logic [LANES-1:0]              lane_sent;

  assign accept = install_valid & ready;

  // Close the port from the edge before the reset acts
  assign install_ready = ready & ~port_reset;

  // Keep a two-entry skid, head first
  assign load_second = accept & head_valid & (~finish | second_valid);

  assign head_valid_next   = (head_valid & ~finish) | second_valid | accept;
  assign second_valid_next = (second_valid & ~finish) | load_second;

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid    <= 1'b0;
      second_valid  <= 1'b0;
      ready         <= 1'b0;
    end else begin
      head_valid    <= head_valid_next;
      second_valid  <= second_valid_next;
      ready         <= ~second_valid_next;
    end
  end

  // Take the port's beat into a free entry on every cycle that could accept one, from
  // registered state alone. install_valid then reaches neither an enable nor a clock gate;
  // an entry written while it is low stays invalid. The ready flop is low exactly while
  // second_valid is high, so the second entry is free whenever the port is ready.
  assign head_room   = (finish | ~head_valid) & (second_valid | ready);
  assign second_room = ready & head_valid & ~finish;

  always_ff @(posedge clk) begin
    if (head_room) begin
      head_data <= second_valid ? second_data : install_data;
    end
  end

  always_ff @(posedge clk) begin
    if (second_room) begin
      second_data <= install_data;
    end
  end

  // Send the head in two beats, each on a credit of its lane
  assign head_lane = head_data[I_LANE +: 3];
  assign send      = head_valid & (credit_count[head_lane] != '0);
  assign finish    = send & upper_beat;

  always_ff @(posedge clk) begin
    if (reset) begin
      upper_beat <= 1'b0;
    end else if (send) begin
      upper_beat <= ~upper_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= '0;
    end else begin
      beat_valid <= lane_sent;
    end
  end

  ct_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (send | reset),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    if (send) begin
      beat_last <= upper_beat;
      beat_data <= upper_beat ? head_data[MESSAGE_BITS-1:BEAT_BITS] : head_data[BEAT_BITS-1:0];
    end
  end

  // Count install credits of each lane
  always_ff @(posedge clk) begin
    if (reset) begin
      credit_received <= '0;
    end else begin
      credit_received <= lane_credit;
    end
  end

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    assign lane_sent[i] = send && head_lane == 3'(i);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_count <= '0;
    end else begin
      for (int i = 0; i < LANES; i++) begin
        credit_count[i] <= credit_count[i] + CREDIT_BITS'(credit_received[i]) - CREDIT_BITS'(lane_sent[i]);
      end
    end
  end

endmodule

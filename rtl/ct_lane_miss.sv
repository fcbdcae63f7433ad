// Lane miss FIFO and beat link

module ct_lane_miss
  import ct_pkg::*;
  import ct_lane_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic [2:0]           lane_id,

  input  logic                 lookup,
  input  logic                 push,
  input  miss_t                push_message,

  output logic                 miss_valid,
  output logic                 miss_last,
  output logic [BEAT_BITS-1:0] miss_data,
  input  logic                 miss_credit,

  output logic                 released
);

  localparam int POINTER_BITS = $clog2(MISS_FIFO_DEPTH);
  localparam int COUNT_BITS   = $clog2(MISS_FIFO_DEPTH + 1);
  localparam int CREDIT_BITS  = $clog2(MISS_CREDITS + 1);

  miss_t                   entries [MISS_FIFO_DEPTH];
  miss_t                   head;
  logic [MESSAGE_BITS-1:0] message;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic                    send;
  logic                    second_beat;
  logic                    credit_received;
  logic [CREDIT_BITS-1:0]  credits;
  logic                    link_clk;

  // Register the returned credit at the port
  always_ff @(posedge clk) begin
    if (reset) begin
      credit_received <= 1'b0;
    end else begin
      credit_received <= miss_credit;
    end
  end

  // Store the messages in lookup order. Every lookup writes the free entry at the write
  // pointer, which its reserved room guarantees, and only a miss moves the pointer on.
  for (genvar e = 0; e < MISS_FIFO_DEPTH; e++) begin : g_entry
    logic  entry_clk;
    miss_t entry;

    ct_clock_gate u_gate (
      .clk         (clk),
      .enable      ((lookup & (write_pointer == POINTER_BITS'(e))) | reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= push_message;
    end

    assign entries[e] = entry;
  end

  // Lay out the head message
  assign head = entries[read_pointer];

  always_comb begin
    message                            = '0;
    message[M_TUPLE +: 104]            = head.tuple;
    message[M_SEQ +: 32]               = head.seq;
    message[M_FLAGS +: 8]              = head.flags;
    message[M_DIRECTION]               = head.direction;
    message[M_LANE +: 3]               = lane_id;
    message[M_SET +: SET_BITS]         = head.set;
  end

  // Send the low beat, then the high beat, one per credit. A credit is usable in the cycle
  // after it arrives, before the count takes it in.
  assign send     = (count != '0) & ((credits != '0) | credit_received);
  assign released = send & second_beat;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      second_beat   <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (released) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (send) begin
        second_beat <= ~second_beat;
      end
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(released);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= CREDIT_BITS'(MISS_CREDITS);
    end else begin
      credits <= credits - CREDIT_BITS'(send) + CREDIT_BITS'(credit_received);
    end
  end

  // Drive the link from flops
  always_ff @(posedge clk) begin
    if (reset) begin
      miss_valid <= 1'b0;
    end else begin
      miss_valid <= send;
    end
  end

  ct_clock_gate u_link_gate (
    .clk         (clk),
    .enable      (send | reset),
    .test_enable (scan_en),
    .gated_clk   (link_clk)
  );

  always_ff @(posedge link_clk) begin
    if (reset) begin
      miss_last <= 1'b0;
      miss_data <= '0;
    end else begin
      miss_last <= second_beat;
      miss_data <= second_beat ? message[MESSAGE_BITS-1:BEAT_BITS] : message[BEAT_BITS-1:0];
    end
  end

endmodule

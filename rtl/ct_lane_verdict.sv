// Lane verdict FIFO and link

module ct_lane_verdict
  import ct_pkg::*;
  import ct_lane_pkg::*;
(
  input  logic                             clk,
  input  logic                             reset,
  input  logic                             scan_en,

  input  logic                             push,
  input  logic [VERDICT_BITS+TAG_BITS-1:0] push_data,

  output logic                             vrd_valid,
  output logic [VERDICT_BITS+TAG_BITS-1:0] vrd_data,
  input  logic                             vrd_credit,

  output logic                             sent
);

  localparam int WIDTH        = VERDICT_BITS + TAG_BITS;
  localparam int POINTER_BITS = $clog2(VERDICT_FIFO_DEPTH);
  localparam int COUNT_BITS   = $clog2(VERDICT_FIFO_DEPTH + 1);
  localparam int CREDIT_BITS  = $clog2(VERDICT_CREDITS + 1);

  logic [WIDTH-1:0]        entries [VERDICT_FIFO_DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic                    empty;
  logic                    fifo_push;
  logic                    fifo_pop;
  logic [WIDTH-1:0]        send_data;
  logic                    credit_received;
  logic [CREDIT_BITS-1:0]  credits;
  logic                    link_clk;

  // Register the returned credit at the port
  always_ff @(posedge clk) begin
    if (reset) begin
      credit_received <= 1'b0;
    end else begin
      credit_received <= vrd_credit;
    end
  end

  // Send the oldest verdict while a credit is left, bypassing an empty FIFO. A credit is
  // usable in the cycle after it arrives, before the count takes it in.
  assign empty     = count == '0;
  assign sent      = ((credits != '0) | credit_received) & (~empty | push);
  assign send_data = empty ? push_data : entries[read_pointer];
  assign fifo_push = push & ~(empty & sent);
  assign fifo_pop  = ~empty & sent;

  for (genvar e = 0; e < VERDICT_FIFO_DEPTH; e++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry;

    ct_clock_gate u_gate (
      .clk         (clk),
      .enable      ((fifo_push & (write_pointer == POINTER_BITS'(e))) | reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= push_data;
    end

    assign entries[e] = entry;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (fifo_push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (fifo_pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + COUNT_BITS'(fifo_push) - COUNT_BITS'(fifo_pop);
    end
  end

  // Count the credits, starting with the top's whole skid
  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= CREDIT_BITS'(VERDICT_CREDITS);
    end else begin
      credits <= credits - CREDIT_BITS'(sent) + CREDIT_BITS'(credit_received);
    end
  end

  // Drive the link from flops
  always_ff @(posedge clk) begin
    if (reset) begin
      vrd_valid <= 1'b0;
    end else begin
      vrd_valid <= sent;
    end
  end

  ct_clock_gate u_link_gate (
    .clk         (clk),
    .enable      (sent | reset),
    .test_enable (scan_en),
    .gated_clk   (link_clk)
  );

  always_ff @(posedge link_clk) begin
    if (reset) begin
      vrd_data <= '0;
    end else begin
      vrd_data <= send_data;
    end
  end

endmodule

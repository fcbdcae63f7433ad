// Ring registers and event counters

module ct_ring_regs #(
  parameter int COUNTERS = 1
) (
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     scan_en,
  input  logic                     access_valid,
  input  logic                     access_write,
  input  logic [5:0]               access_address,
  input  logic [31:0]              access_write_data,
  output logic [31:0]              access_read_data,
  input  logic [COUNTERS-1:0][1:0] count_increments,
  output logic                     local_write,
  input  logic [31:0]              local_read_data
);

  localparam logic [5:0] COUNTER_BASE = 6'h10;

  logic [COUNTERS-1:0][15:0] counts_low;
  logic [COUNTERS-1:0][15:0] counts_high;
  logic [COUNTERS-1:0]       carries;
  logic [COUNTERS-1:0][31:0] counters;
  logic                      counter_write;

  assign local_write   = access_valid & access_write & ~access_address[5] & ~access_address[4];
  assign counter_write = access_valid & access_write;

  // Count events, clearing a counter on a write to it. The upper half takes the lower
  // half's carry one cycle later, because a 32-bit add does not fit the cycle.
  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic clear;
    logic counter_clk;

    assign clear = counter_write && (access_address == COUNTER_BASE + 6'(i));

    // Clock a counter only on an event, a pending carry, a clear or reset
    ct_clock_gate u_gate (
      .clk         (clk),
      .enable      ((count_increments[i] != '0) | carries[i] | clear | reset),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (reset) begin
        counts_low[i]  <= '0;
        counts_high[i] <= '0;
        carries[i]     <= 1'b0;
      end else if (clear) begin
        counts_low[i]  <= '0;
        counts_high[i] <= '0;
        carries[i]     <= 1'b0;
      end else begin
        {carries[i], counts_low[i]} <= 17'(counts_low[i]) + 17'(count_increments[i]);
        counts_high[i]              <= counts_high[i] + 16'(carries[i]);
      end
    end

    assign counters[i] = {counts_high[i] + 16'(carries[i]), counts_low[i]};
  end

  // Select the read data
  always_comb begin
    access_read_data = '0;
    if (access_address < COUNTER_BASE) begin
      access_read_data = local_read_data;
    end
    for (int i = 0; i < COUNTERS; i++) begin
      if (access_address == COUNTER_BASE + 6'(i)) begin
        access_read_data = counters[i];
      end
    end
  end

endmodule

// Lane in-flight table

module ct_lane_forward
  import ct_pkg::*;
  import ct_lane_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,

  input  logic [SET_BITS-1:0]    consumer_set,

  input  op_t                    check_op,
  input  logic                   check_writes,
  input  op_t                    update_op,
  input  logic                   update_writes,
  input  record_t                update_record,

  output logic [1:0]             near_match,
  output logic [1:0]             update_match,
  output logic [1:0]             written_match,
  output record_t                written_record
);

  logic                written_valid;
  logic                written_way;
  logic [SET_BITS-1:0] written_set;
  logic                written_clk;

  // Keep the record just written until a read can see it
  always_ff @(posedge clk) begin
    if (reset) begin
      written_valid <= 1'b0;
    end else begin
      written_valid <= update_op.valid & update_writes;
    end
  end

  always_ff @(posedge clk) begin
    written_way <= update_op.way;
    written_set <= update_op.set;
  end

  ct_clock_gate u_written_gate (
    .clk         (clk),
    .enable      (update_op.valid | reset),
    .test_enable (scan_en),
    .gated_clk   (written_clk)
  );

  always_ff @(posedge written_clk) begin
    written_record <= update_record;
  end

  // Match the consumer's set and each way against the writes in flight
  for (genvar w = 0; w < 2; w++) begin : g_way
    assign near_match[w]    = check_op.valid & check_writes
                            & (check_op.set == consumer_set) & (check_op.way == 1'(w));
    assign update_match[w]  = update_op.valid & update_writes
                            & (update_op.set == consumer_set) & (update_op.way == 1'(w));
    assign written_match[w] = written_valid
                            & (written_set == consumer_set) & (written_way == 1'(w));
  end

endmodule

// Two-flop synchronizer

module ct_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic first_stage;

  // Sample twice on the destination clock
  always_ff @(posedge clk) begin
    first_stage <= d;
    q           <= first_stage;
  end

endmodule

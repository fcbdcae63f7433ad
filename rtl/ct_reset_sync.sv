// Reset synchronizer

module ct_reset_sync (
  input  logic clk,
  input  logic raw_reset_n,
  output logic reset
);

  logic first_stage;
  logic second_stage;

  // Sample the raw reset twice
  always_ff @(posedge clk) begin
    first_stage  <= raw_reset_n;
    second_stage <= first_stage;
  end

  assign reset = ~second_stage;

endmodule

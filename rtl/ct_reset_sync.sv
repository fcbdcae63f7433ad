// Reset synchronizer

module ct_reset_sync (
  input  logic clk,
  input  logic raw_reset_n,
  output logic port_reset,
  output logic reset
);

  logic first_stage;
  logic second_stage;

  // Sample the raw reset twice
  always_ff @(posedge clk) begin
    first_stage  <= raw_reset_n;
    second_stage <= first_stage;
  end

  // Close the ports from the second stage, and reset the logic one edge later from a register of
  // its own. A port then refuses the transfer of the edge at which the logic behind it resets, and
  // its gate hangs on a net of a few loads instead of the reset tree.
  assign port_reset = ~second_stage;

  always_ff @(posedge clk) begin
    reset <= ~second_stage;
  end

endmodule

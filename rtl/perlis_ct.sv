// Perlis-CT top level

module perlis_ct
  import ct_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     ring_clk,
  input  logic                     ring_rst_n,

  input  logic                     desc0_valid,
  output logic                     desc0_ready,
  input  logic [DESC_BITS-1:0]     desc0_data,
  input  logic                     desc1_valid,
  output logic                     desc1_ready,
  input  logic [DESC_BITS-1:0]     desc1_data,

  output logic [1:0]               verdict_valid,
  input  logic                     verdict_ready,
  output logic [2*VERDICT_BITS-1:0] verdict_data,

  input  logic                     install_valid,
  output logic                     install_ready,
  input  logic [MESSAGE_BITS-1:0]  install_data,

  output logic                     miss_valid,
  input  logic                     miss_ready,
  output logic [MESSAGE_BITS-1:0]  miss_data,

  input  logic                     ring_in_valid,
  output logic                     ring_in_ready,
  input  logic [RING_BITS-1:0]     ring_in_data,
  output logic                     ring_out_valid,
  output logic [RING_BITS-1:0]     ring_out_data,

  input  logic                     scan_en,
  input  logic [SCAN_CHAINS-1:0]   scan_in,
  output logic [SCAN_CHAINS-1:0]   scan_out
);

endmodule

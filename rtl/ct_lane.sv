// Perlis-CT lane partition

module ct_lane
  import ct_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        ring_clk,
  input  logic                        ring_rst_n,
  input  logic [2:0]                  lane_id,

  input  logic [DESC_BITS+TAG_BITS-1:0] dsp0_data,
  input  logic [DESC_BITS+TAG_BITS-1:0] dsp1_data,
  input  logic                        dsp_take0,
  input  logic                        dsp_take1,
  output logic                        dsp_credit,

  output logic                        vrd_valid,
  output logic [VERDICT_BITS+TAG_BITS-1:0] vrd_data,
  input  logic                        vrd_credit,

  output logic                        miss_valid,
  output logic                        miss_last,
  output logic [BEAT_BITS-1:0]        miss_data,
  input  logic                        miss_credit,

  input  logic                        install_valid,
  input  logic                        install_last,
  input  logic [BEAT_BITS-1:0]        install_data,
  output logic                        install_credit,

  input  logic                        ring_in_valid,
  input  logic [RING_BITS-1:0]        ring_in_data,
  output logic                        ring_out_valid,
  output logic [RING_BITS-1:0]        ring_out_data,

  input  logic                        scan_en,
  input  logic [LANE_SCAN_CHAINS-1:0] scan_in,
  output logic [LANE_SCAN_CHAINS-1:0] scan_out
);

endmodule

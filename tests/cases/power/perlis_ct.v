module perlis_ct (clk,
    ring_clk,
    enable,
    data_in,
    data_out);
 input clk;
 input ring_clk;
 input enable;
 input [1:0] data_in;
 output data_out;

 wire clock_trunk_root_out;
 wire clk_gated;
 wire lane0_out;
 wire lane1_out;
 wire _001_;

 BUFx16f_ASAP7_75t_SL clock_trunk_root (.A(clk),
    .Y(clock_trunk_root_out));
 ct_lane u_lane0 (.clk(clock_trunk_root_out),
    .ring_clk(ring_clk),
    .enable(enable),
    .data_in(data_in),
    .data_out(lane0_out));
 ct_lane u_lane1 (.clk(clock_trunk_root_out),
    .ring_clk(ring_clk),
    .enable(enable),
    .data_in({lane0_out, data_in[0]}),
    .data_out(lane1_out));
 ICGx2_ASAP7_75t_R \u_gate.u_cell  (.CLK(clock_trunk_root_out),
    .ENA(enable),
    .SE(1'b0),
    .GCLK(clk_gated));
 SDFHx1_ASAP7_75t_R \verdict$_DFF_P_  (.CLK(clk_gated),
    .D(lane1_out),
    .QN(_001_),
    .SE(1'b0),
    .SI(1'b0));
 BUFx4_ASAP7_75t_R output_buffer (.A(_001_),
    .Y(data_out));
 FILLERxp5_ASAP7_75t_R FILLER_0_0 ();
endmodule

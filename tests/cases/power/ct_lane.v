module ct_lane (clk,
    ring_clk,
    enable,
    data_in,
    data_out);
 input clk;
 input ring_clk;
 input enable;
 input [1:0] data_in;
 output data_out;

 wire clk_root;
 wire clk_gated;
 wire clk_leaf;
 wire ring_leaf;
 wire _001_;
 wire _002_;
 wire _003_;
 wire \u_sram.read[0] ;

 BUFx4_ASAP7_75t_R clkbuf_0_clk (.A(clk),
    .Y(clk_root));
 ICGx1_ASAP7_75t_R \u_gate.u_cell  (.CLK(clk_root),
    .ENA(enable),
    .SE(1'b0),
    .GCLK(clk_gated));
 BUFx2_ASAP7_75t_R clkbuf_leaf_0 (.A(clk_gated),
    .Y(clk_leaf));
 BUFx2_ASAP7_75t_R \u_sram.u_macro_clock_buffer  (.A(clk_root),
    .Y(_003_));
 SDFHx1_ASAP7_75t_R \count[0]$_DFF_P_  (.CLK(clk_leaf),
    .D(data_in[0]),
    .QN(_001_),
    .SE(1'b0),
    .SI(1'b0));
 DFFHQNx1_ASAP7_75t_R \hold$_DFF_P_  (.CLK(clk_root),
    .D(_001_),
    .QN(_002_));
 INVx1_ASAP7_75t_R clkbuf_0_ring_clk (.A(ring_clk),
    .Y(ring_leaf));
 SDFHx1_ASAP7_75t_R \ring_flag$_DFF_P_  (.CLK(ring_leaf),
    .D(data_in[1]),
    .QN(),
    .SE(1'b0),
    .SI(1'b0));
 fakeram_256x64 \u_sram.u_macro  (.clk(_003_),
    .rd_out({\u_sram.read[0] ,
    _001_}),
    .ce_in(enable));
 NAND2xp5_ASAP7_75t_R _100_ (.A(_002_),
    .B(\u_sram.read[0] ),
    .Y(data_out));
 TAPCELL_ASAP7_75t_R TAP_0 ();
 DECAPx2_ASAP7_75t_R FILLER_0_1 ();
endmodule

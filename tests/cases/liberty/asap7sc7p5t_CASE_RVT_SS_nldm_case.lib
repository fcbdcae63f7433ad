/* Cells of the RVT flavour for the cell list tests */
library (case_rvt) {
  time_unit : "1ps";
  cell (NAND2x1_ASAP7_75t_R) {
    area : 0.087;
    pin (Y) { direction : output; function : "!(A * B)"; }
  }
  cell (NAND2xp5_ASAP7_75t_R) {
    area : 0.058;
    pin (Y) { direction : output; function : "!(A * B)"; }
  }
  cell (CKINVDCx5p33_ASAP7_75t_R) {
    area : 0.262;
    pin (Y) { direction : output; function : "!A"; }
  }
  cell (HB1xp67_ASAP7_75t_R) {
    area : 0.058;
    pin (Y) { direction : output; function : "A"; }
  }
  cell (FILLERxp5_ASAP7_75t_R) {
    area : 0.015;
  }
  cell (DFFHQNx1_ASAP7_75t_R) {
    area : 0.291;
    ff (IQN, IQNN) { clocked_on : "CLK"; next_state : "!D"; }
    pin (QN) { direction : output; function : "IQN"; }
  }
  cell (DFFHQx4_ASAP7_75t_R) {
    area : 0.350;
    ff (IQ, IQN) { clocked_on : "CLK"; next_state : "D"; }
    pin (Q) { direction : output; function : "IQ"; }
  }
  cell (ICGx1_ASAP7_75t_R) {
    area : 0.262;
    clock_gating_integrated_cell : latch_posedge_precontrol;
    pin (GCLK) { direction : output; }
  }
}

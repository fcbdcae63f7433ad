/* Cells of the SLVT flavour for the cell list tests */
library (case_slvt) {
  time_unit : "1ps";
  cell (BUFx4_ASAP7_75t_SL) {
    area : 0.102;
    pin (Y) { direction : output; function : "A"; }
  }
  cell (DFFHQNx1_ASAP7_75t_SL) {
    area : 0.291;
    ff (IQN, IQNN) { clocked_on : "CLK"; next_state : "!D"; }
    pin (QN) { direction : output; function : "IQN"; }
  }
  cell (DHLx1_ASAP7_75t_SL) {
    area : 0.204;
    latch (IQ, IQN) { enable : "CLK"; data_in : "D"; }
    pin (Q) { direction : output; function : "IQ"; }
  }
  cell (ICGx1_ASAP7_75t_SL) {
    area : 0.262;
    clock_gating_integrated_cell : latch_posedge_precontrol;
    pin (GCLK) { direction : output; }
  }
  cell (TIEHIx1_ASAP7_75t_SL) {
    area : 0.044;
    pin (H) { direction : output; function : "1"; }
  }
}

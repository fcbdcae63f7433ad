/* An RVT file cut short inside a cell */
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

/* Cells of the LVT flavour for the cell list tests */
library (case_lvt) {
  time_unit : "1ps";
  cell (AO333x1_ASAP7_75t_L) {
    area : 0.160;
    pin (Y) { direction : output; function : "(A1 * A2 * A3) + (B1 * B2 * B3) + (C1 * C2 * C3)"; }
  }
  cell (AO332x1_ASAP7_75t_L) {
    area : 0.146;
    pin (Y) { direction : output; function : "(A1 * A2 * A3) + (B1 * B2 * B3) + (C1 * C2)"; }
  }
  cell (OAI333xp33_ASAP7_75t_L) {
    area : 0.146;
    pin (Y) { direction : output; function : "!((A1 + A2 + A3) * (B1 + B2 + B3) * (C1 + C2 + C3))"; }
  }
  cell (SDFHx1_ASAP7_75t_L) {
    area : 0.379;
    ff (IQN, IQNN) { clocked_on : "CLK"; next_state : "!((SE * SI) + (!SE * D))"; }
    pin (QN) { direction : output; function : "IQN"; }
  }
}

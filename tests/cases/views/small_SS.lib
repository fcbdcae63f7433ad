library (small_SS) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  nom_temperature : 100.0;
  nom_voltage : 0.63;
  lu_table_template(constraint_2x2) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,40");
    index_2("0,40");
  }
  lu_table_template(delay_2x2) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,40");
    index_2("1,11");
  }
  cell ("small") {
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 2.0;
    }
    pin("a") {
      direction : input;
      capacitance : 1.0;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(constraint_2x2) {
          values("20.0,30.0",\
                 "18.0,28.0");
        }
        fall_constraint(constraint_2x2) {
          values("22.0,32.0",\
                 "20.0,30.0");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(constraint_2x2) {
          values("10.0,5.0",\
                 "12.0,7.0");
        }
        fall_constraint(constraint_2x2) {
          values("11.0,6.0",\
                 "13.0,8.0");
        }
      }
    }
    pin("y") {
      direction : output;
      capacitance : 1.0;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(delay_2x2) {
          values("290.0,310.0",\
                 "300.0,320.0");
        }
        cell_fall(delay_2x2) {
          values("280.0,300.0",\
                 "290.0,310.0");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(delay_2x2) {
          values("300.0,320.0",\
                 "310.0,330.0");
        }
        cell_fall(delay_2x2) {
          values("290.0,310.0",\
                 "300.0,320.0");
        }
      }
    }
  }
}

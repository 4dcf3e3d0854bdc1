library (views_case_slow) {
  delay_model : table_lookup;
  capacitive_load_unit (1,pF);
  time_unit : "1ns";
  lu_table_template(constraint) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,0.1");
    index_2("0,0.1");
  }
  lu_table_template(delay) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,0.1");
    index_2("0.004,0.05");
  }
  lu_table_template(insertion) {
    variable_1 : input_net_transition;
    index_1("0,0.1");
  }
  cell ("views_case") {
    pin("clk") {
      direction : input;
      clock : true;
      timing() {
        timing_type : min_clock_tree_path;
        cell_rise(insertion) {
          values("1.1,1.2");
        }
      }
      timing() {
        timing_type : max_clock_tree_path;
        cell_rise(insertion) {
          values("1.5,1.6");
        }
      }
    }
    pin("fft_valid") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(constraint) {
          values("-0.8,-0.7", "-0.75,-0.65");
        }
        fall_constraint(constraint) {
          values("-0.81,-0.71", "-0.76,-0.66");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(constraint) {
          values("0.4,0.38", "0.45,0.43");
        }
        fall_constraint(constraint) {
          values("0.41,0.39", "0.46,0.44");
        }
      }
    }
    pin("bmp_last") {
      direction : output;
      capacitance : 0.004;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(delay) {
          values("3.0,3.1", "3.05,3.15");
        }
        cell_fall(delay) {
          values("2.9,3.0", "2.95,3.05");
        }
      }
    }
  }
}

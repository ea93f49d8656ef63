library (txs_slow) {
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  lu_table_template(output_template) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,40");
    index_2("1,20");
  }
  lu_table_template(check_template) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,40");
    index_2("0,40");
  }
  cell ("txs") {
    pin("dec_valid") {
      direction : output;
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(output_template) {
          values("100,120", "110,130");
        }
        cell_fall(output_template) {
          values("100,120", "110,130");
        }
      }
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        cell_rise(output_template) {
          values("150,170", "160,180");
        }
        cell_fall(output_template) {
          values("150,170", "160,180");
        }
      }
    }
    pin("res_data[0]") {
      direction : input;
      timing() {
        related_pin : "clk_core";
        timing_type : setup_rising;
        rise_constraint(check_template) {
          values("10,12", "8,10");
        }
        fall_constraint(check_template) {
          values("11,13", "9,11");
        }
      }
    }
  }
}

/* Timing model of a small block in the form the top's model takes, for the model check */
library (block_ff) {
  /* Early times stand in the groups with an sdf_cond. */
  delay_model : table_lookup;
  capacitive_load_unit (1,fF);
  time_unit : "1ps";
  voltage_unit : "1V";
  lu_table_template(transition) {
    variable_1 : input_net_transition;
    index_1("0,40");
  }
  lu_table_template(check) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,40");
    index_2("0,40");
  }
  lu_table_template(delay) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,40");
    index_2("5,15");
  }
  cell (block) {
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 2.0;
      timing() {
        related_pin : "clk";
        timing_type : min_pulse_width;
        rise_constraint(transition) {
          values("40,42");
        }
        fall_constraint(transition) {
          values("40,42");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(transition) {
          values("100,110");
        }
        cell_fall(transition) {
          values("104,114");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(transition) {
          values("120,130");
        }
        cell_fall(transition) {
          values("124,134");
        }
      }
    }
    pin("rst") {
      direction : input;
      capacitance : 0.8;
    }
    bus("din") {
      bus_type : bus2;
      direction : input;
      pin("din[0]") {
        capacitance : 0.7;
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint(check) {
            values("20,24", "26,30");
          }
          fall_constraint(check) {
            values("22,26", "28,32");
          }
        }
        timing() {
          related_pin : "clk";
          timing_type : hold_rising;
          rise_constraint(check) {
            values("30,28", "33,31");
          }
          fall_constraint(check) {
            values("31,29", "34,32");
          }
        }
      }
    }
    pin("dout") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(delay) {
          values("200,210", "204,214");
        }
        cell_fall(delay) {
          values("196,206", "200,210");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(delay) {
          values("180,190", "184,194");
        }
        cell_fall(delay) {
          values("176,186", "180,190");
        }
      }
      timing() {
        related_pin : "rst";
        timing_sense : positive_unate;
        timing_type : combinational;
        cell_rise(delay) {
          values("170,180", "174,184");
        }
        cell_fall(delay) {
          values("168,178", "172,182");
        }
      }
      timing() {
        related_pin : "rst";
        timing_sense : positive_unate;
        timing_type : combinational;
        sdf_cond : "1'b1";
        cell_rise(delay) {
          values("150,160", "154,164");
        }
        cell_fall(delay) {
          values("148,158", "152,162");
        }
      }
    }
    pin("test_out") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(delay) {
          values("150,160", "154,164");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(delay) {
          values("140,150", "144,154");
        }
      }
    }
  }
}

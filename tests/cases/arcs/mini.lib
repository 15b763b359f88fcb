/* generated-by: hand, a view of the mini netlist for the arc check's cases */
library (mini) {
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  /* A remark that the check must pass by. */
  lu_table_template(template_1) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("5, 40");
    index_2("5, 40");
  }
  lu_table_template(template_2) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("5, 40");
    index_2("1, 10");
  }
  type (b_in) {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  type (b_out) {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  cell (mini) {
    pin("clk_a") {
      direction : input;
      capacitance : 1.0;
      clock : true;
    }
    pin("clk_b") {
      direction : input;
      capacitance : 1.0;
      clock : true;
    }
    pin("a_in") {
      direction : input;
      capacitance : 1.0;
      timing() {
        related_pin : "clk_a";
        timing_type : hold_rising;
        rise_constraint(template_1) {
          values("10, 12", \
                 "11, 13");
        }
        fall_constraint(template_1) {
          values("10, 12", \
                 "11, 13");
        }
      }
      timing() {
        related_pin : "clk_a";
        timing_type : setup_rising;
        rise_constraint(template_1) {
          values("10, 12", \
                 "11, 13");
        }
        fall_constraint(template_1) {
          values("10, 12", \
                 "11, 13");
        }
      }
    }
    pin("a_out") {
      direction : output;
      capacitance : 1.0;
      timing() {
        related_pin : "clk_a";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_2) {
          values("100, 120", \
                 "110, 130");
        }
        cell_fall(template_2) {
          values("100, 120", \
                 "110, 130");
        }
      }
      timing() {
        related_pin : "clk_a";
        timing_type : rising_edge;
        cell_rise(template_2) {
          values("100, 120", \
                 "110, 130");
        }
        cell_fall(template_2) {
          values("100, 120", \
                 "110, 130");
        }
      }
    }
    pin("test") {
      direction : input;
      capacitance : 1.0;
      timing() {
        related_pin : "clk_a";
        timing_type : hold_rising;
        rise_constraint(template_1) {
          values("10, 12", \
                 "11, 13");
        }
        fall_constraint(template_1) {
          values("10, 12", \
                 "11, 13");
        }
      }
      timing() {
        related_pin : "clk_a";
        timing_type : setup_rising;
        rise_constraint(template_1) {
          values("10, 12", \
                 "11, 13");
        }
        fall_constraint(template_1) {
          values("10, 12", \
                 "11, 13");
        }
      }
      timing() {
        related_pin : "clk_b";
        timing_type : hold_rising;
        rise_constraint(template_1) {
          values("10, 12", \
                 "11, 13");
        }
        fall_constraint(template_1) {
          values("10, 12", \
                 "11, 13");
        }
      }
      timing() {
        related_pin : "clk_b";
        timing_type : setup_rising;
        rise_constraint(template_1) {
          values("10, 12", \
                 "11, 13");
        }
        fall_constraint(template_1) {
          values("10, 12", \
                 "11, 13");
        }
      }
    }
    pin("tied") {
      direction : output;
      capacitance : 1.0;
    }
    bus("b_in") {
      bus_type : b_in;
      direction : input;
      pin("b_in[1]") {
        direction : input;
        capacitance : 1.0;
        timing() {
          related_pin : "clk_b";
          timing_type : hold_rising;
          rise_constraint(template_1) {
            values("10, 12", \
                   "11, 13");
          }
          fall_constraint(template_1) {
            values("10, 12", \
                   "11, 13");
          }
        }
        timing() {
          related_pin : "clk_b";
          timing_type : setup_rising;
          rise_constraint(template_1) {
            values("10, 12", \
                   "11, 13");
          }
          fall_constraint(template_1) {
            values("10, 12", \
                   "11, 13");
          }
        }
      }
      pin("b_in[0]") {
        direction : input;
        capacitance : 1.0;
        timing() {
          related_pin : "clk_b";
          timing_type : hold_rising;
          rise_constraint(template_1) {
            values("10, 12", \
                   "11, 13");
          }
          fall_constraint(template_1) {
            values("10, 12", \
                   "11, 13");
          }
        }
        timing() {
          related_pin : "clk_b";
          timing_type : setup_rising;
          rise_constraint(template_1) {
            values("10, 12", \
                   "11, 13");
          }
          fall_constraint(template_1) {
            values("10, 12", \
                   "11, 13");
          }
        }
      }
    }
    bus("b_out") {
      bus_type : b_out;
      direction : output;
      pin("b_out[1]") {
        direction : output;
        capacitance : 1.0;
        timing() {
          related_pin : "clk_b";
          timing_type : rising_edge;
          sdf_cond : "1'b1";
          cell_rise(template_2) {
            values("100, 120", \
                   "110, 130");
          }
          cell_fall(template_2) {
            values("100, 120", \
                   "110, 130");
          }
        }
        timing() {
          related_pin : "clk_b";
          timing_type : rising_edge;
          cell_rise(template_2) {
            values("100, 120", \
                   "110, 130");
          }
          cell_fall(template_2) {
            values("100, 120", \
                   "110, 130");
          }
        }
      }
      pin("b_out[0]") {
        direction : output;
        capacitance : 1.0;
        timing() {
          related_pin : "clk_b";
          timing_type : rising_edge;
          sdf_cond : "1'b1";
          cell_rise(template_2) {
            values("100, 120", \
                   "110, 130");
          }
          cell_fall(template_2) {
            values("100, 120", \
                   "110, 130");
          }
        }
        timing() {
          related_pin : "clk_b";
          timing_type : rising_edge;
          cell_rise(template_2) {
            values("100, 120", \
                   "110, 130");
          }
          cell_fall(template_2) {
            values("100, 120", \
                   "110, 130");
          }
        }
      }
    }
  }
}

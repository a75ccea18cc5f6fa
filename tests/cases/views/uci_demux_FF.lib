/* ----------------------------------------------------------------------------
   uci_demux_FF.lib : fast corner of the check's good case
   ---------------------------------------------------------------------------- */
library (uci_demux_FF) {
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  lu_table_template(check_template) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,40");
    index_2("0,40");
  }
  lu_table_template(delay_template) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,40");
    index_2("0.5,10.5");
  }
  cell ("uci_demux") {
    pin("clk_dmp") {
      direction : input;
      clock : true;
    }
    pin("dmp_valid") {
      direction : input;
      timing() {
        related_pin : "clk_dmp";
        timing_type : setup_rising;
        rise_constraint(check_template) {
 values("40.0,44.0",\
 "36.0,40.0");
        }
        fall_constraint(check_template) {
 values("52.0,56.0",\
 "48.0,52.0");
        }
      }
      timing() {
        related_pin : "clk_dmp";
        timing_type : hold_rising;
        rise_constraint(check_template) {
 values("20.0,16.0",\
 "24.0,20.0");
        }
        fall_constraint(check_template) {
 values("18.0,14.0",\
 "22.0,18.0");
        }
      }
    }
    pin("dmp_ready") {
      direction : output;
      capacitance : 0.5;
      timing() {
        related_pin : "clk_dmp";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(delay_template) {
 values("380.0,400.0",\
 "390.0,410.0");
        }
        cell_fall(delay_template) {
 values("370.0,390.0",\
 "380.0,400.0");
        }
      }
      timing() {
        related_pin : "clk_dmp";
        timing_type : rising_edge;
        cell_rise(delay_template) {
 values("480.0,500.0",\
 "490.0,510.0");
        }
        cell_fall(delay_template) {
 values("470.0,490.0",\
 "480.0,500.0");
        }
      }
    }
  }
}

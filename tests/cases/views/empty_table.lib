/* Hand-written timing view whose rise table of det_valid holds no values */
library (jarvis_glrt) {
  time_unit : "1ns";
  capacitive_load_unit (1,pF);
  nom_process : 1.0;
  nom_temperature : 125.0;
  nom_voltage : 1.08;
  lu_table_template(load_only) {
    variable_1 : total_output_net_capacitance;
    index_1("0.002,0.02,0.3");
  }
  cell (jarvis_glrt) {
    pin(clk) {
      direction : input;
      clock : true;
      capacitance : 0.004;
    }
    pin(det_valid) {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(load_only) {
          values("");
        }
        cell_fall(load_only) {
          values("2.61,2.70,3.73");
        }
      }
    }
  }
}

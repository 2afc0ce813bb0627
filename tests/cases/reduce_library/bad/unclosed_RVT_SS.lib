/* The library group is never closed */
library (selftest_RVT_SS) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,ff);
  lu_table_template (delay_template) {
    variable_1 : input_net_transition;
    index_1 ("5, 10");
  }
  cell (AOI22x1_ASAP7_75t_R) {
    area : 0.1;
    pin (A1) { direction : input; capacitance : 0.5; }
    pin (A2) { direction : input; capacitance : 0.5; }
    pin (B1) { direction : input; capacitance : 0.5; }
    pin (B2) { direction : input; capacitance : 0.5; }
    pin (Y) { direction : output; function : "!((A1 * A2) + (B1 * B2))"; }
  }

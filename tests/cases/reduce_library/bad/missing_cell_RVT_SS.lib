/* A cell that the transistor netlist lacks */
library (selftest_RVT_SS) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,ff);
  lu_table_template (delay_template) {
    variable_1 : input_net_transition;
    index_1 ("5, 10");
  }
  cell (NAND3x1_ASAP7_75t_R) {
    area : 0.1;
    pin (A) { direction : input; capacitance : 0.5; }
    pin (B) { direction : input; capacitance : 0.5; }
    pin (C) { direction : input; capacitance : 0.5; }
    pin (Y) { direction : output; function : "!(A * B * C)"; }
  }
}

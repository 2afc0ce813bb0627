library (selftest_LVT_SS) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,ff);
  lu_table_template (delay_template) {
    variable_1 : input_net_transition;
    index_1 ("5, 10");
  }
  cell (SDFHx1_ASAP7_75t_L) {
    area : 0.3;
    ff (IQN,IQNN) {
      clocked_on : "CLK";
      next_state : "!D";
    }
    pin (CLK) { direction : input; clock : true; }
    pin (D) { direction : input; capacitance : 0.5; }
    pin (SE) { direction : input; capacitance : 0.5; }
    pin (SI) { direction : input; capacitance : 0.5; }
    pin (QN) { direction : output; function : "IQN"; }
  }
}

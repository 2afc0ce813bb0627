library (selftest_SLVT_SS) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,ff);
  lu_table_template (delay_template) {
    variable_1 : input_net_transition;
    index_1 ("5, 10");
  }
  cell (AOI22x1_ASAP7_75t_SL) {
    area : 0.1;
    pin (A1) { direction : input; capacitance : 0.5; }
    pin (A2) { direction : input; capacitance : 0.5; }
    pin (B1) { direction : input; capacitance : 0.5; }
    pin (B2) { direction : input; capacitance : 0.5; }
    pin (Y) { direction : output; function : "!((A1 * A2) + (B1 * B2))"; }
  }
  cell (DFFHQNx1_ASAP7_75t_SL) {
    area : 0.3;
    ff (IQN,IQNN) {
      clocked_on : "CLK";
      next_state : "!D";
    }
    pin (CLK) { direction : input; clock : true; }
    pin (D) { direction : input; capacitance : 0.5; }
    pin (QN) { direction : output; function : "IQN"; }
  }
  cell (SDFHx1_ASAP7_75t_SL) {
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
  cell (ICGx1_ASAP7_75t_SL) {
    area : 0.2;
    clock_gating_integrated_cell : latch_posedge_precontrol;
    statetable ("CLK ENA SE", "IQ") {
      table : "L L L : - : L, \
               L L H : - : H, \
               L H L : - : H, \
               L H H : - : H, \
               H - - : - : N ";
    }
    pin (CLK) { direction : input; clock_gate_clock_pin : true; }
    pin (ENA) { direction : input; clock_gate_enable_pin : true; }
    pin (SE) { direction : input; clock_gate_test_pin : true; }
    pin (GCLK) { direction : output; clock_gate_out_pin : true; state_function : "CLK * IQ"; }
  }
}

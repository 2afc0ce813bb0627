# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# CLOCK TRANSITION
# Every pin of both trees is held to 60 ps at SS, which keeps it under 50 ps at TT,
# inside sign-off's 60 ps clock slew bar there.
set_max_transition -clock_path 60 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register-file macros have a typical view only, so they take 10% both ways.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# MODE
# Shift mode: every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# DRIVE AND LOAD
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
# Every port has 40% of the 10 ns shift period.
source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set reg_clk_edge [at_mean_arrival reg_clk]

# CORE PORTS
set core_inputs [get_ports {desc_valid[*] desc_meter[*] desc_length[*] hdr_in[*] scan_en
                            scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                            scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_outputs [get_ports {dec_forward[*] hdr_out[*]
                             scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
                             scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$clk_edge -max 4000 $core_inputs
set_input_delay {*}$clk_edge -min 0 $core_inputs
set_output_delay {*}$clk_edge -max 4000 $core_outputs
set_output_delay {*}$clk_edge -min 0 $core_outputs

# REGISTER PORT AND ITS CHAIN
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] scan_in[15]}]
set register_outputs [get_ports {reg_ack reg_rdata[*] event_irq scan_out[15]}]
set_input_delay {*}$reg_clk_edge -max 4000 $register_inputs
set_input_delay {*}$reg_clk_edge -min 0 $register_inputs
set_output_delay {*}$reg_clk_edge -max 4000 $register_outputs
set_output_delay {*}$reg_clk_edge -min 0 $register_outputs

# CLOCK CROSSINGS
# The two clocks stay asynchronous in shift. No chain crosses, so each crossing is a
# functional one, bounded to one shift period without a hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# Asynchronous crossing: hold is not checked against an unrelated edge.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
# Asynchronous crossing: bounded to one shift period, as above.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# Asynchronous crossing: hold is not checked against an unrelated edge.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# ASYNCHRONOUS RESETS
# rst_n has no clock and enters the core's two-flop reset synchronizer: one shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
# rst_n is asynchronous, so its synchronizer input has no hold check.
set_false_path -hold -from [get_ports rst_n]
# reg_rst_n has no clock and enters the register port's reset synchronizer: one shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports reg_rst_n]
# reg_rst_n is asynchronous, so its synchronizer input has no hold check.
set_false_path -hold -from [get_ports reg_rst_n]

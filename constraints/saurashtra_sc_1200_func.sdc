# CLOCKS
# The speed grade runs clk at 833 ps. Port budgets stay in the product's
# picoseconds, the scan ports on clk keep at least 40% of the period (334 ps
# for 333.2 ps), and crossings and the core reset stay bounded to one core
# period.
create_clock -name clk -period 833 [get_ports clk]
create_clock -name reg_clk -period 4000 [get_ports reg_clk]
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
# The layout flow sets SCAN_EN_FREE=1 so that shift paths get hold repair too.
if {![info exists ::env(SCAN_EN_FREE)] || $::env(SCAN_EN_FREE) != 1} {
    # Functional mode: scan shift is off, so scan_en is held low.
    set_case_analysis 0 [get_ports scan_en]
}

# DRIVE AND LOAD
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set reg_clk_edge [at_mean_arrival reg_clk]

# PIPE INTERFACE
set pipe_inputs [get_ports {desc_valid[*] desc_meter[*] desc_length[*]}]
set_input_delay {*}$clk_edge -max 400 $pipe_inputs
set_input_delay {*}$clk_edge -min 0 $pipe_inputs
set_output_delay {*}$clk_edge -max 450 [get_ports {dec_forward[*]}]
set_output_delay {*}$clk_edge -min 0 [get_ports {dec_forward[*]}]

# HEADER-METADATA BUS
set_input_delay {*}$clk_edge -max 500 [get_ports {hdr_in[*]}]
set_input_delay {*}$clk_edge -min 0 [get_ports {hdr_in[*]}]
set_output_delay {*}$clk_edge -max 500 [get_ports {hdr_out[*]}]
set_output_delay {*}$clk_edge -min 0 [get_ports {hdr_out[*]}]

# REGISTER PORT
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*] event_irq}]
set_input_delay {*}$reg_clk_edge -max 1600 $register_inputs
set_input_delay {*}$reg_clk_edge -min 0 $register_inputs
set_output_delay {*}$reg_clk_edge -max 1600 $register_outputs
set_output_delay {*}$reg_clk_edge -min 0 $register_outputs

# SCAN PORTS
# Chains 0 to 14 run on clk and chain 15 on reg_clk. scan_en is timed to clk only: its
# paths to reg_clk flops fall under the crossing bound below.
set clk_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                                scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
                                 scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$clk_edge -max 334 [concat $clk_scan_inputs [get_ports scan_en]]
set_input_delay {*}$clk_edge -min 0 [concat $clk_scan_inputs [get_ports scan_en]]
set_input_delay {*}$reg_clk_edge -max 1600 [get_ports {scan_in[15]}]
set_input_delay {*}$reg_clk_edge -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$clk_edge -max 334 $clk_scan_outputs
set_output_delay {*}$clk_edge -min 0 $clk_scan_outputs
set_output_delay {*}$reg_clk_edge -max 1600 [get_ports {scan_out[15]}]
set_output_delay {*}$reg_clk_edge -min 0 [get_ports {scan_out[15]}]

# Each scan output leaves through an AND gate with scan_en. While the layout flow leaves
# scan_en free (SCAN_EN_FREE), those gates make paths from scan_en, through its buffer
# tree, to every scan_out port (to scan_out[15] from clk to reg_clk), paths that no mode
# has: scan_en is constant in both (0 in func, 1 in shift). The flow therefore does not
# time them; sign-off never reads this line.
if {[info exists ::env(SCAN_EN_FREE)] && $::env(SCAN_EN_FREE) == 1} {
    set_false_path -from [get_ports scan_en] -to [get_ports {scan_out[*]}]
}

# CLOCK CROSSINGS
# clk and reg_clk are asynchronous. Each crossing enters a two-flop synchronizer or is held
# data qualified by one, so it is bounded to one core period and has no hold check.
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# Asynchronous crossing: hold is not checked against an unrelated edge.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
# Asynchronous crossing: bounded to one core period, as above.
set_max_delay 833 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# Asynchronous crossing: hold is not checked against an unrelated edge.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# ASYNCHRONOUS RESETS
# rst_n has no clock and enters the core's two-flop reset synchronizer: one core period.
set_max_delay 833 -ignore_clock_latency -from [get_ports rst_n]
# rst_n is asynchronous, so its synchronizer input has no hold check.
set_false_path -hold -from [get_ports rst_n]
# reg_rst_n has no clock and enters the register port's reset synchronizer: one reg_clk period.
set_max_delay 4000 -ignore_clock_latency -from [get_ports reg_rst_n]
# reg_rst_n is asynchronous, so its synchronizer input has no hold check.
set_false_path -hold -from [get_ports reg_rst_n]

# SRAMS ON THE REGISTER TREE
hang_sram_clock_pins
if {[info exists ::env(SC_CLOCK_TREE_TCL)] && $::env(SC_CLOCK_TREE_TCL) ne ""} {
  source $::env(SC_CLOCK_TREE_TCL)
}
buffer_bare_clocks
advance_entry_leaves $::env(SC_ENTRY_CLOCK_LEVELS)
source $::env(SC_SCAN_RESTITCH_TCL)

# GATED BRANCHES
set_propagated_clock [all_clocks]
estimate_parasitics -placement
trim_gated_branches

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean register arrival, which exists only now,
# so the constraints are read again before any repair.
set ::clock_tree_built 1
source $::env(SC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# BUS INPUT HOLD
# The entry register is clocked ahead of the mean arrival so that hdr_in
# meets hold without buffers (plan, Header bus). On the release 1.2 layout
# every hdr_in bit had at least 22.6 ps of hold slack at FF without its hold
# buffer, and sign-off read at most 6.4 ps less than the repair's estimate
# (layout growth record), while the 20 ps repair margin had put a buffer on
# 480 bits. The nets from the pins through the port buffers to the entry
# flops are therefore kept out of the repairs, here, after global routing
# and in the ECO.
set bus_nets 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^u_hdr\.entry_q\\?\[} [$inst getName]]} {
    [[$inst findITerm D] getNet] setDoNotTouch 1
    incr bus_nets
  }
}
foreach port [[ord::get_db_block] getBTerms] {
  if {[string match {hdr_in*} [$port getName]]} {
    [$port getNet] setDoNotTouch 1
    incr bus_nets
  }
}
puts "Bus input: $bus_nets nets from hdr_in to the entry register kept out of repair"

# REPAIR AT BOTH CORNERS
set ::env(HOLD_SLACK_MARGIN) $::env(SC_CTS_HOLD_MARGIN)
repair_timing_helper
report_tns
report_wns
report_worst_slack -min

# LEGALIZE
detailed_placement
check_placement -verbose

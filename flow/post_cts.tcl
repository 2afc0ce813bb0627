# SRAMS ON THE REGISTER TREE
hang_sram_clock_pins
if {[info exists ::env(SC_CLOCK_TREE_TCL)] && $::env(SC_CLOCK_TREE_TCL) ne ""} {
  source $::env(SC_CLOCK_TREE_TCL)
}
buffer_bare_clocks
advance_entry_leaves $::env(SC_ENTRY_CLOCK_LEVELS)
source $::env(SC_SCAN_RESTITCH_TCL)

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean register arrival, which exists only now,
# so the constraints are read again before any repair.
set ::clock_tree_built 1
source $::env(SC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REPAIR AT BOTH CORNERS
repair_timing_helper
report_tns
report_wns
report_worst_slack -min

# LEGALIZE
detailed_placement
check_placement -verbose

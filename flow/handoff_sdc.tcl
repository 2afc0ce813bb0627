# DESIGN
# All three corners are loaded, so that the port budgets name the register
# nearest the mean clock arrival at every corner, not at one.
read_db $::env(HANDOFF_ODB)
define_corners SS TT FF
foreach corner {SS TT FF} {
  foreach lib $::env(HANDOFF_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_spef $::env(HANDOFF_SPEF)

# CONSTRAINTS
# The mode's own file, with the clock tree counted as built. The flow's
# SCAN_EN_FREE would add a false path that no mode has.
unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)
set_propagated_clock [all_clocks]

foreach clock {clk reg_clk} {
  foreach corner {SS TT FF} {
    puts [format "mean arrival %s %s %.2f" $clock $corner [mean_clock_arrival $clock $corner]]
  }
}

write_sdc -digits 4 $::env(HANDOFF_SDC_OUT)

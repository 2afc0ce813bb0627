foreach lib $::env(GROWTH_LIBS) { read_liberty $lib }
read_db $::env(GROWTH_ODB)
set ::env(SCAN_EN_FREE) 1
set ::clock_tree_built 1

# PARASITICS
# The flow's estimates take the platform's layer values, and after the tree
# its clock wires at M5 (flow/cts.tcl). Sign-off's extraction comes as SPEF.
set parasitics $::env(GROWTH_PARASITICS)
if {$parasitics in {placement global_route}} {
  source $::env(GROWTH_RC)
  if {$parasitics eq "placement"} {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  } else {
    set_routing_layers -signal M2-M7 -clock M4-M7
    set_global_routing_layer_adjustment M2-M7 0.25
    if {[catch {estimate_parasitics -global_routing} message]} {
      puts "No global routes in the database ($message), routing again"
      global_route
      estimate_parasitics -global_routing
    }
  }
} else {
  read_spef $parasitics
}

# CONSTRAINTS
# Budgets count from the mean clock arrival under this session's parasitics.
source $::env(GROWTH_SDC)
set_propagated_clock [all_clocks]
if {$parasitics eq "placement"} {
  estimate_parasitics -placement
}
puts "WORST_HOLD [sta::format_time [sta::worst_slack_cmd min] 3]"

# HOLD ENDPOINTS
set out [open $::env(GROWTH_OUT) w]
set ends [find_timing_paths -path_delay min -group_path_count 200000 -endpoint_path_count 1 \
  -slack_max $::env(GROWTH_SLACK_MAX)]
foreach end $ends {
  set start [get_full_name [get_property $end startpoint]]
  set line [list E [get_full_name [get_property $end endpoint]] [get_property $end slack] $start]
  if {![string match */* $start]} {
    foreach point [get_property $end points] {
      lappend line [get_full_name [get_property $point pin]] [get_property $point arrival]
    }
  }
  puts $out [join $line "\t"]
}
close $out
puts "HOLD DONE [llength $ends]"

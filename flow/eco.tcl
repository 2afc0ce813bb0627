source $::env(SCRIPTS_DIR)/util.tcl

# DESIGN
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SC_ECO_SOURCE)
set block [ord::get_db_block]

set ::clock_tree_built 1
source $::env(SC_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# ROUTED PARASITICS
if {[info exists ::env(SC_EXTRACTION_TCL)] && $::env(SC_EXTRACTION_TCL) ne ""} {
  source $::env(SC_EXTRACTION_TCL)
}

proc extract {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(OBJECTS_DIR)/$name.spef
  read_spef $::env(OBJECTS_DIR)/$name.spef
}
extract 7_eco_start

proc slack_summary {label} {
  puts "ECO $label:"
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
}
slack_summary before
report_check_types -max_slew -max_capacitance -max_fanout -violators

# CELLS BEFORE
set before {}
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    continue
  }
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# REPAIR
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -hold -verbose

# PLACE NEW AND RESIZED CELLS
# Unchanged cells are locked, so that only new and resized cells move, and
# are freed again afterwards.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} {
    continue
  }
  if {[lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# TOUCHED NETS
# Every net on a new, resized or moved cell loses its wires and is routed
# again from the incremental global route.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match "TAPCELL*" [[$inst getMaster] getName]]} {
    continue
  }
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}

# Shorts that the router left get another try.
set report $::env(SC_ECO_DRC)
if {![file readable $report]} {
  utl::error FLW 951 "Router report $report can't be read."
}
set file [open $report]
set shorts 0
set short_next 0
foreach line [split [read $file] "\n"] {
  if {[regexp {^violation type: (.*)$} $line -> type]} {
    set short_next [expr {$type eq "Short"}]
  } elseif {$short_next && [regexp {srcs:(.*)$} $line -> sources]} {
    foreach source $sources {
      if {[regexp {^net:(.+)$} $source -> name]} {
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set touched $name $net
          incr shorts
        }
      }
    }
  }
}
close $file

set current {}
foreach inst [$block getInsts] {
  dict set current [$inst getName] 1
}
set removed 0
foreach name [dict keys $before] {
  if {![dict exists $current $name]} {
    incr removed
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [dict size $touched] nets touched ($shorts on shorts), $removed cells removed"
global_route -end_incremental

# DETAILED ROUTE
detailed_route -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -droute_end_iter 64 -verbose 1

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

extract 7_eco_end
slack_summary after

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

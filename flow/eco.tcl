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

# CLOCK TRANSITION
# Every clock pin must switch within the SDC's -clock_path limit (60 ps) at
# SS, read here on the routed, extracted database with 6 ps to spare, so that
# sign-off reads at least 5 ps. The
# tree is built against placement estimates, which put a level-3 net of the
# release 1.1 development run at 52 ps on the ICG clock pins of bank 3 that
# the extraction then read at 62 ps. A net over the mark has its driver
# upsized one clock cell, or, where it is the largest already, the loads
# over the mark get a buffer of the driver's cell at their centre. Split
# off by distance instead, the five trunk buffers of that net took the
# extra delay and the register skew at SS rose from 26 to 48 ps. The repair below then sees the moved arrivals, and the
# touched nets are routed again with the rest.
set clock_slew_mark 54.0
proc clock_net_slews {block} {
  set worst {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set net_worst 0.0
    set load_slews {}
    foreach iterm $loads {
      set name "[string map {\[ \\[ \] \\]} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
      set slew [get_property [get_pins $name] slew_max_rise]
      if {![string is double -strict $slew]} {
        set slew 0.0
      }
      lappend load_slews [list $slew $iterm]
      set net_worst [expr {max($net_worst, $slew)}]
    }
    lappend worst [list $net $driver $load_slews $net_worst]
  }
  return $worst
}


# REPAIR
# Setup is repaired to a margin of 25 ps. This session's extraction read
# the worst setup path 6 to 8 ps below sign-off's in the release runs, and
# the worst paths (bank pipelines' change flags, deep OA332 chains on gated
# branches) sat at +10 ps here when left at a margin of 0. Hold is repaired
# to SC_ECO_HOLD_MARGIN, the last of the three hold repairs (config.mk).
remove_fillers
global_route -start_incremental
# A larger driver loads the net above it more, which then can pass the
# mark in turn (clkbuf_5_7__f_clk/A read 56.9 ps after its own net was
# mended), so the nets are read again until a round mends none. Each net
# is mended once: the speed grade's release run split clknet_leaf_12_clk
# three times on the same reading, which put three buffers in front of a
# subtree and its port registers 60 ps behind the mean arrival.
set clock_fixes 0
set mended [dict create]
for {set round 1} {$round <= 3} {incr round} {
  set round_fixes 0
  foreach entry [clock_net_slews $block] {
    lassign $entry net driver load_slews net_worst
    if {$net_worst <= $clock_slew_mark || [dict exists $mended [$net getName]]} {
      continue
    }
    dict set mended [$net getName] 1
    set driver_inst [$driver getInst]
    set cells $::env(SC_CLOCK_CELLS)
    set index [lsearch -exact $cells [[$driver_inst getMaster] getName]]
    if {$index >= 0 && $index < [llength $cells] - 1} {
      set bigger [lindex $cells [expr {$index + 1}]]
      puts [format "ECO clock: %s at %.1f ps, driver %s upsized to %s" [$net getName] $net_worst \
        [$driver_inst getName] $bigger]
      $driver_inst swapMaster [[ord::get_db] findMaster $bigger]
    } else {
      # The loads over the mark, or the slower half where all are, so that as
      # few branches as possible take the extra buffer's delay.
      set by_slew [lsort -real -decreasing -index 0 $load_slews]
      set far {}
      foreach item $by_slew {
        if {[lindex $item 0] > $clock_slew_mark} {
          lappend far $item
        }
      }
      if {[llength $far] == [llength $by_slew]} {
        set far [lrange $by_slew 0 [expr {[llength $by_slew] / 2 - 1}]]
      }
      if {[llength $far] == 0} {
        puts [format "ECO clock: %s at %.1f ps has one load and its largest driver, left as it is" \
          [$net getName] $net_worst]
        continue
      }
      set pins {}
      set sum_x 0
      set sum_y 0
      foreach item $far {
        set iterm [lindex $item 1]
        lappend pins [get_pins "[string map {\[ \\[ \] \\]} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
      set dbu [$block getDbUnitsPerMicron]
      set location [list [expr {double($sum_x) / [llength $far] / $dbu}] [expr {double($sum_y) / [llength $far] / $dbu}]]
      insert_buffer -load_pins $pins -buffer_cell [[$driver_inst getMaster] getName] -location $location \
        -buffer_name eco_clock_split -net_name eco_clock_split
      puts [format "ECO clock: %s at %.1f ps, %d slowest of %d loads split off at (%.1f, %.1f) um" \
        [$net getName] $net_worst [llength $far] [llength $load_slews] {*}$location]
    }
    incr clock_fixes
    incr round_fixes
  }
  if {$round_fixes == 0} {
    break
  }
}
puts "ECO clock: $clock_fixes clock nets over [format %.1f $clock_slew_mark] ps mended"
# The bus inputs, kept out of the repairs on estimated wires (post_cts.tcl),
# are repaired here on extracted ones if they need it.
set bus_nets 0
foreach port [$block getBTerms] {
  if {[string match {hdr_in*} [$port getName]]} {
    [$port getNet] setDoNotTouch 0
    incr bus_nets
  }
}
foreach inst [$block getInsts] {
  if {[regexp {^u_hdr\.entry_q\\?\[} [$inst getName]]} {
    [[$inst findITerm D] getNet] setDoNotTouch 0
    incr bus_nets
  }
}
puts "ECO: $bus_nets bus input nets open to repair"
repair_design
repair_timing -setup -hold -setup_margin 25 -hold_margin $::env(SC_ECO_HOLD_MARGIN) -verbose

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

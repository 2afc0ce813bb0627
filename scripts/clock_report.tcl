set failures 0
proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}

set slvt_limit 35.0
set corner $::env(CLOCK_CORNER)

# DESIGN
foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
read_db $::env(CLOCK_ODB)

# The flow's SDC names the slow library in set_driving_cell, which the fast
# session lacks, so the constraints are read from a copy without -library.
set sdc_file [open $::env(CLOCK_SDC)]
set constraints [regsub -all -line {^(set_driving_cell.*)-library\s+\S+} [read $sdc_file] {\1}]
close $sdc_file
set sdc_copy [file tempfile sdc_name clock_report.sdc]
puts $sdc_copy $constraints
close $sdc_copy
read_sdc $sdc_name
file delete $sdc_name
set_propagated_clock [all_clocks]
source $::env(CLOCK_PLATFORM)/setRC.tcl
set block [ord::get_db_block]

# PARASITICS
# Extracted after routing, estimated from the placement before it, unless a
# SPEF is given.
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  set parasitics "SPEF $::env(CLOCK_SPEF)"
} elseif {$routed} {
  extract_parasitics -ext_model_file $::env(CLOCK_PLATFORM)/rcx_patterns.rules -for_timing
  set parasitics "extracted"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# CLOCK NETWORK
# Buffers, inverters and clock gates below each clock port. Clock pins that
# are reached through clock gates alone, with no buffer or inverter, hang on
# the port's own net, which means the tree is not built.
proc is_tree_cell {master} {
  return [regexp {^(BUF|HB|INV|CKINV|ICG)} $master]
}

proc walk_tree {port_name} {
  set tree {}
  set bare {}
  set queue [list [list [[$::block findBTerm $port_name] getNet] 0]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net buffered
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![is_tree_cell $master]} {
        if {!$buffered} {
          dict set bare "[$inst getName]/[[$iterm getMTerm] getName]" 1
        }
        continue
      }
      if {[dict exists $tree [$inst getName]]} {
        continue
      }
      dict set tree [$inst getName] $master
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set below [expr {$buffered || ![string match "ICG*" $master]}]
          lappend queue [list [$output getNet] $below]
        }
      }
    }
  }
  return [list $tree $bare]
}

proc slvt_share {masters} {
  set standard 0
  set slvt 0
  foreach master $masters {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master] || ![regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
      continue
    }
    incr standard
    if {$flavour eq "SL"} {
      incr slvt
    }
  }
  return [list $slvt $standard]
}

# ARRIVALS
# Late rising arrival at every register and macro clock pin, derates
# included. Skew here is the spread of those arrivals. The timer's own skew
# between related registers follows the table.
set rows {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set ports [get_property $clock sources]
  if {[llength $ports] != 1} {
    fail "clock $clock_name has [llength $ports] sources"
    continue
  }
  lassign [walk_tree [get_name [lindex $ports 0]]] tree bare
  lassign [slvt_share [dict values $tree]] tree_slvt tree_cells

  set groups [dict create flops {} macros {}]
  set bare_pins 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    set group [expr {[[$inst getMaster] isBlock] ? "macros" : "flops"}]
    dict lappend groups $group $pin
    if {[dict exists $bare "[$inst getName]/[[$iterm getMTerm] getName]"]} {
      incr bare_pins
    }
  }
  set total [expr {[llength [dict get $groups flops]] + [llength [dict get $groups macros]]}]
  if {$total == 0} {
    fail "clock $clock_name reaches no register"
    continue
  }
  if {$bare_pins > 0} {
    fail "clock $clock_name: tree not built, $bare_pins of $total clock pins hang on the port net with no buffer"
  }

  foreach group {flops macros} {
    set pins [dict get $groups $group]
    if {[llength $pins] == 0} {
      continue
    }
    set arrivals {}
    set unreached 0
    foreach pin $pins {
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
        incr unreached
        continue
      }
      lappend arrivals $arrival
    }
    if {$unreached > 0} {
      fail "clock $clock_name: $unreached $group clock pins have no arrival"
    }
    if {[llength $arrivals] == 0} {
      continue
    }
    set arrivals [lsort -real $arrivals]
    set low [lindex $arrivals 0]
    set high [lindex $arrivals end]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    lappend rows [format "%-8s %-7s %6d %8.1f %8.1f %8.1f %8.1f %6d %6d" \
      $clock_name $group [llength $arrivals] $low $mean $high [expr {$high - $low}] \
      $tree_cells $tree_slvt]
  }
}

puts ""
puts "Clock report at $corner, $parasitics, [file tail $::env(CLOCK_ODB)]"
puts [format "%-8s %-7s %6s %8s %8s %8s %8s %6s %6s" \
  clock group pins min_ps mean_ps max_ps skew_ps tree slvt]
puts [join $rows "\n"]

# INSTANCES
set masters {}
foreach inst [$block getInsts] {
  lappend masters [[$inst getMaster] getName]
}
lassign [slvt_share $masters] slvt standard
set share [expr {$standard ? 100.0 * $slvt / $standard : 0.0}]
puts [format "SLVT share %.1f%% (%d of %d standard cells, at most %.0f%%)" $share $slvt $standard $slvt_limit]
if {$share > $slvt_limit} {
  fail [format "SLVT share %.1f%% is over %.0f%%" $share $slvt_limit]
}

puts ""
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_clock_latency -digits 1

if {$failures > 0} {
  puts "clock report: $failures failures"
  exit 1
}
puts "clock report: PASS"

# CLOCK GATES
# For each integrated clock gate of a routed database: its registers (through
# the tree's buffers), the distance from the gate to their centre and to the
# farthest, the late clock arrival at the gate and the mean at its registers,
# and the setup and hold slack at its enable. Reads GATE_LIBS, GATE_ODB,
# GATE_SDC, GATE_SPEF and GATE_PLATFORM; writes GATE_OUT.
foreach lib $::env(GATE_LIBS) {
  read_liberty $lib
}
read_db $::env(GATE_ODB)
set sdc_file [open $::env(GATE_SDC)]
set constraints [regsub -all -line {^(set_driving_cell.*)-library\s+\S+} [read $sdc_file] {\1}]
close $sdc_file
set sdc_copy [file tempfile sdc_name gate_report.sdc]
puts $sdc_copy $constraints
close $sdc_copy
set ::clock_tree_built 1
read_sdc $sdc_name
file delete $sdc_name
set_propagated_clock [all_clocks]
source $::env(GATE_PLATFORM)/setRC.tcl
read_spef $::env(GATE_SPEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc pin_name {inst pin} {
  return "[string map {\\ {}} [$inst getName]]/$pin"
}
proc value {pin property} {
  set result [get_property [get_pins [pin_name {*}$pin]] $property]
  if {![string is double -strict $result] || abs($result) > 1e20} {
    error "no $property at [pin_name {*}$pin]"
  }
  return $result
}

set out [open $::env(GATE_OUT) w]
puts $out "gate\tcell\tregisters\tmacro_pins\tcentre_um\tfarthest_um\tgate_arrival_ps\tregister_arrival_ps\tenable_setup_ps\tenable_hold_ps"
set gates 0
foreach gate [$block getInsts] {
  set master [[$gate getMaster] getName]
  if {![string match ICG* $master]} {
    continue
  }
  incr gates
  set output [[$gate findITerm GCLK] getNet]
  if {$output eq "NULL"} {
    error "[$gate getName] drives nothing"
  }
  set pending [list $output]
  set sinks {}
  set macro_pins 0
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set sink_master [$inst getMaster]
      if {[regexp {^(BUF|INV)} [$sink_master getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[$sink_master getType] eq "BLOCK"} {
        incr macro_pins
        lappend sinks [list $inst [[$iterm getMTerm] getName]]
      } else {
        lappend sinks [list $inst [[$iterm getMTerm] getName]]
      }
    }
  }
  if {[llength $sinks] == 0} {
    error "[$gate getName] clocks nothing"
  }
  lassign [$gate getLocation] gate_x gate_y
  set sum_x 0.0
  set sum_y 0.0
  set sum_arrival 0.0
  foreach sink $sinks {
    set box [[lindex $sink 0] getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    set sum_arrival [expr {$sum_arrival + [value $sink arrival_max_rise]}]
  }
  set count [llength $sinks]
  set centre_x [expr {$sum_x / $count}]
  set centre_y [expr {$sum_y / $count}]
  set farthest 0.0
  foreach sink $sinks {
    set box [[lindex $sink 0] getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $gate_x) + abs(([$box yMin] + [$box yMax]) / 2.0 - $gate_y)}]
    set farthest [expr {max($farthest, $distance)}]
  }
  set centre [expr {(abs($centre_x - $gate_x) + abs($centre_y - $gate_y)) / $dbu}]
  set gate_arrival [value [list $gate CLK] arrival_max_rise]
  set setup [value [list $gate ENA] slack_max]
  set hold [value [list $gate ENA] slack_min]
  puts $out [format "%s\t%s\t%d\t%d\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f" [string map {\\ {}} [$gate getName]] $master \
    $count $macro_pins $centre [expr {$farthest / $dbu}] $gate_arrival [expr {$sum_arrival / $count}] $setup $hold]
}
close $out
puts "Clock gates: $gates reported"
if {$gates == 0} {
  error "no clock gate found"
}

set corner $::env(PATCH_CORNER)
set mode $::env(PATCH_MODE)
set check [expr {$corner eq "FF" ? "hold" : "setup"}]
set side [expr {$check eq "setup" ? "max" : "min"}]

# DESIGN
foreach lib $::env(PATCH_LIBS) {
  read_liberty $lib
}
read_db $::env(PATCH_ODB)

# As in the worst path report, the constraints are read without the slow
# library that set_driving_cell names.
set sdc_file [open $::env(PATCH_SDC)]
set constraints [regsub -all -line {^(set_driving_cell.*)-library\s+\S+} [read $sdc_file] {\1}]
close $sdc_file
set sdc_copy [file tempfile sdc_name patch_paths.sdc]
puts $sdc_copy $constraints
close $sdc_copy
set ::clock_tree_built 1
read_sdc $sdc_name
file delete $sdc_name
set_propagated_clock [all_clocks]
source $::env(PATCH_PLATFORM)/setRC.tcl
read_spef $::env(PATCH_SPEF)

# PATCH OUTPUTS
# Every output pin of a used spare, from the patch table
set outputs {}
set table [open $::env(PATCH_TABLE)]
while {[gets $table line] >= 0} {
  if {[string index $line 0] eq "#" || [string match instance,* $line]} {
    continue
  }
  set fields [split $line ,]
  lassign $fields instance master cluster pin net
  if {[string match spare_* $instance] && $pin in {Y QN}} {
    lappend outputs "$instance/$pin"
  }
}
close $table
if {[llength $outputs] == 0} {
  puts "FAIL: no spare outputs in $::env(PATCH_TABLE)"
  exit 1
}

# PATHS THROUGH THE PATCH
# The worst path through each used spare's output, its slack, and the slew
# and fanout at that output.
set status 0
set report [open $::env(PATCH_OUT) w]
puts $report [format "%-24s %-44s %-44s %9s %8s %5s" through startpoint endpoint "slack_ps" "slew_ps" loads]
foreach name $outputs {
  set pin [get_pins $name]
  if {$pin eq ""} {
    puts "FAIL: no pin $name"
    set status 1
    continue
  }
  set slew [expr {[get_property $pin slew_max] * 1.0}]
  set loads [llength [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]]
  set paths [find_timing_paths -through $pin -path_delay $side -group_path_count 1]
  if {[llength $paths] == 0} {
    puts $report [format "%-24s %-44s %-44s %9s %8.1f %5d" $name - - "untimed" $slew $loads]
    continue
  }
  set path [lindex $paths 0]
  set slack [expr {[get_property $path slack] * 1.0}]
  set start [get_property [get_property $path startpoint] full_name]
  set end [get_property [get_property $path endpoint] full_name]
  puts $report [format "%-24s %-44s %-44s %9.1f %8.1f %5d" $name $start $end $slack $slew $loads]
  if {$slack < 0} {
    puts "FAIL: $check slack [format %.1f $slack] ps through $name"
    set status 1
  }
}
close $report

puts "Patch paths at $corner in $mode ($check): [llength $outputs] spare outputs"
report_check_types -max_slew -max_capacitance -max_fanout -violators
if {$status} {
  puts "patch paths: FAIL"
} else {
  puts "patch paths: PASS"
}

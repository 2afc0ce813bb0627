foreach lib $::env(GROWTH_LIBS) { read_liberty $lib }
read_db $::env(GROWTH_ODB)
set block [ord::get_db_block]

# FOLD THE REPAIR BUFFERS
# Each listed buffer or inverter is taken out and its loads joined to its
# input net, so that every repaired net is seen as the repair found it, on
# the placement it ended with. Polarity is lost, which no electrical check
# reads.
set list [open $::env(GROWTH_FOLD)]
set folded 0
foreach name [split [string trim [read $list]] "\n"] {
  if {$name eq ""} {
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 951 "Instance $name to fold is not in the database."
  }
  set input ""
  set output ""
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      set output $net
    } else {
      set input $net
    }
  }
  if {$input eq "" || $output eq ""} {
    utl::error FLW 952 "Instance $name has no input or output net."
  }
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  foreach port [$output getBTerms] {
    $port disconnect
    $port connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  incr folded
}
close $list
puts "Folded $folded cells"

# LIMITS
source $::env(GROWTH_RC)
set ::env(SCAN_EN_FREE) 1
source $::env(GROWTH_SDC)
estimate_parasitics -placement
set out [open $::env(GROWTH_OUT) w]
with_output_to_variable report {report_check_types -max_slew -max_capacitance -max_fanout -violators}
set kind ""
foreach line [split $report "\n"] {
  if {[regexp {^max (slew|capacitance|fanout)} $line -> found]} {
    set kind $found
  } elseif {[regexp {^(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+\(VIOLATED\)} $line -> pin limit value slack]} {
    set net [get_nets -of_objects [get_pins $pin]]
    puts $out [join [list V $kind $pin [get_full_name $net] $limit $value] "\t"]
  }
}

# LISTED NETS
# Tie nets are reported whatever their state: wire capacitance, pin count
# and the tie cell's own limit.
foreach name $::env(GROWTH_NETS) {
  set net [get_nets $name]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  set loads [llength [get_pins -of_objects $net -filter "direction == input"]]
  set limit [sta::max_capacitance_check_limit $driver max]
  puts $out [join [list N $name [get_full_name $driver] $loads [sta::Net_capacitance $net [sta::cmd_scene] max] $limit] "\t"]
}
close $out
puts "LIMITS DONE"

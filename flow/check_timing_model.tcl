# DESIGN
# The block is either the final database with its parasitics, or its timing
# view under an empty top that connects every port straight through.
if {$::env(CHECK_SIDE) eq "block"} {
  read_db $::env(CHECK_ODB)
  foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
  }
  read_spef $::env(CHECK_SPEF)
} else {
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
  read_liberty $::env(CHECK_MODEL)
  read_verilog $::env(CHECK_TOP_NETLIST)
  link_design $::env(CHECK_TOP)
}

# CONSTRAINTS
puts "check timing model: reading $::env(CHECK_SDC)"
read_sdc $::env(CHECK_SDC)
puts "check timing model: read"

# PORTS
set out [open $::env(CHECK_PORTS) w]
foreach port [concat [all_inputs] [all_outputs]] {
  puts $out "[get_full_name $port]\t[get_property $port direction]\t[get_property $port slack_max]\t[get_property $port slack_min]"
}
close $out
puts "check timing model: done"

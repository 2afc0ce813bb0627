# DESIGN
# The package's netlist and parasitics on the kit's views, nothing else.
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design saurashtra_sc
read_spef $::env(CHECK_SPEF)

# CONSTRAINTS
puts "check sdc: reading $::env(CHECK_SDC)"
read_sdc $::env(CHECK_SDC)
puts "check sdc: read"

foreach clock [all_clocks] {
  puts "clock [get_name $clock] [get_property $clock period]"
}

# PORTS
check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints
foreach port [concat [all_inputs] [all_outputs]] {
  puts "port [get_full_name $port] [get_property $port direction]\
    [get_property $port slack_max] [get_property $port slack_min]"
}
puts "check sdc: done"

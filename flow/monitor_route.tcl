foreach lef $::env(SC_ROUTE_LEFS) {
  read_lef $lef
}
read_def $::env(SC_ROUTE_DEF)
set block [ord::get_db_block]

set patch_nets [dict create]
set list [open $::env(SC_PATCH_NETS)]
foreach name [split [string trim [read $list]] \n] {
  dict set patch_nets $name 1
}
close $list

# HELD NETS
# The router moves neighbouring wires and clock trunks when it repairs a
# net, whatever their wire type. Every routed net outside the patch becomes
# special here, with each of its shapes a fixed special shape, so that only
# the patch nets are routed. A patch net that only gained pins keeps its
# wires, and detailed routing adds the branches. The session is thrown away
# once their wiring is written.
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held 0
set shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $patch_nets [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set box [$via getBBox]
      set x [expr {[$shape xMin] - [$box xMin]}]
      set y [expr {[$shape yMin] - [$box yMin]}]
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "Held nets: $held, $shapes shapes"

set grown 0
foreach name [dict keys $patch_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "patch net $name is not in the DEF"
  }
  if {[$net getWire] ne "NULL"} {
    incr grown
  }
}
puts "Patch nets: [dict size $patch_nets], $grown of them keep their wires and get branches to new pins"

# ROUTE
source $::env(SC_GLOBAL_ROUTE_TCL)
global_route -congestion_report_file $::env(SC_ROUTE_REPORTS)/patch_congestion.rpt -verbose
set violations [check_antennas -report_file $::env(SC_ROUTE_REPORTS)/patch_antennas.log]
puts "Antennas after global route: $violations"
detailed_route -output_drc $::env(SC_ROUTE_REPORTS)/patch_route_drc.rpt \
  -bottom_routing_layer M2 -top_routing_layer M7 -droute_end_iter 64 -verbose 1
set violations [check_antennas -report_file $::env(SC_ROUTE_REPORTS)/patch_route_antennas.log]
puts "Antennas after detailed route: $violations"

write_def $::env(SC_ROUTED_DEF)

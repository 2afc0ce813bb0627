# HEADER BUS PORT BUFFERS
# Placement buffers every port, and the global placer spreads the bus's port
# buffers over a few microns around their pins. Each is placed here in its
# bit's row between the end cap and the bus flops (bus_bands.tcl), which
# stand 0.864 um in from the core edge for this: the first bit of a row at
# 0.108 um from the edge and the second 0.378 um further in, so that either
# may be resized up to a BUFx4 without touching the other or the flop. They
# stay FIRM until the clock tree step (cts.tcl). The scan stitch follows.

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set end_cap [expr {round(0.108 * $dbu)}]
set slot [expr {round(0.378 * $dbu)}]
set row_height [[[lindex [$block getRows] 0] getBBox] dy]

set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^u_hdr\.(entry_q|exit_q_n)\\?\[(\d+)\\?\]} [$inst getName] -> stage bit]} {
    dict set flops $stage $bit $inst
  }
}

set placed 0
set slots_used {}
foreach {port side} {hdr_in W hdr_out E} {
  for {set bit 0} {$bit < 576} {incr bit} {
    set bterm [$block findBTerm "$port\[$bit\]"]
    set cells {}
    foreach iterm [[$bterm getNet] getITerms] {
      lappend cells [$iterm getInst]
    }
    if {[llength $cells] != 1 || ![regexp {^BUF} [[[lindex $cells 0] getMaster] getName]]} {
      utl::error FLW 954 "$port\[$bit\] has [llength $cells] cells on its net, not one port buffer."
    }
    set buffer [lindex $cells 0]
    # The row of the bit's flop, which bus_bands.tcl chose.
    set stage [expr {$side eq "W" ? "entry_q" : "exit_q_n"}]
    if {![dict exists $flops $stage $bit]} {
      utl::error FLW 956 "No flop found for $port\[$bit\]."
    }
    set row_y [lindex [[dict get $flops $stage $bit] getLocation] 1]
    set key $side@$row_y
    set index [expr {[dict exists $slots_used $key] ? [dict get $slots_used $key] : 0}]
    if {$index > 1} {
      utl::error FLW 955 "More than two bus bits in the row of $port\[$bit\]."
    }
    dict set slots_used $key [expr {$index + 1}]
    set width [[$buffer getMaster] getWidth]
    if {$side eq "W"} {
      set x [expr {[$core xMin] + $end_cap + $index * $slot}]
    } else {
      set x [expr {[$core xMax] - $end_cap - $index * $slot - $width}]
    }
    set orient [expr {(($row_y - [$core yMin]) / $row_height) % 2 == 0 ? "R0" : "MX"}]
    foreach row [$block getRows] {
      if {[[$row getBBox] yMin] == $row_y} {
        set orient [$row getOrient]
        break
      }
    }
    $buffer setOrient $orient
    $buffer setLocation $x $row_y
    $buffer setPlacementStatus FIRM
    incr placed
  }
}
puts "Bus bands: $placed port buffers placed beside their pins"

source [file join [file dirname [info script]] sync_pairs.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] spares.tcl]

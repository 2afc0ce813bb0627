# Die and core from the synthesized netlist, sourced before the floorplan is
# initialized. The plan asks for 52% starting utilization, standard cells and
# macros over the core, in a 2:1 outline with the long side east-west:
#
#   area   = standard cells (plain flops at their scan twin's area), the
#            spare cells that placement adds, and macros
#   margin = 2.16 um on every side for the pins (8 rows, 40 sites)
#   die    = 2H by H, so the core is (2H - 2 margin) by (H - 2 margin) and
#            area / 0.52 = (2H - 4.32) (H - 4.32), solved for H
#   H      = rounded to 1.08 um (four rows), which puts the die width on
#            2.16 um and the core width on 0.432 um (8 sites, 12 M1 and M3
#            tracks, 9 M5 tracks)
#
# Flops are counted at their scan twin's area because the swap follows the
# floorplan and would otherwise add about a tenth to the cell area after the
# core is sized.

set target_utilization 0.52
set height_grid 1.08
set margin 2.16

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CELL AND MACRO AREA
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^DFF([HL])QNx(\d)(_ASAP7_75t_\w+)$} $name -> edge drive flavour]} {
    set twin [$db findMaster "SDF${edge}x${drive}${flavour}"]
    if {$twin ne "NULL"} {
      set master $twin
    }
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# SPARE CELLS
# The clusters are placed after global placement (spares.tcl), so their area
# comes from the cluster count and mix.
set spare_area 0.0
foreach entry $::env(SC_SPARE_MIX) {
  lassign [split $entry :] spare_master spare_name spare_count
  set master [$db findMaster $spare_master]
  if {$master eq "NULL"} {
    utl::error FLW 916 "Spare master $spare_master is not in the libraries."
  }
  set spare_area [expr {$spare_area + $spare_count * double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set spare_area [expr {$spare_area * $::env(SC_SPARE_CLUSTERS)}]
set cell_area [expr {$cell_area + $spare_area}]

# OUTLINE
set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
set die_height [expr {(6.0 * $margin + sqrt(4.0 * $margin * $margin + 8.0 * $core_area)) / 4.0}]
set die_height [expr {round($die_height / $height_grid) * $height_grid}]

# A speed grade takes the product's outline (SC_OUTLINE_DEF, the product's
# floorplan DEF), so that both grades have one die, one core and the same
# pin and macro places; its own netlist only reports its utilization there.
if {[info exists ::env(SC_OUTLINE_DEF)] && $::env(SC_OUTLINE_DEF) ne ""} {
  set outline_file [open $::env(SC_OUTLINE_DEF)]
  set outline_text [read $outline_file]
  close $outline_file
  if {![regexp {UNITS DISTANCE MICRONS (\d+)} $outline_text -> outline_dbu] ||
      ![regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $outline_text -> x0 y0 x1 y1]} {
    utl::error FLW 917 "No DIEAREA in $::env(SC_OUTLINE_DEF)."
  }
  set die_height [expr {double($y1 - $y0) / $outline_dbu}]
  puts [format "Floorplan: outline %.3f x %.3f um from %s" [expr {double($x1 - $x0) / $outline_dbu}] $die_height \
    $::env(SC_OUTLINE_DEF)]
}

set die_width [expr {2.0 * $die_height}]
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

puts [format "Floorplan: cells %.1f um2 with %.1f um2 of spares, macros %.1f um2, core %.3f x %.3f um, utilization %.2f%%" \
  $cell_area $spare_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

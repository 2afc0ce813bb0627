set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# MACROS BY QUERY
# Names in the database escape the brackets (g_bank\[0\]).
set banks {}
set event_macro ""
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeregfile_128x64"} {
    if {![regexp {^g_bank\\?\[(\d+)\\?\]\.} [$inst getName] -> bank]} {
      utl::error FLW 911 "Bank macro [$inst getName] has no bank index in its name."
    }
    dict set banks $bank $inst
  } elseif {$master eq "fakeregfile_64x64"} {
    set event_macro $inst
  }
}
if {[dict size $banks] != 8 || $event_macro eq ""} {
  utl::error FLW 912 "Expected 8 bank macros and 1 event macro, found [dict size $banks] and [llength $event_macro]."
}

set bank_master [[dict get $banks 0] getMaster]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
set event_width [expr {double([[$event_macro getMaster] getWidth]) / $dbu}]

# CELL AREA BY UNIT
# The bank row sits so that the core above it matches the share of the
# decision and combining logic, which lie north of the banks. The centre
# column takes its share of the row's free width from the sweeper, event
# queue and register block against the eight banks' own logic.
set area [dict create north 0.0 banks 0.0 centre 0.0 south 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    continue
  }
  set unit [lindex [split [$inst getName] .] 0]
  switch -glob -- $unit {
    u_decide - u_combine {set group north}
    g_bank* {set group banks}
    u_sweep - u_events - u_regs {set group centre}
    u_bridge {set group south}
    default {continue}
  }
  dict set area $group [expr {[dict get $area $group] + \
    double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set area_total [expr {[dict get $area north] + [dict get $area banks] + \
  [dict get $area centre] + [dict get $area south]}]
if {$area_total <= 0.0} {
  utl::error FLW 913 "No cells found under u_decide, u_combine, g_bank, u_sweep, u_events, u_regs or u_bridge."
}
puts "Macro placement: unit areas $area (um2)"

# BANK ROW
# The row sits on a multiple of 2.16 um in y, so that the macro pins (0.144
# um pitch from 0.06 um) fall on M4 tracks and rows start at its edges. Bank
# offsets are multiples of 0.432 um (sites and vertical tracks) from the core
# edges.
proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

set core_height [expr {$core_top - $core_bottom}]
set row_top [expr {$core_top - $core_height * [dict get $area north] / $area_total}]
set row_bottom [snap [expr {$row_top - $bank_height}] 2.16]

set free_width [expr {$core_right - $core_left - 8 * $bank_width - $event_width}]
set centre_share [expr {[dict get $area centre] / ([dict get $area centre] + [dict get $area banks])}]
# The outer channels lose the bus bands' width and must keep two halos and
# 2.16 um of rows (below), which sets the least channel width.
set band_offset [expr {ceil(($::env(SC_BUS_BAND_WIDTH) + $::env(MACRO_ROWS_HALO_X)) / 0.432 - 1e-6) * 0.432}]
set least_channel [expr {$band_offset + 2 * $::env(MACRO_ROWS_HALO_X) + 2.16}]
set channel_width [expr {max(14.0, $least_channel, $free_width * (1.0 - $centre_share) / 8.0)}]
set centre_width [expr {$free_width - 8 * $channel_width}]
puts [format "Macro placement: row at y %.2f um, channels %.2f um, centre column %.2f um" \
  $row_bottom $channel_width [expr {$centre_width + $event_width}]]

# A row shorter than 14 um beside a macro gets no tap cell, so no channel is
# made narrower than that. (The tap cell step does put a tap cell at both
# ends of every row, however short, as the band rows beside banks 0 and 7
# show; the rule stands because these widths are the ones that routed.)
if {$centre_width < 14.0 + 18.36 + 4.32} {
  utl::error FLW 914 "The centre column of the bank row is too narrow for the event macro."
}

# Banks 0 to 3 fill the west half and 4 to 7 the east half in mirror image.
# The east half counts its offsets in whole multiples of 0.432 um from the
# core's east edge. Bank 4's pin edge, at three pitches plus an unsnapped
# channel, otherwise lies 14 nm off the 48 nm M5 track grid, and the router
# found no clean way into its pins (bank 4 pin access run record). Bank 3
# faces west like banks 5 to 7, and its far edge is snapped as theirs is, so
# that its pin edge has their phase against the tracks. Left unsnapped, it
# routed clean at one channel width and left 352 markers at its pins at the
# next, and 313 with its pin edge on the grid (scan hold run record).
# Each bank's pipeline is drawn towards the centre column (profile lookup,
# event collector), so banks 0 to 2 face east (MY) with their channel behind
# them on that side. Bank 3 faces west (R0) into a double channel shared with
# bank 2, because a centre-facing bank 3 had its pipeline pushed behind it by
# the centre column's logic.
#
# HEADER BUS BANDS
# The bus's entry stage stands in a band along the west core edge and its
# exit stage in one along the east edge (bus_bands.tcl), SC_BUS_BAND_WIDTH
# wide. Bank 0 and bank 7 stand a halo beyond the bands, rounded up to a
# multiple of 0.432 um, which keeps their phase against the sites and the
# vertical tracks. The other banks and the event macro keep their places, so
# the band comes out of the channel in front of bank 0 and of bank 7: banks
# 1 to 6 then keep the pin phases and channels that routed, and their logic
# stays on the side that their pins face. Each outer channel keeps at least
# two halos and 2.16 um of rows.
set pitch [expr {max([snap [expr {$bank_width + $channel_width}] 0.432], \
  ceil(($bank_width + $least_channel) / 0.432 - 1e-6) * 0.432)}]
set outer_channel [expr {$pitch - $bank_width - $band_offset}]
puts [format "Macro placement: bus bands %.3f um, banks 0 and 7 %.3f um from the core edges, outer channels %.2f um" \
  $::env(SC_BUS_BAND_WIDTH) $band_offset $outer_channel]
if {$outer_channel < 2 * $::env(MACRO_ROWS_HALO_X) + 2.16 - 1e-6} {
  utl::error FLW 915 "The bus bands leave the channel in front of bank 0 [format %.2f $outer_channel] um."
}
set offsets [list $band_offset $pitch [expr {2 * $pitch}] [expr {3 * $pitch + $channel_width}]]
set orients {MY MY MY R0}
for {set bank 0} {$bank < 4} {incr bank} {
  set offset [lindex $offsets $bank]
  set orient [lindex $orients $bank]
  set left [expr {$core_left + $offset}]
  if {$orient eq "R0"} {
    set left [expr {$core_left + [snap [expr {$offset + $bank_width}] 0.432] - $bank_width}]
  }
  place_macro -macro_name [[dict get $banks $bank] getName] \
    -location [list $left $row_bottom] -orientation $orient
  place_macro -macro_name [[dict get $banks [expr {7 - $bank}]] getName] \
    -location [list [expr {$core_right - [snap $offset 0.432] - $bank_width}] $row_bottom] \
    -orientation [expr {$orient eq "MY" ? "R0" : "MY"}]
}

# EVENT MACRO
# At the foot of the row in the east part of the centre column, pins facing
# west into the column where the event queue and register logic sits. Its
# back stands 18.36 um from bank 4, so the rows between the two halos are
# 14 um long and keep their taps.
set bank4_left [expr {$core_right - [snap [expr {3 * $pitch + $channel_width}] 0.432] - $bank_width}]
set event_left [expr {floor(($bank4_left - 18.36 - $event_width) / 0.432) * 0.432}]
place_macro -macro_name [$event_macro getName] -location [list $event_left $row_bottom] -orientation R0

# SPEED GRADE
# A speed grade keeps the product's macro places, read from the product's
# floorplan DEF, since its own netlist could shift the row or the pitch.
if {[info exists ::env(SC_OUTLINE_DEF)] && $::env(SC_OUTLINE_DEF) ne ""} {
  set outline_file [open $::env(SC_OUTLINE_DEF)]
  set places [dict create]
  while {[gets $outline_file line] >= 0} {
    if {[regexp {UNITS DISTANCE MICRONS (\d+)} $line -> outline_dbu]} {
      continue
    }
    set fields [split [string trim $line]]
    if {[llength $fields] >= 10 && [lindex $fields 0] eq "-" && [string match fakeregfile_* [lindex $fields 2]]} {
      dict set places [lindex $fields 1] [list [lindex $fields 6] [lindex $fields 7] [lindex $fields 9]]
    }
  }
  close $outline_file
  foreach inst [concat [dict values $banks] $event_macro] {
    if {![dict exists $places [$inst getName]]} {
      utl::error FLW 918 "Macro [$inst getName] is not placed in $::env(SC_OUTLINE_DEF)."
    }
    lassign [dict get $places [$inst getName]] x y orient
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] \
      -location [list [expr {double($x) / $outline_dbu}] [expr {double($y) / $outline_dbu}]] \
      -orientation [dict get {N R0 FN MY S R180 FS MX} $orient]
  }
  puts "Macro placement: [dict size $places] macros at the product's places"
}

# HALOS
# The tap cell step cuts the rows within the halo (MACRO_ROWS_HALO_X and _Y),
# which keeps cells 2.16 um off the pin edges for the M4 and M5 escape of the
# 212 pins of a bank. The same halo is stored on each macro.
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
foreach inst [concat [dict values $banks] $event_macro] {
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst $halo_x $halo_y $halo_x $halo_y
}

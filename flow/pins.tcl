set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

proc track_origin_pitch {layer_name direction} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {$direction eq "y"} {
    set lines [$grid getGridY]
  } else {
    set lines [$grid getGridX]
  }
  set dbu [$block getDbUnitsPerMicron]
  return [list [expr {double([lindex $lines 0]) / $dbu}] \
    [expr {double([lindex $lines 1] - [lindex $lines 0]) / $dbu}]]
}

proc on_track {value layer_name direction} {
  lassign [track_origin_pitch $layer_name $direction] origin pitch
  return [expr {$origin + round(($value - $origin) / $pitch) * $pitch}]
}

proc layer_width {layer_name} {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  return [expr {double([$layer getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

set pin_length 0.192

# HEADER-METADATA BUS
# Bits alternate between M4 and M6 so that neighbouring pins sit on different
# layers, and each bit lands on its own layer's track.
set bus_bits 576
set bus_low [expr {0.15 * $die_height}]
set bus_step [expr {0.70 * $die_height / $bus_bits}]
foreach {port edge_x} [list hdr_in 0.0 hdr_out $die_width] {
  for {set bit 0} {$bit < $bus_bits} {incr bit} {
    set layer [expr {$bit % 2 == 0 ? "M4" : "M6"}]
    set y [on_track [expr {$bus_low + ($bit + 0.5) * $bus_step}] $layer y]
    place_pin -pin_name "$port\[$bit\]" -layer $layer -location [list $edge_x $y] \
      -pin_size [list $pin_length [layer_width $layer]] -force_to_die_boundary
  }
}

# NORTH EDGE
# Each pipe's 26 pins form one group, pipe 0 westmost, with the groups at the
# centres of the four quarters of the edge.
set north_pitch 0.384
for {set pipe 0} {$pipe < 4} {incr pipe} {
  set names [list "desc_valid\[$pipe\]"]
  for {set bit [expr {10 * $pipe}]} {$bit < 10 * $pipe + 10} {incr bit} {
    lappend names "desc_meter\[$bit\]"
  }
  for {set bit [expr {14 * $pipe}]} {$bit < 14 * $pipe + 14} {incr bit} {
    lappend names "desc_length\[$bit\]"
  }
  lappend names "dec_forward\[$pipe\]"

  set centre [expr {(2 * $pipe + 1) * $die_width / 8.0}]
  set start [expr {$centre - ([llength $names] - 1) * $north_pitch / 2.0}]
  foreach name $names {
    set x [on_track $start M5 x]
    place_pin -pin_name $name -layer M5 -location [list $x $die_height] \
      -pin_size [list [layer_width M5] $pin_length] -force_to_die_boundary
    set start [expr {$start + $north_pitch}]
  }
}

set centre [expr {$die_width / 2.0}]
place_pin -pin_name clk -layer M5 -location [list [on_track $centre M5 x] $die_height] \
  -pin_size [list [layer_width M5] $pin_length] -force_to_die_boundary
place_pin -pin_name rst_n -layer M5 \
  -location [list [on_track [expr {$centre - 4 * $north_pitch}] M5 x] $die_height] \
  -pin_size [list [layer_width M5] $pin_length] -force_to_die_boundary

# SOUTH EDGE
# The register port, interrupt and scan pins form one group at the centre,
# with reg_rst_n and reg_clk near its middle. The scan pins of chains 0 to 7
# take the west end and those of chains 8 to 15, stitched in the east half,
# the east end.
proc bus_names {port width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "$port\[$bit\]"
  }
  return $names
}

proc scan_names {first last} {
  set names {}
  for {set chain $first} {$chain <= $last} {incr chain} {
    lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  return $names
}

set names [concat scan_en [scan_names 0 7] reg_req reg_write [bus_names reg_addr 12] \
  [bus_names reg_wdata 32] reg_rst_n reg_clk reg_ack [bus_names reg_rdata 32] event_irq \
  [scan_names 8 15]]

set south_pitch 0.384
set start [expr {$centre - ([llength $names] - 1) * $south_pitch / 2.0}]
foreach name $names {
  set x [on_track $start M5 x]
  place_pin -pin_name $name -layer M5 -location [list $x 0.0] \
    -pin_size [list [layer_width M5] $pin_length] -force_to_die_boundary
  set start [expr {$start + $south_pitch}]
}

# Every port must have a place above, so none is left to the pin placer.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 901 "Port [$bterm getName] has no pin placement."
  }
}

# HEADER BUS BANDS
# The bus's entry register (u_hdr.entry_q) stands in a band along the west
# core edge and its exit register (u_hdr.exit_q_n) in one along the east edge,
# each flop in the row level with its own pin, before global placement. The
# placer then draws the port buffers and the inverters on QN to the flops,
# and the crossing from entry to exit is the only long wire of the bus.
#
# The bands are SC_BUS_BAND_WIDTH wide from the core edges and span the bus
# pins' rows. The pins stand 0.144 um apart on average and the rows 0.27 um,
# so each row takes two bits at most. In each row the flops stand 0.864 um
# in from the core edge, which leaves the end cap and room for two port
# buffers between them and the pins (bus_buffers.tcl), and the rest of the
# band takes the inverters and any hold buffers. The flops are FIRM through
# placement, and the clock tree step releases them (cts.tcl), so that later
# legalizing may nudge them.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set band_width [expr {round($::env(SC_BUS_BAND_WIDTH) * $dbu)}]
set inset [expr {round(0.864 * $dbu)}]

# BAND ROWS
# Rows beside the bank row are cut at the macros' halos; a band's rows are
# the segments that touch its core edge, found by their height.
set band_rows [dict create W {} E {}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] == [$core xMin]} {
    dict set band_rows W [$box yMin] $row
  }
  if {[$box xMax] == [$core xMax]} {
    dict set band_rows E [$box yMin] $row
  }
}

# What already stands in the bands (end caps, taps), as x spans per row.
set blocked {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set ibox [$inst getBBox]
  if {[$ibox xMin] < [$core xMin] + $band_width || [$ibox xMax] > [$core xMax] - $band_width} {
    dict lappend blocked [$ibox yMin] [list [$ibox xMin] [$ibox xMax]]
  }
}

# FLOPS BY QUERY
set stages [dict create entry_q {} exit_q_n {}]
foreach inst [$block getInsts] {
  if {[regexp {^u_hdr\.(entry_q|exit_q_n)\\?\[(\d+)\\?\]} [$inst getName] -> stage bit]} {
    dict set stages $stage $bit $inst
  }
}
foreach stage {entry_q exit_q_n} {
  if {[dict size [dict get $stages $stage]] != 576} {
    utl::error FLW 951 "Expected 576 u_hdr.$stage flops, found [dict size [dict get $stages $stage]]."
  }
}

set worst_offset 0
set farthest 0
set row_bits [dict create W {} E {}]
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [$row_height dy]
foreach {stage port side} {entry_q hdr_in W exit_q_n hdr_out E} {
  for {set bit 0} {$bit < 576} {incr bit} {
    set inst [dict get $stages $stage $bit]
    set master [$inst getMaster]
    set pin_box [[$block findBTerm "$port\[$bit\]"] getBBox]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    # The row that holds the pin's centre, or, where the pins' snapping to
    # their tracks has put two bits there already, the next row nearer the
    # pin, so that no row takes more than two bits.
    set row_y [expr {[$core yMin] + int(floor(double($pin_y - [$core yMin]) / $row_height)) * $row_height}]
    set centre [expr {$row_y + $row_height / 2}]
    set other [expr {$pin_y >= $centre ? $row_y + $row_height : $row_y - $row_height}]
    foreach candidate [list $row_y $other] {
      set count [expr {[dict exists $row_bits $side $candidate] ? [dict get $row_bits $side $candidate] : 0}]
      if {$count < 2 && [dict exists $band_rows $side $candidate]} {
        break
      }
      set candidate ""
    }
    if {$candidate eq ""} {
      utl::error FLW 952 "No row with room touches the [expr {$side eq "W" ? "west" : "east"}] core edge at $port\[$bit\]."
    }
    set row_y $candidate
    dict set row_bits $side $row_y [expr {$count + 1}]
    set row [dict get $band_rows $side $row_y]
    set spans [expr {[dict exists $blocked $row_y] ? [dict get $blocked $row_y] : {}}]
    set row_box [$row getBBox]
    set site [[$row getSite] getWidth]

    # The next free site from the core edge inwards, past the end cap and
    # anything placed already, no further in than the band.
    set width [$master getWidth]
    if {$side eq "W"} {
      set x [expr {[$core xMin] + $inset}]
      set step $site
    } else {
      set x [expr {[$core xMax] - $inset - $width}]
      set step [expr {-$site}]
    }
    while {1} {
      set clash 0
      foreach span $spans {
        if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
          set clash 1
          break
        }
      }
      if {!$clash} {
        break
      }
      set x [expr {$x + $step}]
    }
    if {($side eq "W" && $x + $width > [$core xMin] + $band_width) || \
        ($side eq "E" && $x < [$core xMax] - $band_width)} {
      utl::error FLW 953 "$stage\[$bit\] does not fit in its band in row [$row getName]."
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$row_box yMin]
    $inst setPlacementStatus FIRM
    dict lappend blocked $row_y [list $x [expr {$x + $width}]]

    set offset [expr {abs([$row_box yMin] + [$row_box dy] / 2 - $pin_y)}]
    set worst_offset [expr {max($worst_offset, $offset)}]
    set reach [expr {$side eq "W" ? $x + $width - [$core xMin] : [$core xMax] - $x}]
    set farthest [expr {max($farthest, $reach)}]
  }
}
puts [format "Bus bands: 1152 flops placed, within %.3f um of their pins' height and %.3f um of the core edge" \
  [expr {double($worst_offset) / $dbu}] [expr {double($farthest) / $dbu}]]

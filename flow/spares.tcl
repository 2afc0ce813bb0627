# SPARE CELLS
# Clusters of unused gates and flops for a metal-only change. Each cluster
# stands at a point of the data flow, or fills a gap so that every part of
# the standard-cell area has one within SC_SPARE_COVERAGE um. Every input is
# tied low by the cluster's own TIELO and every output is left open. The
# gates and ties are dont_touch. The flops are not, because a dont_touch flop
# stops the tree builder, and nothing else edits a cell whose clock pin is
# tied.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getBBox] dy]
set orients [dict create]
foreach row [$block getRows] {
  dict set orients [[$row getBBox] yMin] [$row getOrient]
}

# FREE POINTS
# Clusters stand on points every 2.16 um along every fourth row, out of the
# header bus bands. Coverage is measured where the spare cell check measures
# it: along every row, bands included, every 2 um from its start and at its
# end, leaving out the macros and their halos. The band rows beside banks 0
# and 7 lie 19.5 um from the nearest free point, which sets the floor however
# many clusters there are.
set band [expr {round(($::env(SC_BUS_BAND_WIDTH) + 2.16) * $dbu)}]
set step [expr {round(2.16 * $dbu)}]
set sample_step [expr {round(2.0 * $dbu)}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    lappend macro_boxes [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
  }
}
set points {}
set samples {}
set row_index 0
foreach row [$block getRows] {
  set box [$row getBBox]
  incr row_index
  set y [expr {[$box yMin] + $row_height / 2}]
  set count [expr {int(ceil(double([$box xMax] - [$box xMin]) / $sample_step - 1e-9))}]
  for {set index 0} {$index <= $count} {incr index} {
    set x [expr {min([$box xMin] + $index * $sample_step, [$box xMax])}]
    set covered 0
    foreach macro $macro_boxes {
      lassign $macro left bottom right top
      if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      lappend samples [list $x $y]
    }
  }
  if {$row_index % 4 != 2} {
    continue
  }
  for {set x [expr {[$box xMin] + $step / 2}]} {$x < [$box xMax] - $step / 2} {incr x $step} {
    if {$x < [$core xMin] + $band || $x > [$core xMax] - $band} {
      continue
    }
    lappend points [list $x $y]
  }
}
if {[llength $points] == 0} {
  utl::error FLW 961 "No free rows for spare cells."
}

proc nearest_point {points x y} {
  set best ""
  foreach point $points {
    lassign $point px py
    set distance [expr {hypot($px - $x, $py - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $point
      set best_distance $distance
    }
  }
  return $best
}

# ANCHORS
# Registers keep their unit's name through synthesis, so each group's
# centre is the mean location of its named cells.
set groups [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    continue
  }
  set name [$inst getName]
  set group ""
  if {[regexp {^u_decide\.} $name]} {
    set group decide
  } elseif {[regexp {^u_combine\.g_queue\\?\[(\d+)\\?\]} $name -> queue]} {
    set group combine_queue[expr {$queue / 2}]
  } elseif {[regexp {^u_combine\.} $name]} {
    set group combine_crossbar
  } elseif {[regexp {^g_bank\\?\[(\d+)\\?\]\.} $name -> bank]} {
    set group bank$bank
  } elseif {[regexp {^u_sweep\.g_profile} $name]} {
    set group sweep
  } elseif {[regexp {^u_events\.} $name]} {
    set group events
  } elseif {[regexp {^u_regs\.} $name]} {
    set group regs
  }
  if {$group eq ""} {
    continue
  }
  lassign [$inst getLocation] x y
  if {![dict exists $groups $group]} {
    dict set groups $group [list 0 0 0]
  }
  lassign [dict get $groups $group] sum_x sum_y count
  dict set groups $group [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [incr count]]
}

set anchors {}
foreach group {decide combine_crossbar combine_queue0 combine_queue1 combine_queue2 combine_queue3 \
    bank0 bank1 bank2 bank3 bank4 bank5 bank6 bank7 sweep events regs} {
  if {![dict exists $groups $group]} {
    utl::error FLW 962 "No placed cells found for spare anchor $group."
  }
  lassign [dict get $groups $group] sum_x sum_y count
  lappend anchors [list $group [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# The decision outputs leave through registers near the north pins, one
# group a pipe.
for {set pipe 0} {$pipe < 4} {incr pipe} {
  set net [[$block findBTerm "dec_forward\[$pipe\]"] getNet]
  set register ""
  for {set depth 0} {$depth < 4 && $register eq ""} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master]} {
      set register $driver
    } elseif {[regexp {^(BUF|INV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  if {$register eq ""} {
    utl::error FLW 963 "No register found behind dec_forward\[$pipe\]."
  }
  lassign [$register getLocation] x y
  lappend anchors [list decide_out$pipe $x $y]
}

set centres {}
foreach anchor $anchors {
  lassign $anchor group x y
  lappend centres [list $group {*}[nearest_point $points $x $y]]
}

# GAPS
# The free point nearest the sample farthest from every cluster takes the
# next one, until the planned count is reached.
set distances {}
foreach sample $samples {
  lassign $sample px py
  set nearest ""
  foreach centre $centres {
    set distance [expr {hypot($px - [lindex $centre 1], $py - [lindex $centre 2])}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  lappend distances $nearest
}
while {[llength $centres] < $::env(SC_SPARE_CLUSTERS)} {
  set farthest 0
  set index 0
  foreach distance $distances {
    if {$distance > [lindex $distances $farthest]} {
      set farthest $index
    }
    incr index
  }
  lassign [nearest_point $points {*}[lindex $samples $farthest]] cx cy
  lappend centres [list grid $cx $cy]
  set updated {}
  foreach sample $samples distance $distances {
    lassign $sample px py
    lappend updated [expr {min($distance, hypot($px - $cx, $py - $cy))}]
  }
  set distances $updated
}
if {[llength $centres] > $::env(SC_SPARE_CLUSTERS)} {
  utl::error FLW 964 "[llength $centres] anchors need more than $::env(SC_SPARE_CLUSTERS) spare clusters."
}
set coverage 0.0
foreach distance $distances {
  set coverage [expr {max($coverage, $distance)}]
}
set coverage [expr {$coverage / $dbu}]
# The cluster list holds centres to 1 nm, hence the 0.01 um.
if {$coverage > $::env(SC_SPARE_COVERAGE) - 0.01} {
  utl::error FLW 965 [format "Spare clusters leave a point %.2f um from the nearest, over %s um less 0.01 um." \
    $coverage $::env(SC_SPARE_COVERAGE)]
}

# CELLS
# A cluster's cells stand side by side in up to four rows about its centre,
# for the detailed placer to legalize.
set list_file [open $::env(RESULTS_DIR)/spare_cells.csv w]
puts $list_file "name,master,cluster,anchor,cluster_x_um,cluster_y_um"
set cells 0
set area 0.0
set row_width [expr {round(2.7 * $dbu)}]
set number 0
foreach centre $centres {
  lassign $centre group cx cy
  set cluster [format "spare_c%02d" $number]
  incr number
  set low [odb::dbNet_create $block ${cluster}_low]
  set members {}
  foreach entry $::env(SC_SPARE_MIX) {
    lassign [split $entry :] master_name kind count
    set master [$db findMaster $master_name]
    for {set index 0} {$index < $count} {incr index} {
      set name ${cluster}_$kind
      if {![string match tie* $kind]} {
        append name $index
      }
      set inst [odb::dbInst_create $block $master $name]
      lappend members $inst
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $low
        }
      }
      if {$kind eq "tielo"} {
        [$inst findITerm L] connect $low
      }
      if {![string match SDF* $master_name]} {
        $inst setDoNotTouch 1
      }
      puts $list_file [format "%s,%s,%s,%s,%.3f,%.3f" $name $master_name $cluster $group \
        [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}]]
      incr cells
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  $low setDoNotTouch 1

  set x [expr {$cx - $row_width / 2}]
  set y [expr {$cy - $row_height}]
  foreach inst $members {
    set width [[$inst getMaster] getWidth]
    if {$x + $width > $cx + $row_width / 2} {
      set x [expr {$cx - $row_width / 2}]
      incr y $row_height
    }
    set row_y [expr {$y - $row_height / 2}]
    if {[dict exists $orients $row_y]} {
      $inst setOrient [dict get $orients $row_y]
    }
    $inst setLocation $x $row_y
    $inst setPlacementStatus PLACED
    incr x $width
  }
}
close $list_file
global_connect
puts [format "Spare cells: %d clusters, %d cells, %.1f um2; farthest point %.2f um from a cluster" \
  [llength $centres] $cells $area $coverage]

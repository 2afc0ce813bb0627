set corner $::env(WORST_CORNER)
set mode $::env(WORST_MODE)
set count $::env(WORST_COUNT)
set check [expr {$corner eq "FF" ? "hold" : "setup"}]
if {[info exists ::env(WORST_CHECK)] && $::env(WORST_CHECK) ne ""} {
  set check $::env(WORST_CHECK)
}
if {$check ni {setup hold}} {
  puts "FAIL: check must be setup or hold, not $check"
  exit 1
}
set side [expr {$check eq "setup" ? "max" : "min"}]

# DESIGN
foreach lib $::env(WORST_LIBS) {
  read_liberty $lib
}
read_db $::env(WORST_ODB)

# The SDC's set_driving_cell names the slow library, which the fast session
# lacks, so the constraints are read from a copy without -library. The port
# budgets refer to the mean register arrival once the tree is built, as at
# sign-off. Derates and uncertainty come from the SDC alone.
set sdc_file [open $::env(WORST_SDC)]
set constraints [regsub -all -line {^(set_driving_cell.*)-library\s+\S+} [read $sdc_file] {\1}]
close $sdc_file
set sdc_copy [file tempfile sdc_name worst_paths.sdc]
puts $sdc_copy $constraints
close $sdc_copy
# Before the tree (WORST_IDEAL=1) the clocks stay ideal.
set ideal [expr {[info exists ::env(WORST_IDEAL)] && $::env(WORST_IDEAL) == 1}]
set ::clock_tree_built [expr {!$ideal}]
read_sdc $sdc_name
file delete $sdc_name
if {!$ideal} {
  set_propagated_clock [all_clocks]
}
source $::env(WORST_PLATFORM)/setRC.tcl
if {$::env(WORST_SPEF) ne ""} {
  read_spef $::env(WORST_SPEF)
} else {
  estimate_parasitics -placement
}

# PIN KINDS
proc db_inst {pin} {
  if {[get_property $pin is_port]} {
    return ""
  }
  return [[sta::sta_to_db_pin $pin] getInst]
}

set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}

proc is_sequential {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match ICG* [$master getName]]} {
    return 1
  }
  return [dict exists $::registers [string map {\\ {}} [$inst getName]]]
}

proc start_kind {pin} {
  if {[get_property $pin is_port]} {
    return input
  }
  set inst [db_inst $pin]
  if {[[$inst getMaster] isBlock]} {
    return SRAM
  }
  if {[is_sequential $inst]} {
    return flop
  }
  return [get_property $pin lib_pin_name]
}

proc end_kind {pin} {
  if {[get_property $pin is_port]} {
    return output
  }
  set inst [db_inst $pin]
  set master [$inst getMaster]
  set pin_name [get_property $pin lib_pin_name]
  if {[$master isBlock]} {
    return SRAM
  }
  if {[string match ICG* [$master getName]]} {
    return "clock gate"
  }
  switch -- $pin_name {
    SI {return "flop SI"}
    SE {return "flop SE"}
  }
  return flop
}

proc net_fanout {pin} {
  if {[get_property $pin is_port]} {
    return 1
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
}

# Times from the timer's path objects are in seconds, from get_property in ps.
proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

# External delay of a port path, read from the timer's own report, and the
# time of the clock arrival it is referred to (the edge, with the reference
# pin's latency if it has one).
proc external_delay {end kind} {
  set start [get_full_name [get_property $end startpoint]]
  set finish [get_full_name [get_property $end endpoint]]
  with_output_to_variable text {
    report_checks -path_delay $::side -from [get_pins_or_ports $start] -to [get_pins_or_ports $finish] \
      -format full_clock_expanded -digits 4
  }
  if {![regexp "(-?\[0-9.\]+)\\s+(-?\[0-9.\]+)\\s+\[\\^v\]?\\s*$kind external delay" $text -> delay time]} {
    error "no $kind external delay in the report of $start to $finish"
  }
  return [list [expr {abs($delay)}] [expr {$time - $delay}]]
}

proc get_pins_or_ports {name} {
  set port [get_ports -quiet $name]
  if {[llength $port] > 0} {
    return $port
  }
  return [get_pins $name]
}

# PATHS
# Up to COUNT ends in every path group, one per endpoint; the same endpoint
# can head a group of its own clock and the crossing group, so the table
# keeps its worst.
set chosen {}
set units {}
if {[info exists ::env(WORST_UNITS)] && $::env(WORST_UNITS) ne ""} {
  # UNITS
  # The worst path into each unit's registers, or from the inputs and to
  # the outputs. Each entry is label=pattern,pattern of register instances.
  foreach entry [split $::env(WORST_UNITS) ";"] {
    lassign [split $entry =] label patterns
    switch -- $patterns {
      inputs {set ends [find_timing_paths -path_delay $side -from [all_inputs] -group_path_count 1 -sort_by_slack]}
      outputs {set ends [find_timing_paths -path_delay $side -to [all_outputs] -group_path_count 1 -sort_by_slack]}
      default {
        set pins {}
        foreach pattern [split $patterns ,] {
          foreach cell [get_cells -quiet $pattern] {
            if {[dict exists $registers [get_full_name $cell]] || [string match ICG* [get_property $cell ref_name]]} {
              foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
                if {[get_property $pin is_clock] == 0 && [get_property $pin lib_pin_name] ni {SI SE CLK}} {
                  lappend pins $pin
                }
              }
            }
          }
        }
        if {[llength $pins] == 0} {
          puts "FAIL: no register inputs match $patterns"
          exit 1
        }
        set ends [find_timing_paths -path_delay $side -to $pins -group_path_count 1 -sort_by_slack]
      }
    }
    if {[llength $ends] == 0} {
      puts "FAIL: no constrained $check path for $label"
      exit 1
    }
    set worst [lindex [lsort -command {apply {{a b} {
      expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}
    }}} $ends] 0]
    lappend chosen $worst
    lappend units $label
  }
} else {
  set ends [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 \
    -unique_paths_to_endpoint -sort_by_slack]
  set seen [dict create]
  foreach end [lsort -command {apply {{a b} {
    expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}
  }}} $ends] {
    set name [get_full_name [get_property $end endpoint]]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    lappend chosen $end
    if {[llength $chosen] == $count} {
      break
    }
  }
}
if {[llength $chosen] == 0} {
  puts "FAIL: no constrained $check path"
  exit 1
}

# PATH FIGURES
set rows {}
foreach end $chosen {
  set path [$end path]
  set start_pin [get_property $end startpoint]
  set end_pin [get_property $end endpoint]
  set start [start_kind $start_pin]
  set finish [end_kind $end_pin]
  set launch_clock [get_property $end startpoint_clock]
  set capture_clock [get_property $end endpoint_clock]
  set launch_name [expr {$launch_clock eq "" || $launch_clock eq "NULL" ? "" : [get_name $launch_clock]}]
  set capture_name [expr {$capture_clock eq "" || $capture_clock eq "NULL" ? "" : [get_name $capture_clock]}]
  set ignores_latency [expr {[$end is_path_delay] && [$end target_clk_delay] == 0.0}]

  # Launch: the clock pin ahead of the startpoint on the path, or the port's
  # external delay and its reference arrival.
  set input_delay 0.0
  set launch_latency 0.0
  if {$start eq "input"} {
    if {$launch_name ne ""} {
      lassign [external_delay $end input] input_delay launch_latency
    }
  } else {
    set pins [$path pins]
    set at [lsearch -exact [lmap pin $pins {get_full_name $pin}] [get_full_name $start_pin]]
    set clock_pin [lindex $pins [expr {$at + 1}]]
    if {!$ignores_latency && $clock_pin ne ""} {
      set launch_latency [get_property $clock_pin arrival_${side}_rise]
    }
  }
  set capture_latency [ps [$end target_clk_delay]]
  set output_delay 0.0
  if {$finish eq "output"} {
    lassign [external_delay $end output] output_delay capture_time
    set capture_latency [expr {$capture_time - [ps [$end target_clk_time]]}]
  }
  if {$ideal} {
    set launch_latency 0.0
  }
  set skew [expr {$ideal || $ignores_latency || $launch_name eq "" ? "" : $capture_latency - $launch_latency}]
  set crpr [expr {abs([ps [$end crpr]])}]
  set arrival [ps [$end data_arrival_time]]
  set data_delay [expr {$arrival - $launch_latency - $input_delay}]

  # Stages: each cell on the data path with the wire into it.
  set points [get_property $end points]
  set levels 0
  set hold_buffers 0
  set first_stage 0.0
  set worst_stage 0.0
  set worst_wire 0.0
  set worst_fanout 0
  set previous [expr {$launch_latency + $input_delay}]
  set wire 0.0
  foreach point $points {
    set pin [get_property $point pin]
    set time [get_property $point arrival]
    set delay [expr {$time - $previous}]
    set previous $time
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
      set wire $delay
      continue
    }
    set stage [expr {$wire + $delay}]
    set inst [db_inst $pin]
    if {[get_full_name $pin] eq [get_full_name $start_pin]} {
      set first_stage $stage
    } elseif {![is_sequential $inst]} {
      incr levels
      if {[regexp {^hold\d+$} [$inst getName]]} {
        incr hold_buffers
      }
    }
    if {$stage > $worst_stage} {
      set worst_stage $stage
      set worst_wire $wire
      set worst_fanout [net_fanout $pin]
    }
    set wire 0.0
  }
  set last_wire $wire
  if {$last_wire > $worst_stage} {
    set worst_stage $last_wire
    set worst_wire $last_wire
    set worst_fanout 1
  }

  # Class
  set class "$start to $finish"
  if {$launch_name ne "" && $capture_name ne "" && $launch_name ne $capture_name} {
    set class "crossing $launch_name->$capture_name"
  } elseif {$launch_name eq "" && $start eq "input"} {
    set class "reset input to $finish"
  }

  # Limited by
  # The first rule that holds names the limit. Skew is judged after the
  # reconvergence credit, since the derates alone open some 40 ps between
  # launch and capture on the shared part of the tree.
  set limit "logic depth"
  if {$check eq "setup"} {
    if {$start eq "SRAM" && $first_stage >= 0.4 * $data_delay} {
      set limit "SRAM access"
    } elseif {$finish eq "SRAM" && [ps [$end margin]] >= 0.2 * ($data_delay + [ps [$end margin]])} {
      set limit "SRAM setup"
    } elseif {$start eq "input" && $input_delay >= $data_delay} {
      set limit "input delay budget"
    } elseif {$finish eq "output" && $output_delay >= $data_delay} {
      set limit "output delay budget"
    } elseif {$skew ne "" && $skew + $crpr <= -30.0} {
      set limit "clock skew"
    } elseif {$worst_stage >= 0.35 * $data_delay && $levels > 1} {
      set limit [expr {$worst_wire >= 0.5 * $worst_stage ? "wire" : ($worst_fanout >= 8 ? "fanout" : "one stage")}]
    } elseif {$levels <= 2} {
      set limit "sequential overhead"
    }
  } else {
    if {$start eq "input" && $launch_name ne ""} {
      set limit "input delay budget"
    } elseif {$finish eq "output"} {
      set limit "output delay budget"
    } elseif {$hold_buffers >= 2} {
      set limit "hold buffer chain"
    } elseif {$skew ne "" && $skew - $crpr >= 0.5 * $data_delay} {
      set limit "clock skew"
    } else {
      set limit "short path"
    }
  }

  if {[llength $units] > 0} {
    set class "[lindex $units [llength $rows]]: $class"
  }
  lappend rows [list [format %.1f [ps [$end slack]]] [get_full_name $start_pin] [get_full_name $end_pin] \
    $class $levels [format %.1f $data_delay] [expr {$skew eq "" ? "-" : [format %.1f $skew]}] \
    [format %.1f $crpr] $limit]
}

# TABLE
set headers {slack_ps startpoint endpoint class levels data_ps skew_ps crpr_ps limited_by}
set widths [lmap header $headers {string length $header}]
foreach row $rows {
  set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
}
proc line {cells widths} {
  set text {}
  foreach cell $cells width $widths index {0 1 2 3 4 5 6 7 8} {
    if {$index in {0 4 5 6 7}} {
      lappend text [format "%*s" $width $cell]
    } else {
      lappend text [format "%-*s" $width $cell]
    }
  }
  return [string trimright [join $text "  "]]
}

set out stdout
if {[info exists ::env(WORST_OUT)] && $::env(WORST_OUT) ne ""} {
  set out [open $::env(WORST_OUT) w]
}
set parasitics [expr {$::env(WORST_SPEF) eq "" ? "placement estimate" : [file tail $::env(WORST_SPEF)]}]
puts $out "Worst $check paths at $corner in $mode, [expr {[llength $units] > 0 ? "one per unit" : "one per endpoint"}], [file tail $::env(WORST_ODB)] with $parasitics"
puts $out "Derates and uncertainty as the SDC sets them. Skew is capture less launch clock latency, before the"
puts $out "reconvergence credit (crpr_ps); data_ps runs from the launch clock pin or the port's external delay."
puts $out [line $headers $widths]
foreach row $rows {
  puts $out [line $row $widths]
}
if {$out ne "stdout"} {
  close $out
}
puts "worst $check slack at $corner in $mode: [lindex $rows 0 0] ps"
puts "worst paths: PASS"

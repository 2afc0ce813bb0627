set block [ord::get_db_block]
set clock_chains 15

# The net that feeds a port's logic, past the buffer that the flow puts on
# every port.
proc inner_net {bterm} {
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set load [lindex $loads 0]
    if {[string match "BUF*" [[[$load getInst] getMaster] getName]]} {
      return [[[$load getInst] findITerm Y] getNet]
    }
  }
  return $net
}

# The port at the root of a clock net, through buffers, inverters and clock
# gates.
proc clock_root {net} {
  global clock_roots
  set start $net
  while {![dict exists $clock_roots $net]} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      dict set clock_roots $start [[lindex $bterms 0] getName]
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      utl::error FLW 931 "Clock net [$start getName] has no port at its root."
    }
    set master [[$driver getMaster] getName]
    if {[string match "ICG*" $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      utl::error FLW 932 "Clock net [$start getName] is driven by $master ([$driver getName])."
    }
  }
  if {![dict exists $clock_roots $start]} {
    dict set clock_roots $start [dict get $clock_roots $net]
  }
  return [dict get $clock_roots $start]
}
set ::clock_roots {}

# SCAN FLOPS BY CLOCK
set domains [dict create clk {} reg_clk {}]
foreach inst [$block getInsts] {
  if {![string match "SDF*" [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $root]} {
    utl::error FLW 933 "Scan flop [$inst getName] is clocked from $root."
  }
  lassign [$inst getLocation] x y
  dict lappend domains $root [list $inst $x $y]
}

# CHAIN ORDER
# Fifteen chains on clk, equal in length to one flop, and one on reg_clk. The
# clk flops are cut into fifteen strips by x. Each chain runs north up the
# west half of its strip and back south down the east half, so that both of
# its ends lie near the scan pins on the south edge. Falling-edge flops, if
# any, lead their chain, so no lockup latch is needed.
proc by_edge {flops} {
  set falling {}
  set rising {}
  foreach flop $flops {
    if {[string match "SDFL*" [[[lindex $flop 0] getMaster] getName]]} {
      lappend falling $flop
    } else {
      lappend rising $flop
    }
  }
  return [concat $falling $rising]
}

proc u_shape {flops} {
  set flops [lsort -real -index 1 $flops]
  set half [expr {[llength $flops] / 2}]
  set up [lsort -real -index 2 [lrange $flops 0 [expr {$half - 1}]]]
  set down [lsort -real -decreasing -index 2 [lrange $flops $half end]]
  return [by_edge [concat $up $down]]
}

set chains {}
set flops [lsort -real -index 1 [dict get $domains clk]]
set count [llength $flops]
for {set chain 0} {$chain < $clock_chains} {incr chain} {
  set first [expr {$chain * $count / $clock_chains}]
  set last [expr {($chain + 1) * $count / $clock_chains - 1}]
  lappend chains [list clk [u_shape [lrange $flops $first $last]]]
}
lappend chains [list reg_clk [u_shape [dict get $domains reg_clk]]]

# STITCH
set scan_enable [inner_net [$block findBTerm scan_en]]
set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
set core [$block getCoreArea]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set index 0
foreach chain $chains {
  lassign $chain clock flops
  if {[llength $flops] == 0} {
    utl::error FLW 934 "Scan chain $index on $clock has no flops."
  }
  set previous [inner_net [$block findBTerm "scan_in\[$index\]"]]
  puts $report "chain $index clock $clock length [llength $flops]"
  foreach flop $flops {
    set inst [lindex $flop 0]
    [$inst findITerm SE] connect $scan_enable
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_q_[incr ::scan_net_count]"]
      $output connect $previous
    }
    puts $report "  [$inst getName]"
  }

  # The RTL ties scan_out low. Its tie cell is removed, and the port, or the
  # port's buffer, is driven by an AND of the last flop's output and scan_en,
  # so the port stays low in functional mode as the RTL has it.
  set port [$block findBTerm "scan_out\[$index\]"]
  set sink $port
  foreach iterm [[$port getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {[string match "BUF*" [[$driver getMaster] getName]]} {
        set sink [$driver findITerm A]
      }
    }
  }
  set old_net [$sink getNet]
  if {$old_net ne "NULL"} {
    $sink disconnect
  }
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$index"]
  set gate_net [odb::dbNet_create $block "scan_out_gated_$index"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_enable
  [$gate findITerm Y] connect $gate_net
  $sink connect $gate_net
  set box [$port getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$gate_master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$gate_master getHeight])}]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    set ties {}
    foreach iterm [$old_net getITerms] {
      if {[string match "TIE*" [[[$iterm getInst] getMaster] getName]]} {
        lappend ties [$iterm getInst]
      }
    }
    if {[llength $ties] == [llength [$old_net getITerms]]} {
      foreach tie $ties {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $old_net
    }
  }
  incr index
}
close $report

foreach chain $chains {
  lappend lengths [llength [lindex $chain 1]]
}
puts "Scan stitch: [llength $chains] chains, lengths $lengths"

# The output gates arrive after the supplies were connected.
global_connect

# SCAN CHAINS BY CLOCK LEAF
# The chains are stitched by location before the tree exists, so about 60% of
# the links joined flops on different leaves. On such a link the derate acts on
# the clock path below the common branch point, which left a median hold slack
# of 19 ps at FF against 28 ps on a link within one leaf, and most of the hold
# buffers went there. Each chain keeps its flops, and so its length and its
# ports, but is reordered so that the flops of one leaf follow each other. The
# leaf groups keep the order in which the chain first reached them, so the
# chain still runs along its strip.
set block [ord::get_db_block]

# The flop whose SI hangs on a net, directly or behind buffers that placement
# put on it. Such buffers are kept in case the restitch leaves them unloaded.
proc scan_successor {net {depth 0}} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return $inst
    }
  }
  if {$depth < 4} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
        set found [scan_successor [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
        if {$found ne ""} {
          lappend ::link_buffers $inst
          return $found
        }
      }
    }
  }
  return ""
}

# The target's own input that a net reaches, directly or through buffers.
# The buffers on the way may drive logic too, so the restitch moves the
# target's pin and leaves them where they are.
proc input_of {net target {depth 0}} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {$inst eq $target} {
      return $iterm
    }
    if {$depth < 4 && [regexp {^BUF} [[$inst getMaster] getName]]} {
      set found [input_of [[$inst findITerm Y] getNet] $target [expr {$depth + 1}]]
      if {$found ne ""} {
        lappend ::link_buffers $inst
        return $found
      }
    }
  }
  return ""
}

# The net behind a scan input port and its buffers that holds the first SI.
proc chain_start {port} {
  set net [$port getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $net
      }
    }
    set next ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
        set next [[$inst findITerm Y] getNet]
      }
    }
    if {$next eq ""} {
      break
    }
    set net $next
  }
  utl::error FLW 950 "No SI found behind [$port getName]."
}

# An inverter on a net, whose output net drives logic as well.
proc follower_inverter {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [regexp {^INV} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && [llength [$output getBTerms]] == 0} {
        return $inst
      }
    }
  }
  return ""
}

set ::link_buffers {}
set ::inverted_links 0
set index 0
set links 0
set crossings_before 0
set crossings_after 0
while {[set port [$block findBTerm "scan_in\[$index\]"]] ne "NULL"} {
  set start [chain_start $port]
  set gate [$block findInst "scan_out_gate_$index"]
  if {$gate eq "NULL"} {
    utl::error FLW 951 "Scan chain $index has no output gate."
  }

  # CHAIN AS STITCHED
  set flops {}
  set flop [scan_successor $start]
  while {$flop ne ""} {
    lappend flops $flop
    set flop [scan_successor [[$flop findITerm QN] getNet]]
  }
  set output [input_of [[[lindex $flops end] findITerm QN] getNet] $gate]
  if {$output eq ""} {
    utl::error FLW 952 "Scan chain $index does not end on its output gate."
  }

  # LEAF GROUPS
  set groups [dict create]
  set falling {}
  set previous_leaf ""
  foreach flop $flops {
    set leaf [[$flop findITerm CLK] getNet]
    if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
      incr crossings_before
    }
    set previous_leaf $leaf
    if {[string match "SDFL*" [[$flop getMaster] getName]]} {
      lappend falling $flop
    } else {
      dict lappend groups [$leaf getName] $flop
    }
  }
  set order $falling
  dict for {leaf members} $groups {
    lappend order {*}$members
  }

  # RESTITCH
  # Where the chain passes to another leaf, SI is taken from the inverter that
  # already follows the previous flop's QN, if there is one. That adds a
  # gate's delay to the link without a new cell.
  set previous $start
  set previous_leaf ""
  foreach flop $order {
    set leaf [[$flop findITerm CLK] getNet]
    set source $previous
    if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
      incr crossings_after
      set inverter [follower_inverter $previous]
      if {$inverter ne ""} {
        set source [[$inverter findITerm Y] getNet]
        incr ::inverted_links
      }
    }
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $source
    set previous [[$flop findITerm QN] getNet]
    set previous_leaf $leaf
    incr links
  }
  $output disconnect
  $output connect $previous
  incr index
}

# UNLOADED BUFFERS
# A buffer that placement put on a link and that now drives nothing goes,
# and so may the one ahead of it.
set removed 0
set buffers [lsort -unique $::link_buffers]
set pass 0
while {$pass < 4} {
  set left {}
  foreach buffer $buffers {
    set net [[$buffer findITerm Y] getNet]
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      incr removed
    } else {
      lappend left $buffer
    }
  }
  if {[llength $left] == [llength $buffers]} {
    break
  }
  set buffers $left
  incr pass
}
puts "Scan restitch: [llength [lsort -unique $::link_buffers]] buffers on links, $removed left unloaded and removed"
puts "Scan restitch: $index chains, $links flops, leaf crossings $crossings_before before and $crossings_after after, $::inverted_links of them through an inverter"

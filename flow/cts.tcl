set block [ord::get_db_block]

# PORT NET NAMES
# The scan stitch moves scan_out[0] to its chain but leaves the tie net that
# still feeds other loads under the port's name. A netlist then reads it as
# the port's own net, with two drivers, so such a net is renamed.
foreach net [$block getNets] {
  set name [$net getName]
  set port [$block findBTerm $name]
  if {$port ne "NULL" && [$port getNet] ne $net} {
    set new_name "[string map {[ _ ] {}} $name]_inner"
    $net rename $new_name
    puts "Net $name renamed $new_name: it does not carry port $name"
  }
}

# OUTPUT PORT BUFFERS
# Every output port must be driven by a buffer of its own. Placement buffers
# the functional outputs, but not the scan outputs, which the stitch drives
# from the AND gates with scan_en (or, before those gates, straight from a
# last flop whose net also fed logic). Each output whose net has other loads
# or whose driver is not a buffer gets a buffer, placed at the core edge next
# to the port and legalized after the repair.
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set core [$block getCoreArea]
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$port getIoType] ne "OUTPUT" || $net eq "NULL"} {
    continue
  }
  set loads 0
  set driver_master ""
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    } else {
      set driver_master [[[$iterm getInst] getMaster] getName]
    }
  }
  if {$loads == 0 && [regexp {^BUF} $driver_master]} {
    continue
  }
  set name [string map {[ _ ] {}} [$port getName]]
  set buffer [odb::dbInst_create $block $port_buffer ${name}_port_buffer]
  set port_net [odb::dbNet_create $block ${name}_port]
  $port disconnect

  # The net left inside keeps the port's name unless renamed, and a reader
  # that joins nets to ports by name then sees the buffer drive its own input.
  if {[$net getName] eq [$port getName]} {
    $net rename ${name}_inner
  }
  $port connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  set box [$port getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$port_buffer getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$port_buffer getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "Port [$port getName] buffered: its net had $loads other loads, driver $driver_master"
}

# INPUT PORT BUFFERS
# Placement buffers the functional inputs before the scan stitch, so a scan
# input reaches its chain's first flop straight from the pin unless the hold
# repair happens to put a buffer there. With the header bus's entry flops
# clocked early, scan_in[0] came to drive u_hdr.entry_q[0]'s SI directly, 97 um
# away, which sign-off's port buffer check fails. Every input port other
# than the clocks whose net reaches a cell other than a buffer gets a buffer
# of its own at the core edge next to the port.
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$port getIoType] ne "INPUT" || $net eq "NULL" || [$port getName] in {clk reg_clk}} {
    continue
  }
  set unbuffered 0
  foreach iterm [$net getITerms] {
    if {![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      incr unbuffered
    }
  }
  if {$unbuffered == 0} {
    continue
  }
  # The net between the pin and the buffer takes the port's name, and the
  # net behind the buffer another: a netlist that joined the pin to a net of
  # another name by an assign left the buffer's input undriven for
  # sign-off's structure check.
  set name [string map {[ _ ] {}} [$port getName]]
  set buffer [odb::dbInst_create $block $port_buffer ${name}_port_buffer]
  $port disconnect
  if {[$net getName] eq [$port getName]} {
    $net rename ${name}_inner
  }
  set port_net [odb::dbNet_create $block [$port getName]]
  $port connect $port_net
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  set box [$port getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$port_buffer getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$port_buffer getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "Port [$port getName] buffered: its net reached $unbuffered cells that are not buffers"
}
global_connect

# BUS FLOPS HELD
# The header bus flops and port buffers stay FIRM for the rest of the flow
# (bus_bands.tcl, bus_buffers.tcl). Released here, legalizing after the
# tree and the hold repair pushed 29 exit flops up to 10 um out of the east
# band to make room for leaf and hold buffers; held, the other cells move
# instead. Their slots leave room for a port buffer of up to a BUFx4.
set held 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && [[$inst getMaster] getType] ne "BLOCK"} {
    incr held
  }
}
puts "Bus bands: $held flops and port buffers held in place"

# CLOCK WIRE ESTIMATE
# The platform estimates clock wires at 51 ohm/um. The trunk is routed on M5
# and above, at about 19, so the tree is sized against M5.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS OFF
# Left on clk, the tree builder puts the nine macros on a tree of their own,
# clocked well ahead of the registers. Each macro clock pin is driven by its
# own clock gate, whose clock pin is taken off here and hung on the register
# tree after it is built (post_cts.tcl), so that the macros land at the
# registers' latency.
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      utl::error FLW 941 "[$inst getName]/$pin has no clock net."
    }
    set gate ""
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        set gate [$driver getInst]
      }
    }
    if {$gate eq "" || [llength [$net getITerms]] != 2} {
      utl::error FLW 945 "[$inst getName]/$pin is not driven by a clock gate of its own."
    }
    set gate_clock [$gate findITerm CLK]
    lappend ::sram_clock_pins [list $iterm $gate]
    $gate_clock disconnect
  }
}
puts "Clock tree: [llength $::sram_clock_pins] SRAM clock gates taken off"

# CLOCK GATE DRIVE
# Synthesis gives every register clock gate an ICGx1, and the tree builder
# hangs a BUFx16f behind each. At SS in release 1.3 such an ICGx1 output came
# to 58.3 ps, the worst clock pin against the 60 ps limit, and an ICGx2 drove
# every one of them under 47 ps on the same wires. The gates are upsized
# here, before the tree, so that the builder balances the gated branches on
# the cell that stays. Upsized after the tree, they made the gated registers
# 5.4 ps earlier on average at SS than the tree had balanced them, which
# neither the last balancing nor the repair took back, and the bank queues'
# joins into the slot registers lost that much.
set upsized_gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ICGx1_ASAP7_75t_R" || [[$inst findITerm CLK] getNet] eq "NULL"} {
    continue
  }
  $inst swapMaster [[ord::get_db] findMaster ICGx2_ASAP7_75t_R]
  incr upsized_gates
}
puts "Clock gates: $upsized_gates register clock gates upsized from ICGx1 to ICGx2"

# Nets below a clock net that reach register clock pins through tree buffers
# alone. Branches behind clock gates are left out, since the SRAMs run on the
# free clock.
proc register_leaves {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^BUF} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } elseif {[regexp {^(SDF|DFF)} $master]} {
        incr registers
      }
    }
    if {$registers > 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

# SRAM CLOCK PINS ON
# An SRAM clock pin loads 25 fF, as much as some fifty register clock pins, so
# a leaf that took it on as well broke the 60 ps clock slew limit at TT. Each
# pin's clock gate drives it alone, an ICGx8DC, which gives the pin about
# 38 ps at SS where an ICGx4 gave 72 ps and an ICGx5 60 ps. The gate's own
# clock pin loads 5.7 fF, and hung straight on the net above a register leaf
# with the wire to the macro it read 105 ps at SS, so a buffer (the leaf
# driver's cell, at least a BUFx8) drives the gate. That buffer is fed one
# net further up, from the input of the nearest register leaf's parent, so
# that the pin sits as many cells deep as the leaf's registers. Buffer and
# gate stand just outside the macro's halo, in front of the pin, and are
# legalized with the rest after the repair.
set ::sram_clock_gate_cell ICGx8DC_ASAP7_75t_L
set ::sram_clock_floor BUFx8_ASAP7_75t_L

proc hang_sram_clock_pins {} {
  set block [ord::get_db_block]
  set leaves [register_leaves [[$block findBTerm clk] getNet]]
  if {[llength $leaves] == 0} {
    utl::error FLW 942 "No register leaf found below clk."
  }
  set gate_master [[ord::get_db] findMaster $::sram_clock_gate_cell]
  foreach entry $::sram_clock_pins {
    lassign $entry iterm gate
    set macro [$iterm getInst]
    set box [$macro getBBox]
    set halo [$macro getHalo]
    if {$halo eq "NULL"} {
      utl::error FLW 944 "[$macro getName] has no halo."
    }
    set halo_x [$halo xMin]

    # The pins lie on the macro's pin edge, west in R0 and east in MY, and
    # neither orientation flips them in y.
    set pin_box [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    set pin_y [expr {[$box yMin] + ([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set facing_east [string match "*MY*" [$macro getOrient]]
    if {$facing_east} {
      set pin_x [$box xMax]
    } else {
      set pin_x [$box xMin]
    }

    set best ""
    set best_distance 0
    foreach leaf $leaves {
      foreach driver [$leaf getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        lassign [[$driver getInst] getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $driver
          set best_distance $distance
        }
      }
    }
    set leaf_driver [$best getInst]
    set parent [[$leaf_driver findITerm A] getNet]
    if {$parent eq "NULL"} {
      utl::error FLW 943 "Leaf driver [$leaf_driver getName] has no input net."
    }
    set parent_driver [clock_net_driver $parent]
    if {$parent_driver eq "" || [[$parent_driver findITerm A] getNet] eq "NULL"} {
      utl::error FLW 948 "The net [$parent getName] above leaf driver [$leaf_driver getName] has no buffer with an input net."
    }
    set feed [[$parent_driver findITerm A] getNet]

    set name "[string map {[ _ ] {} . _ \\ {}} [$macro getName]]_[[$iterm getMTerm] getName]"
    set master [$leaf_driver getMaster]
    set cells $::env(SC_CLOCK_CELLS)
    if {[lsearch -exact $cells [$master getName]] < [lsearch -exact $cells $::sram_clock_floor]} {
      set master [[ord::get_db] findMaster $::sram_clock_floor]
    }
    set buffer [odb::dbInst_create $block $master ${name}_clock_buffer]
    set net [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $gate swapMaster $gate_master
    [$gate findITerm CLK] connect $net
    [$iterm getNet] setSigType CLOCK
    if {$facing_east} {
      set x [expr {$pin_x + $halo_x}]
      set buffer_x [expr {$x + [$gate_master getWidth]}]
    } else {
      set x [expr {$pin_x - $halo_x - [$gate_master getWidth]}]
      set buffer_x [expr {$x - [$master getWidth]}]
    }
    $gate setLocation $x [expr {$pin_y - [$gate_master getHeight] / 2}]
    $gate setPlacementStatus PLACED
    $buffer setLocation $buffer_x [expr {$pin_y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    puts [format "Clock tree: %s/%s on %s through %s (%s) and %s (%s), leaf driver %.1f um away" \
      [$macro getName] [[$iterm getMTerm] getName] [$feed getName] [$buffer getName] [$master getName] \
      [$gate getName] $::sram_clock_gate_cell [expr {$best_distance / 1000.0}]]
  }
}

# ENTRY STAGE CLOCK
# The bus's entry flops take hdr_in with a minimum input delay of 0 from the
# mean register arrival, through a port buffer of some 13 ps at FF. On the
# tree's own leaves, 7 buffers deep like the rest, their late arrival plus
# the hold uncertainty and the flop's hold time stood 31 ps past the data at
# FF, which the hold repair filled with about four buffers a bit. Their leaf
# drivers are therefore fed through a branch of their own that starts at the
# clock port, so that the stage is SC_ENTRY_CLOCK_LEVELS buffers deep and
# clocked ahead of the mean (plan, Header bus). The crossing to the exit
# stage has some 150 ps of hold margin at FF and the input setup some 370 ps
# at SS, which the earlier clock spends in part. A register of other logic
# that shares such a leaf moves to the nearest leaf without entry flops, so
# that it keeps the tree's latency. Buffers left without a load are removed.
set ::entry_trunk_cell BUFx16f_ASAP7_75t_L

proc clock_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc advance_entry_leaves {levels} {
  set block [ord::get_db_block]
  set leaves {}
  foreach inst [$block getInsts] {
    if {[regexp {^u_hdr\.entry_q\\?\[} [$inst getName]]} {
      dict set leaves [[[$inst findITerm CLK] getNet] getName] 1
    }
  }
  set normal {}
  foreach net [register_leaves [[$block findBTerm clk] getNet]] {
    if {![dict exists $leaves [$net getName]]} {
      lappend normal $net
    }
  }

  set moved_leaves 0
  set moved_registers 0
  set roots {}
  set entry_drivers {}
  set receiving {}
  foreach name [dict keys $leaves] {
    set leaf [$block findNet $name]
    set leaf_driver [clock_net_driver $leaf]
    if {$leaf_driver eq "" || ![regexp {^BUF} [[$leaf_driver getMaster] getName]]} {
      utl::error FLW 945 "Entry leaf $name has no buffer driving it."
    }

    # Registers of other logic on the leaf go to the nearest normal leaf.
    foreach iterm [$leaf getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || [regexp {^u_hdr\.entry_q\\?\[} [$inst getName]]} {
        continue
      }
      lassign [$inst getLocation] x y
      set best ""
      foreach net $normal {
        lassign [[clock_net_driver $net] getLocation] bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
      $iterm disconnect
      $iterm connect $best
      dict incr receiving [$best getName]
      incr moved_registers
    }

    # The tree above the leaf driver, up to the clock port's net.
    set net [[$leaf_driver findITerm A] getNet]
    set depth 1
    while {[llength [$net getBTerms]] == 0} {
      set driver [clock_net_driver $net]
      if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
        utl::error FLW 946 "The tree above entry leaf $name reaches [$net getName], which no buffer drives."
      }
      set net [[$driver findITerm A] getNet]
      incr depth
    }
    if {$depth <= $levels} {
      utl::error FLW 949 "Entry leaf $name is $depth buffers deep, no deeper than the entry stage's $levels."
    }
    dict set roots [$net getName] 1
    lappend entry_drivers $leaf_driver
    incr moved_leaves
  }
  if {[dict size $roots] != 1} {
    utl::error FLW 947 "The entry leaves reach [dict size $roots] port nets [join [dict keys $roots] {, }], not one."
  }

  # One trunk buffer at the leaf drivers' centre drives them all. Fed
  # straight from the branch net, the leaves hung on a long wire from the
  # branch buffer in the west half, which took 63 ps at FF through each leaf
  # driver and gave back most of the levels skipped. Two trunks, one for
  # each half of the leaves, with BUFx12f leaf drivers, came 6 ps later than
  # one: the wire from the tree to the band sets the delay, and a second
  # trunk and larger leaf inputs only load it more.
  # The trunk's wire from the clock port at the north pin to the west band
  # is split between buffers of its own: a twin of the tree's root, fed from
  # the port's net and standing beside the root, and evenly spaced feeders
  # up to the trunk. Hung on the tree's own nets, the trunk's wire pushed
  # them over the ECO's slew mark (a split buffer put 43 ps into the entry
  # clock in release 1.3), and the root net ran some 140 um to the band.
  # Counted a fixed number of buffers up from the leaves, the branch started
  # one buffer later, behind the root, once the tree grew to 8 levels: some
  # 14 ps later at FF, and 311 bits of the product and 540 of the speed
  # grade took hold buffers.
  set master [[ord::get_db] findMaster $::entry_trunk_cell]
  set port_net [$block findNet [lindex [dict keys $roots] 0]]
  set top ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      set top [$iterm getInst]
    }
  }
  if {$top eq ""} {
    utl::error FLW 948 "The clock port's net [$port_net getName] drives no buffer."
  }
  set sum_x 0
  set sum_y 0
  foreach leaf_driver $entry_drivers {
    lassign [$leaf_driver getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set trunk_x [expr {$sum_x / [llength $entry_drivers]}]
  set trunk_y [expr {$sum_y / [llength $entry_drivers]}]
  lassign [$top getLocation] top_x top_y

  # Root twin and feeders
  set feeders [expr {$levels - 2}]
  set feed_net $port_net
  set chain {}
  for {set index 0} {$index < $feeders} {incr index} {
    if {$index == 0} {
      set name entry_clock_root
    } else {
      set name entry_clock_feed_$index
    }
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed_net
    [$buffer findITerm Y] connect $net
    set x [expr {$top_x + ($trunk_x - $top_x) * $index / $feeders}]
    set y [expr {$top_y + ($trunk_y - $top_y) * $index / $feeders}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend chain $name
    set feed_net $net
  }

  set trunk [odb::dbInst_create $block $master entry_clock_trunk]
  set trunk_net [odb::dbNet_create $block entry_clock]
  $trunk_net setSigType CLOCK
  [$trunk findITerm A] connect $feed_net
  [$trunk findITerm Y] connect $trunk_net
  foreach leaf_driver $entry_drivers {
    set input [$leaf_driver findITerm A]
    $input disconnect
    $input connect $trunk_net
  }
  $trunk setLocation $trunk_x $trunk_y
  $trunk setPlacementStatus PLACED

  # A leaf that took registers over drives them with the next larger clock
  # buffer: one BUFx6f leaf left with 40 registers came to 63.6 ps at SS, over the
  # 60 ps clock transition limit.
  set cells $::env(SC_CLOCK_CELLS)
  set upsized 0
  foreach name [dict keys $receiving] {
    set leaf_driver [clock_net_driver [$block findNet $name]]
    set index [lsearch -exact $cells [[$leaf_driver getMaster] getName]]
    if {$index >= 0 && $index < [llength $cells] - 1} {
      $leaf_driver swapMaster [[ord::get_db] findMaster [lindex $cells [expr {$index + 1}]]]
      incr upsized
    }
  }

  # Buffers that drive nothing now, repeatedly up the tree.
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![regexp {^clkbuf_} [$inst getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && [llength [$output getITerms]] > 1} {
        continue
      }
      if {$output ne "NULL" && [llength [$output getBTerms]] > 0} {
        continue
      }
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      incr removed
      set again 1
    }
  }
  puts "Clock tree: $moved_leaves entry leaves fed from [$port_net getName] through [join $chain {, }] and\
 entry_clock_trunk ($::entry_trunk_cell), $levels buffers deep; $moved_registers other registers moved to\
 [dict size $receiving] normal leaves, $upsized of whose drivers were upsized; $removed buffers left without load removed"
}

# GATED BRANCH TRIM
# Every register clock gate drives one tree buffer, which drives its leaves
# or registers. The builder balances these branches only coarsely: after
# the tree, the mean arrival of a gate's registers stood from 17 ps early
# to 21 ps late against that of the ungated registers at SS, and the bank
# queues' joins, from ungated flags into gated slot registers, lost what
# their capture clock was early. Each gate and its buffer are therefore
# sized, one branch at a time, to the pair of sizes that brings the branch
# closest to the ungated mean at the slow corner, within the slew mark at
# the gate's clock pin, the gate's output and the buffer's output, or within
# what the branch had there before. A larger gate makes its branch later as
# often as earlier, since its clock pin loads the net above, so every pair
# is tried. Branches within the tolerance are left as they are.
set ::trim_gate_cells {ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R}
set ::trim_slew_mark 45.0
set ::trim_tolerance 3.0

proc pin_path {iterm} {
  return "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

proc branch_registers {net} {
  set registers {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^BUF} $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[regexp {^(SDF|DFF)} $master]} {
        lappend registers [get_pins [pin_path $iterm]]
      }
    }
  }
  return $registers
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc trim_gated_branches {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set free {}
  set branches {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[lsearch -exact $::trim_gate_cells $master] >= 0} {
      set output [[$inst findITerm GCLK] getNet]
      set buffers {}
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
          lappend buffers [$iterm getInst]
        }
      }
      if {[llength $buffers] == 1 && [regexp {^BUF} [[[lindex $buffers 0] getMaster] getName]]} {
        set registers [branch_registers $output]
        set step [expr {([llength $registers] + 11) / 12}]
        set sample {}
        for {set index 0} {$index < [llength $registers]} {incr index $step} {
          lappend sample [lindex $registers $index]
        }
        set registers $sample
        if {[llength $registers] > 0} {
          lappend branches [list $inst [lindex $buffers 0] $registers]
        }
      }
    } elseif {[regexp {^(SDF|DFF)} $master] && ![regexp {^u_hdr\.entry_q\\?\[} [$inst getName]]} {
      set clock [[$inst findITerm CLK] getNet]
      if {$clock ne "NULL" && [clock_source $clock] eq "clk"} {
        lappend free [get_pins [pin_path [$inst findITerm CLK]]]
      }
    }
  }
  set target [mean_arrival $free]

  set spread_before {}
  set spread_after {}
  set changed 0
  foreach branch $branches {
    lassign $branch gate buffer registers
    set gate_output [get_pins [pin_path [$gate findITerm GCLK]]]
    set buffer_output [get_pins [pin_path [$buffer findITerm Y]]]
    set gate_master [$gate getMaster]
    set buffer_master [$buffer getMaster]
    set offset [expr {[mean_arrival $registers] - $target}]
    set gate_input [get_pins [pin_path [$gate findITerm CLK]]]
    set slew_limit [expr {max($::trim_slew_mark, [get_property $gate_input slew_max_rise],
      [get_property $gate_output slew_max_rise], [get_property $buffer_output slew_max_rise])}]
    lappend spread_before $offset
    set best [list [expr {abs($offset)}] $gate_master $buffer_master $offset]

    set trials {}
    if {abs($offset) > $::trim_tolerance} {
      foreach gate_cell $::trim_gate_cells {
        foreach buffer_cell $::env(SC_CLOCK_CELLS) {
          lappend trials [list $gate_cell $buffer_cell]
        }
      }
    }
    foreach trial_cells $trials {
      lassign $trial_cells gate_cell buffer_cell
      $gate swapMaster [$db findMaster $gate_cell]
      $buffer swapMaster [$db findMaster $buffer_cell]
      if {[get_property $gate_input slew_max_rise] > $slew_limit || [get_property $gate_output slew_max_rise] > $slew_limit
          || [get_property $buffer_output slew_max_rise] > $slew_limit} {
        continue
      }
      set trial [expr {[mean_arrival $registers] - $target}]
      if {abs($trial) < [lindex $best 0] - 0.5} {
        set best [list [expr {abs($trial)}] [$db findMaster $gate_cell] [$db findMaster $buffer_cell] $trial]
      }
    }
    lassign $best distance gate_best buffer_best trial
    $gate swapMaster $gate_best
    $buffer swapMaster $buffer_best
    if {$gate_best ne $gate_master || $buffer_best ne $buffer_master} {
      incr changed
    }
    lappend spread_after $trial
  }
  set spread_before [lsort -real $spread_before]
  set spread_after [lsort -real $spread_after]
  puts [format "Clock gates: %d branches against the ungated mean of %.1f ps, %d resized; offsets %.1f to %.1f ps before, %.1f to %.1f ps after" \
    [llength $branches] $target $changed [lindex $spread_before 0] [lindex $spread_before end] \
    [lindex $spread_after 0] [lindex $spread_after end]]
}

# The clock port above a clock net through tree buffers alone, or nothing
# where a gate or another cell stands in between.
proc clock_source {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [clock_net_driver $net]
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# A clock with only a few registers can be left with no buffer at all, which
# sign-off counts as no tree. Each clock port must drive its tree through at
# least one buffer.
proc buffer_bare_clocks {} {
  set block [ord::get_db_block]
  foreach port {clk reg_clk} {
    set net [[$block findBTerm $port] getNet]
    set direct 0
    foreach iterm [$net getITerms] {
      if {[regexp {^(SDF|DFF|ICG)} [[[$iterm getInst] getMaster] getName]]} {
        incr direct
      }
    }
    if {$direct > 0} {
      puts "Clock tree: $port drives $direct sinks directly, buffered"
      insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_L \
        -buffer_name ${port}_root_buffer -net_name ${port}_root
    }
  }
}

# SCAN ENABLE
# scan_en reaches every scan flop and clock gate. Placement repair normally
# buffers it; if one net still drives over 64 pins, it gets a tree of its own
# ahead of the clock trees.
set scan_net [[$block findBTerm scan_en] getNet]
set widest 0
set pending [list $scan_net]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      lappend pending [[$inst findITerm Y] getNet]
    }
  }
  set widest [expr {max($widest, $loads)}]
}
puts "Scan enable: widest net drives $widest pins"
if {$widest > 64} {
  clock_tree_synthesis -clk_nets [$scan_net getName] -buf_list $::env(SC_CLOCK_CELLS)
}

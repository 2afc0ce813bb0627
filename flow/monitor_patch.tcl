read_db $::env(SC_PATCH_SOURCE)
set block [ord::get_db_block]

# PATCH TABLE
# A name in the table is written as in the netlist. The database escapes the
# brackets of bus bits in instance names.
proc split_csv {line} {
  set fields {}
  while {[regexp {^("(?:[^"]|"")*"|[^,]*)(,|$)(.*)$} $line -> field comma line]} {
    if {[string index $field 0] eq "\""} {
      set field [string map {\"\" \"} [string range $field 1 end-1]]
    }
    lappend fields $field
    if {$comma eq ""} {
      break
    }
  }
  return $fields
}

proc find_inst {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

set table [open $::env(SC_PATCH_TABLE)]
while {[gets $table header] >= 0 && [string index $header 0] eq "#"} {
}
if {[split_csv $header] ne {instance master cluster pin net signal}} {
  error "patch table header is not instance, master, cluster, pin, net, signal"
}
set rows {}
while {[gets $table line] >= 0} {
  if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set fields [split_csv $line]
  if {[llength $fields] != 6} {
    error "patch table line has [llength $fields] fields: $line"
  }
  lappend rows $fields
}
close $table

# CONNECTIONS
# Every pin of the table leaves its old net, a spare's tie included, and
# joins the named net, which is made when it does not exist yet. Both nets
# are patch nets. A pin that the table leaves on its net, such as a spare's
# input kept on its tie as a constant, is not moved. The spare gates and
# their tie nets are dont_touch, which is lifted only for the move.
set patch_nets [dict create]
set cut_nets [dict create]
set new_nets 0
foreach row $rows {
  lassign $row name master cluster pin net_name signal
  set inst [find_inst $block $name]
  if {$inst eq "NULL"} {
    error "patch table: no instance $name"
  }
  if {[[$inst getMaster] getName] ne $master} {
    error "patch table: $name is [[$inst getMaster] getName], not $master"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "patch table: $master has no pin $pin"
  }
  set net [$block findNet $net_name]
  set old [$iterm getNet]
  if {$old ne "NULL" && $net ne "NULL" && [$old getName] eq $net_name} {
    continue
  }
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
    incr new_nets
  }
  set inst_kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    if {[$old isSpecial]} {
      error "patch table: $name/$pin is on the special net [$old getName]"
    }
    dict set patch_nets [$old getName] 1
    dict set cut_nets [$old getName] 1
    set old_kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_kept
  }
  $iterm connect $net
  $inst setDoNotTouch $inst_kept
  dict set patch_nets $net_name 1
}

# PATCH NETS
# A net that lost a pin loses its wires, since they still reach that pin.
# A net that only gained pins keeps them, and the router adds the branches.
set unrouted 0
foreach net_name [lsort [dict keys $patch_nets]] {
  set net [$block findNet $net_name]
  set wire [$net getWire]
  if {$wire ne "NULL" && [dict exists $cut_nets $net_name]} {
    odb::dbWire_destroy $wire
    incr unrouted
  }
  $net clearGuides
}
set list [open $::env(SC_PATCH_NETS) w]
puts $list [join [lsort [dict keys $patch_nets]] \n]
close $list
puts "Patch: [llength $rows] pins, [dict size $patch_nets] nets ($new_nets new, $unrouted unrouted)"

write_db $::env(SC_PATCH_ODB)
write_def $::env(SC_PATCH_DEF)
write_verilog $::env(SC_PATCH_VERILOG)

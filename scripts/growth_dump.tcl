read_db $::env(GROWTH_ODB)
set block [ord::get_db_block]
set out [open $::env(GROWTH_OUT) w]

# INSTANCES
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set direction [expr {[$iterm isOutputSignal] ? "out" : "in"}]
    lappend pins "[[$iterm getMTerm] getName]:$direction:[$net getName]"
  }
  puts $out [join [list I [$inst getName] [$master getName] [$master getType] $x $y {*}$pins] "\t"]
}

# PORTS
foreach port [$block getBTerms] {
  set net [$port getNet]
  set box [$port getBBox]
  set net_name [expr {$net eq "NULL" ? "-" : [$net getName]}]
  puts $out [join [list P [$port getName] [$port getIoType] $net_name \
    [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] "\t"]
}
puts $out "END [$block getDbUnitsPerMicron]"
close $out
puts "DUMP DONE"

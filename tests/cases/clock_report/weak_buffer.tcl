read_db $::env(CLOCK_ODB)
set block [ord::get_db_block]

# MOST LOADED LEAF
set leaf ""
set most 0
foreach inst [$block getInsts] {
  if {![regexp {^BUF} [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  set registers 0
  foreach iterm [$net getITerms] {
    if {[regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {$registers > $most} {
    set most $registers
    set leaf $inst
  }
}
if {$leaf eq ""} {
  error "No clock buffer drives a register."
}

# WEAK DRIVER
set net [[$leaf findITerm Y] getNet]
set old_master [[$leaf getMaster] getName]
$leaf swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
puts "Weakened [$leaf getName] from $old_master to [[$leaf getMaster] getName], driving [$net getName] with $most register clock pins"

set pins [open $::env(CLOCK_WEAK_PINS) w]
foreach iterm [$net getITerms] {
  puts $pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
close $pins
write_db $::env(CLOCK_WEAK_ODB)

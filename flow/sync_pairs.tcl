# SYNCHRONIZER STAGES
# Global placement pulls the last stage of a synchronizer towards its loads,
# which left the core reset synchronizer's two stages 100 um apart on
# different leaves, and that wire and skew come out of the resolution time.
# Each later stage is moved beside the first, before the scan stitch and the
# detailed placer.
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
  if {![regexp {^(.*sync\.sync_q)\\?\[0\\?\](.*)$} [$inst getName] -> stem tail]} {
    continue
  }
  lassign [$inst getLocation] x y
  set step [[$inst getMaster] getWidth]
  for {set stage 1} {$stage < 4} {incr stage} {
    set next [$block findInst "${stem}\\\[$stage\\\]$tail"]
    if {$next eq "NULL"} {
      break
    }
    $next setLocation [expr {$x + $stage * $step}] $y
    $next setOrient [$inst getOrient]
    incr moved
  }
}
puts "Synchronizers: $moved later stages moved beside their first"

set db [ord::get_db]
set block [ord::get_db_block]

# APPROVED LIST
# Given either as a file of cell names or as the names themselves.
set approved {}
if {[info exists ::env(SC_APPROVED_CELLS)] && $::env(SC_APPROVED_CELLS) ne ""} {
  set names $::env(SC_APPROVED_CELLS)
  if {[file isfile $names]} {
    set file [open $names]
    set names [read $file]
    close $file
  }
  foreach name $names {
    dict set approved $name 1
  }
}

# FLOPS TO SWAP
set swaps {}
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![string match "DFF*" $master]} {
    continue
  }
  if {[string match "*sync_q*" $name]} {
    incr kept
    continue
  }
  if {![regexp {^DFF([HL])QNx(\d)(_ASAP7_75t_\w+)$} $master -> edge drive flavour]} {
    utl::error FLW 921 "Flop $name ($master) has no scan twin."
  }
  set twin "SDF${edge}x${drive}${flavour}"
  if {[dict size $approved] > 0 && ![dict exists $approved $twin]} {
    utl::error FLW 922 "Scan twin $twin of $name is not on the approved list."
  }
  set twin_master [$db findMaster $twin]
  if {$twin_master eq "NULL"} {
    utl::error FLW 923 "Scan twin $twin of $name has no LEF."
  }
  lappend swaps $inst $twin_master
}

# REBUILD
# Each plain flop becomes its scan twin of the same edge, drive and flavour
# (DFFHQNx1 to SDFHx1). Both have only QN, so the function is unchanged and
# each chain stage inverts. The database refuses a master swap that adds
# pins, so each flop is rebuilt under its own name with its nets. The scan
# pins stay open until the chains are stitched after global placement.
foreach {inst twin_master} $swaps {
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin_master $name]
  foreach pin {CLK D QN} {
    set net [dict get $nets $pin]
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
}

puts "Scan swap: [expr {[llength $swaps] / 2}] flops swapped, $kept synchronizer flops kept plain"

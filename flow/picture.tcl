foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

# Cells, macros, pins and the clock nets' wires. The supply grid and the
# signal wires would hide the placement, and the cells are drawn only in the
# detailed view.
set options {}
foreach {control value} {
  "Nets/Power" false
  "Nets/Ground" false
  "Nets/Signal" false
  "Misc/Detailed view" true
  "Misc/Instances/Pins" false
  "Instances/Physical/*" false
} {
  lappend options -display_option [list $control $value]
}
save_image -width 900 {*}$options $::env(PICTURE)

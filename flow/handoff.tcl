set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)

# DESIGN
# One corner a session: with several loaded, the fast view takes the slow
# clock-to-output and hides hold at the top.
read_db $::env(HANDOFF_ODB)
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(HANDOFF_WORK)/saurashtra_sc_$corner.spef
write_spef $spef
read_spef $spef

# TIMING VIEW
write_timing_model -library_name saurashtra_sc_$corner -cell_name saurashtra_sc \
  $out/saurashtra_sc_$corner.lib

# ABSTRACT
if {$::env(HANDOFF_ABSTRACT) == 1} {
  write_abstract_lef -bloat_occupied_layers $out/saurashtra_sc.lef
  file copy -force $spef $out/saurashtra_sc.spef
}

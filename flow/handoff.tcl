set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)

# DESIGN
# One corner a session: with several loaded, the fast view takes the slow
# clock-to-output and hides hold at the top.
read_db $::env(HANDOFF_ODB)
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}

# PARASITICS
# The final report's extraction of the same database. The kit has one set of
# extraction rules, so every corner reads the same file.
read_spef $::env(HANDOFF_SPEF)

# CONSTRAINTS
# The views are functional: scan_en is held low, whatever the flow's setting.
unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# TIMING VIEW
write_timing_model -library_name saurashtra_sc_$corner -cell_name saurashtra_sc \
  $out/saurashtra_sc_$corner.lib

# ABSTRACT
if {$::env(HANDOFF_ABSTRACT) == 1} {
  write_abstract_lef -bloat_occupied_layers $out/saurashtra_sc.lef
}

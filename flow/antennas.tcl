# ANTENNAS
# The kit's technology LEF has no antenna rules, so the check normally finds
# nothing. Should it find a net, it is repaired and routed again here, ahead
# of detailed routing.
set violations [check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log]
puts "Antennas after global route: $violations"
if {$violations > 0} {
  global_route -start_incremental
  repair_antennas -ratio_margin 20
  detailed_placement
  global_route -end_incremental
  check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_repaired.log
}

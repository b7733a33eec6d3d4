source flow/load.tcl
load_stage repair shift

# SHIFT HOLD REPAIR
# The func constraints leave the scan inputs of the chain heads without a hold check, and the pads and
# scan outputs see their shift timing only here. Hold is repaired once more with the shift constraints,
# at both corners.
report_worst_slack -min
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 2
detailed_placement
check_placement -verbose
write_db $flow_build/shift_hold.odb

# TIMING REPORTS
estimate_parasitics -placement
set report $flow_build/reports/shift_hold_timing.rpt
report_checks -path_delay min -corner fast -group_path_count 2 > $report
report_checks -path_delay min -corner slow -group_path_count 2 >> $report
report_checks -path_delay max -corner slow -group_path_count 2 >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report

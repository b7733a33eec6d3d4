source flow/load.tcl
load_stage final
read_routes $flow_build/eco/final.spef

set report $flow_build/reports/eco_timing.rpt
report_checks -corner slow -path_delay max -group_path_count 2 -format full_clock_expanded > $report
report_checks -corner fast -path_delay min -group_path_count 2 -format full_clock_expanded >> $report
report_tns -digits 2 >> $report
report_worst_slack -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_build/reports/eco_electrical.rpt
puts "Final, extracted:"
report_worst_slack -max -digits 3
report_tns -digits 2
report_worst_slack -min -digits 3

source flow/load.tcl
load_stage global
estimate_parasitics -placement

# DESIGN REPAIR
# Case analysis hides test_mode's net from repair_design, which would leave its long wire unbuffered.
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 10 -cap_margin 10 -max_wire_length $flow_max_wire_length
set_case_analysis 0 [get_ports test_mode]

# SETUP REPAIR
repair_timing -setup -skip_last_gasp -repair_tns 100

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

write_db $flow_build/place.odb
write_def $flow_build/place.def

# TIMING REPORTS
estimate_parasitics -placement
file mkdir $flow_build/reports
set report $flow_build/reports/place_timing.rpt
report_checks -corner slow -path_delay max -group_path_count 2 -fields {slew cap fanout input_pins} -format full_clock_expanded > $report
report_checks -corner slow -path_delay max -to [get_pins */GATE] -format full_clock_expanded >> $report
report_checks -corner fast -path_delay min -group_path_count 1 -fields {slew cap} >> $report
report_checks -corner fast -path_delay min -to [get_ports {rd_data[*] rd_valid}] -format full_clock_expanded >> $report
report_tns >> $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report

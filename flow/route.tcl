source flow/load.tcl
load_stage global_route
if {![grt::have_routes]} {
  error "global_route.odb holds no global routes"
}

# FILL
# Plain fill only. Placed before detailed routing, the fill cells leave the router's result clean, and the
# kit's decap cells break M1.b.
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# DETAILED ROUTE
detailed_route -output_drc $flow_build/reports/route_drc.rpt -bottom_routing_layer Metal1 \
  -top_routing_layer Metal5 -drc_report_iter_step 5 -verbose 1

write_db $flow_build/final.odb
write_def $flow_build/final.def

# REPORTS
estimate_parasitics -global_routing
set report $flow_build/reports/route_timing.rpt
report_checks -corner slow -path_delay max -group_path_count 2 > $report
report_checks -corner fast -path_delay min -group_path_count 2 >> $report
report_tns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report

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
set_routing_layers -signal $signal_layers -clock $signal_layers
detailed_route -output_drc $flow_build/reports/route_drc.rpt -drc_report_iter_step 5 -verbose 1

write_db $flow_build/routed.odb

# ANTENNA REPAIR
# The fill leaves no room for diodes, so it comes out for each round and goes back before the router
# mends the changed nets.
set antenna_rounds 0
while {[check_antennas -report_file $flow_build/reports/antenna_route.rpt] > 0 && $antenna_rounds < 2} {
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 20
  detailed_placement
  filler_placement {sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement -verbose
  detailed_route -output_drc $flow_build/reports/route_drc.rpt -verbose 1
  incr antenna_rounds
}

write_db $flow_build/antenna.odb

# REPORTS
estimate_parasitics -global_routing
set report $flow_build/reports/route_timing.rpt
report_checks -corner slow -path_delay max -group_path_count 2 > $report
report_checks -corner fast -path_delay min -group_path_count 2 >> $report
report_tns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report

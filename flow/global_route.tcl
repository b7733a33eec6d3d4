source flow/load.tcl
load_stage shift_hold

# ROUTING LAYERS
# Signals and clocks route on Metal2 to Metal5, with Metal1 for pin access only. Capacity is held back on
# Metal2, where the cell pins crowd, so that detailed routing finds room and converges. Horizontal routes
# leave the store column's channels only on Metal3 and Metal5 at the channel ends, which overflowed at
# adjustments of 0.5 and 0.15, so those two layers keep most of their capacity.
set_routing_layers -signal $signal_layers -clock $signal_layers
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.05

# GLOBAL ROUTE
global_route -congestion_iterations 50 -verbose -congestion_report_file $flow_build/reports/congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# TIMING REPAIR ON GLOBAL ROUTES
# Routed wires load the long nets beyond placement's estimate, so design rules and setup are repaired
# again with the routes' parasitics, and the changed nets are routed incrementally. Hold is repaired
# here only within a small cell budget, since each inserted cell reroutes its nets.
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10 -max_wire_length $flow_max_wire_length
repair_timing -setup -skip_last_gasp -repair_tns 100
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 2
detailed_placement
global_route -end_incremental -congestion_report_file $flow_build/reports/congestion_repaired.rpt
estimate_parasitics -global_routing

# ANTENNA REPAIR
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
check_antennas -report_file $flow_build/reports/antenna_global.rpt

write_db $flow_build/global_route.odb
write_guides $flow_build/global_route.guide

# TIMING REPORTS
estimate_parasitics -global_routing
set report $flow_build/reports/global_route_timing.rpt
report_checks -corner slow -path_delay max -group_path_count 2 > $report
report_checks -corner fast -path_delay min -group_path_count 2 >> $report
report_tns >> $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report

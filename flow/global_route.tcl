source flow/load.tcl
load_stage shift_hold

# ROUTING LAYERS
# Signals route on Metal1 to Metal5. The capacity adjustment of 0.3 on the cell-grid tracks is what the
# kit's signal layers take without overflow at this size.
set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5
set_global_routing_layer_adjustment Metal1-Metal5 0.3

# GLOBAL ROUTE
global_route -congestion_iterations 50 -verbose -congestion_report_file $flow_build/reports/congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# TIMING REPAIR ON GLOBAL ROUTES
# Routed wires load the readout and lookup logic well beyond placement's estimate, so setup and hold are
# repaired again with the routes' parasitics, and the changed nets are routed incrementally.
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -skip_last_gasp -repair_tns 100
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 8
detailed_placement
global_route -end_incremental -congestion_report_file $flow_build/reports/congestion_repaired.rpt
estimate_parasitics -global_routing

# ANTENNA REPAIR
repair_antennas sg13g2_antennanp -iterations 5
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

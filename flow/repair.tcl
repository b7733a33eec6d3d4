source flow/load.tcl
load_stage clock_tree

# Area in um2 of the standard cells whose name matches the pattern, and of all of them.
proc cell_area {pattern} {
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || ![string match $pattern [$inst getName]]} {
      continue
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
  }
  return $area
}

# DESIGN REPAIR
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 10 -cap_margin 10 -max_wire_length $flow_max_wire_length
set_case_analysis 0 [get_ports test_mode]

# SETUP REPAIR
repair_timing -setup -skip_last_gasp -repair_tns 100

# READOUT OUTPUT HOLD
# The hold repair places no cell between an output pad and its port, so it would leave the DR-10 misses
# of the readout outputs. Delay cells go in front of each pad's input instead, one at a time, until the
# fast corner holds with the margin.
set hold_margin 0.05
set readout_delays 0
foreach port [get_ports {rd_data[*] rd_valid}] {
  set pad u_pad_[string trimright [regsub -all {[][]} [get_full_name $port] _] _]
  set pad_input [get_pins $pad/c2p]
  for {set count 0} {$count < 4 && [get_property $pad_input slack_min] < $hold_margin} {incr count} {
    set driver [[[sta::sta_to_db_pin $pad_input] getNet] getFirstOutput]
    lassign [[$driver getInst] getLocation] x y
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pad_input \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name hold_${pad}_buffer -net_name hold_${pad}_net
    estimate_parasitics -placement
    incr readout_delays
  }
  puts [format "%-12s hold %.3f ns, setup %.3f ns" [get_full_name $port] [get_property $pad_input slack_min] \
    [get_property $pad_input slack_max]]
}
puts "Readout delay cells: $readout_delays"

# HOLD REPAIR
# Both corners are loaded, so hold is repaired at the fast corner and checked against setup at the slow
# one. The readout outputs get their DR-10 delay here. Hold cells are held under 8% of the cell area.
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 8

detailed_placement
check_placement -verbose
write_db $flow_build/repair.odb

# TIMING REPORTS
estimate_parasitics -placement
set report $flow_build/reports/repair_timing.rpt
report_checks -corner slow -path_delay max -group_path_count 2 -format full_clock_expanded > $report
report_checks -corner fast -path_delay min -group_path_count 2 -format full_clock_expanded >> $report
report_checks -corner fast -path_delay min -to [get_ports {rd_data[*] rd_valid}] -format full_clock_expanded >> $report
report_tns >> $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
set hold_area [cell_area hold*]
set cell_area [cell_area *]
set share [format "Hold cells: %.0f of %.0f um2 (%.2f%%)" $hold_area $cell_area [expr {100.0 * $hold_area / $cell_area}]]
puts $share
set figures [open $report a]
puts $figures $share
close $figures

source flow/load.tcl
load_stage antenna
# Name, master, place and orientation of every cell on a net, to find the nets that the repair touched.
proc net_signature {net} {
  set cells {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend cells [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient]]
  }
  return [lsort $cells]
}

proc report_slack {label} {
  puts "$label:"
  report_worst_slack -max -digits 3
  report_tns -digits 2
  report_worst_slack -min -digits 3
}

# EXTRACTED TIMING
# The routes were extracted in a session of their own (flow/extract.tcl).
read_routes $flow_build/eco/antenna.spef
report_slack "Routed, extracted"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_build/reports/eco_electrical_before.rpt

# REPAIR
# Both corners are loaded on the extracted parasitics. Nets that the repair changes are estimated from
# placement until they are routed again.
set before {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    dict set before [$net getName] [net_signature $net]
  }
}
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
}

remove_fillers
global_route -start_incremental

unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 10 -cap_margin 10 -max_wire_length $flow_max_wire_length
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin 0.1 -skip_last_gasp -repair_tns 100
repair_timing -hold -hold_margin 0.03 -max_buffer_percent 2
report_slack "Repaired, partly estimated"

# Only new and resized cells move in legalization, so that the wires of every other net stay valid.
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "Cells held in place: [llength $locked]"

# INCREMENTAL ROUTE
# A net keeps its wires only if every cell on it is the one it was routed with, in the same place. The
# router, started afresh, routes every net that has guides, over any wires it already has, so the nets
# that keep their wires lose their guides. It also cannot read back its own off-grid access to the macro
# pins (DRT-1010, a non-orthogonal wire), so the nets on macro pins are routed again as well.
proc on_macro {net} {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

set rerouted 0
set kept_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [net_signature $net] && ![on_macro $net]} {
    lappend kept_nets $net
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "Nets kept: [llength $kept_nets], to route again: $rerouted"

global_route -end_incremental -congestion_report_file $flow_build/reports/congestion_eco.rpt
foreach net $kept_nets {
  $net clearGuides
}
set_routing_layers -signal $signal_layers -clock $signal_layers
detailed_route -output_drc $flow_build/reports/eco_drc.rpt -verbose 1

# ANTENNA REPAIR
# New and moved wires can break the antenna rule again. The fill goes in only after the diodes.
if {[check_antennas -report_file $flow_build/reports/antenna_eco.rpt] > 0} {
  repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 20
  detailed_placement
  detailed_route -output_drc $flow_build/reports/eco_drc.rpt -verbose 1
  check_antennas -report_file $flow_build/reports/antenna_eco.rpt
}

filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

write_db $flow_build/final.odb
write_def $flow_build/final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_antennanp bondpad_70x70} $flow_build/final.v

# FINAL TIMING
extract_routes $flow_build/eco/final.spef
read_routes $flow_build/eco/final.spef
report_slack "Final, extracted"
set report $flow_build/reports/eco_timing.rpt
report_checks -corner slow -path_delay max -group_path_count 2 -format full_clock_expanded > $report
report_checks -corner fast -path_delay min -group_path_count 2 -format full_clock_expanded >> $report
report_tns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_build/reports/eco_electrical.rpt

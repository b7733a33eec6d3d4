source flow/settings.tcl
set_thread_count $thread_count
set round $::env(ECO_ROUND)
set eco $flow_build/eco

# NETS OF THIS ROUND
# The router, started on a database, routes every net that has guides and keeps the wires of every other
# net fixed. Each round therefore gives guides only to the nets that it routes and takes their wires away:
# in the first the nets on changed or moved cells and the kept nets over those cells, later the nets in
# and beside each violation of the round before.
# Nets that lost their wires in the antenna repair of the round before, when its diodes moved cells.
proc open_nets {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] ne "NULL" ||
        [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[string match CORE* [[[$iterm getInst] getMaster] getType]]} {
        lappend found [$net getName]
        break
      }
    }
  }
  return $found
}

set compare [expr {$round > 1}]

# In a later repair, guides of the repairs before, the latest first, and of the global route for the nets
# that kept their wires.
proc fallback_arguments {} {
  global eco flow_build
  set earlier [lsort -decreasing [glob -nocomplain $eco/guides_repaired_*.guide]]
  if {[llength $earlier] == 0} {
    return {}
  }
  set block [ord::get_db_block]
  set list [open $eco/known.nets w]
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK}} {
      puts $list [$net getName]
    }
  }
  close $list
  set arguments [list --known $eco/known.nets]
  foreach path [concat $earlier [list $flow_build/global_route.guide]] {
    lappend arguments --fallback-guides $path
  }
  return $arguments
}
if {[file exists $eco/open.nets]} {
  set compare 0
  read_db $eco/route_opens.odb
  remove_fillers
  exec $::env(PYTHON_EXE) flow/eco_pick.py --guides $eco/eco.guide --nets $eco/open.nets --nets $eco/macro.nets \
    {*}[fallback_arguments] --out-guides $eco/round_$round.guide --out-nets $eco/round_$round.nets >@ stdout
  file rename -force $eco/open.nets $eco/open_$round.nets
} elseif {$round == 1} {
  read_db $eco/placed.odb
  exec $::env(PYTHON_EXE) flow/eco_pick.py --guides $eco/eco.guide --nets $eco/changed.nets \
    --nets $eco/macro.nets --cells $eco/changed.cells {*}[fallback_arguments] \
    --out-guides $eco/round_1.guide --out-nets $eco/round_1.nets >@ stdout
} else {
  set previous [expr {$round - 1}]
  read_db $eco/route_$previous.odb
  exec $::env(PYTHON_EXE) flow/eco_pick.py --guides $eco/eco.guide --nets $eco/macro.nets \
    --violations $flow_build/reports/eco_drc_$previous.rpt {*}[fallback_arguments] \
    --out-guides $eco/round_$round.guide --out-nets $eco/round_$round.nets >@ stdout
}

set block [ord::get_db_block]
foreach net [$block getNets] {
  $net clearGuides
}
read_guides $eco/round_$round.guide
set names [split [string trim [read [set file [open $eco/round_$round.nets]]]] \n]
close $file
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "round $round: net $name is not in the database"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "Round $round routes [llength $names] nets"

# DETAILED ROUTE
# The first iterations settle almost all violations. Later ones only repeat while the kept wires block
# the same spots, so the round stops after eight and the next one frees the nets around what is left.
set_routing_layers -signal $signal_layers -clock $signal_layers
set report $flow_build/reports/eco_drc_$round.rpt
detailed_route -output_drc $report -droute_end_iter 8 -verbose 1
set violations [llength [regexp -all -inline {violation type:} [read [set file [open $report]]]]]
close $file
puts "Round $round ends with $violations router violations"
set count [open $eco/violations_$round w]
puts $count $violations
close $count

if {$violations > 0} {
  if {$compare} {
    set before [string trim [read [set file [open $eco/violations_$previous]]]]
    close $file
    if {$violations >= $before} {
      write_db $eco/route_$round.odb
      error "round $round left $violations router violations, round $previous left $before: stopped for a look"
    }
  }
  write_db $eco/route_$round.odb
  exit
}

write_db $eco/route_$round.odb

# ANTENNA REPAIR
# In the same session as the route, so that the router mends only the nets with new diodes. Each round
# inserts diodes once, as the repair advises on detailed routes, and a net that its new wiring breaks again
# gets the next round. The fill goes in only after the diodes.
set antenna_rounds 0
while {[check_antennas -report_file $flow_build/reports/antenna_eco.rpt] > 0} {
  if {[incr antenna_rounds] > 3} {
    error "antenna violations remain after three rounds of repair"
  }
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
  detailed_placement
  set report $flow_build/reports/eco_drc_antenna_$antenna_rounds.rpt
  detailed_route -output_drc $report -verbose 1
  set violations [llength [regexp -all -inline {violation type:} [read [set file [open $report]]]]]
  close $file

  # A violation that the diodes' wiring leaves is passed to the next round, which frees the nets around it.
  # In the first repair of route-6 one Metal2 short between two signal nets stayed through every iteration.
  if {$violations > 0} {
    puts "Antenna round $antenna_rounds leaves $violations router violations to the next round"
    file copy -force $report $flow_build/reports/eco_drc_$round.rpt
    set count [open $eco/violations_$round w]
    puts $count $violations
    close $count
    write_db $eco/route_$round.odb
    exit
  }
}

set opens [open_nets]
if {[llength $opens] > 0} {
  puts "Round $round leaves [llength $opens] nets without wires after the antenna repair"
  set previous_opens [glob -nocomplain $eco/open_*.nets]
  foreach file $previous_opens {
    if {[llength $opens] >= [llength [split [string trim [read [set handle [open $file]]]] \n]]} {
      close $handle
      error "round $round left [llength $opens] nets without wires, no fewer than before: stopped for a look"
    }
    close $handle
  }
  set list [open $eco/open.nets w]
  puts $list [join $opens \n]
  close $list
  write_db $eco/route_opens.odb
  exit
}

filler_placement {sg13g2_fill_2 sg13g2_fill_1}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

write_db $flow_build/final.odb
write_def $flow_build/final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_antennanp bondpad_70x70} $flow_build/final.v

source flow/load.tcl
# The first repair starts on the routed database, a second one on the first one's result.
set start antenna
if {[info exists ::env(ECO_START)]} {
  set start $::env(ECO_START)
}
load_stage $start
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
read_routes $flow_build/eco/$start.spef
report_slack "Routed, extracted"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_build/reports/eco_electrical_before.rpt

# STATE BEFORE THE CHANGES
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

# MACRO CLOCK PINS
# The tree stage estimates a macro branch from placement, and the long branches come out up to 0.25 ns
# earlier once routed, so each macro clock pin is set again here on the extracted routes. A pin that is
# early at either corner gets delay cells in front of its pin buffer, and a pin that is late moves its
# buffer to the tree net one level up. The window is the plan's 150 ps less a 30 ps guard for the routes
# that this stage changes.
source flow/macros.tcl
set block [ord::get_db_block]
set roles [macro_roles $block]
set clock_groups {
  dict_read {-0.15 {way0 A_CLK way1 A_CLK way2 A_CLK way3 A_CLK}}
  dict_write {-0.10 {way0 B_CLK way1 B_CLK way2 B_CLK way3 B_CLK}}
  store {-0.15 {bank0 A_CLK bank1 A_CLK bank2 A_CLK bank3 A_CLK signature A_CLK}}
}
set clock_window [expr {0.150 - 0.030}]
set delay_masters {sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1 sg13g2_dlygate4sd1_1}

proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Offset of a macro clock pin from the register mean, in ns, at each corner.
proc pin_offsets {iterm} {
  global register_means
  set means $register_means
  sta::worst_slack_cmd max
  set arrivals [dict get [::clock_arrival::at_vertex [lindex [[sta_pin $iterm] vertices] 0] rise] core_clk]
  return [list [expr {([dict get $arrivals slow] - [dict get $means slow]) * 1e9}] \
    [expr {([dict get $arrivals fast] - [dict get $means fast]) * 1e9}]]
}

# Worst distance of a pin's offsets from the plan over both corners. A change is kept only if it lowers it.
proc plan_distance {offsets plan} {
  set distance 0.0
  foreach offset $offsets {
    set distance [expr {max($distance, abs($offset - $plan))}]
  }
  return $distance
}

# The register mean moves by under a picosecond with these changes, so it is measured once.
set register_means [lindex [::clock_arrival::measure core_clk] 2]
set clock_changes 0
foreach {group plan} $clock_groups {
  lassign $plan planned pins
  foreach {role pin} $pins {
    set iterm [[dict get $roles $role] findITerm $pin]
    set buffer [[[$iterm getNet] getFirstOutput] getInst]
    set offsets [pin_offsets $iterm]
    puts [format "%-10s %-9s routed   slow %6.3f fast %6.3f" $group $role {*}$offsets]

    # Late: the pin buffer tries the tree nets with room within 300 um, the net above its tap among them,
    # and keeps the one that leaves the least miss. If none brings the pin into the window, it looks up to
    # 600 um away, and then tries a stronger pin buffer.
    set miss [plan_distance $offsets $planned]
    if {[lindex $offsets 0] > $planned + $clock_window || [lindex $offsets 1] > $planned + $clock_window} {
      set buffer_input [$buffer findITerm A]
      set current [$buffer_input getNet]
      lassign [$buffer_input getAvgXY] found bx by
      set best $current
      foreach radius {300000 600000} {
        if {$miss <= $clock_window} {
          break
        }
        set candidates [list [[[[$current getFirstOutput] getInst] findITerm A] getNet]]
        foreach inst [$block getInsts] {
          set name [$inst getName]
          if {![string match clkbuf_*core_clk_core* $name] || [string match clkbuf_leaf_* $name]} {
            continue
          }
          lassign [[$inst findITerm X] getAvgXY] found tx ty
          if {abs($tx - $bx) + abs($ty - $by) <= $radius} {
            lappend candidates [[$inst findITerm X] getNet]
          }
        }
        foreach net [lsort -unique $candidates] {
          if {$net eq "NULL" || $net eq $best || [llength [$net getITerms]] >= 8} {
            continue
          }
          $buffer_input disconnect
          $buffer_input connect $net
          set trial [plan_distance [pin_offsets $iterm] $planned]
          if {$trial < $miss} {
            set miss $trial
            set best $net
          }
        }
        $buffer_input disconnect
        $buffer_input connect $best
      }
      if {$best ne $current} {
        incr clock_changes
      }
      if {$miss > $clock_window} {
        set weaker [$buffer getMaster]
        $buffer swapMaster [[ord::get_db] findMaster sg13g2_buf_16]
        set trial [plan_distance [pin_offsets $iterm] $planned]
        if {$trial < $miss} {
          set miss $trial
          incr clock_changes
        } else {
          $buffer swapMaster $weaker
        }
      }
      set offsets [pin_offsets $iterm]
      puts [format "%-10s %-9s retapped slow %6.3f fast %6.3f on %s, %s" $group $role {*}$offsets [$best getName] \
        [[$buffer getMaster] getName]]
    }

    # Early: one or two delay cells, the pair of masters that leaves the least miss.
    if {[lindex $offsets 0] < $planned - $clock_window || [lindex $offsets 1] < $planned - $clock_window} {
      set best_miss [plan_distance $offsets $planned]
      set best {}
      for {set stage 0} {$stage < 2 && $best_miss > $clock_window} {incr stage} {
        set input [$buffer findITerm A]
        lassign [$input getAvgXY] found x y
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [sta_pin $input] \
          -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
          -buffer_name clock_delay_${group}_${role} -net_name clock_delay_${group}_${role}_net
        set delay [[[$input getNet] getFirstOutput] getInst]
        set stage_best {}
        foreach master $delay_masters {
          $delay swapMaster [[ord::get_db] findMaster $master]
          set miss [plan_distance [pin_offsets $iterm] $planned]
          if {$miss < $best_miss} {
            set best_miss $miss
            set stage_best $master
          }
        }
        if {$stage_best eq ""} {
          set upstream [[$delay findITerm A] getNet]
          set downstream [[$delay findITerm X] getNet]
          foreach load [$downstream getITerms] {
            if {[$load getInst] ne $delay} {
              $load disconnect
              $load connect $upstream
            }
          }
          odb::dbInst_destroy $delay
          odb::dbNet_destroy $downstream
          break
        }
        $delay swapMaster [[ord::get_db] findMaster $stage_best]
        lappend best $stage_best
        set buffer $delay
        incr clock_changes
      }
      set offsets [pin_offsets $iterm]
      puts [format "%-10s %-9s delayed  slow %6.3f fast %6.3f by %s" $group $role {*}$offsets $best]
    }
  }
}
puts "Macro clock pin changes: $clock_changes"

# REPAIR
# Both corners are loaded on the extracted parasitics. Nets that the repair changes are estimated from
# placement until they are routed again.

unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin 0.1 -skip_last_gasp -repair_tns 100
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 2
report_slack "Repaired, partly estimated"

# Only new and resized cells move in legalization, so that the wires of every other net stay valid.
set locked {}
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
    dict set held $name 1
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "Cells held in place: [llength $locked]"

# REROUTED NETS
# A net keeps its wires only if every cell on it is the one it was routed with, in the same place. The
# router cannot read back its own off-grid access to the macro pins (DRT-1010, a non-orthogonal wire), so
# the nets on macro pins are routed again in every round.
proc on_macro {net} {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

file mkdir $flow_build/eco
set changed [open $flow_build/eco/changed.nets w]
set macro [open $flow_build/eco/macro.nets w]
set rerouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set name [$net getName]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[on_macro $net]} {
    puts $macro $name
  }
  if {[dict exists $before $name] && [dict get $before $name] eq [net_signature $net]} {
    continue
  }
  puts $changed $name
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
close $changed
close $macro
puts "Nets with new or moved cells: $rerouted"

# Outlines of the new, resized and moved cells, whose pins the kept wires may cover.
set boxes [open $flow_build/eco/changed.cells w]
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $held [$inst getName]]} {
    set box [$inst getBBox]
    puts $boxes "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
close $boxes

global_route -end_incremental -congestion_report_file $flow_build/reports/congestion_eco.rpt

# The incremental global route leaves a few changed nets without routes (a net whose cells swapped pins
# among them). Each such net gets guides over its pins' box, widened to whole gcells, on Metal1 to Metal4.
set gcell 7200
set tech [ord::get_db_tech]
set unguided 0
foreach name [split [string trim [read [set file [open $flow_build/eco/changed.nets]]]] \n] {
  set net [[ord::get_db_block] findNet $name]
  if {[llength [$net getGuides]] > 0} {
    continue
  }
  set box [$net getTermBBox]
  set area [odb::Rect]
  $area init [expr {[$box xMin] / $gcell * $gcell}] [expr {[$box yMin] / $gcell * $gcell}] \
    [expr {([$box xMax] / $gcell + 1) * $gcell}] [expr {([$box yMax] / $gcell + 1) * $gcell}]
  foreach layer {Metal1 Metal2 Metal3 Metal4} {
    odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $layer] $area 0
  }
  incr unguided
}
close $file
puts "Changed nets without global routes, given box guides: $unguided"

write_guides $flow_build/eco/eco.guide
write_db $flow_build/eco/placed.odb

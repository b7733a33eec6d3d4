source flow/load.tcl
# The first repair starts on the routed database, a second one on the first one's result.
set start antenna
if {[info exists ::env(ECO_START)]} {
  set start $::env(ECO_START)
}
load_stage $start
# A later repair keeps the guides of each one before for the routing rounds (flow/eco_route.tcl).
if {$start ne "antenna"} {
  file copy -force $flow_build/eco/eco.guide $flow_build/eco/guides_$start.guide
}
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
  global register_means pin_allowance
  set means $register_means
  sta::worst_slack_cmd max
  set arrivals [dict get [::clock_arrival::at_vertex [lindex [[sta_pin $iterm] vertices] 0] rise] core_clk]
  return [list [expr {([dict get $arrivals slow] - [dict get $means slow]) * 1e9 + [lindex $pin_allowance 0]}] \
    [expr {([dict get $arrivals fast] - [dict get $means fast]) * 1e9 + [lindex $pin_allowance 1]}]]
}

# A retapped pin buffer is judged before its new branch has a wire, and in eco-4 such branches came out 0.10
# to 0.19 ns later at slow and 0.06 to 0.13 ns at fast than judged. Each trial therefore adds the new wire's
# delay, reckoned from the distance to the nearest pin already on the tap net.
set branch_delay_per_um {0.25e-3 0.15e-3}

proc branch_allowance {iterm net} {
  global branch_delay_per_um
  lassign [$iterm getAvgXY] found x y
  set nearest 1e12
  foreach other [$net getITerms] {
    if {$other eq $iterm} {
      continue
    }
    lassign [$other getAvgXY] found ox oy
    set nearest [expr {min($nearest, abs($ox - $x) + abs($oy - $y))}]
  }
  set microns [expr {$nearest / 1000.0}]
  return [lmap rate $branch_delay_per_um {expr {$rate * $microns}}]
}

# The allowance of the pin's branch as it stands, added by pin_offsets.
set pin_allowance {0.0 0.0}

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
    set pin_allowance {0.0 0.0}
    set offsets [pin_offsets $iterm]
    puts [format "%-10s %-9s routed   slow %6.3f fast %6.3f" $group $role {*}$offsets]

    set miss [plan_distance $offsets $planned]
    set late [expr {[lindex $offsets 0] > $planned + $clock_window || [lindex $offsets 1] > $planned + $clock_window}]

    # Late, in a later repair: only changes judged on the routed wires. The pin buffer tries each size, and
    # then the macro pin tries its tap net directly without the buffer. In the first repair two pins retapped
    # onto one net with buf_16 pin buffers came out 0.15 ns later at slow than judged, since each was judged
    # before the other loaded the net, so a later repair retaps nothing.
    if {$late && $start ne "antenna"} {
      set original [$buffer getMaster]
      set best_master $original
      foreach master {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {
        $buffer swapMaster [[ord::get_db] findMaster $master]
        set trial [plan_distance [pin_offsets $iterm] $planned]
        if {$trial < $miss} {
          set miss $trial
          set best_master [$buffer getMaster]
        }
      }
      $buffer swapMaster $best_master
      if {$best_master ne $original} {
        incr clock_changes
      }
      set pin_net [$iterm getNet]
      set tap_net [[$buffer findITerm A] getNet]
      if {$miss > $clock_window && [llength [$pin_net getITerms]] == 2} {
        $iterm disconnect
        $iterm connect $tap_net
        set pin_allowance [branch_allowance $iterm $tap_net]
        set trial [plan_distance [pin_offsets $iterm] $planned]
        if {$trial < $miss} {
          set miss $trial
          [$buffer findITerm A] disconnect
          [$buffer findITerm X] disconnect
          odb::dbInst_destroy $buffer
          odb::dbNet_destroy $pin_net
          incr clock_changes
          puts [format "%-10s %-9s bypassed slow %6.3f fast %6.3f on %s" $group $role {*}[pin_offsets $iterm] \
            [$tap_net getName]]
          continue
        }
        $iterm disconnect
        $iterm connect $pin_net
        set pin_allowance {0.0 0.0}
      }
      set offsets [pin_offsets $iterm]
      puts [format "%-10s %-9s resized  slow %6.3f fast %6.3f to %s" $group $role {*}$offsets [[$buffer getMaster] getName]]
      set late 0
    }

    # Late, in the first repair: the pin buffer tries the tree nets with room within 300 um, the net above
    # its tap among them, and keeps the one that leaves the least miss. If none brings the pin into the
    # window, it looks up to 600 um away, and then tries a stronger pin buffer.
    if {$late} {
      set buffer_input [$buffer findITerm A]
      set current [$buffer_input getNet]
      lassign [$buffer_input getAvgXY] found bx by
      set best $current
      set best_allowance {0.0 0.0}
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
          set pin_allowance [branch_allowance $buffer_input $net]
          set trial [plan_distance [pin_offsets $iterm] $planned]
          if {$trial < $miss} {
            set miss $trial
            set best $net
            set best_allowance $pin_allowance
          }
        }
        $buffer_input disconnect
        $buffer_input connect $best
        set pin_allowance $best_allowance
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
foreach {group plan} $clock_groups {
  foreach {role pin} [lindex $plan 1] {
    set pin_allowance {0.0 0.0}
    puts [format "%-10s %-9s after    slow %6.3f fast %6.3f" $group $role {*}[pin_offsets [[dict get $roles $role] findITerm $pin]]]
  }
}

# SCAN HOLD DELAY CELLS
# The first repair of route-6 met the hold of a scan input with a delay cell on its driver's output, where
# the cell also drove the functional fanout: hold43216 on u_core.u_dict.l2_vector[28] put 0.66 ns on the
# worst setup path of the next two repairs. The fourth repair hangs the functional loads of such a cell
# back on its input net, so that it delays the scan input alone. The hold repair below then mends any
# functional hold that this opens.
if {$start eq "repaired_3"} {
  set unloaded 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
      continue
    }
    set input_net [[$inst findITerm A] getNet]
    set scan_loads 0
    set functional_loads {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        incr scan_loads
      } else {
        lappend functional_loads $iterm
      }
    }
    if {$scan_loads == 0 || [llength $functional_loads] == 0} {
      continue
    }
    foreach iterm $functional_loads {
      $iterm disconnect
      $iterm connect $input_net
    }
    puts "[$inst getName] keeps its scan input, [llength $functional_loads] functional loads moved to [$input_net getName]"
    incr unloaded
  }
  puts "Delay cells left on scan inputs alone: $unloaded"
}

# CLOCK PIN SLEW
# Sign-off holds register clock pins to 150 ps of slew at the typical corner, about 0.22 ns at slow. A tree
# net whose far sinks exceed 0.20 ns at slow gets a buffer at their centre that drives them alone. The two
# rd_clk reset synchronizer flops sit over a millimetre from their leaf buffer and were the only such case
# in eco-4 (195 ps at typical).
set clock_slew_guard 0.20
set sharpened 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} {
    continue
  }
  set far {}
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK" || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    if {[get_property [sta_pin $iterm] slew_max] > $clock_slew_guard} {
      lappend far [sta_pin $iterm]
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
  }
  if {[llength $far] == 0} {
    continue
  }
  set count [llength $far]
  set location [list [expr {$sum_x / $count / 1000.0}] [expr {$sum_y / $count / 1000.0}]]
  puts "Clock net [$net getName]: $count sinks over $clock_slew_guard ns, buffered at $location"
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $far -location $location -buffer_name clock_sharpen_$sharpened \
    -net_name clock_sharpen_${sharpened}_net
  incr sharpened
}
puts "Clock nets given a buffer for slew: $sharpened"

# LATE CLOCK GATE
# The second repair hung bank1 and bank2 A_CLK on clknet_3_4_0, whose slew then led the third to put a
# sharpen buffer in front of the trigger_enable clock gate on that net. The buffer made the four
# trigger_enable registers 3.098 ns late at slow against an earliest register at 2.367 ns, over the skew
# target. The fifth repair feeds that buffer from the nearest net up the tree that has room under the
# fanout limit of 8. The net one level up already drives 8 pins, so the walk must not stop there.
if {$start eq "repaired_4"} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clock_sharpen_* [$inst getName]]} {
      continue
    }
    set gated ""
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set gated [[$iterm getInst] getName]
      }
    }
    if {![string match *u_trigger_enable_gate* $gated]} {
      continue
    }
    set upper [[$inst findITerm A] getNet]
    while {1} {
      set tree_output [$upper getFirstOutput]
      if {$tree_output eq "NULL"} {
        error "no tree net with fanout room above [[[$inst findITerm A] getNet] getName]"
      }
      set upper [[[$tree_output getInst] findITerm A] getNet]
      set loads 0
      foreach iterm [$upper getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads < 8} {
        break
      }
    }
    [$inst findITerm A] disconnect
    [$inst findITerm A] connect $upper
    puts "[$inst getName] in front of $gated now fed from [$upper getName]"
  }
}

# TIE CELL SHARING
# The floorplan gives every tied pin a tie cell of its own, 6,216 cells and 45,113 um2 on eco-5, which left
# the routed design 0.01 point over the utilization band once the antenna diodes came in. A later repair
# lets each tie cell drive the pins of up to three more tie cells of its kind within 20 um, and those
# cells go. The nets are short and change only their tie cell, so the routing rounds meet them as small
# local nets.
if {$start ne "antenna"} {
  set tie_radius 20000
  set tie_loads 4
  set ties {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in {sg13g2_tiehi sg13g2_tielo}} {
      lassign [$inst getLocation] x y
      lappend ties [list $x $y $inst]
    }
  }
  set ties [lsort -integer -index 0 [lsort -integer -index 1 $ties]]
  set bins {}
  foreach tie $ties {
    lassign $tie x y inst
    dict lappend bins [list [[$inst getMaster] getName] [expr {$x / $tie_radius}] [expr {$y / $tie_radius}]] $tie
  }
  set merged {}
  set removed 0
  foreach tie $ties {
    lassign $tie x y keeper
    if {[dict exists $merged $keeper]} {
      continue
    }
    dict set merged $keeper 1
    set master [[$keeper getMaster] getName]
    set candidates {}
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set key [list $master [expr {$x / $tie_radius + $dx}] [expr {$y / $tie_radius + $dy}]]
        if {![dict exists $bins $key]} {
          continue
        }
        foreach other [dict get $bins $key] {
          lassign $other ox oy inst
          set distance [expr {abs($ox - $x) + abs($oy - $y)}]
          if {![dict exists $merged $inst] && $distance <= $tie_radius} {
            lappend candidates [list $distance $inst]
          }
        }
      }
    }
    set keeper_net [[lindex [lmap iterm [$keeper getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
    set loads [expr {[llength [$keeper_net getITerms]] - 1}]
    foreach candidate [lsort -integer -index 0 $candidates] {
      set inst [lindex $candidate 1]
      set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
      set net [$output getNet]
      set pins [lmap iterm [$net getITerms] {expr {$iterm eq $output ? [continue] : $iterm}}]
      if {$loads + [llength $pins] > $tie_loads} {
        break
      }
      dict set merged $inst 1
      foreach iterm $pins {
        $iterm disconnect
        $iterm connect $keeper_net
      }
      incr loads [llength $pins]
      $output disconnect
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    }
  }
  puts "Tie cells removed by sharing: $removed of [llength $ties]"
}

# REPAIR
# Both corners are loaded on the extracted parasitics. Nets that the repair changes are estimated from
# placement until they are routed again.

# A minimum-size buffer that the repair adds on an estimated net can drive a long route: in eco-4 one such
# fanout buffer cost 0.98 ns once routed. The repair takes buf_2 and up.
set_dont_use [get_lib_cells */sg13g2_buf_1]

unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports test_mode]

# MACRO PIN GUARD
# Every routing round routes the nets on macro pins again (DRT-1010), and their slew and load move between
# routes: eco-4 took a dictionary data input from 0.63 to 1.06 ns and three macro outputs over 64 fF. A macro
# input above the guard slew at the slow corner gets a buffer beside the pin, and a macro output above the
# guard load gets one beside the pin that drives all its loads.
set guard_slew 0.45
set guard_load 45e-15
set slow_scene [sta::find_scene slow]
set guarded 0
foreach role [dict keys $roles] {
  set macro [dict get $roles $role]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$iterm isOutputSignal] == 0 && [$iterm isInputSignal] == 0} {
      continue
    }
    set pin [sta_pin $iterm]
    lassign [$iterm getAvgXY] found x y
    set location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    set name guard_${role}_[regsub -all {[^A-Za-z0-9]} [[$iterm getMTerm] getName] _]
    if {[$iterm isInputSignal] && [get_property $pin slew_max] > $guard_slew} {
      insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pin -location $location -buffer_name $name -net_name ${name}_net
      incr guarded
    } elseif {[$iterm isOutputSignal] && [[get_nets -of_objects $pin] capacitance $slow_scene max] > $guard_load} {
      insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects $pin] -location $location -buffer_name $name \
        -net_name ${name}_net
      incr guarded
    }
  }
}
puts "Macro pins given a guard buffer: $guarded"

repair_timing -setup -setup_margin 0.1 -skip_last_gasp -repair_tns 100
# A later repair keeps a smaller hold margin: after the first one the cells fill the core to 0.02 points
# under the top of the utilization band, and each hold buffer counts.
set hold_margin 0.05
if {$start ne "antenna"} {
  set hold_margin 0.03
}
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 2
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

# The incremental global route keeps the old route of a changed net whose pins all stay in their gcells,
# and a net whose wire was destroyed then has no guides at all. Such a net is rebuilt as a new net with the
# same name and pins in a second incremental route, which routes it as new. In eco-7's first trial the
# old fallback, guides over the pins' box, sent a resized clock net straight across way1 on Metal4 into
# the SRAM's supply straps (59 shorts that no iteration removed).
set block [ord::get_db_block]
set unrouted {}
foreach name [split [string trim [read [set file [open $flow_build/eco/changed.nets]]]] \n] {
  if {[llength [[$block findNet $name] getGuides]] == 0} {
    lappend unrouted $name
  }
}
close $file
puts "Changed nets without global routes: [llength $unrouted]"
if {[llength $unrouted] > 0} {
  global_route -start_incremental
  foreach name $unrouted {
    set net [$block findNet $name]
    set fresh [odb::dbNet_create $block ${name}_fresh]
    $fresh setSigType [$net getSigType]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $fresh
    }
    foreach bterm [$net getBTerms] {
      $bterm disconnect
      $bterm connect $fresh
    }
    odb::dbNet_destroy $net
    $fresh rename $name
  }
  global_route -end_incremental
}

# A net still without guides gets them over its pins' box, widened to whole gcells, on Metal1 to Metal4.
set gcell 7200
set tech [ord::get_db_tech]
set unguided 0
foreach name $unrouted {
  set net [$block findNet $name]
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
puts "Changed nets still without global routes, given box guides: $unguided"

write_guides $flow_build/eco/eco.guide
write_db $flow_build/eco/placed.odb

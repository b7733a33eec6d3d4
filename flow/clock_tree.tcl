source flow/load.tcl
load_stage stitch
set block [ord::get_db_block]
source flow/macros.tcl
set roles [macro_roles $block]

# MACRO CLOCK GROUPS
# Offsets are in ns against the mean arrival at the core_clk registers, negative meaning earlier.
set clock_groups {
  dict_read {-0.35 {way0 A_CLK way1 A_CLK way2 A_CLK way3 A_CLK}}
  dict_write {-0.20 {way0 B_CLK way1 B_CLK way2 B_CLK way3 B_CLK}}
  store {-0.30 {bank0 A_CLK bank1 A_CLK bank2 A_CLK bank3 A_CLK signature A_CLK}}
}
# Aims at the slow corner. Buffers scale by about 1.85 from the slow to the fast corner, like the tree's
# mean, so an aim of 1.3 times the plan puts both corners about equally far from it. The store branch
# runs along the macro column and keeps more wire, which does not scale, so it aims at the early edge
# of its window.
set slow_aims {dict_read -0.455 dict_write -0.26 store -0.44}

proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# MACRO PIN BUFFERS
# Each macro clock pin gets a buffer 25 um outside its macro's pin edge. The buffer's input is left open
# while the tree is built, so the tree builder leaves the pin alone, and is tapped from the tree after.
set root_net [$block findNet core_clk_core]
set group_pins {}
set pin_buffers {}
foreach {group plan} $clock_groups {
  foreach {role pin} [lindex $plan 1] {
    set iterm [[dict get $roles $role] findITerm $pin]
    if {[$iterm getNet] ne $root_net} {
      error "[[$iterm getInst] getName]/$pin is not on core_clk_core"
    }
    lassign [$iterm getAvgXY] found x y
    set macro_box [[$iterm getInst] getBBox]
    set middle [expr {([$macro_box yMin] + [$macro_box yMax]) / 2}]
    set side [expr {$y > $middle ? 1 : -1}]
    set edge [expr {$side > 0 ? [$macro_box yMax] : [$macro_box yMin]}]
    set location [list [expr {$x / 1000.0}] [expr {($edge + $side * 25000) / 1000.0}]]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [sta_pin $iterm] -location $location \
      -buffer_name clock_${group}_$role -net_name clock_${group}_$role
    # The buffer's name gets a number appended, so it is found from its load.
    set buffer_input [[[[$iterm getNet] getFirstOutput] getInst] findITerm A]
    $buffer_input disconnect
    dict lappend group_pins $group $iterm
    dict set pin_buffers $iterm $buffer_input
  }
}

# CLOCK TREE
# IHP's fanout limit of 8 holds on clock nets too, so leaf clusters take at most 8 sinks. Levels are
# balanced across the clock gates, whose gated trees otherwise come late.
set cluster_diameter 60
set buffer_distance 200
repair_clock_inverters
clock_tree_synthesis -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter $cluster_diameter \
  -distance_between_buffers $buffer_distance -balance_levels -repair_clock_nets -apply_ndr none
set_propagated_clock [all_clocks]

# Latency in ns of one clock pin at each corner.
proc pin_latency {iterm} {
  sta::worst_slack_cmd max
  set pin [sta_pin $iterm]
  set latencies [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  set found {}
  dict for {corner seconds} [dict get $latencies core_clk] {
    dict set found $corner [expr {$seconds * 1e9}]
  }
  return $found
}

proc register_mean {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  return [dict map {corner seconds} $means {expr {$seconds * 1e9}}]
}

# TREE TAPS
# Any net of the core_clk tree with room under the fanout limit may feed a macro pin buffer.
estimate_parasitics -placement
set means [register_mean core_clk]
set taps {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_*core_clk_core* [$inst getName]]} {
    continue
  }
  set output [$inst findITerm X]
  set net [$output getNet]
  if {[llength [$net getITerms]] >= 8} {
    continue
  }
  lassign [$output getAvgXY] found x y
  dict set taps $net [list [dict get [pin_latency $output] slow] [expr {$x / 1000.0}] [expr {$y / 1000.0}] \
    [expr {[llength [$net getITerms]] - 1}]]
}
puts "core_clk taps: [dict size $taps]"
# Wire delay from a tap, in ns per um.
set wire_delay 0.0004

# GATED BRANCHES
# A clock gate's own tree adds its depth behind the gate, so the registers of large gated groups come
# late. A gate whose registers are late moves its clock input up the tree by the same means as the
# macro pin buffers.
proc first_register_pin {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      return $iterm
    }
    if {[string match sg13g2_buf_* $master]} {
      set found [first_register_pin [[$inst findITerm X] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

set late_limit 0.15
set gates_moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set clock_input [$inst findITerm CLK]
  set current [$clock_input getNet]
  if {$current eq "NULL" || ![string match *core_clk* [[[$current getFirstOutput] getInst] getName]]} {
    continue
  }
  set register [first_register_pin [[$inst findITerm GCLK] getNet]]
  if {$register eq ""} {
    continue
  }
  set register_arrival [dict get [pin_latency $register] slow]
  set late [expr {$register_arrival - [dict get $means slow]}]
  if {$late <= $late_limit} {
    continue
  }
  set gate_arrival [dict get [pin_latency $clock_input] slow]
  set wanted [expr {$gate_arrival - $late}]
  lassign [$clock_input getAvgXY] found gx gy
  set best {}
  set best_error 1e9
  dict for {net tap} $taps {
    lassign $tap tap_arrival tx ty loads
    if {$loads >= 8} {
      continue
    }
    set distance [expr {hypot($tx - $gx / 1000.0, $ty - $gy / 1000.0)}]
    set error [expr {abs($tap_arrival + $wire_delay * $distance - $wanted)}]
    if {$error < $best_error} {
      set best_error $error
      set best $net
    }
  }
  if {$best eq "" || $best eq $current} {
    continue
  }
  $clock_input disconnect
  $clock_input connect $best
  dict set taps $best [lreplace [dict get $taps $best] 3 3 [expr {[lindex [dict get $taps $best] 3] + 1}]]
  incr gates_moved
}
puts "Clock gates moved up the tree: $gates_moved"

estimate_parasitics -placement
set means [register_mean core_clk]

# MACRO BRANCHES
# Each pin buffer moves along the tree until its pin is on the aim at the slow corner.
set tolerance 0.05
foreach {group plan} $clock_groups {
  set aim [dict get $slow_aims $group]
  set target [expr {[dict get $means slow] + $aim}]
  set branch {}
  set kept {}
  foreach iterm [dict get $group_pins $group] {
    dict set branch $iterm 0.15
    dict set kept $iterm {NULL 1e9}
  }
  for {set round 0} {$round < 4} {incr round} {
    set moved 0
    foreach iterm [dict get $group_pins $group] {
      set buffer_input [dict get $pin_buffers $iterm]
      lassign [$buffer_input getAvgXY] found bx by
      set bx [expr {$bx / 1000.0}]
      set by [expr {$by / 1000.0}]
      set current [$buffer_input getNet]
      if {$current ne "NULL"} {
        lassign [dict get $taps $current] tap_arrival tx ty
        set distance [expr {hypot($tx - $bx, $ty - $by)}]
        set latency [dict get [pin_latency $iterm] slow]
        dict set branch $iterm [expr {$latency - $tap_arrival - $wire_delay * $distance}]
        if {abs($latency - $target) < [lindex [dict get $kept $iterm] 1]} {
          dict set kept $iterm [list $current [expr {abs($latency - $target)}]]
        }
        if {abs($latency - $target) <= $tolerance} {
          continue
        }
      }
      set best {}
      set best_error 1e9
      dict for {net tap} $taps {
        lassign $tap tap_arrival tx ty loads
        if {$loads >= 8 && $net ne $current} {
          continue
        }
        set distance [expr {hypot($tx - $bx, $ty - $by)}]
        # Near taps are preferred, since wire does not scale with the corner as cells do.
        set error [expr {abs($tap_arrival + $wire_delay * $distance + [dict get $branch $iterm] - $target) + 0.0003 * $distance}]
        if {$error < $best_error} {
          set best_error $error
          set best $net
        }
      }
      if {$best ne $current} {
        if {$current ne "NULL"} {
          $buffer_input disconnect
          dict set taps $current [lreplace [dict get $taps $current] 3 3 [expr {[lindex [dict get $taps $current] 3] - 1}]]
        }
        $buffer_input connect $best
        dict set taps $best [lreplace [dict get $taps $best] 3 3 [expr {[lindex [dict get $taps $best] 3] + 1}]]
        incr moved
      }
    }
    estimate_parasitics -placement
    set offsets {}
    foreach iterm [dict get $group_pins $group] {
      lappend offsets [format %.3f [expr {[dict get [pin_latency $iterm] slow] - [dict get $means slow]}]]
    }
    puts "$group round $round: $moved moved, slow offsets $offsets, aim [format %.3f $aim]"
    if {$moved == 0} {
      break
    }
  }

  # Taps are coarse, so each pin ends on the best tap that it was tried on.
  foreach iterm [dict get $group_pins $group] {
    set buffer_input [dict get $pin_buffers $iterm]
    set latency [dict get [pin_latency $iterm] slow]
    lassign [dict get $kept $iterm] net error
    if {$net ne "NULL" && $error < abs($latency - $target) && $net ne [$buffer_input getNet]} {
      $buffer_input disconnect
      $buffer_input connect $net
    }
  }
  estimate_parasitics -placement
}

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# CLOCK FIGURES
set report $flow_build/reports/clock_tree.rpt
set all_latencies [::clock_arrival::latencies [list $dictionary_master $store_master]]
set figures [open $report w]
foreach clock {core_clk probe_clk rd_clk} {
  set values {}
  dict for {pin corners} [dict get $all_latencies $clock] {
    if {[[[$pin instance] cell] name] in [list $dictionary_master $store_master]} {
      continue
    }
    dict for {corner seconds} $corners {
      dict lappend values $corner [expr {$seconds * 1e9}]
    }
  }
  dict for {corner list} $values {
    set low [tcl::mathfunc::min {*}$list]
    set high [tcl::mathfunc::max {*}$list]
    set mean [expr {[tcl::mathop::+ {*}$list] / [llength $list]}]
    puts $figures [format "%-9s %-5s sinks %5d  insertion %.3f to %.3f ns  mean %.3f  skew %.3f" \
      $clock $corner [llength $list] $low $high $mean [expr {$high - $low}]]
  }
}
set means [register_mean core_clk]
foreach {group plan} $clock_groups {
  foreach corner {slow fast} {
    set pins {}
    foreach iterm [dict get $group_pins $group] {
      lappend pins [format %.3f [expr {[dict get [pin_latency $iterm] $corner] - [dict get $means $corner]}]]
    }
    set mean_offset [expr {[tcl::mathop::+ {*}$pins] / [llength $pins]}]
    puts $figures [format "%-10s %-5s plan %6.2f  offset %6.3f ns  pins %s" $group $corner [lindex $plan 0] \
      $mean_offset $pins]
  }
}
close $figures
puts [exec cat $report]

write_db $flow_build/clock_tree.odb

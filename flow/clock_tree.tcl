source flow/load.tcl
load_stage stitch
set block [ord::get_db_block]
source flow/macros.tcl
set roles [macro_roles $block]

# MACRO CLOCK GROUPS
# Offsets are in ns against the mean arrival at the core_clk registers, negative meaning earlier.
set clock_groups {
  dict_read {-0.15 {way0 A_CLK way1 A_CLK way2 A_CLK way3 A_CLK}}
  dict_write {-0.10 {way0 B_CLK way1 B_CLK way2 B_CLK way3 B_CLK}}
  store {-0.15 {bank0 A_CLK bank1 A_CLK bank2 A_CLK bank3 A_CLK signature A_CLK}}
}
# Aims at the slow corner. A branch of buffers and wire keeps 0.33 to 0.45 of its slow-corner offset at
# the fast corner, so each aim lies where both corners fall within 150 ps of the plan.
set slow_aims {dict_read -0.20 dict_write -0.14 store -0.20}

proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# GATE CLONES
# A clock gate with more than eight registers gets a tree of its own behind it, two or three buffers deep,
# and its registers come up to 0.6 ns after those of the small gates. Such a gate is cloned, one clone for
# each group of at most eight registers that lie together, so that every gated register sits one gate and
# one buffer below the tree. Groups come from halving the register set along its longer side.
proc split_registers {iterms} {
  if {[llength $iterms] <= 8} {
    return [list $iterms]
  }
  set points {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend points [list $iterm $x $y]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $points]
  set half [expr {[llength $sorted] / 2}]
  set lower [lmap point [lrange $sorted 0 [expr {$half - 1}]] {lindex $point 0}]
  set upper [lmap point [lrange $sorted $half end] {lindex $point 0}]
  return [concat [split_registers $lower] [split_registers $upper]]
}

set gate_master [[ord::get_db] findMaster sg13g2_slgcp_1]
set large_gates {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $gate_master && [llength [[[$inst findITerm GCLK] getNet] getITerms]] > 9} {
    lappend large_gates $inst
  }
}
set clones 0
foreach gate $large_gates {
  set registers {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm getInst] ne $gate} {
      lappend registers $iterm
    }
  }
  set groups [split_registers $registers]
  foreach group [lrange $groups 1 end] {
    set clone [odb::dbInst_create $block $gate_master clock_gate_clone_$clones]
    foreach pin {CLK GATE SCE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block clock_gate_clone_${clones}_net]
    [$clone findITerm GCLK] connect $net
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    $clone setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $clone setPlacementStatus PLACED
    incr clones
  }
}
puts "Large clock gates: [llength $large_gates], clones added: $clones"
detailed_placement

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
      -buffer_name clock_${group}_${role}_buffer -net_name clock_${group}_${role}_net
    # The buffer's name gets a number appended, so it is found from its load.
    set buffer_input [[[[$iterm getNet] getFirstOutput] getInst] findITerm A]
    $buffer_input disconnect
    dict lappend group_pins $group $iterm
    dict set pin_buffers $iterm $buffer_input
  }
}

# CLOCK TREE
# IHP's fanout limit of 8 holds on clock nets too, so leaf clusters take at most 8 sinks. The tree builder
# counts clock gates as macros and would cluster them four at a time over up to 1.5 mm, so the gates get
# the registers' cluster limits. Buffers stand 400 um apart, which keeps the trunk from the south-east pad
# to about eight levels.
set cluster_diameter 60
set buffer_distance 400
repair_clock_inverters
clock_tree_synthesis -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter $cluster_diameter \
  -macro_clustering_size 8 -macro_clustering_max_diameter $cluster_diameter \
  -distance_between_buffers $buffer_distance -repair_clock_nets -apply_ndr none
set_propagated_clock [all_clocks]

# LEAF BUFFERS
# The tree builder uses buf_16 throughout. A core_clk leaf drives at most eight registers or gates within a
# 60 um cluster, which buf_4 does with a sharp edge at a third of the area, so such leaves are swapped.
set leaf_master [[ord::get_db] findMaster sg13g2_buf_4]
set leaves 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_*core_clk* [$inst getName]] || [[$inst getMaster] getName] ne "sg13g2_buf_16"} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  set box [$net getTermBBox]
  if {[$box dx] + [$box dy] > 150000} {
    continue
  }
  set leaf 1
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $inst} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {![string match sg13g2_sdf* $master] && $master ne "sg13g2_slgcp_1"} {
      set leaf 0
    }
  }
  if {$leaf} {
    $inst swapMaster $leaf_master
    incr leaves
  }
}
puts "Leaf buffers swapped for sg13g2_buf_4: $leaves"

# Latency in ns of one clock pin at each corner.
proc pin_latency {iterm {clock core_clk}} {
  sta::worst_slack_cmd max
  set pin [sta_pin $iterm]
  set latencies [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  set found {}
  dict for {corner seconds} [dict get $latencies $clock] {
    dict set found $corner [expr {$seconds * 1e9}]
  }
  return $found
}

proc register_mean {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  return [dict map {corner seconds} $means {expr {$seconds * 1e9}}]
}

# TREE TAPS
# Any net of the core_clk tree above the leaves with room under the fanout limit may feed a gate, a leaf or
# a macro pin buffer. Leaf nets are left out, so that no leaf can come to hang below another that moves.
# Taps are collected again after each step that moves arrivals.
proc collect_taps {} {
  set taps {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf_*core_clk_core* [$inst getName]] || [string match clkbuf_leaf_* [$inst getName]]} {
      continue
    }
    set output [$inst findITerm X]
    set net [$output getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] >= 8} {
      continue
    }
    lassign [$output getAvgXY] found x y
    dict set taps $net [list [dict get [pin_latency $output] slow] [expr {$x / 1000.0}] [expr {$y / 1000.0}] \
      [expr {[llength [$net getITerms]] - 1}]]
  }
  return $taps
}

estimate_parasitics -placement
set means [register_mean core_clk]
set taps [collect_taps]
puts "core_clk taps: [dict size $taps]"
# Wire delay from a tap, in ns per um, with the tap's extra load. The routed macro branches of the second
# pass showed almost none beyond the tap's cell delay, where 0.0004 had been assumed.
set wire_delay 0.0001

# GATED BRANCHES
# Leaf clusters of the tree reach their registers at different times. A clock gate, or a leaf of the
# ungated register tree, whose registers lie away from the mean moves its clock input to a tap of the tree
# with the arrival that brings them back.
proc registers_below {net} {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend found $iterm
    } elseif {[string match sg13g2_buf_* $master]} {
      lappend found {*}[registers_below [[$inst findITerm X] getNet]]
    }
  }
  return $found
}

proc mean_latency {iterms corner {clock core_clk}} {
  set total 0.0
  foreach iterm $iterms {
    set total [expr {$total + [dict get [pin_latency $iterm $clock] $corner]}]
  }
  return [expr {$total / [llength $iterms]}]
}

proc best_tap {wanted x y current {radius 1e9} {own NULL}} {
  global taps wire_delay
  set best {}
  set best_error 1e9
  dict for {net tap} $taps {
    lassign $tap tap_arrival tx ty loads
    if {$loads >= 8 && $net ne $current || $net eq $own} {
      continue
    }
    set distance [expr {hypot($tx - $x, $ty - $y)}]
    if {$distance > $radius} {
      continue
    }
    set error [expr {abs($tap_arrival + $wire_delay * $distance - $wanted)}]
    if {$error < $best_error} {
      set best_error $error
      set best $net
    }
  }
  return $best
}

proc move_to_tap {iterm net} {
  global taps
  set current [$iterm getNet]
  if {$current ne "NULL"} {
    $iterm disconnect
    if {[dict exists $taps $current]} {
      dict set taps $current [lreplace [dict get $taps $current] 3 3 [expr {[lindex [dict get $taps $current] 3] - 1}]]
    }
  }
  $iterm connect $net
  if {[dict exists $taps $net]} {
    dict set taps $net [lreplace [dict get $taps $net] 3 3 [expr {[lindex [dict get $taps $net] 3] + 1}]]
  }
}

# UNGATED REGISTERS
# The registers without a gate hang on a tree of their own, which lacks the gate's delay. Buffers go in
# front of that tree's root until its registers' mean reaches the gated mean. probe_clk's input registers
# and pointers are such a tree too.
foreach clock {core_clk probe_clk} {
  estimate_parasitics -placement
  set target [dict get [register_mean $clock] slow]
  set register_root NULL
  foreach inst [$block getInsts] {
    if {[string match clkbuf_regs_*_$clock [$inst getName]]} {
      set register_root $inst
    }
  }
  if {$register_root eq "NULL"} {
    error "no root buffer of the $clock register tree"
  }
  set ungated [registers_below [[$register_root findITerm X] getNet]]
  for {set count 0} {$count < 4} {incr count} {
    set early [expr {$target - [mean_latency $ungated slow $clock]}]
    puts [format "Ungated %s registers: %d, %.3f ns before the mean" $clock [llength $ungated] $early]
    if {$early < 0.10} {
      break
    }
    set root_input [$register_root findITerm A]
    lassign [$root_input getAvgXY] found rx ry
    set delay_cell [expr {$early > 0.25 ? "sg13g2_buf_2" : "sg13g2_buf_4"}]
    insert_buffer -buffer_cell $delay_cell -load_pins [sta_pin $root_input] \
      -location [list [expr {$rx / 1000.0}] [expr {$ry / 1000.0}]] -buffer_name clock_register_delay_buffer \
      -net_name clock_register_delay_net
    estimate_parasitics -placement
  }
}

estimate_parasitics -placement
set means [register_mean core_clk]
set taps [collect_taps]

# Arrivals are read once, with the tree as built, and every move is decided from them, since a timing
# update after each move would take hours.
set gate_limit 0.12
for {set round 0} {$round < 2} {incr round} {
  estimate_parasitics -placement
  set target [dict get [register_mean core_clk] slow]
  set taps [collect_taps]
  set arrivals {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [list $dictionary_master $store_master]] core_clk] {
    dict set arrivals [get_full_name $pin] [expr {[dict get $corners slow] * 1e9}]
  }
  set moves {}
  foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $gate_master} {
      set clock_input [$inst findITerm CLK]
      set clock_output [$inst findITerm GCLK]
    } elseif {[string match clkbuf_leaf_*core_clk_core_regs [$inst getName]]} {
      set clock_input [$inst findITerm A]
      set clock_output [$inst findITerm X]
    } else {
      continue
    }
    set current [$clock_input getNet]
    if {$current eq "NULL" || ![string match *core_clk* [[[$current getFirstOutput] getInst] getName]]} {
      continue
    }
    set total 0.0
    set count 0
    foreach register [registers_below [$clock_output getNet]] {
      set name [get_full_name [sta_pin $register]]
      if {[dict exists $arrivals $name]} {
        set total [expr {$total + [dict get $arrivals $name]}]
        incr count
      }
    }
    if {$count == 0} {
      continue
    }
    set away [expr {$total / $count - $target}]
    if {abs($away) > $gate_limit} {
      set radius [expr {$count > 16 ? 500 : 250}]
      lappend moves $clock_input [expr {[dict get [pin_latency $clock_input] slow] - $away}] $away $radius
    }
  }
  # Taps within 250 um keep the wire estimate close, and large groups, which need the earliest taps, look
  # up to 500 um away. A move that leaves the gate's registers further from the mean than before is undone
  # after one timing update.
  set moved {}
  foreach {clock_input wanted away radius} $moves {
    lassign [$clock_input getAvgXY] found gx gy
    set current [$clock_input getNet]
    set output [[$clock_input getInst] findITerm [expr {[[$clock_input getMTerm] getName] eq "A" ? "X" : "GCLK"}]]
    set best [best_tap $wanted [expr {$gx / 1000.0}] [expr {$gy / 1000.0}] $current $radius [$output getNet]]
    if {$best eq "" || $best eq $current} {
      continue
    }
    move_to_tap $clock_input $best
    lappend moved $clock_input $current $away
  }
  estimate_parasitics -placement
  set undo {}
  foreach {clock_input previous away} $moved {
    set output [[$clock_input getInst] findITerm [expr {[[$clock_input getMTerm] getName] eq "A" ? "X" : "GCLK"}]]
    set registers [registers_below [$output getNet]]
    if {abs([mean_latency $registers slow] - $target) > abs($away)} {
      lappend undo $clock_input $previous
    }
  }
  foreach {clock_input previous} $undo {
    move_to_tap $clock_input $previous
  }
  set gates_undone [expr {[llength $undo] / 2}]
  puts "Round $round: clock gates moved on the tree [expr {[llength $moved] / 3}], undone $gates_undone"
}

estimate_parasitics -placement
set means [register_mean core_clk]
set taps [collect_taps]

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

source flow/load.tcl
set database $flow_build/final.odb
if {[info exists ::env(CHECK_DATABASE)]} {
  set database $::env(CHECK_DATABASE)
}
read_db $database
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set corners {slow fast}
set failures 0

# LIMITS
set utilization_tolerance 1.0
set skew_limits {core_clk 0.6 probe_clk 0.5 rd_clk 0.5}
set insertion_limit 3.5
set offset_tolerance 0.150
set hold_share_limit 8.0
# Offsets in ns against the mean arrival at the core_clk registers, negative meaning earlier.
set offset_groups {
  dict_read {-0.15 {way0 A_CLK way1 A_CLK way2 A_CLK way3 A_CLK}}
  dict_write {-0.10 {way0 B_CLK way1 B_CLK way2 B_CLK way3 B_CLK}}
  store {-0.15 {bank0 A_CLK bank1 A_CLK bank2 A_CLK bank3 A_CLK signature A_CLK}}
}

proc verdict {name figure limit passed} {
  global failures
  set result [expr {$passed ? "PASS" : "FAIL"}]
  if {!$passed} {
    incr failures
  }
  puts [format "%-26s %-40s %-28s %s" $name $figure $limit $result]
}

proc unmeasured {name limit reason} {
  verdict $name "not measured" $limit 0
  puts "  $reason"
}

# STANDARD CELLS
# Fill, decap, tap and antenna cells are left out of the cell area. Hold cells are the ones that hold
# repair inserts, which it names hold* as the repair stage names its readout delay cells, and every delay
# cell.
set cell_area 0.0
set macro_area 0.0
set hold_area 0.0
set hold_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set area [expr {[$master getWidth] * [$master getHeight] / $micron / $micron}]
  switch -glob [$master getType] {
    BLOCK {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    CORE_SPACER - CORE_ANTENNACELL - CORE_WELLTAP {
      continue
    }
    CORE* {}
    default {
      continue
    }
  }
  if {[string match sg13g2_decap* $master_name] || [string match sg13g2_fill* $master_name] \
    || [string match sg13g2_antenna* $master_name]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]] || [string match sg13g2_dlygate* $master_name]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_cells
  }
}

# UTILIZATION
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $micron / $micron}]
set utilization_limit [format "%.1f%% within %.1f point" $target_utilization $utilization_tolerance]
if {$core_area <= 0 || $cell_area <= 0} {
  unmeasured utilization $utilization_limit "no core area or no standard cells in $database"
} else {
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  verdict utilization [format "%.2f%%" $utilization] $utilization_limit \
    [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}]
  puts [format "  cells %.0f um2, macros %.0f um2, core %.0f um2" $cell_area $macro_area $core_area]
}

# HOLD CELLS
if {$cell_area <= 0} {
  unmeasured "hold cell share" "under $hold_share_limit%" "no standard cells in $database"
} else {
  set hold_share [expr {100.0 * $hold_area / $cell_area}]
  verdict "hold cell share" [format "%.2f%% (%d cells, %.0f um2)" $hold_share $hold_cells $hold_area] \
    "under $hold_share_limit%" [expr {$hold_share < $hold_share_limit}]
}

# PAD ORDER
# The floorplan check holds each pad to its edge, kind and slot order. It runs on the same database in a
# session of its own, and its pad lines are taken over here.
set ::env(CHECK_DATABASE) $database
catch {exec [info nameofexecutable] -no_init -no_splash -threads 1 -exit flow/check_floorplan.tcl 2>@1} floorplan_output
set pad_lines {}
set floorplan_finished 0
foreach line [split $floorplan_output "\n"] {
  if {[regexp {^(PASS|FAIL) (pad/\S+|pad_order/\S+|pad_ports) (.*)$} $line found result name detail]} {
    dict set pad_lines $name [list $result $detail]
  }
  if {[string match "FLOORPLAN CHECK *" $line]} {
    set floorplan_finished 1
  }
}
foreach edge {north east south west} {
  set name "pad order $edge"
  set limit "order of pad_order($edge)"
  if {!$floorplan_finished || ![dict exists $pad_lines pad_order/$edge]} {
    unmeasured $name $limit "the floorplan check gave no pad order for the $edge edge"
    continue
  }
  lassign [dict get $pad_lines pad_order/$edge] result detail
  regexp {^\d+ pads} $detail detail
  set misplaced {}
  foreach pad $pad_order($edge) {
    if {[dict exists $pad_lines pad/$pad]} {
      lappend misplaced $pad
    }
  }
  if {$result ne "PASS"} {
    append detail " out of order"
  }
  if {[llength $misplaced] > 0} {
    append detail ", misplaced $misplaced"
  }
  verdict $name $detail $limit [expr {$result eq "PASS" && [llength $misplaced] == 0}]
}
if {![dict exists $pad_lines pad_ports]} {
  unmeasured "pad ports" "a pad for every port" "the floorplan check gave no pad count"
} else {
  lassign [dict get $pad_lines pad_ports] result detail
  regexp {^(\d+ ports), without pad: ?(.*)$} $detail found ports missing
  if {$missing ne ""} {
    set ports "$ports, without pad $missing"
  }
  verdict "pad ports" $ports "a pad for every port" [expr {$result eq "PASS"}]
}

# PARASITICS
# Nets between the pads and their bond pads connect by abutment, so only nets that reach a standard cell
# tell a routed database from a placed one.
set routed_nets 0
set open_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  set on_cell 0
  foreach iterm [$net getITerms] {
    if {[string match CORE* [[[$iterm getInst] getMaster] getType]]} {
      set on_cell 1
      break
    }
  }
  if {!$on_cell} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    incr open_nets
  } else {
    incr routed_nets
  }
}
set_corner_rc
set timing_problem ""
if {$routed_nets == 0} {
  estimate_parasitics -placement
  puts "Parasitics: estimated from placement, no net is routed"
} elseif {$open_nets == 0} {
  set spef build/targets/[file rootname [file tail $database]].spef
  file mkdir [file dirname $spef]
  extract_routes $spef
  read_routes $spef
  puts "Parasitics: extracted from $routed_nets routed nets with [file tail $extraction_rules], scaled for each corner"
} else {
  set timing_problem "$open_nets of [expr {$routed_nets + $open_nets}] cell nets have no wires"
  puts "Parasitics: none, $timing_problem"
}

# CLOCKS
set ::clock_tree_built 1
set ::env(TRC_MODE) func
if {$timing_problem eq "" && [catch {read_sdc constraints/trc_chip.sdc} message]} {
  set timing_problem "constraints not read: $message"
}
set_propagated_clock [all_clocks]

# Latency in ns of a pin at each corner, for one clock.
proc pin_latency {pin clock} {
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $found $clock]} {
    error "[get_full_name $pin] has no $clock arrival"
  }
  return [dict map {corner seconds} [dict get $found $clock] {expr {$seconds * 1e9}}]
}

# OFFSET GROUP PINS
source flow/macros.tcl
set group_pins {}
set planned_pins {}
if {$timing_problem eq "" && [catch {
  set roles [macro_roles $block]
  foreach {group plan} $offset_groups {
    foreach {role pin_name} [lindex $plan 1] {
      set pin [get_pins "[[dict get $roles $role] getName]/$pin_name"]
      if {[llength $pin] != 1} {
        error "no pin $pin_name on macro $role"
      }
      dict lappend group_pins $group $pin
      lappend planned_pins [get_full_name $pin]
    }
  }
} message]} {
  set timing_problem "offset groups not found: $message"
}

# Unplanned sinks are the registers and latches, without the planned macro pins. Clock-gate clock pins
# are nodes of the tree, not sinks, and their spread is printed beside the figure. A clock gate is a cell
# with a setup check against a pin and no clock-to-output arc from it.
set sinks {}
if {$timing_problem eq ""} {
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corner_seconds} $pins {
      if {[get_full_name $pin] in $planned_pins} {
        continue
      }
      dict set sinks $clock [get_full_name $pin] [dict map {corner seconds} $corner_seconds {expr {$seconds * 1e9}}]
    }
  }
  set gate_clock_pins {}
  set gate_pins {}
  set gate_count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      continue
    }
    set master_name [[$inst getMaster] getName]
    if {![dict exists $gate_clock_pins $master_name]} {
      set checked_pin {}
      set registered 0
      set cell [sta::find_liberty_cell $master_name]
      if {$cell ne "NULL" && $cell ne ""} {
        foreach arc_set [$cell timing_arc_sets] {
          switch [$arc_set role] {
            setup { set checked_pin [[$arc_set from] name] }
            "Reg Clk to Q" - "Latch En to Q" { set registered 1 }
          }
        }
      }
      dict set gate_clock_pins $master_name [expr {$registered ? "" : $checked_pin}]
    }
    set clock_pin_name [dict get $gate_clock_pins $master_name]
    if {$clock_pin_name eq ""} {
      continue
    }
    set pin [get_pins "[$inst getName]/$clock_pin_name"]
    incr gate_count
    dict for {clock corner_seconds} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
      dict set sinks $clock [get_full_name $pin] [dict map {corner seconds} $corner_seconds {expr {$seconds * 1e9}}]
      dict set gate_pins [get_full_name $pin] 1
    }
  }
  set gate_masters [dict keys [dict filter $gate_clock_pins value ?*]]
  puts "Clock gates: $gate_count ($gate_masters)"
}

# SKEW
foreach {clock limit} $skew_limits {
  foreach corner $corners {
    set name "skew $clock $corner"
    if {$timing_problem ne ""} {
      unmeasured $name "$limit ns" $timing_problem
      continue
    }
    if {![dict exists $sinks $clock]} {
      unmeasured $name "$limit ns" "no $clock sinks with an arrival"
      continue
    }
    set latencies {}
    set register_latencies {}
    dict for {pin corner_latency} [dict get $sinks $clock] {
      if {[dict exists $corner_latency $corner]} {
        lappend latencies [dict get $corner_latency $corner]
        if {![dict exists $gate_pins $pin]} {
          lappend register_latencies [dict get $corner_latency $corner]
        }
      }
    }
    if {[llength $latencies] != [dict size [dict get $sinks $clock]]} {
      unmeasured $name "$limit ns" "[expr {[dict size [dict get $sinks $clock]] - [llength $latencies]}] $clock sinks without a $corner arrival"
      continue
    }
    if {[llength $register_latencies] == 0} {
      unmeasured $name "$limit ns" "no $clock register sinks"
      continue
    }
    set early [tcl::mathfunc::min {*}$register_latencies]
    set late [tcl::mathfunc::max {*}$register_latencies]
    verdict $name [format "%.3f ns (%.3f to %.3f, %d registers)" [expr {$late - $early}] $early $late \
      [llength $register_latencies]] "$limit ns" [expr {$late - $early <= $limit}]
    puts [format "  with the clock-gate pins %.3f ns" \
      [expr {[tcl::mathfunc::max {*}$latencies] - [tcl::mathfunc::min {*}$latencies]}]]
  }
}

# CORE_CLK INSERTION
# Every core_clk sink counts, the planned macro pins too, from the core_clk port.
foreach corner $corners {
  set name "insertion core_clk $corner"
  set limit [expr {$corner eq "slow" ? "$insertion_limit ns" : "reported only"}]
  if {$timing_problem ne ""} {
    unmeasured $name $limit $timing_problem
    continue
  }
  if {![dict exists $sinks core_clk]} {
    unmeasured $name $limit "no core_clk sinks with an arrival"
    continue
  }
  if {[catch {
    set latest 0.0
    set latest_pin {}
    dict for {pin corner_latency} [dict get $sinks core_clk] {
      if {[dict get $corner_latency $corner] > $latest} {
        set latest [dict get $corner_latency $corner]
        set latest_pin $pin
      }
    }
    foreach pin [concat {*}[dict values $group_pins]] {
      set latency [dict get [pin_latency $pin core_clk] $corner]
      if {$latency > $latest} {
        set latest $latency
        set latest_pin [get_full_name $pin]
      }
    }
  } message]} {
    unmeasured $name $limit $message
    continue
  }
  if {$corner eq "slow"} {
    verdict $name [format "%.3f ns" $latest] $limit [expr {$latest <= $insertion_limit}]
  } else {
    puts [format "%-26s %-40s %-28s %s" $name [format "%.3f ns" $latest] $limit INFO]
  }
  puts "  latest at $latest_pin"
}

# MACRO OFFSETS
set register_means {}
if {$timing_problem eq ""} {
  lassign [::clock_arrival::measure core_clk] clock register_pins register_means
}
foreach {group plan} $offset_groups {
  set planned [lindex $plan 0]
  foreach corner $corners {
    set name "offset $group $corner"
    set limit [format "%.2f ns within %.0f ps" $planned [expr {$offset_tolerance * 1000}]]
    if {$timing_problem ne ""} {
      unmeasured $name $limit $timing_problem
      continue
    }
    if {![dict exists $register_means $corner]} {
      unmeasured $name $limit "no core_clk register mean at the $corner corner"
      continue
    }
    set mean [expr {[dict get $register_means $corner] * 1e9}]
    if {[catch {
      set offsets {}
      foreach pin [dict get $group_pins $group] {
        lappend offsets [expr {[dict get [pin_latency $pin core_clk] $corner] - $mean}]
      }
    } message]} {
      unmeasured $name $limit $message
      continue
    }
    set worst 0.0
    foreach offset $offsets {
      set worst [expr {max($worst, abs($offset - $planned))}]
    }
    verdict $name [format "%.3f to %.3f ns" [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]] $limit \
      [expr {$worst <= $offset_tolerance}]
  }
}

if {$failures > 0} {
  puts "TARGET CHECK FAILED: $failures"
  exit 1
}
puts "TARGET CHECK PASSED"

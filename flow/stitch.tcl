source flow/load.tcl
load_stage place
set block [ord::get_db_block]

# CHAIN PLAN
# Chain k shifts in on probe_data[k] and out on rd_data[k]. Each chain stays inside one clock domain, so
# no lockup latch is needed.
set chain_plan {
  core_clk {0 1 2 3 4 5 6 7 8}
  probe_clk {9 10}
  rd_clk {11}
}
set band_height 20.0

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  return $net
}

proc pin_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  return $iterm
}

# Connect a pin to a net, dropping any earlier connection.
proc attach {inst pin net} {
  set iterm [pin_of $inst $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# Net on a flop's Q, made if the output was left open.
proc output_net {inst} {
  set iterm [pin_of $inst Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_output"]
    $iterm connect $net
  }
  return $net
}

# SCAN FLOPS BY DOMAIN
# Placement's repair may have resized a scan flop to a stronger twin, so the family is matched.
set scan_family [string range $scan_flop 0 end-1]
set domain_of {}
foreach clock [dict keys $chain_plan] {
  foreach cell [all_registers -clock $clock -cells] {
    if {![string match $scan_family* [get_property $cell ref_name]]} {
      continue
    }
    set name [[sta::sta_to_db_inst $cell] getName]
    if {[dict exists $domain_of $name]} {
      error "$name is clocked by both [dict get $domain_of $name] and $clock"
    }
    dict set domain_of $name $clock
  }
}
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match $scan_family* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}
foreach inst $scan_flops {
  if {![dict exists $domain_of [$inst getName]]} {
    error "[$inst getName] is clocked by none of the chain clocks"
  }
}
puts "Scan flops: [llength $scan_flops]"

# SYNCHRONIZER PAIRS
# A synchronizer's first stage is followed in its chain by its own second stage, which it drives already,
# so that no chain ends on a first stage and the first stage feeds no other flop.
set second_of {}
foreach inst $scan_flops {
  set name [$inst getName]
  if {[regsub {\.sync_stage1(\\\[[0-9]+\\\])} $name {.q\1} second] == 0
      && [regsub {_reset_sync\.first_stage} $name {_reset_sync.second_stage} second] == 0} {
    continue
  }
  set second_inst [$block findInst $second]
  if {$second_inst eq "NULL"} {
    error "no second stage $second for $name"
  }
  if {[[pin_of $inst Q] getNet] ne [[pin_of $second_inst D] getNet]} {
    error "$name does not drive the D input of $second"
  }
  dict set second_of $name $second_inst
}
set second_stages {}
foreach {first second} $second_of {
  lappend second_stages [$second getName]
}
puts "Synchronizer pairs: [dict size $second_of]"

# ORDER BY LOCATION
# Flops are ordered along horizontal bands, in alternating directions, and each domain's order is cut into
# chains of equal length from the south up.
set units {}
foreach inst $scan_flops {
  set name [$inst getName]
  if {$name in $second_stages} {
    continue
  }
  set members [list $inst]
  if {[dict exists $second_of $name]} {
    lappend members [dict get $second_of $name]
  }
  set clock [dict get $domain_of [$inst getName]]
  lassign [$inst getLocation] x y
  set band [expr {int($y / ($band_height * 1000))}]
  set along [expr {$band % 2 == 0 ? $x : -$x}]
  dict lappend units $clock [list $band $along $members]
}

set chains {}
foreach {clock numbers} $chain_plan {
  set ordered [lsort -integer -index 1 [dict get $units $clock]]
  set ordered [lsort -integer -index 0 $ordered]
  set total 0
  foreach unit $ordered {
    incr total [llength [lindex $unit 2]]
  }
  set count [llength $numbers]
  set index 0
  set done 0
  set chain {}
  foreach unit $ordered {
    set chain [concat $chain [lindex $unit 2]]
    set limit [expr {round(double($total) * ($index + 1) / $count)}]
    if {$done + [llength $chain] >= $limit && $index < $count - 1} {
      dict set chains [lindex $numbers $index] $chain
      incr done [llength $chain]
      set chain {}
      incr index
    }
  }
  dict set chains [lindex $numbers $index] $chain
}

# STITCHING
set scan_enable [find_net scan_en_core]
foreach inst $scan_flops {
  attach $inst SCE $scan_enable
}

set mux_master [[ord::get_db] findMaster sg13g2_mux2_1]
foreach k [lsort -integer [dict keys $chains]] {
  set flops [dict get $chains $k]
  set previous [find_net "probe_data_core\\\[$k\\\]"]
  foreach inst $flops {
    attach $inst SCD $previous
    set previous [output_net $inst]
  }

  # Synthesis folded the test-mode mux into a NOR with the constant scan output of the RTL. The NOR is
  # replaced by a mux whose scan input is the chain's last flop.
  set pad_net [find_net "rd_data_pad\\\[$k\\\]"]
  set folded [[$pad_net getFirstOutput] getInst]
  if {![string match sg13g2_nor2b_* [[$folded getMaster] getName]]} {
    error "rd_data_pad\[$k\] is driven by [[$folded getMaster] getName], not the folded test-mode NOR"
  }
  set test_net [[pin_of $folded A] getNet]
  set data_net [[pin_of $folded B_N] getNet]
  # Placement repair may have buffered the readout data on its way to the NOR.
  set source $data_net
  while {[$source getName] ne "rd_data_core\\\[$k\\\]" && [$source getFirstOutput] ne "NULL" && \
    [string match sg13g2_buf_* [[[[$source getFirstOutput] getInst] getMaster] getName]]} {
    set source [[pin_of [[$source getFirstOutput] getInst] A] getNet]
  }
  if {[$source getName] ne "rd_data_core\\\[$k\\\]"} {
    error "[$folded getName] does not select rd_data_core\[$k\]"
  }
  lassign [$folded getLocation] x y
  odb::dbInst_destroy $folded
  set mux [odb::dbInst_create $block $mux_master scan_output_mux_$k]
  $mux setLocation $x $y
  $mux setPlacementStatus PLACED
  attach $mux A0 $data_net
  attach $mux A1 $previous
  attach $mux S $test_net
  attach $mux X $pad_net

  set head [lindex $flops 0]
  set tail [lindex $flops end]
  puts [format "Chain %2d  %-9s  %5d flops  %s ... %s" $k \
    [dict get $domain_of [$head getName]] [llength $flops] [$head getName] [$tail getName]]
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# DESIGN REPAIR
# The scan enable now reaches every flop, and the chain heads and tails span the core.
estimate_parasitics -placement
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 10 -cap_margin 10 -max_wire_length $flow_max_wire_length
set_case_analysis 0 [get_ports test_mode]

detailed_placement
check_placement -verbose

write_db $flow_build/stitch.odb

# TIMING REPORTS
estimate_parasitics -placement
set report $flow_build/reports/stitch_timing.rpt
report_checks -corner slow -path_delay max -group_path_count 2 > $report
report_checks -corner slow -path_delay max -to [get_pins */SCD] >> $report
report_checks -corner slow -path_delay max -from [get_ports {probe_data[*]}] -to [all_registers -clock core_clk] >> $report
report_tns >> $report
report_wns >> $report

source flow/settings.tcl
set_thread_count $thread_count
set handoff $::env(HANDOFF_DIR)
set view $::env(HANDOFF_VIEW)
file mkdir $handoff

# One corner a session: with both loaded, a timing model of the fast corner takes slow delays.
set libraries {
  slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
set corner [expr {$view in {slow fast} ? $view : "slow"}]
lassign [dict get $libraries $corner] cells pads macros
read_liberty $platform_dir/lib/$cells.lib
read_liberty $platform_dir/lib/$pads.lib
read_liberty $kit_sram/lib/${dictionary_master}_$macros.lib
read_liberty $kit_sram/lib/${store_master}_$macros.lib
read_db $flow_build/final.odb

# PHYSICAL VIEWS
if {$view eq "physical"} {
  write_abstract_lef $handoff/trc_chip.lef
  write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_antennanp bondpad_70x70} $handoff/trc_chip.v
  write_verilog -include_pwr_gnd $handoff/trc_chip_lvs.v

  # PAD LIST
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set bond_pads {}
  set pad_cells {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "bondpad_70x70"} {
      lappend bond_pads $inst
    } elseif {[string match sg13g2_IOPad* $master]} {
      lappend pad_cells $inst
    }
  }

  # Slots are counted as the floorplan cuts each edge, from the pad's lower edge along the die edge.
  set pad_start [expr {$pad_ring_offset + $pad_length}]
  set edge_order {north east south west}
  set rows {}
  foreach pad $pad_cells {
    set name [$pad getName]
    set box [$pad getBBox]
    set x_min [expr {[$box xMin] / double($micron)}]
    set y_min [expr {[$box yMin] / double($micron)}]
    set x_mid [expr {($x_min + [$box xMax] / double($micron)) / 2}]
    set y_mid [expr {($y_min + [$box yMax] / double($micron)) / 2}]
    set distances [list [expr {$die_height - $y_mid}] [expr {$die_width - $x_mid}] $y_mid $x_mid]
    set nearest [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
    set edge [lindex $edge_order $nearest]

    set slots [dict get $pad_slots $edge]
    if {$edge in {north south}} {
      set edge_length [expr {$die_width - 2 * $pad_start}]
      set low $x_min
    } else {
      set edge_length [expr {$die_height - 2 * $pad_start}]
      set low $y_min
    }
    set pitch [expr {int($edge_length / $slots)}]
    set first [expr {$pad_start + int(($edge_length - $slots * $pitch) / 2) + int(($pitch - $pad_width) / 2)}]
    set slot [expr {int(round(($low - $first) / double($pitch)))}]
    if {abs($low - $first - $slot * $pitch) > 0.001 || $slot < 0 || $slot >= $slots} {
      error "$name on the $edge edge at $low um is not on a slot"
    }
    set planned [lindex $pad_order($edge) $slot]
    if {"u_pad_$planned" ne $name} {
      error "$name stands in slot $slot of the $edge edge, which is planned for $planned"
    }

    # The bond pad is the one that touches the pad cell, and its net must be on one of the cell's pins.
    set touching {}
    foreach bond $bond_pads {
      set bond_box [$bond getBBox]
      if {[$bond_box xMin] <= [$box xMax] && [$bond_box xMax] >= [$box xMin]
          && [$bond_box yMin] <= [$box yMax] && [$bond_box yMax] >= [$box yMin]} {
        lappend touching $bond
      }
    }
    if {[llength $touching] != 1} {
      error "$name touches [llength $touching] bond pads, not 1"
    }
    set bond [lindex $touching 0]
    set net [[$bond findITerm pad] getNet]
    if {$net eq "NULL"} {
      error "the bond pad [$bond getName] of $name is on no net"
    }
    set cell_nets {}
    foreach pin [$pad getITerms] {
      if {[$pin getNet] ne "NULL"} {
        lappend cell_nets [[$pin getNet] getName]
      }
    }
    if {[$net getName] ni $cell_nets} {
      error "the bond pad [$bond getName] is on [$net getName], which $name does not reach"
    }
    set ports [lmap port [$net getBTerms] {$port getName}]
    if {[llength $ports] != 1} {
      error "the bond pad of $name is on [llength $ports] ports, not 1"
    }
    set bond_box [$bond getBBox]
    set bond_x [expr {([$bond_box xMin] + [$bond_box xMax]) / 2.0 / $micron}]
    set bond_y [expr {([$bond_box yMin] + [$bond_box yMax]) / 2.0 / $micron}]
    set master [[$pad getMaster] getName]
    lappend rows [list $nearest $slot $name $master [lindex $ports 0] $edge $bond_x $bond_y [$bond getName]]
  }

  set planned_pads 0
  set slot_count 0
  foreach edge $edge_order {
    incr slot_count [dict get $pad_slots $edge]
    incr planned_pads [llength [lsearch -all -not -exact $pad_order($edge) -]]
  }
  if {[llength $rows] != $planned_pads} {
    error "the database has [llength $rows] pads, the pad order plans $planned_pads"
  }

  set pad_list [open $handoff/trc_chip_pads.csv w]
  puts $pad_list "pad,cell,signal,edge,slot,bond_pad,bond_x_um,bond_y_um"
  foreach row [lsort -integer -index 0 [lsort -integer -index 1 $rows]] {
    lassign $row - slot name master port edge bond_x bond_y bond
    puts $pad_list [format "%s,%s,%s,%s,%d,%s,%.3f,%.3f" $name $master $port $edge $slot $bond $bond_x $bond_y]
  }
  close $pad_list
  puts "Pad list: [llength $rows] pads in $slot_count slots"
}

# CONSTRAINTS
# One mode a session, since a second read_sdc adds to the first.
set ::clock_tree_built 1
if {$view in {physical shift}} {
  set ::env(TRC_MODE) [expr {$view eq "shift" ? "shift" : "func"}]
  read_sdc constraints/trc_chip.sdc
  write_sdc -no_timestamp $handoff/trc_chip_$::env(TRC_MODE).sdc
  exit
}

# TIMING MODEL
# The model is timed without the constraints' driving cell on the inputs. write_timing_model counts that
# cell into every arc, the clock pads' arcs too, and the user's own board driver takes its place.
set constraints [open constraints/trc_chip.sdc]
set text [read $constraints]
close $constraints
if {[regsub -all -line {^set_driving_cell .*$} $text "" text] != 1} {
  error "constraints/trc_chip.sdc does not hold exactly one set_driving_cell line"
}
set work [file rootname $handoff]_work
file mkdir $work
set model_constraints [open $work/model_$corner.sdc w]
puts $model_constraints $text
close $model_constraints
set ::env(TRC_MODE) func
read_sdc $work/model_$corner.sdc
read_spef $flow_build/eco/final.spef.$corner
write_timing_model -library_name trc_chip_$corner $handoff/trc_chip_$corner.lib

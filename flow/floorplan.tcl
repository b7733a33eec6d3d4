source flow/load.tcl
load_stage netlist

# NETLIST CLEANUP
# ABC leaves buffers on most nets. They are removed here and placement repair adds back what the loads need.
set abc_buffers [get_cells -quiet -filter "ref_name =~ sg13g2_buf_*" *]
puts "Removing [llength $abc_buffers] synthesis buffers"
if {[llength $abc_buffers] > 0} {
  remove_buffers {*}$abc_buffers
}

# DIE AND CORE
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core_box -site CoreSite
# The signal layers get tracks on the cell grid, 0.48 um in x and 0.42 um in y, in place of the platform's.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# PAD RING
set block [ord::get_db_block]
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

make_fake_io_site -name IOLibSite -width 1 -height $pad_length
make_fake_io_site -name IOLibCSite -width $pad_length -height $pad_length
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $pad_ring_offset

set pad_start [expr {$pad_ring_offset + $pad_length}]
foreach {edge slots} $pad_slots {
  if {$edge in {north south}} {
    set edge_length [expr {$die_width - 2 * $pad_start}]
  } else {
    set edge_length [expr {$die_height - 2 * $pad_start}]
  }
  set pitch [expr {int($edge_length / $slots)}]
  set first [expr {$pad_start + int(($edge_length - $slots * $pitch) / 2) + int(($pitch - $pad_width) / 2)}]
  if {[llength $pad_order($edge)] != $slots} {
    error "$edge edge lists [llength $pad_order($edge)] slots, not $slots"
  }
  set row IO_[string toupper $edge]
  set slot 0
  set fillers {}
  foreach pad $pad_order($edge) {
    set location [expr {$first + $slot * $pitch}]
    if {$pad ne "-"} {
      place_pad -row $row -location $location u_pad_$pad
    }
    if {[regexp {^(io)?v(dd|ss)_} $pad]} {
      lappend fillers [expr {$location - $supply_filler_min}] [expr {$location + $pad_width}]
    }
    incr slot
  }

  # The kit's supply pads break its rules where they abut another pad, so each gets a filler of its own
  # on both sides before the remaining gaps are filled.
  foreach location [lsort -unique -integer $fillers] {
    place_pad -master sg13g2_Filler400 -row $row -location $location u_io_filler_${edge}_$location
  }
}

place_corners sg13g2_Corner
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment
place_bondpad -bond bondpad_70x70 u_pad_* -offset {5.0 -70.0}
remove_io_rows

# MACROS
set core_left [lindex $core_box 0]
set core_bottom [lindex $core_box 1]
set core_right [lindex $core_box 2]
set core_top [lindex $core_box 3]

set way_width [expr {[[[ord::get_db] findMaster $dictionary_master] getWidth] / 1000.0}]
set way_height [expr {[[[ord::get_db] findMaster $dictionary_master] getHeight] / 1000.0}]
set way_pitch_x [expr {ceil(($way_width + 2 * $macro_halo) / 0.48) * 0.48}]
set way_pitch_y [expr {$way_height + $lookup_channel}]

source flow/macros.tcl
set roles [macro_roles $block]
foreach {role slot orientation} $dictionary_ways {
  set name [[dict get $roles $role] getName]
  set x [expr {$core_left + [lindex $slot 0] * $way_pitch_x}]
  set y [expr {$core_bottom + [lindex $slot 1] * $way_pitch_y}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}

set store_width [expr {[[[ord::get_db] findMaster $store_master] getWidth] / 1000.0}]
set store_height [expr {[[[ord::get_db] findMaster $store_master] getHeight] / 1000.0}]
set store_x [expr {floor(($core_right - $store_east_margin - $store_width) / 0.48) * 0.48}]
set store_y [expr {$core_top - $store_height}]
foreach {role orientation gap} $store_column {
  set name [[dict get $roles $role] getName]
  place_macro -macro_name $name -location [list $store_x $store_y] -orientation $orientation -exact
  switch $gap {
    store_channel { set store_y [expr {$store_y - $store_channel - $store_height}] }
    halo { set store_y [expr {$store_y - 2 * $macro_halo - $store_height}] }
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# ROWS AND KEEP-OUTS
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# TIE CELLS
repair_tie_fanout -separation 0 sg13g2_stdcell_slow_1p08V_125C/sg13g2_tielo/L_LO
repair_tie_fanout -separation 0 sg13g2_stdcell_slow_1p08V_125C/sg13g2_tiehi/L_HI

set_routing_layers -signal $signal_layers
write_db $flow_build/floorplan.odb

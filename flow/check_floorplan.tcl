source flow/settings.tcl
set database $flow_build/place.odb
if {[info exists ::env(CHECK_DATABASE)]} {
  set database $::env(CHECK_DATABASE)
}
read_db $database
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

proc verdict {name passed detail} {
  global failures
  if {$passed} {
    puts "PASS $name $detail"
  } else {
    puts "FAIL $name $detail"
    incr failures
  }
}

proc box {inst} {
  global micron
  set bbox [$inst getBBox]
  return [list [expr {[$bbox xMin] / $micron}] [expr {[$bbox yMin] / $micron}] \
    [expr {[$bbox xMax] / $micron}] [expr {[$bbox yMax] / $micron}]]
}

lassign [list [[$block getCoreArea] xMin] [[$block getCoreArea] yMin] [[$block getCoreArea] xMax] [[$block getCoreArea] yMax]] \
  core_left core_bottom core_right core_top
foreach side {core_left core_bottom core_right core_top} {
  set $side [expr {[set $side] / $micron}]
}

# OUTLINE
set die [$block getDieArea]
set die_found [list [expr {[$die xMax] / $micron}] [expr {[$die yMax] / $micron}]]
verdict outline [expr {abs([lindex $die_found 0] - $die_width) < 0.01 && abs([lindex $die_found 1] - $die_height) < 0.01 \
  && abs($core_left - [lindex $core_box 0]) < 0.01 && abs($core_top - [lindex $core_box 3]) < 0.01}] \
  "die $die_found core [list $core_left $core_bottom $core_right $core_top]"

# UTILIZATION
set cell_area 0.0
set macro_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $micron / $micron}]
  switch -glob [$master getType] {
    BLOCK { set macro_area [expr {$macro_area + $area}] }
    CORE_SPACER {}
    CORE* {
      if {![string match sg13g2_decap* [$master getName]] && ![string match sg13g2_fill* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
      }
    }
  }
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
    incr unplaced
  }
}
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
# A routed database is held to the target itself, a placed one to the band below it.
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set band_low [expr {$target_utilization - 1.0}]
  set band_high [expr {$target_utilization + 1.0}]
  set stage routed
} else {
  lassign $placed_utilization_band band_low band_high
  set stage placed
}
verdict utilization [expr {$utilization >= $band_low && $utilization <= $band_high}] \
  [format "%.2f%% %s (cells %.0f um2, macros %.0f um2, core %.0f um2, band %.1f%% to %.1f%%, %.1f%% routed)" \
  $utilization $stage $cell_area $macro_area $core_area $band_low $band_high $target_utilization]
verdict placed [expr {$unplaced == 0}] "$unplaced instances unplaced"

# MACROS
source flow/macros.tcl
set roles [macro_roles $block]
set macros {}
foreach {role slot orientation} $dictionary_ways {
  lappend macros $role $dictionary_master $orientation
}
foreach {role orientation gap} $store_column {
  lappend macros $role $store_master $orientation
}
set macro_boxes {}
foreach {role master orientation} $macros {
  set inst [dict get $roles $role]
  lassign [box $inst] x0 y0 x1 y1
  set inside [expr {$x0 >= $core_left && $y0 >= $core_bottom && $x1 <= $core_right && $y1 <= $core_top}]
  verdict macro/$role [expr {[[$inst getMaster] getName] eq $master && [$inst getOrient] eq $orientation && $inside \
    && [$inst getPlacementStatus] in {FIRM LOCKED FIXED}}] \
    "[$inst getName] [$inst getOrient] [$inst getPlacementStatus] at [format {%.2f %.2f} $x0 $y0]"
  dict set macro_boxes $role [list $x0 $y0 $x1 $y1]
}
set found_macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    incr found_macros
  }
}
verdict macro_count [expr {$found_macros == [llength $macros] / 3}] "$found_macros macros"

# Dictionary block: flush with the south and west core edges, pin edges facing one lookup channel.
lassign [dict get $macro_boxes way2] x0 y0 x1 y1
verdict dictionary_corner [expr {abs($x0 - $core_left) < 0.01 && abs($y0 - $core_bottom) < 0.01}] \
  [format "way2 at %.2f %.2f" [expr {$x0 - $core_left}] [expr {$y0 - $core_bottom}]]
set lower_top [lindex [dict get $macro_boxes way2] 3]
set upper_bottom [lindex [dict get $macro_boxes way0] 1]
set channel [expr {$upper_bottom - $lower_top}]
verdict lookup_channel [expr {$channel >= 100.0 && $channel <= 150.0}] [format "%.2f um" $channel]

# Store column: flush with the north core edge, facing pairs across channels of at least 100 um.
set top_store [lindex [dict get $macro_boxes signature] 3]
verdict store_flush [expr {abs($top_store - $core_top) < 0.01}] [format "%.2f um below the core edge" [expr {$core_top - $top_store}]]
foreach {upper lower} {signature bank3 bank2 bank1} {
  set gap [expr {[lindex [dict get $macro_boxes $upper] 1] - [lindex [dict get $macro_boxes $lower] 3]}]
  verdict store_channel/$lower [expr {$gap >= 100.0}] [format "%.2f um" $gap]
}

# KEEP-OUTS
set names [dict keys $macro_boxes]
foreach first $names {
  foreach second $names {
    if {$first >= $second} continue
    lassign [dict get $macro_boxes $first] ax0 ay0 ax1 ay1
    lassign [dict get $macro_boxes $second] bx0 by0 bx1 by1
    set dx [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
    set dy [expr {max($by0 - $ay1, $ay0 - $by1)}]
    if {max($dx, $dy) < 2 * $macro_halo - 0.01} {
      verdict spacing/$first/$second 0 [format "%.2f um apart" [expr {max($dx, $dy)}]]
    }
  }
}
set intruders 0
foreach inst [$block getInsts] {
  if {![string match CORE* [[$inst getMaster] getType]]} continue
  lassign [box $inst] cx0 cy0 cx1 cy1
  dict for {name macro_box} $macro_boxes {
    lassign $macro_box mx0 my0 mx1 my1
    if {$cx1 > $mx0 - $macro_halo + 0.001 && $cx0 < $mx1 + $macro_halo - 0.001 \
      && $cy1 > $my0 - $macro_halo + 0.001 && $cy0 < $my1 + $macro_halo - 0.001} {
      if {$intruders < 5} {
        puts "  [$inst getName] lies inside the keep-out of $name"
      }
      incr intruders
    }
  }
}
verdict keep_out [expr {$intruders == 0}] "$intruders cells within $macro_halo um of a macro"

# PADS
set ports {}
# The tree builder marks the clock ports' nets as CLOCK.
foreach term [$block getBTerms] {
  if {[[$term getNet] getSigType] in {SIGNAL CLOCK}} {
    dict set ports [$term getName] [$term getIoType]
  }
}
set padded {}
foreach edge {north east south west} {
  set positions {}
  foreach pad $pad_order($edge) {
    if {$pad eq "-"} continue
    set inst [$block findInst u_pad_$pad]
    if {$inst eq "NULL"} {
      verdict pad/$pad 0 "missing"
      continue
    }
    lassign [box $inst] x0 y0 x1 y1
    switch $edge {
      north { set on_edge [expr {$y0 > $core_top}]; lappend positions $x0 }
      south { set on_edge [expr {$y1 < $core_bottom}]; lappend positions $x0 }
      east { set on_edge [expr {$x0 > $core_right}]; lappend positions $y0 }
      west { set on_edge [expr {$x1 < $core_left}]; lappend positions $y0 }
    }
    set master [[$inst getMaster] getName]
    set expected sg13g2_IOPadIn
    set port [regsub {_(\d+)$} $pad {[\1]}]
    if {[string match {*vdd_*} $pad] || [string match {*vss_*} $pad]} {
      set expected [dict get {vdd sg13g2_IOPadVdd vss sg13g2_IOPadVss iovdd sg13g2_IOPadIOVdd iovss sg13g2_IOPadIOVss} \
        [lindex [split $pad _] 0]]
    } elseif {![dict exists $ports $port]} {
      set expected "a pad of port $port"
    } elseif {[dict get $ports $port] eq "OUTPUT"} {
      set expected sg13g2_IOPadOut16mA
    }
    if {!$on_edge || $master ne $expected} {
      verdict pad/$pad 0 "$master on the wrong edge or of the wrong kind, $edge edge wants $expected"
    }
    lappend padded $port
  }
  verdict pad_order/$edge [expr {$positions eq [lsort -real $positions]}] "[llength $positions] pads in order"
}
set missing {}
dict for {port direction} $ports {
  if {$port ni $padded} {
    lappend missing $port
  }
}
verdict pad_ports [expr {[llength $missing] == 0}] "[dict size $ports] ports, without pad: $missing"

# SUPPLY PAD FILLERS
# Each supply pad needs an I/O filler of at least the set width on both sides, abutting it.
set ring {}
foreach inst [$block getInsts] {
  if {[string match PAD* [[$inst getMaster] getType]]} {
    lappend ring $inst
  }
}
set supply_pads 0
foreach inst $ring {
  if {[[$inst getMaster] getType] ne "PAD_POWER"} continue
  incr supply_pads
  lassign [box $inst] x0 y0 x1 y1
  set along_x [expr {($x1 - $x0) < ($y1 - $y0)}]
  set fill_before 0.0
  set fill_after 0.0
  foreach other $ring {
    if {![string match sg13g2_Filler* [[$other getMaster] getName]]} continue
    lassign [box $other] ox0 oy0 ox1 oy1
    if {$along_x} {
      if {$oy1 <= $y0 || $oy0 >= $y1} continue
      if {abs($ox1 - $x0) < 0.001} { set fill_before [expr {$ox1 - $ox0}] }
      if {abs($ox0 - $x1) < 0.001} { set fill_after [expr {$ox1 - $ox0}] }
    } else {
      if {$ox1 <= $x0 || $ox0 >= $x1} continue
      if {abs($oy1 - $y0) < 0.001} { set fill_before [expr {$oy1 - $oy0}] }
      if {abs($oy0 - $y1) < 0.001} { set fill_after [expr {$oy1 - $oy0}] }
    }
  }
  if {$fill_before < $supply_filler_min || $fill_after < $supply_filler_min} {
    verdict filler/[$inst getName] 0 "fillers of $fill_before and $fill_after um beside it"
  }
}
verdict supply_pads [expr {$supply_pads == 24}] "$supply_pads supply pads"

set pads 0
set bond_pads 0
foreach inst [$block getInsts] {
  switch -glob [[$inst getMaster] getType] {
    PAD_INPUT - PAD_OUTPUT - PAD_POWER { incr pads }
    COVER { incr bond_pads }
  }
}
verdict bond_pads [expr {$pads == 82 && $bond_pads == $pads}] "$pads pads, $bond_pads bond pads"

# ROUTING LAYERS
set tech [ord::get_db_tech]
set lowest [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set highest [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
verdict routing_layers [expr {"$lowest-$highest" eq $signal_layers && $highest eq $highest_signal_layer}] "signals on $lowest to $highest"

# SCAN FLOPS
set scan_flop_family [string range $scan_flop 0 end-1]
set plain 0
set scan 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  # Setup repair may upsize a scan flop, which keeps it a scan flop.
  if {[string match ${scan_flop_family}* $master]} {
    incr scan
  } elseif {[string match sg13g2_dfrb* $master] || [string match sg13g2_sdf* $master]} {
    incr plain
  }
}
verdict scan_flops [expr {$plain == 0 && $scan > 0}] "$scan ${scan_flop_family}* flops, $plain other flops"

if {$failures > 0} {
  puts "FLOORPLAN CHECK FAILED: $failures"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"

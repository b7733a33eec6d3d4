source flow/settings.tcl
set_thread_count $thread_count

# LIBRARIES
define_corners slow fast
read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $platform_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty -corner slow $kit_sram/lib/${dictionary_master}_slow_1p08V_125C.lib
read_liberty -corner slow $kit_sram/lib/${store_master}_slow_1p08V_125C.lib
read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $platform_dir/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
read_liberty -corner fast $kit_sram/lib/${dictionary_master}_fast_1p32V_m55C.lib
read_liberty -corner fast $kit_sram/lib/${store_master}_fast_1p32V_m55C.lib

# PARASITICS
# Sign-off extracts the routes once with the kit's rules and times the slow corner at 1.12 times their
# capacitance and the fast corner at 0.88 times, with the cut resistances of the technology LEF. The
# estimates and the flow's own extraction follow it.
set rc_scale {slow 1.12 fast 0.88}
set extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

proc cut_resistance {} {
  global platform_dir
  set lef [open $platform_dir/lef/sg13g2_tech.lef]
  set found {}
  set layer ""
  set cut 0
  foreach line [split [read $lef] \n] {
    if {[regexp {^LAYER (\w+)} $line -> name]} {
      set layer $name
      set cut 0
    }
    if {[regexp {^\s*TYPE\s+CUT} $line]} {
      set cut 1
    }
    if {$cut && [regexp {^\s*RESISTANCE\s+([0-9.]+)} $line -> ohms]} {
      lappend found $layer $ohms
      set cut 0
    }
  }
  close $lef
  if {[llength $found] != 14} {
    error "the technology LEF gave resistance for [expr {[llength $found] / 2}] cut layers, not 7"
  }
  return $found
}

# The platform's per-layer values, with capacitance scaled for each corner and the LEF's cut resistance
# in place of the platform's tenth of it. A fit of the second pass's extracted nets against their lengths
# (runs/closure.rst) found the platform's metal resistance 1.4 to 5.8 times too high and its Metal5
# capacitance 2.25 times too low, where the long bus nets run in bundles. The estimates take the fitted
# resistance on Metal2 to Metal5 and the fitted Metal5 capacitance. The platform's capacitance on Metal2 to
# Metal4 stays, since it covers the via and pin access capacitance that the estimate leaves out.
set metal_resistance 0.44e-3
set metal5_capacitance_scale 2.25
set wire_resistance 0.44e-3
set signal_wire_capacitance 0.18e-3
proc set_corner_rc {} {
  global platform_dir rc_scale
  source $platform_dir/setRC.tcl
  set rc_file [open $platform_dir/setRC.tcl]
  set text [read $rc_file]
  close $rc_file
  set layers [regexp -all -inline -line {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $text]
  set wires [regexp -all -inline -line {^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)} $text]
  if {[llength $layers] != 20 || [llength $wires] != 8} {
    error "setRC.tcl gave [expr {[llength $layers] / 4}] metal layers and [expr {[llength $wires] / 4}] wire kinds, not 5 and 2"
  }
  global metal_resistance metal5_capacitance_scale wire_resistance signal_wire_capacitance
  dict for {corner scale} $rc_scale {
    foreach {- layer ohms farads} $layers {
      if {$layer in {Metal2 Metal3 Metal4 Metal5}} {
        set ohms $metal_resistance
      }
      if {$layer eq "Metal5"} {
        set farads [expr {$farads * $metal5_capacitance_scale}]
      }
      set_layer_rc -layer $layer -corner $corner -resistance $ohms -capacitance [expr {$farads * $scale}]
    }
    foreach {layer ohms} [cut_resistance] {
      if {$layer ne "Cont"} {
        set_layer_rc -via $layer -corner $corner -resistance [expr {$ohms / 1000.0}]
      }
    }
    foreach {- kind ohms farads} $wires {
      if {$kind eq "signal"} {
        set farads $signal_wire_capacitance
      }
      set_wire_rc -$kind -corner $corner -resistance $wire_resistance -capacitance [expr {$farads * $scale}]
    }
  }
}

# Extract the routed wires into one SPEF for each corner. Extraction drops the router's patches from the
# wires in memory, so a session that routes again must read the SPEF written by another one.
proc extract_routes {spef} {
  global extraction_rules rc_scale
  foreach {layer ohms} [cut_resistance] {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $spef.nominal
  dict for {corner scale} $rc_scale {
    set source [open $spef.nominal]
    set target [open $spef.$corner w]
    while {[gets $source line] >= 0} {
      if {[regexp {^\*C_UNIT ([0-9.]+) (\w+)} $line -> unit name]} {
        set line "*C_UNIT [expr {$unit * $scale}] $name"
      }
      puts $target $line
    }
    close $source
    close $target
  }
}

proc read_routes {spef} {
  global rc_scale
  foreach corner [dict keys $rc_scale] {
    read_spef -corner $corner $spef.$corner
  }
}

# Open a stage's database, or the synthesized netlist for the first stage, with the constraints of a
# mode. In func scan_en stays free, so that shift paths are timed and repaired too. Once the tree is
# built, the constraints see clock_tree_built and propagate the clocks.
proc load_stage {start {mode func}} {
  global flow_build platform_dir kit_sram dictionary_master store_master
  if {$start eq "netlist"} {
    read_lef $platform_dir/lef/sg13g2_tech.lef
    read_lef $platform_dir/lef/sg13g2_stdcell.lef
    read_lef $platform_dir/lef/sg13g2_io.lef
    read_lef $platform_dir/lef/bondpad_70x70.lef
    read_lef $kit_sram/lef/$dictionary_master.lef
    read_lef $kit_sram/lef/$store_master.lef
    read_verilog $flow_build/synth.v
    link_design trc_chip
  } else {
    read_db $flow_build/$start.odb
  }
  set_dont_use [get_lib_cells {*/sg13g2_IOPad* */sg13g2_lgcp_1 */sg13g2_sighold */sg13g2_slgcp_1 */sg13g2_dfrbp_2}]
  set ::env(TRC_MODE) $mode
  if {$start in {netlist floorplan scan grid global place stitch}} {
    read_sdc constraints/trc_chip.sdc
    set_corner_rc
  } elseif {$start in {antenna final}} {
    # Routed: the caller extracts, and an estimate here would leave the resizer two parasitics sources.
    set_corner_rc
    set ::clock_tree_built 1
    read_sdc constraints/trc_chip.sdc
  } else {
    set_corner_rc
    estimate_parasitics -placement
    set ::clock_tree_built 1
    read_sdc constraints/trc_chip.sdc
  }
  if {$mode eq "func"} {
    unset_case_analysis [get_ports scan_en]
  }
  global flow_max_slew
  set_max_transition $flow_max_slew [current_design]
}

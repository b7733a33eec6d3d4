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
  exit
}

# CONSTRAINTS
# One mode a session, since a second read_sdc adds to the first.
set ::clock_tree_built 1
if {$view eq "shift"} {
  set ::env(TRC_MODE) shift
  read_sdc constraints/trc_chip.sdc
  write_sdc -no_timestamp $handoff/trc_chip_shift.sdc
  exit
}
set ::env(TRC_MODE) func
read_sdc constraints/trc_chip.sdc
if {$view eq "slow"} {
  write_sdc -no_timestamp $handoff/trc_chip_func.sdc
}

# TIMING MODEL
read_spef $flow_build/eco/final.spef.$corner
write_timing_model -library_name trc_chip_$corner $handoff/trc_chip_$corner.lib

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

# Open a stage's database, or the synthesized netlist for the first stage, with the constraints of a
# mode. In func scan_en stays free, so that shift paths are timed and repaired too. Once the tree is
# built, the constraints are read after the parasitics, since port delays count from the registers' mean
# arrival, and the clocks are then propagated.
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
    source $platform_dir/setRC.tcl
  } else {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
    set ::clock_tree_built 1
    read_sdc constraints/trc_chip.sdc
  }
  if {$mode eq "func"} {
    unset_case_analysis [get_ports scan_en]
  }
}

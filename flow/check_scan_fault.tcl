source flow/settings.tcl
read_db $flow_build/stitch.odb
set block [ord::get_db_block]

# FAULTS
# Chain 3 loses a link in its middle and chain 11 takes a core_clk flop. The scan check must report both.
proc flop_behind {net} {
  set inst [[$net getFirstOutput] getInst]
  while {![string match sg13g2_sdfrb* [[$inst getMaster] getName]]} {
    set inst [[[[$inst findITerm A] getNet] getFirstOutput] getInst]
  }
  return $inst
}

set inst [flop_behind [[[$block findInst scan_output_mux_3] findITerm A1] getNet]]
for {set step 0} {$step < 500} {incr step} {
  set inst [flop_behind [[$inst findITerm SCD] getNet]]
}
[$inst findITerm SCD] disconnect

set core_flop [[[[$block findInst scan_output_mux_0] findITerm A1] getNet] getFirstOutput]
set rd_mux [$block findInst scan_output_mux_11]
[$rd_mux findITerm A1] disconnect
[$rd_mux findITerm A1] connect [$core_flop getNet]

write_db $flow_build/stitch_fault.odb

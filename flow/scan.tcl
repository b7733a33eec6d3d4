source flow/load.tcl
load_stage floorplan

# SCAN FLOPS
# Flops are swapped for their scan twins before the grid is built, since scan_replace fails on a database
# with a power grid. Chains are stitched by location after placement.
set_dft_config -max_length 700 -clock_mixing no_mix
scan_replace

set plain_flops [get_cells -quiet -filter "ref_name =~ sg13g2_dfrb*" *]
if {[llength $plain_flops] > 0} {
  error "[llength $plain_flops] flops have no scan twin"
}
puts "Scan flops: [llength [get_cells -filter "ref_name == $scan_flop" *]]"

write_db $flow_build/scan.odb

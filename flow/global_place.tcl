source flow/load.tcl
load_stage grid

# GLOBAL PLACEMENT
global_placement -density $placement_density -timing_driven -pad_left 1 -pad_right 1

write_db $flow_build/global.odb

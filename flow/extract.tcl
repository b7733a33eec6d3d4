source flow/load.tcl
read_db $flow_build/$::env(EXTRACT_STAGE).odb
file mkdir $flow_build/eco
extract_routes $flow_build/eco/$::env(EXTRACT_STAGE).spef

set flow_build build/flow
if {[info exists ::env(FLOW_BUILD)]} {
  set flow_build $::env(FLOW_BUILD)
}
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set thread_count 8
if {[info exists ::env(FLOW_THREADS)]} {
  set thread_count $::env(FLOW_THREADS)
}

# FLOORPLAN
# Core origin on the CoreSite grid (0.48 x 3.78) and on the Metal2 and Metal3 tracks.
set die_width 2860.0
set die_height 3402.0
set core_box {379.68 378.00 2479.68 3024.00}
set target_utilization 52.0
# The clock tree, the gate clones and repair added 340,000 um2 (six points) between placement and the
# routed design of the first pass, so the placed design is held to a band below the routed target.
set placed_utilization_band {43.0 49.0}

# PAD RING
set pad_ring_offset 140
set pad_length 180
set pad_width 80
set pad_slots {north 27 south 27 east 25 west 25}
set supply_filler_min 2

# Slot order per edge: north and south run west to east, east and west run south to north.
set pad_order(north) {
  probe_clk probe_valid probe_cfg
  probe_data_12 probe_data_13 probe_data_14 probe_data_15 probe_data_16 probe_data_17 probe_data_18
  vdd_0 vss_0
  probe_data_19 probe_data_20 probe_data_21 probe_data_22 probe_data_23 probe_data_24 probe_data_25
  iovdd_0 iovss_0
  probe_data_26 probe_data_27 probe_data_28 probe_data_29 probe_data_30 probe_data_31
}
set pad_order(east) {
  - rd_data_0 rd_data_1 rd_data_2 rd_data_3 iovdd_3 iovss_3 rd_data_4 rd_data_5 rd_data_6 rd_data_7
  rd_valid rd_clk rd_rdy
  rd_data_8 rd_data_9 rd_data_10 rd_data_11 iovdd_4 iovss_4 rd_data_12 rd_data_13 rd_data_14 rd_data_15 -
}
set pad_order(west) {
  - vdd_1 vss_1 - iovdd_1 iovss_1 - vdd_2 vss_2 - vdd_3 vss_3 -
  probe_data_0 probe_data_1 probe_data_2 probe_data_3 probe_data_4 probe_data_5
  probe_data_6 probe_data_7 probe_data_8 probe_data_9 probe_data_10 probe_data_11
}
set pad_order(south) {
  - vdd_4 vss_4 - rst_n test_mode scan_en - iovdd_2 iovss_2 - - vdd_5 vss_5 - - - -
  vdd_6 vss_6 - - - - - - core_clk
}

# MACROS
# Dictionary ways: a 2 x 2 block in the south-west corner, pin edges facing the lookup channel.
# Trace banks and signature RAM: a column under the north edge, pin edges facing in pairs.
set macro_halo 20.0
set lookup_channel 120.43
set store_channel 100.0
set store_east_margin 100.32
set dictionary_master RM_IHPSG13_2P_512x32_c2_bm_bist
set store_master RM_IHPSG13_1P_512x64_c2_bm_bist
set dictionary_ways {
  way2 {0 0} MX
  way3 {1 0} MX
  way0 {0 1} R0
  way1 {1 1} R0
}
# Column from the north edge down: role, orientation, and the gap below it.
set store_column {
  signature R0 store_channel
  bank3 MX halo
  bank2 R0 store_channel
  bank1 MX halo
  bank0 R0 none
}

# ROUTING
set signal_layers Metal2-Metal5
set lowest_signal_layer Metal1
set highest_signal_layer Metal5

# SCAN
set scan_flop sg13g2_sdfrbpq_1

# PLACEMENT
set placement_density 0.60

# ELECTRICAL TARGETS
# The flow repairs to a slew and a wire length well inside the Liberty limits (2.5 ns at the slow corner),
# so that no small cell drives a long wire into the detailed route. With a slew target S, an error of 20%
# in a wire's capacitance moves its stage by about 0.06 S, 40 ps at 0.65 ns against 130 ps at the 2.1 ns
# that the second pass left on the drain path. At 0.65 ns an X1 cell drives about 400 um of Metal4 or
# Metal5. The length limit only catches strong drivers on very long nets, since wire delay itself is small.
set flow_max_slew 0.65
set flow_max_wire_length 1000

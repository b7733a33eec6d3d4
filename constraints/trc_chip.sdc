source /opt/signoff/sdc.tcl

# MODE
set mode func
if {[info exists ::env(TRC_MODE)]} {
  set mode $::env(TRC_MODE)
}
if {$mode ni {func shift}} {
  error "TRC_MODE must be func or shift, not $mode"
}

# CORE CLOCK
set core_period 8.695
if {$mode eq "shift"} {
  set core_period 40.0
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# PROBE CLOCK
set probe_period 10.0
if {$mode eq "shift"} {
  set probe_period 40.0
}
create_clock -name probe_clk -period $probe_period [get_ports probe_clk]
set_clock_uncertainty -setup 0.30 [get_clocks probe_clk]
set_clock_uncertainty -hold 0.05 [get_clocks probe_clk]

# READOUT CLOCK
set rd_period 20.0
if {$mode eq "shift"} {
  set rd_period 40.0
}
create_clock -name rd_clk -period $rd_period [get_ports rd_clk]
set_clock_uncertainty -setup 0.50 [get_clocks rd_clk]
set_clock_uncertainty -hold 0.05 [get_clocks rd_clk]

# PROPAGATED CLOCKS
# The flow sets clock_tree_built once the tree stands; from then on every clock is timed through it.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# CASE ANALYSIS
# Functional mode: test_mode low selects the synchronized resets and the core's readout data, scan_en low
# selects the functional flop inputs.
# Shift mode: the tester holds test_mode and scan_en high and runs all three clocks at 40 ns in phase.
set test_value 0
if {$mode eq "shift"} {
  set test_value 1
}
set_case_analysis $test_value [get_ports test_mode]
set_case_analysis $test_value [get_ports scan_en]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# BOARD DRIVERS AND LOADS
# Only the readout outputs see the 10 pF board load. Inputs and clock pads are driven by a buf_8.
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [all_inputs]
set_load 10.0 [get_ports {rd_data[*] rd_valid}]

# PROBE INTERFACE
# Board budgets count from the clock edge at the pin, so the tree's latency is part of every port path.
set probe_inputs [get_ports {probe_data[*] probe_valid probe_cfg}]
set probe_board {-clock probe_clk}
set probe_late 5.0
if {$mode eq "shift"} {
  set probe_late 10.0
}
set_input_delay {*}$probe_board -min 1.0 $probe_inputs
set_input_delay {*}$probe_board -max $probe_late $probe_inputs

# READOUT INTERFACE
set readout_board {-clock rd_clk}
set ready_early 2.0
set ready_late 9.0
set output_late 8.0
if {$mode eq "shift"} {
  set ready_early 1.0
  set ready_late 10.0
  set output_late 10.0
}
set_input_delay {*}$readout_board -min $ready_early [get_ports rd_rdy]
set_input_delay {*}$readout_board -max $ready_late [get_ports rd_rdy]

# The outputs must stay valid until 2 ns after rd_clk at the pin. At the fast corner the register and pad
# are faster than that, so the hold check below makes the flow's hold repair add the delay.
set readout_outputs [get_ports {rd_data[*] rd_valid}]
set_output_delay {*}$readout_board -min -2.0 $readout_outputs
set_output_delay {*}$readout_board -max $output_late $readout_outputs

# RESET INPUT
# rst_n is asynchronous to every clock. Its assertion must reach the three synchronizers, and in test mode
# every register, within one core period, and it has no hold requirement.
set_max_delay 8.695 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# CROSSINGS
set core_registers [all_registers -clock core_clk]
set probe_registers [all_registers -clock probe_clk]
set rd_registers [all_registers -clock rd_clk]
set rd_pointer_stages {}
set rd_data_registers {}
foreach register $rd_registers {
  if {[string match *_sync.* [get_full_name $register]]} {
    lappend rd_pointer_stages $register
  } else {
    lappend rd_data_registers $register
  }
}
# An empty list would widen the exceptions below to every path from their start points.
foreach group {core_registers probe_registers rd_pointer_stages rd_data_registers} {
  if {[llength [set $group]] == 0} {
    error "no registers found for $group"
  }
}

# Probe FIFO words, qualified by the synchronized write pointer, and the Gray write pointer itself are
# bounded by one core period. Both clocks are asynchronous, so the paths have no hold requirement.
set_max_delay 8.695 -ignore_clock_latency -from $probe_registers -to $core_registers
set_false_path -hold -from $probe_registers -to $core_registers

# Gray read pointer of the probe FIFO and the core domain's reset state into their probe_clk synchronizers,
# bounded by the smaller period.
set_max_delay 8.695 -ignore_clock_latency -from $core_registers -to $probe_registers
set_false_path -hold -from $core_registers -to $probe_registers

# Gray write pointer of the readout FIFO into its rd_clk synchronizer, bounded by the smaller period.
set_max_delay 8.695 -ignore_clock_latency -from $core_registers -to $rd_pointer_stages
set_false_path -hold -from $core_registers -to $rd_pointer_stages

# Readout FIFO words, qualified by the synchronized write pointer, bounded by one rd_clk period.
set_max_delay 20.0 -ignore_clock_latency -from $core_registers -to $rd_data_registers
set_false_path -hold -from $core_registers -to $rd_data_registers

# Gray read pointer of the readout FIFO into its core_clk synchronizer, bounded by the smaller period.
set_max_delay 8.695 -ignore_clock_latency -from $rd_registers -to $core_registers
set_false_path -hold -from $rd_registers -to $core_registers

# SCAN INPUTS
# probe_data[k] also feeds the scan input of chain k's first flop, which for chains 0 to 8 and 11 is a
# core_clk or rd_clk flop. In func scan_en holds that flop on its functional input, so the path carries no
# data. It keeps a bound of the longest functional period, which the pad and a wire across the core fit.
# In shift all clocks run in phase and the path is timed at 40 ns.
if {$mode eq "func"} {
  set scan_heads [concat $core_registers $rd_registers]
  set_max_delay 20.0 -ignore_clock_latency -from [get_ports {probe_data[*]}] -to $scan_heads
  set_false_path -hold -from [get_ports {probe_data[*]}] -to $scan_heads
}

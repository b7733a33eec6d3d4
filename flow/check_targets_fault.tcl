source flow/settings.tcl
set database $flow_build/final.odb
if {[info exists ::env(CHECK_DATABASE)]} {
  set database $::env(CHECK_DATABASE)
}
read_db $database
set block [ord::get_db_block]
source flow/macros.tcl
set roles [macro_roles $block]

# FAULTS
# Way 0's B_CLK pin buffer made a delay cell, the buffers of one probe_clk branch shrunk to the weakest
# size, delay cells enough to take the hold share over 8%, and two probe pads swapped on the west edge. The
# target check must report all four.

# MACRO PIN DELAY
# Moving port B onto port A's tap planted nothing once the repairs had brought both ports of way 0 to the
# same arrival (eco-8), so the pin buffer itself becomes a delay cell, some 0.4 ns later at slow.
set way [dict get $roles way0]
set pin_buffer [[[[$way findITerm B_CLK] getNet] getFirstOutput] getInst]
$pin_buffer swapMaster [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
puts "[$pin_buffer getName] is now sg13g2_dlygate4sd3_1"

# CLOCK BRANCH
# The branch starts at the first probe_clk buffer that another tree buffer drives and that drives only
# tree buffers, and follows the first buffer load down to a leaf.
set weakest [[ord::get_db] findMaster sg13g2_buf_1]
set branch {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_*probe_clk* [$inst getName]]} {
    continue
  }
  set input_driver [[[$inst findITerm A] getNet] getFirstOutput]
  if {$input_driver eq "NULL" || ![string match clkbuf_* [[$input_driver getInst] getName]]} {
    continue
  }
  set output [$inst findITerm X]
  set drives_sinks 0
  foreach iterm [[$output getNet] getITerms] {
    # Antenna diodes on a tree net are no sinks.
    if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
      continue
    }
    if {$iterm ne $output && ![string match clkbuf_* [[$iterm getInst] getName]]} {
      set drives_sinks 1
    }
  }
  if {!$drives_sinks} {
    set branch $inst
    break
  }
}
while {$branch ne ""} {
  $branch swapMaster $weakest
  puts "[$branch getName] is now sg13g2_buf_1"
  set output [$branch findITerm X]
  set branch {}
  foreach iterm [[$output getNet] getITerms] {
    if {$iterm ne $output && [string match clkbuf_* [[$iterm getInst] getName]]} {
      set branch [$iterm getInst]
      break
    }
  }
}

# DELAY CELLS
# Ten thousand cells of 16.3 um2 add 163,000 um2, about a tenth of the standard-cell area.
set delay_cell [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set core [$block getCoreArea]
set x [expr {([$core xMin] + [$core xMax]) / 2}]
set y [expr {([$core yMin] + [$core yMax]) / 2}]
for {set count 0} {$count < 10000} {incr count} {
  set inst [odb::dbInst_create $block $delay_cell fault_delay_$count]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# PADS
set first [$block findInst u_pad_probe_data_0]
set second [$block findInst u_pad_probe_data_1]
set first_location [$first getLocation]
set second_location [$second getLocation]
foreach pad [list $first $second] location [list $second_location $first_location] {
  set status [$pad getPlacementStatus]
  $pad setPlacementStatus PLACED
  $pad setLocation {*}$location
  $pad setPlacementStatus $status
}

write_db $flow_build/targets_fault.odb

# DICTIONARY READ BRANCH
# A section of flow/eco.tcl up to commit eaf6f74, the fourth repair of eco-9, kept out of the build since the
# layout of route-6 does not need it. It runs inside that commit's flow/eco.tcl.
# clknet_3_1_0 feeds the pin buffers of way1 and way3 A_CLK from a driver north of way1, and its route runs
# about 830 um round the macro's east end, 92 ps at slow, which no pin buffer size or retap could take out
# (runs/closure.rst). The fourth repair, once every other pin is set, gives the two pin buffers a branch of
# their own, one buf_16 beside the driver of clknet_2_0_0. The B_CLK pin buffers of the two ways stay on
# clknet_3_1_0, whose later arrival the write group's window allows.
if {$start eq "repaired_3"} {
  set upper [$block findNet clknet_2_0_0_core_clk_core_regs]
  lassign [[$upper getFirstOutput] getAvgXY] found ux uy
  set branch [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] clock_dict_read_branch]
  $branch setLocation [expr {$ux - 10000}] [expr {$uy - 15000}]
  $branch setPlacementStatus PLACED
  set branch_net [odb::dbNet_create $block clock_dict_read_branch_net]
  $branch_net setSigType CLOCK
  [$branch findITerm A] connect $upper
  [$branch findITerm X] connect $branch_net
  foreach role {way1 way3} {
    set iterm [[dict get $roles $role] findITerm A_CLK]
    set buffer [[[$iterm getNet] getFirstOutput] getInst]
    set input [$buffer findITerm A]
    $input disconnect
    $input connect $branch_net
  }
  foreach {group plan} $clock_groups {
    foreach {role pin} [lindex $plan 1] {
      set pin_allowance {0.0 0.0}
      puts [format "%-10s %-9s branch   slow %6.3f fast %6.3f" $group $role {*}[pin_offsets [[dict get $roles $role] findITerm $pin]]]
    }
  }
}

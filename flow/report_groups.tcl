source flow/load.tcl
load_stage place
estimate_parasitics -placement

# WORST SETUP PATH BY GROUP
set report $flow_build/reports/place_groups.rpt
set groups [dict create \
  read_capture  [list -through [get_pins *u_dict_way*.u_macro/A_DOUT*]] \
  dict_write    [list -to [get_pins {*u_dict_way*.u_macro/B_MEN *u_dict_way*.u_macro/B_WEN}]] \
  state_preread [list -to [get_pins u_core.u_dict.l2_state*/D]] \
  decision_loop [list -to [get_pins u_core.u_dict.byp*/D]] \
  packer        [list -to [get_pins u_core.u_packer.*/D]] \
  store_write   [list -to [get_pins {u_core.u_packer.*.u_macro/A_MEN u_core.u_packer.*.u_macro/A_WEN u_core.u_packer.*.u_macro/A_ADDR* u_core.u_packer.*.u_macro/A_DIN*}]] \
  probe_pads    [list -from [get_ports {probe_data[*] probe_valid probe_cfg}]] \
  readout_pads  [list -to [get_ports {rd_data[*] rd_valid}]]]

set out [open $report w]
dict for {name selection} $groups {
  set path [find_timing_paths {*}$selection -path_delay max -corner slow -group_path_count 1]
  if {[llength $path] == 0} {
    close $out
    error "no path for group $name"
  }
  set path [lindex $path 0]
  puts $out [format "%-14s slack %7.3f  %s -> %s" $name [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $out

# WHOLE DESIGN
set out [open $report a]
puts $out [format "%-14s slack %7.3f" worst [sta::worst_slack -max]]
close $out

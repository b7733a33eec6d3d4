set corner $::env(OFFSET_CORNER)
if {$corner ni {slow fast}} {
  error "OFFSET_CORNER must be slow or fast, not $corner"
}

# ONE CORNER
# Sign-off times one corner a session. load.tcl defines both, so its corner setup is narrowed to this one
# while it is read, and the libraries and wire RC stay the flow's own.
rename define_corners define_all_corners
proc define_corners {args} {
  define_all_corners $::corner
}
rename read_liberty read_any_liberty
proc read_liberty {flag library_corner path} {
  if {$library_corner eq $::corner} {
    read_any_liberty $flag $library_corner $path
  }
}
source flow/load.tcl
set rc_scale [dict filter $rc_scale key $corner]

# INPUTS
set database $flow_build/final.odb
if {[info exists ::env(OFFSET_DATABASE)]} {
  set database $::env(OFFSET_DATABASE)
}
set spef $flow_build/eco/final.spef
if {[info exists ::env(OFFSET_SPEF)]} {
  set spef $::env(OFFSET_SPEF)
}
set output $::env(OFFSET_OUTPUT)
set sweep [expr {[info exists ::env(OFFSET_SWEEP)] && $::env(OFFSET_SWEEP)}]
foreach file [list $database $spef.$corner] {
  if {![file isfile $file]} {
    error "no file $file"
  }
}

# DATABASE AND PARASITICS
# The constraints are read as sign-off reads them, with scan_en held at 0 in func.
read_db $database
set_corner_rc
set ::clock_tree_built 1
set ::env(TRC_MODE) func
read_sdc constraints/trc_chip.sdc
read_routes $spef

# Ports, pad nets joined by abutment, dummy clock loads and open outputs have no parasitics. The drivers
# of every pin that the offset groups time must have them, which pin_wire holds them to.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
set unannotated_count 0
set counts 0
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line found count]} {
    incr unannotated_count $count
    incr counts
  } elseif {[string trim $line] ne ""} {
    dict set unannotated [string trim $line] 1
  }
}
if {$counts != 2 || [dict size $unannotated] != $unannotated_count} {
  error "the parasitics report did not parse:\n$annotation"
}

# OFFSET GROUPS
# Offsets in ns against the mean arrival at the core_clk registers, negative meaning earlier.
set offset_groups {
  dict_read {-0.15 {way0 A_CLK way1 A_CLK way2 A_CLK way3 A_CLK}}
  dict_write {-0.10 {way0 B_CLK way1 B_CLK way2 B_CLK way3 B_CLK}}
  store {-0.15 {bank0 A_CLK bank1 A_CLK bank2 A_CLK bank3 A_CLK signature A_CLK}}
}
source flow/macros.tcl
set roles [macro_roles [ord::get_db_block]]

# The wire into a pin from the cell that drives it, which must have parasitics.
proc pin_wire {pin} {
  global unannotated spef corner
  set edges [[lindex [$pin vertices] 0] in_edge_iterator]
  set wire {}
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "wire"} {
      lappend wire $edge
    }
  }
  $edges finish
  if {[llength $wire] != 1} {
    error "[get_full_name $pin] has [llength $wire] driving wires, not 1"
  }
  set driver [get_full_name [[[lindex $wire 0] from] pin]]
  if {[dict exists $unannotated $driver]} {
    error "$driver, which drives [get_full_name $pin], has no parasitics in $spef.$corner"
  }
  return [lindex $wire 0]
}

proc pin_offset {pin} {
  global corner mean
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $found core_clk $corner]} {
    error "[get_full_name $pin] has no core_clk arrival at the $corner corner"
  }
  return [expr {[dict get $found core_clk $corner] * 1e9 - $mean}]
}

# Inputs of the macro's port on the side of the clock pin, as control (address and enables) and data (data
# and bit mask). Pins tied by a cell without inputs carry no path and are left out.
proc port_inputs {pin} {
  set port [string index [get_property $pin lib_pin_name] 0]
  set inputs {control {} data {}}
  set pins [[$pin instance] pin_iterator]
  while {[$pins has_next]} {
    set input [$pins next]
    set pin_name [get_property $input lib_pin_name]
    if {[get_property $input direction] ne "input"
      || ![regexp "^${port}_(ADDR|MEN|WEN|REN|DIN|BM)(\\\[|\$)" $pin_name found kind]} {
      continue
    }
    set driver [[[pin_wire $input] from] pin]
    if {[tied $driver]} {
      continue
    }
    dict lappend inputs [expr {$kind in {DIN BM} ? "data" : "control"}] $input
  }
  $pins finish
  return $inputs
}

proc tied {driver} {
  set pins [[$driver instance] pin_iterator]
  set tied 1
  while {[$pins has_next]} {
    if {[get_property [$pins next] direction] eq "input"} {
      set tied 0
    }
  }
  $pins finish
  return $tied
}

# Data outputs of the same port that drive a load. Port B of the ways only writes, and its outputs are open.
proc port_outputs {pin} {
  set port [string index [get_property $pin lib_pin_name] 0]
  set outputs {}
  set pins [[$pin instance] pin_iterator]
  while {[$pins has_next]} {
    set output [$pins next]
    if {[get_property $output direction] ne "output"
      || ![string match ${port}_DOUT* [get_property $output lib_pin_name]]} {
      continue
    }
    set edges [[lindex [$output vertices] 0] out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} {
        lappend outputs $output
        break
      }
    }
    $edges finish
  }
  $pins finish
  return $outputs
}

sta::worst_slack_cmd max
lassign [::clock_arrival::measure core_clk] clock register_pins means
if {![dict exists $means $corner]} {
  error "no core_clk register mean at the $corner corner"
}
set mean [expr {[dict get $means $corner] * 1e9}]

set records [list [list database $database] [list spef $spef.$corner] [list corner $corner] \
  [list mean [format %.4f $mean]]]
set group_pins {}
set pin_roles {}
set pin_inputs {}
set pin_reads {}
set achieved {}
foreach {group plan} $offset_groups {
  foreach {role pin_name} [lindex $plan 1] {
    set macro [[dict get $roles $role] getName]
    set pin [sta::find_pin $macro/$pin_name]
    if {$pin eq "NULL" || $pin eq ""} {
      error "no pin $pin_name on $macro ($role)"
    }
    set name [get_full_name $pin]
    pin_wire $pin
    set inputs [port_inputs $pin]
    if {[llength [dict get $inputs control]] == 0} {
      error "no address or enable inputs beside $name"
    }
    set offset [pin_offset $pin]
    dict lappend group_pins $group $pin
    dict set pin_roles $name $role
    dict set pin_inputs $name $inputs
    dict set pin_reads $name [expr {[llength [port_outputs $pin]] > 0}]
    dict set achieved $name $offset
    lappend records [list pin $group $role $pin_name $name [lindex $plan 0] [format %.4f $offset]]
  }
  set reads [lmap pin [dict get $group_pins $group] {dict get $pin_reads [get_full_name $pin]}]
  if {[llength [lsort -unique $reads]] != 1} {
    error "some macros of $group have open outputs and some not"
  }
}

# WORST PATHS
# The worst path of a selection over every path group, as slack, start point and end point.
proc worst_path {args} {
  set worst {}
  foreach path [find_timing_paths {*}$args -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
  if {$worst eq ""} {
    error "no timing path for $args"
  }
  return $worst
}

# Read checks of a port whose outputs are all open, and data checks of a port whose data inputs are all
# tied, are recorded as open.
proc group_paths {group step} {
  global group_pins pin_roles pin_inputs pin_reads records
  foreach pin [dict get $group_pins $group] {
    set name [get_full_name $pin]
    set control [dict get $pin_inputs $name control]
    set data [dict get $pin_inputs $name data]
    set checks [dict create \
      read_setup [list -from $pin -path_delay max] \
      read_hold [list -from $pin -path_delay min] \
      control_setup [list -to $control -path_delay max] \
      control_hold [list -to $control -path_delay min] \
      data_setup [list -to $data -path_delay max] \
      data_hold [list -to $data -path_delay min]]
    dict for {check selection} $checks {
      set record [list path $group $step [dict get $pin_roles $name] $check]
      if {([string match read_* $check] && ![dict get $pin_reads $name])
        || ([string match data_* $check] && [llength $data] == 0)} {
        lappend records [concat $record open - -]
        continue
      }
      lassign [worst_path {*}$selection] slack start end
      lappend records [concat $record [list [format %.4f $slack] $start $end]]
    }
  }
}

# Computed delay of each clock wire at each edge and side, taken before any is moved.
set scene [sta::cmd_scene]
set computed {}
foreach pin [concat {*}[dict values $group_pins]] {
  set wire [pin_wire $pin]
  foreach arc [$wire timing_arcs] {
    foreach side {min max} {
      dict set computed [get_full_name $pin] [$arc to_edge_name] $side [$wire arc_delay $arc $scene $side]
    }
  }
}

# Move a pin's clock arrival by delta ns. The wire into the pin gets its computed delay plus delta, and the
# OCV derates act on it as on any delay, so the pin's midway arrival moves by delta while the tree above
# keeps its propagated arrival and its common-path credit.
proc shift_pin {pin delta} {
  global computed
  set wire [pin_wire $pin]
  set driver [[$wire from] pin]
  foreach arc [$wire timing_arcs] {
    set edge [$arc to_edge_name]
    foreach side {min max} {
      set delay [expr {[dict get $computed [get_full_name $pin] $edge $side] * 1e9 + $delta}]
      sta::set_assigned_delay -net -from $driver -to $pin -$side -$edge $delay
    }
  }
}

foreach {group plan} $offset_groups {
  group_paths $group achieved
}

# BOARD INTERFACES
# Worst setup and hold slack of each board interface against its window in the constraints.
set interfaces {
  readout {rd_data[*] rd_valid} -to
  probe {probe_data[*] probe_valid probe_cfg} -from
  ready rd_rdy -from
}
if {!$sweep} {
  foreach {interface ports direction} $interfaces {
    foreach {check side} {setup max hold min} {
      lassign [worst_path $direction [get_ports $ports] -path_delay $side] slack start end
      lappend records [list port $interface $check [format %.4f $slack] $start $end]
    }
  }
}

# SWEEP
# Each step sets every pin of one group to the step's offset, times the group's paths and checks that
# each pin landed there, then the wires get their computed delays back
# and the pins their routed offsets.
set steps {}
for {set step -45} {$step <= 15} {incr step 5} {
  lappend steps [format %.2f [expr {$step / 100.0}]]
}
if {$sweep} {
  foreach {group plan} $offset_groups {
    foreach step $steps {
      foreach pin [dict get $group_pins $group] {
        shift_pin $pin [expr {$step - [dict get $achieved [get_full_name $pin]]}]
      }
      group_paths $group $step
      sta::worst_slack_cmd max
      foreach pin [dict get $group_pins $group] {
        set landed [pin_offset $pin]
        if {abs($landed - $step) > 0.001} {
          error "[get_full_name $pin] landed at [format %.4f $landed] ns, not $step ns"
        }
      }
    }
    foreach pin [dict get $group_pins $group] {
      shift_pin $pin 0.0
    }
    sta::worst_slack_cmd max
    foreach pin [dict get $group_pins $group] {
      set offset [pin_offset $pin]
      if {abs($offset - [dict get $achieved [get_full_name $pin]]) > 0.0005} {
        error "[get_full_name $pin] kept [format %.4f $offset] ns after the sweep, not its routed offset"
      }
    }
    puts "$group swept at the $corner corner"
  }
}

# RECORDS
file mkdir [file dirname $output]
set file [open $output.tmp w]
foreach record $records {
  puts $file [join $record \t]
}
puts $file end
close $file
file rename -force $output.tmp $output
puts "offsets of the $corner corner in $output"

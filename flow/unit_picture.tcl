source flow/settings.tcl
read_db $::env(PICTURE_DATABASE)
set block [ord::get_db_block]
set boxes [open $::env(PICTURE_BOXES) w]

proc outline {inst group} {
  global boxes
  set box [$inst getBBox]
  puts $boxes "$group [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

proc register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [$master isPad] || [string match sg13g2_sdf* [$master getName]] || \
    [string match sg13g2_dl* [$master getName]] && ![string match sg13g2_dlygate* [$master getName]]}]
}

# DRAIN DATA PATH
# The logic in the fan-in of the readout's emit registers, back to the registers and macros that feed it.
set drain {}
set pending {}
foreach inst [$block getInsts] {
  if {[string match u_core.u_readout.emit_* [$inst getName]] && [register $inst]} {
    lappend pending [$inst findITerm D]
  }
}
while {[llength $pending] > 0} {
  set iterm [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  if {[dict exists $drain [$inst getName]] || [register $inst]} {
    continue
  }
  dict set drain [$inst getName] $inst
  foreach input [$inst getITerms] {
    if {[$input isInputSignal]} {
      lappend pending $input
    }
  }
}

# UNITS
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    outline $inst macro
  } elseif {[dict exists $drain $name]} {
    outline $inst drain
  } elseif {[string match u_core.u_readout.* $name]} {
    outline $inst readout
  } elseif {[string match u_core.u_packer.* $name]} {
    outline $inst packer
  } elseif {[string match u_core.u_dict.* $name]} {
    outline $inst dictionary
  } elseif {[string match u_core.u_probe_rx.* $name]} {
    outline $inst probe
  } elseif {[string match u_core.u_sigbank.* $name] || [string match u_core.u_trigger.* $name] || \
    [string match u_core.u_regs.* $name]} {
    outline $inst control
  }
}
set core [$block getCoreArea]
puts $boxes "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"
close $boxes
puts "Drain data path cells: [dict size $drain]"

# Name each SRAM by its role: way0 to way3, bank0 to bank3 and signature. Macros are found by master, and
# the groups are told apart by the unit in the instance name and the last number in it.
proc macro_roles {block} {
  global dictionary_master store_master
  set roles {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set number [lindex [regexp -all -inline {[0-9]+} $name] end]
    if {$master eq $dictionary_master && [string match *u_dict.* $name]} {
      set role way$number
    } elseif {$master eq $store_master && [string match *u_packer.* $name]} {
      set role bank$number
    } elseif {$master eq $store_master && [string match *u_sigbank.* $name]} {
      set role signature
    } elseif {[[$inst getMaster] isBlock]} {
      error "macro $name ($master) has no place in the floorplan"
    } else {
      continue
    }
    if {[dict exists $roles $role]} {
      error "two macros take the role $role: [[dict get $roles $role] getName] and $name"
    }
    dict set roles $role $inst
  }
  foreach role {way0 way1 way2 way3 bank0 bank1 bank2 bank3 signature} {
    if {![dict exists $roles $role]} {
      error "no macro found for $role"
    }
  }
  return $roles
}

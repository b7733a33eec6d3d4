read_db $::env(SCAN_DATABASE)

# Cells without function have no simulation model: fill, decap, antenna, tap, pad fillers, corners, bond pads.
set physical_types {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP PAD_SPACER COVER COVER_BUMP ENDCAP ENDCAP_PRE ENDCAP_POST}
set physical_cells {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in $physical_types} {
      lappend physical_cells [$master getName]
    }
  }
}

write_verilog -remove_cells $physical_cells $::env(SCAN_NETLIST)

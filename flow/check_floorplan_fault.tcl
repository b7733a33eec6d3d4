source flow/settings.tcl
read_db $flow_build/place.odb
set block [ord::get_db_block]
source flow/macros.tcl
set roles [macro_roles $block]

# FAULTS
# A way turned with its pins away from the lookup channel, a supply pad without its filler and a cell
# moved into a macro keep-out. The floorplan check must report all three.
set way [dict get $roles way2]
$way setPlacementStatus PLACED
$way setOrient R0
$way setPlacementStatus FIRM

set pad_box [[$block findInst u_pad_vdd_0] getBBox]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[string match sg13g2_Filler* [[$inst getMaster] getName]] && [$box xMax] == [$pad_box xMin] \
    && [$box yMin] == [$pad_box yMin]} {
    odb::dbInst_destroy $inst
  }
}

set way_box [[dict get $roles way3] getBBox]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    $inst setLocation [$way_box xMax] [expr {[$way_box yMax] + 3780}]
    break
  }
}

write_db $flow_build/place_fault.odb

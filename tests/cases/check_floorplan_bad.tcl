# a placed layout with six faults that the floorplan check must report

# signals may use M8
[ord::get_db_block] setMaxRoutingLayer 8

# a remap SRAM lies quarter-turned
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *u_remap_tag* [$inst getName]] && [[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
  }
}

# a host pin moves to the south edge
set pin [lindex [[[ord::get_db_block] findBTerm host_req_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [ord::microns_to_dbu 200.012] 0 [ord::microns_to_dbu 200.036] [ord::microns_to_dbu 0.192]

# a cell sits in the keep-out beside a line buffer
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *u_linebuf0/u_macro [string map {\\ ""} [$inst getName]]]} {
    set macro_box [$inst getBBox]
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match INVx1* [[$inst getMaster] getName]]} {
    $inst setLocation [expr {[$macro_box xMin] - [ord::microns_to_dbu 1.0]}] [$macro_box yMin]
    break
  }
}

# a scan chain is cut
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm SI] disconnect
    break
  }
}

# a remap SRAM touches the north edge of the core
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match *u_remap_loc1/u_macro [string map {\\ ""} [$inst getName]]]} {
    $inst setPlacementStatus PLACED
    $inst setLocation [[$inst getBBox] xMin] [expr {[[$block getCoreArea] yMax] - [[$inst getMaster] getHeight]}]
    $inst setPlacementStatus FIRM
  }
}

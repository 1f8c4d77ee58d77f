# a layout with a macro pushed past the die and the M5 straps of VSS removed

foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *u_remap_loc1* [$inst getName]] && [[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    lassign [$inst getLocation] x y
    $inst setLocation $x [expr {$y + [ord::microns_to_dbu 20]}]
  }
}

foreach wire [[[ord::get_db_block] findNet VSS] getSWires] {
  foreach box [$wire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
      odb::dbSBox_destroy $box
    }
  }
}

# East slice moved 3 um away from the spine

foreach inst [[ord::get_db_block] getInsts] {
  if {[string match {g_slice*3*u_slice} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrigin [expr {[lindex [$inst getOrigin] 0] + [ord::microns_to_dbu 3]}] [lindex [$inst getOrigin] 1]
    break
  }
}

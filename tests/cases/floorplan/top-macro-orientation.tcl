# East slice left unmirrored

foreach inst [[ord::get_db_block] getInsts] {
  if {[string match {g_slice*1*u_slice} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    break
  }
}

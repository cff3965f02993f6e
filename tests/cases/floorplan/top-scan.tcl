# Slice chain input cut from its pin

foreach inst [[ord::get_db_block] getInsts] {
  if {[string match {g_slice*5*u_slice} [$inst getName]]} {
    [$inst findITerm {scan_in[2]}] disconnect
    break
  }
}

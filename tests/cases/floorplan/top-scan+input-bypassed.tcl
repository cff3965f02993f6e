# Slice chain input taken straight from its block pin

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match {g_slice*2*u_slice} [$inst getName]]} {
    set pin [$inst findITerm {scan_in[1]}]
    $pin disconnect
    $pin connect [[$block findBTerm {scan_in[9]}] getNet]
    break
  }
}

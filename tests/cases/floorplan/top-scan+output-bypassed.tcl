# Slice chain output wired straight to its block pin

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match {g_slice*6*u_slice} [$inst getName]]} {
    set port [$block findBTerm {scan_out[27]}]
    $port disconnect
    $port connect [[$inst findITerm {scan_out[3]}] getNet]
    break
  }
}

# Chain 0 cut from its scan input
# The scan_in[0] port stays, but nothing that it drives leads to an SI pin.

set block [ord::get_db_block]
set net [[$block findBTerm {scan_in[0]}] getNet]
foreach iterm [$net getITerms] {
  $iterm disconnect
}

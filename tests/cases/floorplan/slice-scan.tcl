# Fourth scan output removed

set block [ord::get_db_block]
odb::dbBTerm_destroy [$block findBTerm {scan_out[3]}]

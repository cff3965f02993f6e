# A tenth of the standard cells taken out

# Remove every tenth standard cell that is not a tap
set block [ord::get_db_block]
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  if {[incr count] % 10 == 0} {
    odb::dbInst_destroy $inst
  }
}

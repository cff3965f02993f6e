# Accumulator macro cut from VDD

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    [$inst findITerm VDD] disconnect
    break
  }
}

# Accumulator macro mirrored, pins away from its channel

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    break
  }
}

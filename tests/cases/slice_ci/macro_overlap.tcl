# Weight macro moved onto its neighbour

set block [ord::get_db_block]
set weights {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    lappend weights $inst
  }
}
set moved [lindex $weights 1]
set target [[lindex $weights 0] getBBox]
$moved setPlacementStatus PLACED
$moved setLocation [expr {[$target xMin] + 1000}] [$target yMin]
$moved setPlacementStatus LOCKED

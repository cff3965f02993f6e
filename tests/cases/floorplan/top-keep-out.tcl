# Spine cell moved against a slice

# Find the first slice and a cell
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "cte_slice"} {
    set slice $inst
    break
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [[$inst getMaster] getType] eq "CORE"} {
    set cell $inst
    break
  }
}

# Put the cell on a row just east of the slice
set box [$slice getBBox]
foreach row [$block getRows] {
  set y [[$row getBBox] yMin]
  if {$y > [$box yMin] && $y < [$box yMax]} break
}
$cell setLocation [expr {[$box xMax] + [ord::microns_to_dbu 0.2]}] $y

# Row laid into a slice halo

# Find the first slice and the row site
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "cte_slice"} {
    set slice $inst
    break
  }
}
set site [[lindex [$block getRows] 0] getSite]

# Lay a short row one micron below the slice, inside its 5 um halo
set box [$slice getBBox]
set y [expr {[$box yMin] - [ord::microns_to_dbu 1.0] - [$site getHeight]}]
odb::dbRow_create $block HALO_ROW $site [$box xMin] $y R0 HORIZONTAL 20 [$site getWidth]

# Mesh without its M9 straps

set block [ord::get_db_block]
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        odb::dbSBox_destroy $box
      }
    }
  }
}

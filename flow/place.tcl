# Placement

set checkpoint $::env(FLOW_BUILD)/3_pdn.odb
source flow/open.tcl
set ::flow_scan_free 1
read_sdc $::env(FLOW_SDC)

# Keep cells out of crowded wiring
# Each box (x0 y0 x1 y1 in um) is a soft placement blockage: global
# placement keeps cells out of it, and legalization may still put repair
# buffers there.
if {[info exists ::env(FLOW_PLACE_BLOCKAGES)]} {
  foreach box $::env(FLOW_PLACE_BLOCKAGES) {
    lassign $box x0 y0 x1 y1
    set blockage [odb::dbBlockage_create [ord::get_db_block] [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
      [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]]
    $blockage setSoft
    puts "place: soft blockage $box"
  }
}

# Place globally with timing
global_placement -timing_driven -density $::env(FLOW_DENSITY)

# Stitch the scan chains by location
if {$::env(FLOW_SCAN_CHAINS) > 0} {
  source flow/scan_stitch.tcl
}

# Connect the new cells to the supplies
global_connect

# Stop here for the CI stage
if {[info exists ::env(FLOW_STOP_AFTER_GP)]} {
  write_db $build/4_gp.odb
  puts "place: wrote $build/4_gp.odb"
  exit
}

# Give each constant load a tie cell of its own
# Synthesis maps each module's constants to one tie cell. In the slice one
# such net reached unused inputs of all four weight memories across 100 um,
# with 883 ps of slew at every corner.
set tie_ports {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[string match TIE* [$master getName]]} {
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] eq "OUTPUT"} {
        lappend tie_ports [$master getName]/[$mterm getName]
      }
    }
  }
}
foreach port [lsort -unique $tie_ports] {
  repair_tie_fanout -separation 1 $port
}

# Buffer the ports and repair slew, capacitance and fanout
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
source flow/vt_recover.tcl
global_connect

# Legalize
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report
source flow/report_place.tcl

write_db $build/4_place.odb
puts "place: wrote $build/4_place.odb"

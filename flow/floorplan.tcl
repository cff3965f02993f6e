# Floorplan

source flow/open.tcl

# Read the netlist
read_verilog $build/1_synth.v
link_design $design
set block [ord::get_db_block]
set tag [string map {VT {}} [lindex $::env(FLOW_VT) 0]]

# Measure the netlist
proc area_of {master} {
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set cell_area 0.0
set macro_area 0.0
set flops 0
set macro_inputs 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [area_of $master]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
        incr macro_inputs
      }
    }
  } else {
    set cell_area [expr {$cell_area + $area}]
    if {[string match DFFHQN* [$master getName]]} {
      incr flops
    }
  }
}

# Estimate the cell area after scan, tree and repair
# Scan adds the difference between a flop and its scan twin. Hold repair
# adds a few buffers on every macro input, because the register file pins
# need about 50 ps of hold at every corner. Tree and timing repair are a
# fraction of the logic.
set db [ord::get_db]
set scan_flop [area_of [$db findMaster SDFHx1_ASAP7_75t_$tag]]
set flop [area_of [$db findMaster DFFHQNx1_ASAP7_75t_$tag]]
set buffer [area_of [$db findMaster BUFx2_ASAP7_75t_$tag]]
set scan_area [expr {$flops * ($scan_flop - $flop)}]
set hold_area [expr {$macro_inputs * $::env(FLOW_HOLD_BUFFERS) * $buffer}]
set repair_area [expr {$cell_area * ($::env(FLOW_GROWTH_TREE) + $::env(FLOW_GROWTH_REPAIR))}]
set final_area [expr {$cell_area + $scan_area + $hold_area + $repair_area}]

# Size the core at the target utilization
# Rows come in pairs to match the M2 rail pitch, and the width is a
# multiple of two sites. A fixed outline must keep to the same grid.
foreach lib [$db getLibs] {
  if {[set found [$lib findSite asap7sc7p5t]] ne "NULL"} {
    set row [ord::dbu_to_microns [$found getHeight]]
    set site [ord::dbu_to_microns [$found getWidth]]
  }
}
set margin $::env(FLOW_CORE_MARGIN)
if {[llength $::env(FLOW_DIE)] == 2} {
  lassign $::env(FLOW_DIE) die_width die_height
  set core_width [expr {$die_width - 2 * $margin}]
  set core_height [expr {$die_height - 2 * $margin}]
  puts "floorplan: outline fixed by the settings"
} else {
  set core_area [expr {($final_area + $macro_area) / $::env(FLOW_UTIL)}]
  set core_height [expr {ceil(sqrt($core_area / $::env(FLOW_ASPECT)) / (2 * $row)) * 2 * $row}]
  set core_width [expr {ceil($core_area / $core_height / (2 * $site)) * 2 * $site}]
  set die_width [expr {$core_width + 2 * $margin}]
  set die_height [expr {$core_height + 2 * $margin}]
}

# Report the estimate
set core_area [expr {$core_width * $core_height}]
set report [open $build/reports/floorplan.txt w]
foreach {name value} [list \
    logic_area_um2 $cell_area flops $flops macro_area_um2 $macro_area macro_inputs $macro_inputs \
    scan_growth_um2 $scan_area hold_growth_um2 $hold_area tree_repair_growth_um2 $repair_area \
    final_cell_area_um2 $final_area core_area_um2 $core_area \
    utilization_now_pct [expr {100 * ($cell_area + $macro_area) / $core_area}] \
    utilization_final_pct [expr {100 * ($final_area + $macro_area) / $core_area}]] {
  set line [format "%-24s %.1f" $name $value]
  puts $report $line
  puts "floorplan: $line"
}
set line [format "%-24s %.3f x %.3f (core %.3f x %.3f)" die_um $die_width $die_height $core_width $core_height]
puts $report $line
puts "floorplan: $line"
close $report

# Create the core and the tracks
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::env(FLOW_TRACKS)

# Place macros and pins
source $::env(FLOW_MACRO_PLAN)

# Cut rows at the macros and place taps
# Rows narrower than a tap and its two end caps would have no tap, so they
# are removed.
# The taps are the RVT cell, as at the top. The top's well check counts a
# cell as a tap only by a master that the top itself places, and missed
# every well of a slice tapped with the LVT cell, although the two taps
# are drawn alike but for the Vt layer.
set halo $::env(FLOW_MACRO_HALO)
set tap TAPCELL_ASAP7_75t_R
set tap_width [ord::dbu_to_microns [[$db findMaster $tap] getWidth]]
tapcell -distance $::env(FLOW_TAP_DISTANCE) \
  -tapcell_master $tap -endcap_master $tap \
  -halo_width_x $halo -halo_width_y $halo -row_min_width [expr {4 * $tap_width}]

# Swap flops for their scan twins
if {$::env(FLOW_SCAN_CHAINS) > 0} {
  source flow/scan_swap.tcl
}

write_db $build/2_floorplan.odb
puts "floorplan: wrote $build/2_floorplan.odb"

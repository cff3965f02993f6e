# Top placement

set checkpoint $::env(TOP_BUILD)/3_pdn.odb
source flow/open_top.tcl
set ::flow_scan_free 1
read_sdc $::env(TOP_SDC)

# Set the routing layers
set_routing_layers -signal $::env(TOP_MIN_LAYER)-$::env(TOP_MAX_LAYER) \
  -clock $::env(TOP_MIN_LAYER)-$::env(TOP_MAX_LAYER)
set_global_routing_layer_adjustment $::env(TOP_MIN_LAYER)-$::env(TOP_MAX_LAYER) 0.25

# Keep the dont-use cells out of repair
set_dont_use $::env(TOP_DONT_USE)

# Hold scan enable through global placement
# The placer's buffering of its 3,356 loads stopped with RSZ-2008.
set_case_analysis 0 [get_ports scan_en]

# Place the spine
global_placement -density $::env(TOP_DENSITY) -timing_driven -routability_driven \
  -pad_left 1 -pad_right 1

# Stitch the spine's scan chains
source flow/scan_stitch_top.tcl

# Free the scan enable
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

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

# Buffer the slice outputs that reach far
# Repair sizes and buffers the top's own drivers only, and reads a slice
# output's slew from the timing view. On route-11 init_done[7] left its
# slice at 178.9 ps and reached one AND2 137 um along the spine at
# 326.7 ps in the extraction, over the 320 ps limit, while repair on
# global routes read it within a 25% margin. A buffer beside the slice pin
# gives such a net a driver of the top's own, which repair then sizes.
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round($::env(TOP_SLICE_OUT_REACH) * $dbu)}]
set offset [expr {round(($::env(TOP_MACRO_HALO_X) + 0.5) * $dbu)}]
set buffered 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    lassign [$iterm getAvgXY] found px py
    if {!$found} {
      error "place_top: no location for [$inst getName]/[[$iterm getMTerm] getName]"
    }
    set far 0
    foreach load [$net getITerms] {
      if {$load eq $iterm} continue
      lassign [$load getAvgXY] found lx ly
      if {$found} {
        set far [expr {max($far, abs($lx - $px) + abs($ly - $py))}]
      }
    }
    foreach bterm [$net getBTerms] {
      set bbox [$bterm getBBox]
      set far [expr {max($far, abs([$bbox xCenter] - $px) + abs([$bbox yCenter] - $py))}]
    }
    if {$far <= $reach} continue
    # Place the buffer just outside the slice edge nearest to the pin.
    set edges [list \
      [list [expr {$px - [$box xMin]}] [expr {[$box xMin] - $offset}] $py] \
      [list [expr {[$box xMax] - $px}] [expr {[$box xMax] + $offset}] $py] \
      [list [expr {$py - [$box yMin]}] $px [expr {[$box yMin] - $offset}]] \
      [list [expr {[$box yMax] - $py}] $px [expr {[$box yMax] + $offset}]]]
    lassign [lindex [lsort -real -index 0 $edges] 0] gap bx by
    insert_buffer -buffer_cell $::env(TOP_SLICE_OUT_BUFFER) -net [$net getName] \
      -location [list [expr {double($bx) / $dbu}] [expr {double($by) / $dbu}]] \
      -buffer_name slice_out_buf -net_name slice_out_net
    puts [format "place_top: buffered %s/%s, loads up to %.1f um away" [$inst getName] \
      [[$iterm getMTerm] getName] [expr {double($far) / $dbu}]]
    incr buffered
  }
}
puts "place_top: $buffered slice outputs buffered beside their pins"

# Buffer the ports and repair
# A fanout limit makes repair build a tree on the scan enable, which slew
# repair alone left unbuffered. The new tie cells need the parasitics
# estimated again, or repair stops with EST-0104.
estimate_parasitics -placement
buffer_ports -inputs -outputs
set_max_fanout $::env(TOP_MAX_FANOUT) [current_design]
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 4

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Report timing
# Setup is worst at the slow corner and hold at the fast one, so the
# figures over both corners are those of the slow and the fast corner.
set reports $build/reports
report_wns -max -digits 1
report_tns -max -digits 1
report_wns -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_drv.rpt

# Report each group of spine paths with its worst path
proc report_group {name file args} {
  set paths [find_timing_paths {*}$args -path_delay max -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
  set tns 0.0
  set failing 0
  foreach path $paths {
    if {[$path slack] < 0} {
      set tns [expr {$tns + [$path slack]}]
      incr failing
    }
  }
  set wns [expr {[llength $paths] ? [format %.1f [sta::time_sta_ui [[lindex $paths 0] slack]]] : "none"}]
  set line [format "place_top: %-18s %5d endpoints, WNS %7s ps, TNS %9.1f ps, %d failing" \
    $name [llength $paths] $wns [sta::time_sta_ui $tns] $failing]
  puts $line
  puts $file $line
  if {[llength $paths]} {
    report_checks {*}$args -path_delay max -scenes slow -group_path_count 3 -sort_by_slack \
      -digits 1 -fields {fanout capacitance slew} >> $::build/reports/place_paths.rpt
  }
}
set flops [get_cells -filter "ref_name =~ DFF* || ref_name =~ SDF*"]
set slice_in [get_pins -of_objects [get_cells g_slice*] -filter "direction == input"]
set slice_out [get_pins -of_objects [get_cells g_slice*] -filter "direction == output"]
set north_in [get_ports -filter "direction == input" {upl_* grant_* s_axi_*}]
set north_out [get_ports -filter "direction == output" {upl_* grant_* s_axi_*}]
file delete $reports/place_paths.rpt
set summary [open $reports/place_timing.txt w]
report_group spine $summary -from $flops -to $flops
report_group north_to_spine $summary -from $north_in -to $flops
report_group spine_to_north $summary -from $flops -to $north_out
report_group spine_to_slices $summary -from $flops -to $slice_in
report_group slices_to_spine $summary -from $slice_out -to $flops
report_group ports_to_slices $summary -from [all_inputs -no_clocks] -to $slice_in
report_group slices_to_ports $summary -from $slice_out -to [all_outputs]
close $summary

# Count the spine's threshold voltages
set total 0
foreach vt {R L SL} {
  set count($vt) 0
}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
    incr count($vt)
    incr total
  }
}
foreach vt {R L SL} {
  puts [format "place_top: %sVT %d cells, %.1f%%" $vt $count($vt) [expr {100.0 * $count($vt) / max($total, 1)}]]
}
if {$count(SL) > $::env(TOP_SLVT_MAX) * $total} {
  puts "place_top: SLVT share over [expr {100 * $::env(TOP_SLVT_MAX)}]%"
}
report_design_area

write_db $build/4_place.odb

# Placement reports

# Open the placed checkpoint when run alone
if {![info exists checkpoint]} {
  set checkpoint $::env(FLOW_BUILD)/4_place.odb
  source flow/open.tcl
  read_sdc $::env(FLOW_SDC)
  estimate_parasitics -placement
}

set reports $build/reports
set block [ord::get_db_block]

# Report slack at the slow corner
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/place_worst_paths.txt
report_checks -path_delay max -scenes slow -group_path_count 20 -format end -digits 1 \
  > $reports/place_worst_endpoints.txt

# Report the accumulate loop of each bank
# The loop starts at the accumulate stage registers (add_*), which hold the
# registered read data, and ends in the same bank at the write stage
# registers or the drain registers.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    dict lappend banks [lindex [split [$inst getName] /] 0] [$inst getName]
  }
}
set file [open $reports/place_bank_loops.txt w]
close $file
set all_registers [all_registers -cells]
foreach bank [lsort -dictionary [dict keys $banks]] {
  set prefix "[string map {\\ {}} $bank]/"
  set starts {}
  set registers {}
  foreach cell $all_registers {
    set name [get_full_name $cell]
    if {[string first $prefix $name] == 0} {
      lappend registers $cell
      if {[string first "${prefix}add_" $name] == 0} {
        lappend starts $cell
      }
    }
  }
  if {![llength $starts]} {
    puts "report_place: no accumulate stage registers in $bank"
    continue
  }
  set memories [get_cells [dict get $banks $bank]]
  report_checks -path_delay max -scenes slow -from $starts -to [concat $registers $memories] \
    -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 >> $reports/place_bank_loops.txt
}

# Count cells by Vt
# Taps and end caps are left out of the share.
array set vt_count {L 0 R 0 SL 0}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt] && ![string match TAPCELL* [$master getName]]} {
    incr vt_count($vt)
  }
}
set cells [expr {$vt_count(L) + $vt_count(R) + $vt_count(SL)}]
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set die [$block getDieArea]

set file [open $reports/place_summary.txt w]
foreach {name value} [list \
    die_um [format "%.3f x %.3f" [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]] \
    setup_wns_ps [format %.1f $wns] setup_tns_ps [format %.1f $tns] \
    cells $cells lvt $vt_count(L) rvt $vt_count(R) slvt $vt_count(SL) \
    slvt_share_pct [format %.1f [expr {100.0 * $vt_count(SL) / $cells}]] \
    cell_area_um2 [format %.1f $cell_area] macro_area_um2 [format %.1f $macro_area] \
    utilization_pct [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]] {
  puts $file [format "%-18s %s" $name $value]
  puts [format "report_place: %-18s %s" $name $value]
}
close $file
if {$vt_count(SL) > $::env(FLOW_SLVT_MAX) * $cells} {
  puts "report_place: SLVT share over [expr {100 * $::env(FLOW_SLVT_MAX)}]%"
}

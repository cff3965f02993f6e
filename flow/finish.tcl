# Finishing

set checkpoint [expr {[info exists ::env(FLOW_CHECKPOINT)] ? $::env(FLOW_CHECKPOINT) : "$::env(FLOW_BUILD)/6_route.odb"}]
source flow/open.tcl
set block [ord::get_db_block]
set reports $build/reports

# Apply a bad input
if {[info exists ::env(FLOW_FINISH_CASE)]} {
  puts "finish: case $::env(FLOW_FINISH_CASE)"
  source $::env(FLOW_FINISH_CASE)
}

# Apply the ECO's Vt swaps
# The ECO stage lists the cells that it swapped to a slower Vt on its
# extracted route (flow/eco_vt.tcl). They are swapped here, before the
# rows are filled, so that the fillers take the new implants.
proc eco_swap {name master_name} {
  set inst [[ord::get_db_block] findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "finish: no instance $name or master $master_name to swap"
  }
  $inst swapMaster $master
  puts "finish: $name swapped to $master_name"
}
if {[info exists ::env(FLOW_ECO_SWAPS)] && $::env(FLOW_ECO_SWAPS) ne ""} {
  source $::env(FLOW_ECO_SWAPS)
}

# Fill the rows
filler_placement $::env(FLOW_FILL_CELLS)
check_placement -verbose
global_connect

# Check antennas
set antennas [check_antennas -report_file $reports/final_antennas.txt]
puts "finish: antenna violations $antennas"

write_db $build/6_final.odb
puts "finish: wrote $build/6_final.odb"

# Write the DEF
write_def $build/6_final.def
puts "finish: wrote $build/6_final.def"

# Write the layer technology for the stream
# The LEF paths are given whole, because klayout reads a relative one from
# the folder of the DEF and would stream the signal vias without cells.
set file [open $::env(FLOW_KLAYOUT_TECH)]
set technology [read $file]
close $file
set lef_files ""
foreach lef [concat $::env(FLOW_TECH_LEF) $::env(FLOW_CELL_LEFS) $::env(FLOW_MACRO_LEFS)] {
  append lef_files "<lef-files>[file normalize $lef]</lef-files>"
}
regsub {<lef-files>.*</lef-files>} $technology $lef_files technology
set file [open $build/6_final.lyt w]
puts -nonewline $file $technology
close $file

# Stream the GDS from the DEF
# The register files have no layout, so their cells are allowed empty.
set ::env(GDS_ALLOW_EMPTY) {fakeregfile_.*}
file delete $build/6_final.gds $build/6_final.part.gds
set failed [catch {exec klayout -zz -rd design_name=$design -rd in_def=$build/6_final.def \
  -rd in_files=$::env(FLOW_CELL_GDS) -rd seal_file= -rd out_file=$build/6_final.part.gds \
  -rd tech_file=$build/6_final.lyt -rd layer_map= \
  -r $::env(FLOW_DEF2STREAM) > $build/logs/6_final_stream.log 2>@1}]
set file [open $build/logs/6_final_stream.log]
set stream_log [read $file]
close $file
puts $stream_log

# Stop on any reader warning but the DEF's units, because a via or LEF
# that klayout cannot resolve costs the GDS its shapes with a warning only.
set problems {}
foreach line [split $stream_log \n] {
  if {[regexp -nocase {error|not found|unable to open|cannot open|no such file|^warning:} $line]
      && ![string match "Warning: DEF UNITS does not match*" $line]} {
    lappend problems $line
  }
}
if {$failed || [llength $problems]} {
  puts "finish: the stream failed: [expr {[llength $problems] ? "[llength $problems] problems, the first: [lindex $problems 0]" : "klayout exited with an error"}]"
  exit 1
}

# Summarize the finished slice
set cells 0
set fill 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
    incr fill
  } else {
    set cell_area [expr {$cell_area + $area}]
    if {![string match TAPCELL* [$master getName]]} {
      incr cells
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set file [open $reports/final_summary.txt w]
foreach {name value} [list cells $cells fill_cells $fill cell_area_um2 [format %.1f $cell_area] \
    utilization_pct [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]] \
    antenna_violations $antennas] {
  puts $file [format "%-18s %s" $name $value]
  puts [format "finish: %-18s %s" $name $value]
}
close $file

file rename -force $build/6_final.part.gds $build/6_final.gds
puts "finish: wrote $build/6_final.gds"

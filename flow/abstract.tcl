# Block views

# Each Liberty view is written in a session that loads its corner alone.
set view $::env(FLOW_VIEW)
set corners [expr {$view eq "lef" ? "slow" : $view}]
set checkpoint [expr {[info exists ::env(FLOW_CHECKPOINT)] ? $::env(FLOW_CHECKPOINT) : "$::env(FLOW_BUILD)/4_place.odb"}]
source flow/open.tcl
set views $build/views
file mkdir $views

# Write the abstract
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  puts "abstract: wrote $views/$design.lef"
  exit
}

# Write the timing view
# The ports' driving cell is left out, because the timing model would add
# the clock driver's delay to every arc.
# A view of the clock tree database times the slice's tree, so that its
# arcs carry the slice's own insertion.
set ::views_without_driver 1
set ::clock_tree_built [regexp {/(5_cts|6_[a-z]+)\.odb$} $checkpoint]
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
write_timing_model -library_name ${design}_$view -cell_name $design $views/${design}_$view.lib
puts "abstract: wrote $views/${design}_$view.lib"

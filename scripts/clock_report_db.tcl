# Clock tree report of a slice checkpoint
# Runs flow/clock_report.tcl on CLOCK_REPORT_DB, on the extracted
# parasitics of CLOCK_REPORT_SPEF where given and on the placement estimate
# otherwise, and writes $FLOW_BUILD/reports/clock_$CLOCK_REPORT_TAG.txt
# (make slice-clock-report).
set checkpoint $::env(CLOCK_REPORT_DB)
set corners {slow fast typical}
source flow/open.tcl
source flow/clock_report.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
if {[info exists ::env(CLOCK_REPORT_SPEF)] && $::env(CLOCK_REPORT_SPEF) ne ""} {
  foreach corner $corners {
    read_spef -corner $corner $::env(CLOCK_REPORT_SPEF)
  }
} else {
  set layers $::env(FLOW_CLOCK_WIRE_LAYERS)
  set_wire_rc -clock [expr {[llength $layers] > 1 ? "-layers" : "-layer"}] $layers
  estimate_parasitics -placement
}
clock_report $::env(CLOCK_REPORT_TAG)

# Scan chain stitching

set block [ord::get_db_block]
set chains $::env(FLOW_SCAN_CHAINS)

# Find the placed scan flops
# Every scan flop is on clk, directly or behind a clock gate, so the
# flops form one set of chains.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set count [llength $flops]
if {$count < $chains} {
  error "scan_stitch: $count scan flops for $chains chains"
}

# Cut the flops into one band per chain
# Each band is walked away from the spine edge along its lower half and
# back along its upper half, so that a chain starts and ends near its ports.
set flops [lsort -integer -index 2 $flops]
set report [open $build/reports/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set band [lrange $flops [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
  set half [expr {[llength $band] / 2}]
  set outward [lsort -integer -decreasing -index 1 [lrange $band 0 [expr {$half - 1}]]]
  set inward [lsort -integer -increasing -index 1 [lrange $band $half end]]

  # Stitch from the scan input through every flop
  set port [$block findBTerm "scan_in\[$chain\]"]
  set previous [$port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port connect $previous
  }
  foreach entry [concat $outward $inward] {
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$block makeNewNetName]]
      $output connect $previous
    }
  }

  # Drive the scan output from the last flop
  # The RTL ties the scan outputs low, so the port leaves its tie net.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$port getNet]
  $port disconnect
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $tie_net
  }
  $port connect $previous
  puts $report "chain $chain: scan_in\[$chain\] to scan_out\[$chain\], [llength $band] flops"
  puts "scan_stitch: chain $chain has [llength $band] flops"
}
close $report

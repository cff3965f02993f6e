# Spine scan chain stitching

set block [ord::get_db_block]

# Sort the spine's scan flops by clock
# A flop is on clk when its clock pin is on the clk net or behind a clock
# gate on it, and on axi_clk when it is on the axi_clk net.
set core_net [[$block findBTerm clk] getNet]
set axi_net [[$block findBTerm axi_clk] getNet]
set domain [dict create $core_net clk $axi_net axi_clk]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm CLK] getNet] eq $core_net} {
    dict set domain [[$inst findITerm GCLK] getNet] clk
  }
}
set flops [dict create clk {} axi_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock_net [[$inst findITerm CLK] getNet]
  if {![dict exists $domain $clock_net]} {
    error "scan_stitch_top: [$inst getName] is clocked by [$clock_net getName], which is neither clk nor axi_clk"
  }
  set box [$inst getBBox]
  dict lappend flops [dict get $domain $clock_net] \
    [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Find the reset synchronizers' first stages
# Their D pin is on the net of a reset pin. A chain must not end on one,
# because its output then feeds the scan output straight from a flop that
# samples an asynchronous pin.
set first_stages {}
foreach port {rst_n axi_aresetn} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      lappend first_stages [$iterm getInst]
    }
  }
}
if {[llength $first_stages] != 2} {
  error "scan_stitch_top: found [llength $first_stages] reset synchronizer first stages, expected 2"
}

# Stitch one chain from its scan input through its flops to its scan output
proc stitch_chain {block chain members} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set previous [$port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port connect $previous
  }
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$block makeNewNetName]]
      $output connect $previous
    }
  }

  # Take the scan output off its tie net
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
}

# Cut each clock's flops into one stripe per chain
# The spine is a tall column, so each stripe runs its full height. A chain
# walks north along the stripe's west half and back south along its east
# half, which starts and ends it near its pins on the south edge.
set report [open $build/reports/scan_chains_top.txt w]
foreach {clock first chains} {clk 32 6 axi_clk 38 2} {
  set members [lsort -integer -index 1 [dict get $flops $clock]]
  set flop_count [llength $members]
  if {$flop_count < 2 * $chains} {
    error "scan_stitch_top: $flop_count $clock scan flops for $chains chains"
  }
  for {set index 0} {$index < $chains} {incr index} {
    set chain [expr {$first + $index}]
    set stripe [lrange $members [expr {$index * $flop_count / $chains}] [expr {($index + 1) * $flop_count / $chains - 1}]]
    set half [expr {[llength $stripe] / 2}]
    set north [lsort -integer -increasing -index 2 [lrange $stripe 0 [expr {$half - 1}]]]
    set south [lsort -integer -decreasing -index 2 [lrange $stripe $half end]]
    set order {}
    foreach entry [concat $north $south] {
      lappend order [lindex $entry 0]
    }

    # Move a synchronizer's first stage off the end of the chain
    if {[lsearch -exact $first_stages [lindex $order end]] >= 0} {
      set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
    }

    stitch_chain $block $chain $order
    set line "chain $chain: $clock, scan_in\[$chain\] to scan_out\[$chain\], [llength $order] flops"
    puts $report $line
    puts "scan_stitch_top: $line"
  }
}
close $report

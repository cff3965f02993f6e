# Threshold flavour mix

set level $::env(VT_MIX_LEVEL)
set input $::env(VT_MIX_INPUT)
set limit $::env(VT_MIX_LIMIT)
set case [expr {[info exists ::env(VT_MIX_CASE)] ? $::env(VT_MIX_CASE) : ""}]

proc fail {message} {
  global level
  puts "vt_mix: FAIL $level: $message"
  exit 1
}

# Read the database or the netlist
# A netlist needs the technology LEF first, then the cell and macro LEFs.
if {![file exists $input]} {
  fail "$input not found"
}
puts "vt_mix: $level from $input"
if {[file extension $input] eq ".odb"} {
  read_db $input
} else {
  if {![info exists ::env(VT_MIX_LEFS)] || ![info exists ::env(VT_MIX_TOP)]} {
    fail "a netlist needs VT_MIX_LEFS and VT_MIX_TOP"
  }
  foreach lef $::env(VT_MIX_LEFS) {
    if {![file exists $lef]} {
      fail "$lef not found"
    }
    read_lef $lef
  }
  suppress_message ORD 2011
  read_verilog $input
  link_design $::env(VT_MIX_TOP)
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "no design in $input"
}

# Apply a bad input
if {$case ne ""} {
  puts "vt_mix: applying $case"
  source $case
}

# Count the cells by flavour
# Blocks (slices and register files) are left out, and so are cells with
# no logic function: tap cells (CORE WELLTAP), fillers and decaps (CORE
# SPACER) and end caps. Tie cells, clock gates and clock and hold buffers
# are counted like any other cell.
set counts [dict create R 0 L 0 SL 0]
set skipped [dict create block 0 tap 0 spacer 0 endcap 0]
set unknown {}
set instances 0
foreach inst [$block getInsts] {
  incr instances
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock]} {
    dict incr skipped block
    continue
  }
  switch -glob -- $type {
    CORE_WELLTAP { dict incr skipped tap; continue }
    CORE_SPACER { dict incr skipped spacer; continue }
    ENDCAP* { dict incr skipped endcap; continue }
    CORE* {}
    default { lappend unknown "[$inst getName] ([$master getName], $type)"; continue }
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    dict incr counts $flavour
  } else {
    lappend unknown "[$inst getName] ([$master getName])"
  }
}
if {[llength $unknown]} {
  fail "[llength $unknown] instances of no known flavour or class, first [lindex $unknown 0]"
}
set cells [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
if {$cells == 0} {
  fail "no standard cells counted"
}

# Print the mix
puts [format "vt_mix: %s: %d instances, %d counted, left out %d blocks, %d tap, %d filler or decap, %d end cap" \
  $level $instances $cells [dict get $skipped block] [dict get $skipped tap] \
  [dict get $skipped spacer] [dict get $skipped endcap]]
foreach {flavour name} {R RVT L LVT SL SLVT} {
  set count [dict get $counts $flavour]
  puts [format "vt_mix: %s: %-4s %7d %6.2f%%" $level $name $count [expr {100.0 * $count / $cells}]]
}

# Judge the SLVT share
set slvt [dict get $counts SL]
set share [expr {100.0 * $slvt / $cells}]
set verdict [expr {$slvt <= $limit * $cells ? "PASS" : "FAIL"}]
puts [format "vt_mix: %s %s: SLVT %d of %d cells (%.3f%%), limit %.2f%% (%d cells)" $verdict $level \
  $slvt $cells $share [expr {100.0 * $limit}] [expr {int(floor($limit * $cells))}]]
exit [expr {$verdict eq "PASS" ? 0 : 1}]

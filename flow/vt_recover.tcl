# SLVT recovery

# Swap SLVT cells for their LVT twins, those with the most slack first,
# until SLVT is within its share of the cells. Twins have the same
# footprint and pins, so placement is kept.
set block [ord::get_db_block]
set cells 0
set fast {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[$inst isBlock] || [string match TAPCELL* $name]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL $name]} {
    lappend fast $inst
  }
}
set excess [expr {[llength $fast] - int($::env(FLOW_SLVT_MAX) * $cells)}]
puts "vt_recover: [llength $fast] SLVT of $cells cells, $excess over the share"

if {$excess > 0} {
  # Rank the SLVT cells by the slack at their outputs
  set ranked {}
  foreach inst $fast {
    set slack 1e30
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
        set pin_slack [expr {$pin eq "" ? "" : [get_property $pin slack_max]}]
        if {[string is double -strict $pin_slack]} {
          set slack [expr {min($slack, $pin_slack)}]
        }
      }
    }
    lappend ranked [list $inst $slack]
  }
  set ranked [lsort -real -decreasing -index 1 $ranked]

  set swapped 0
  foreach entry $ranked {
    if {$swapped >= $excess} {
      break
    }
    set inst [lindex $entry 0]
    set twin [[ord::get_db] findMaster [regsub {_SL$} [[$inst getMaster] getName] _L]]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
      incr swapped
      set least [lindex $entry 1]
    }
  }
  puts [format "vt_recover: %d cells swapped to LVT, the least slack among them %.1f ps" $swapped $least]
}

# SLVT one cell over the share
# Expect: vt_mix: FAIL slice: SLVT

# Count the cells as the check does
set counted 0
set slvt 0
set others {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  incr counted
  if {[string match *_SL [$master getName]]} {
    incr slvt
  } else {
    lappend others $inst
  }
}

# Swap RVT and LVT cells to their SLVT twins
# The database is changed in memory only and never written.
set target [expr {int(0.25 * $counted) + 1}]
foreach inst $others {
  if {$slvt >= $target} {
    break
  }
  set twin [[ord::get_db] findMaster [regsub {_(R|L)$} [[$inst getMaster] getName] _SL]]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr slvt
  }
}
puts "slice-slvt-swap: $slvt SLVT of $counted cells after the swap"

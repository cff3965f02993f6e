# Spine flops swapped to SLVT
# Expect: vt_mix: FAIL spine: SLVT

# Swap every scan flop and clock gate of the spine to SLVT
# The database is changed in memory only and never written.
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(SDFH|ICG|BUF)} $name] && [regexp {_(R|L)$} $name]} {
    set twin [[ord::get_db] findMaster [regsub {_(R|L)$} $name _SL]]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
      incr swapped
    }
  }
}
puts "spine-slvt-swap: $swapped cells swapped to SLVT"

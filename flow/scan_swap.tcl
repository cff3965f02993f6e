# Scan flop swap

# Find the scan enable net
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# Swap every flop for its scan twin
# Each DFFHQNxN has an SDFHxN of the same Vt with the same QN. swapMaster
# needs equal pin lists, so each flop is rebuilt under its own name on the
# twin and its nets are carried over. The scan inputs stay open until the
# chains are stitched by location after global placement.
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive vt]} {
    continue
  }
  set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    error "scan_swap: no scan twin for [$inst getName] ($name)"
  }
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set inst_name [$inst getName]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $inst_name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}

# Check that no flop without a twin is left
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![regexp {^(SDFH|ICG)} [$master getName]]} {
    error "scan_swap: [$inst getName] ([$master getName]) has no scan twin"
  }
}
puts "scan_swap: $swapped flops swapped"

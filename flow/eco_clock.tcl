# Clock leaf split

# Copy the leaf buffer for its far registers
# A leaf whose registers lie in two groups apart can be routed around
# congestion near the slice's edge, and then its far group sees more clock
# slew than the limit. That group gets a copy of the leaf buffer, driven
# from the same branch and placed at the group's centre, so that its
# insertion stays close to that of the leaf.
set block [ord::get_db_block]
set eco_clock_nets {}
set far_pins [dict create]
foreach pin [sta::all_registers -clock_pins] {
  if {[get_property $pin slew_max] > $::env(FLOW_ECO_CLOCK_SLEW)} {
    dict lappend far_pins [get_full_name [get_nets -of_objects $pin]] $pin
  }
}
set clones 0
dict for {net_name pins} $far_pins {
  set net [get_nets $net_name]
  set driver [get_pins -of_objects $net -filter "direction==output"]
  set loads [get_pins -of_objects $net -filter "direction==input"]
  if {[llength $driver] != 1 || [llength $pins] >= [llength $loads]} {
    puts "eco: clock net $net_name left as it is, [llength $pins] of [llength $loads] loads over the slew limit"
    continue
  }
  set leaf [get_cells -of_objects $driver]
  set input [get_pins -of_objects $leaf -filter "direction==input"]
  set branch [get_nets -of_objects $input]

  # Place the copy at the far registers' centre
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set name eco_clock_split_$clones
  set copy [odb::dbInst_create $block [[sta::sta_to_db_inst $leaf] getMaster] $name]
  set copy_net [odb::dbNet_create $block ${name}_net]
  $copy_net setSigType CLOCK
  [$copy findITerm [get_property $input lib_pin_name]] connect [sta::sta_to_db_net $branch]
  [$copy findITerm [get_property $driver lib_pin_name]] connect $copy_net
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    $iterm disconnect
    $iterm connect $copy_net
  }
  if {[$copy_net getITermCount] != [llength $pins] + 1} {
    error "eco: $name drives [expr {[$copy_net getITermCount] - 1}] of its [llength $pins] registers"
  }
  $copy setLocation [expr {int($sum_x / [llength $pins])}] [expr {int($sum_y / [llength $pins])}]
  $copy setPlacementStatus PLACED
  lappend eco_clock_nets [sta::sta_to_db_net $net]
  puts "eco: [llength $pins] of [llength $loads] loads of $net_name moved to $name, a copy of [get_full_name $leaf]"
  incr clones
}
puts "eco: $clones clock leaves split"

# Copy a clock buffer for its late loads
# On eco-3 the slice's registers spread from 488.7 to 564.2 ps at the slow
# corner (source latency included), against the 60 ps share of the skew
# budget. The bulk lies within 493 to 532 ps; the late tail sits under a
# few leaf buffers whose inputs see 54 to 96 ps of slew, because the split
# buffer that drives them reaches them over wires detoured around the
# splitter's congestion. A leaf buffer's input is a late load when its
# slew at the slow corner exceeds FLOW_ECO_CLOCK_INPUT_SLEW and a register
# below it arrives more than FLOW_ECO_CLOCK_SPREAD after the earliest
# register. The late loads of one net get a copy of its driver, driven
# from the same branch and placed at their centre, as above. Early loads
# are left alone, because a faster input would widen the spread.
proc eco_clock_mid_arrival {pin} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ slow \S+ \S+ \^ \(clock prop\)} [$path tag]]} {
        set time [sta::time_sta_ui [$path arrival]]
        if {[dict exists $found $side]} {
          set time [tcl::mathfunc::$side $time [dict get $found $side]]
        }
        dict set found $side $time
      }
    }
    $paths finish
  }
  if {![dict exists $found min] || ![dict exists $found max]} {
    return ""
  }
  return [expr {([dict get $found min] + [dict get $found max]) / 2}]
}

proc eco_clock_sta_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# The latest register arrival below a clock cell, or the pin's own arrival
# for a register or register file clock pin
proc eco_clock_latest {iterm} {
  global eco_clock_latest_memo
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {![regexp {^(BUF|INV|ICG)} $master]} {
    set time [eco_clock_mid_arrival [eco_clock_sta_pin $iterm]]
    return [expr {$time eq "" ? -1e9 : $time}]
  }
  set name [$inst getName]
  if {[dict exists $eco_clock_latest_memo $name]} {
    return [dict get $eco_clock_latest_memo $name]
  }
  set latest -1e9
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    foreach load [[$output getNet] getITerms] {
      if {[$load isInputSignal]} {
        set latest [expr {max($latest, [eco_clock_latest $load])}]
      }
    }
  }
  dict set eco_clock_latest_memo $name $latest
  return $latest
}

sta::find_timing
set earliest 1e9
set register_count 0
foreach pin [sta::all_registers -clock_pins] {
  set time [eco_clock_mid_arrival $pin]
  if {$time ne ""} {
    set earliest [expr {min($earliest, $time)}]
    incr register_count
  }
}
if {$register_count == 0} {
  error "eco: no register clock pin has a slow-corner arrival"
}
set late_limit [expr {$earliest + $::env(FLOW_ECO_CLOCK_SPREAD)}]
puts [format "eco: earliest register clock arrival %.1f ps of %d, late loads beyond %.1f ps" $earliest $register_count $late_limit]

# Collect the clock cells from the registers upward
set eco_clock_latest_memo [dict create]
set clock_cells [dict create]
set todo {}
foreach pin [sta::all_registers -clock_pins] {
  lappend todo [sta::sta_to_db_pin $pin]
}
while {[llength $todo]} {
  set iterm [lindex $todo end]
  set todo [lrange $todo 0 end-1]
  set net [$iterm getNet]
  if {$net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} continue
  set inst [$driver getInst]
  if {[dict exists $clock_cells [$inst getName]]} continue
  dict set clock_cells [$inst getName] $inst
  foreach input [$inst getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getMTerm] getName] in {A CLK}} {
      lappend todo $input
    }
  }
}

# Find the late loads of each clock net
# Only leaf buffers, whose loads are all registers or register files, are
# moved, so that a copy never feeds another copy.
proc eco_clock_is_leaf {inst} {
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    foreach load [[$output getNet] getITerms] {
      if {[$load isInputSignal] && [regexp {^(BUF|INV|ICG)} [[[$load getInst] getMaster] getName]]} {
        return 0
      }
    }
  }
  return 1
}
set late_loads [dict create]
dict for {name inst} $clock_cells {
  if {![regexp {^BUF} [[$inst getMaster] getName]] || ![eco_clock_is_leaf $inst]} continue
  set input [$inst findITerm A]
  set pin [eco_clock_sta_pin $input]
  if {[get_property $pin slew_max] <= $::env(FLOW_ECO_CLOCK_INPUT_SLEW)} continue
  if {[eco_clock_latest $input] <= $late_limit} continue
  dict lappend late_loads [[$input getNet] getName] $input
}
set copies 0
dict for {net_name inputs} $late_loads {
  set net [$block findNet $net_name]
  set driver [$net getFirstOutput]
  set load_count [expr {[$net getITermCount] - 1}]
  if {$driver eq "NULL" || [llength $inputs] >= $load_count || \
      ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    puts "eco: clock net $net_name left as it is, [llength $inputs] late of $load_count loads"
    continue
  }
  set source [[$driver getInst] findITerm A]
  set branch [$source getNet]
  set sum_x 0
  set sum_y 0
  foreach input $inputs {
    lassign [$input getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set name eco_clock_late_$copies
  set copy [odb::dbInst_create $block [[$driver getInst] getMaster] $name]
  set copy_net [odb::dbNet_create $block ${name}_net]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect $branch
  [$copy findITerm Y] connect $copy_net
  foreach input $inputs {
    $input disconnect
    $input connect $copy_net
  }
  if {[$copy_net getITermCount] != [llength $inputs] + 1} {
    error "eco: $name drives [expr {[$copy_net getITermCount] - 1}] of its [llength $inputs] late loads"
  }
  $copy setLocation [expr {int($sum_x / [llength $inputs])}] [expr {int($sum_y / [llength $inputs])}]
  $copy setPlacementStatus PLACED
  lappend eco_clock_nets $net
  puts "eco: [llength $inputs] late of $load_count loads of $net_name moved to $name, a copy of [[$driver getInst] getName]: [join [lmap input $inputs {[$input getInst] getName}] {, }]"
  incr copies
}
puts "eco: $copies clock buffers copied for late loads"

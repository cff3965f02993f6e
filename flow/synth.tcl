# Synthesis

yosys -import

set design $::env(FLOW_DESIGN)
set build $::env(FLOW_BUILD)
file mkdir $build/reports

# Read cells and macros as black boxes
foreach lib [concat $::env(FLOW_LIBS_SLOW) $::env(FLOW_MACRO_LIBS)] {
  read_liberty -lib -overwrite $lib
}

# Read the RTL
set params {}
foreach param $::env(FLOW_PARAMS) {
  lappend params -G $param
}
puts "synth: $design [expr {[llength $params] ? $::env(FLOW_PARAMS) : {with its default parameters}}]"
read_slang --top $design --keep-hierarchy --ignore-assertions {*}$params {*}$::env(FLOW_RTL)
hierarchy -check -top $design

# Keep the units as modules
# The frontend makes one module per instance, named after the module and
# the instance path. Each kept one is renamed to its module name and an
# index.
tee -q -o $build/modules.txt select -list-mod =*
set file [open $build/modules.txt]
set modules [split [string trim [read $file]] "\n"]
close $file
foreach unit $::env(FLOW_KEEP) {
  set found [lsort [concat [lsearch -all -inline -exact $modules $unit] \
                      [lsearch -all -inline -glob $modules "${unit}\$*"]]]
  if {![llength $found]} {
    error "synth: no module $unit to keep"
  }
  set index 0
  foreach module $found {
    set name [expr {[llength $found] > 1 ? "${unit}_$index" : $unit}]
    if {$module ne $name} {
      yosys rename $module $name
      chtype -map $module $name
    }
    setattr -mod -set keep_hierarchy 1 $name
    incr index
  }
  puts "synth: kept [llength $found] of $unit"
}

# Keep the registers' own names on their flops
# Arrays that the frontend reads as memories are mapped to registers word
# by word before synthesis can widen them, so that each flop takes the name
# of its register and word. Without this and the splitnets below, sign-off's
# rtl check could not pair 1,543 of the slice's registers with the RTL's
# (run record: Slice netlist against the RTL).
yosys memory_collect
yosys memory_map

# Elaborate and flatten the rest
synth -top $design -flatten -noabc
opt -purge

# Name the flops after their registers
yosys splitnets
yosys rename -wire {t:$_*DFF*}

# Map flops to the first Vt
# The adder map is left out, so that ABC maps the carry chains for delay.
set dont_use {}
foreach pattern $::env(FLOW_SYNTH_DONT_USE) {
  lappend dont_use -dont_use $pattern
}
set first_vt [lindex $::env(FLOW_VT) 0]
set seq_lib [lsearch -inline -glob $::env(FLOW_LIBS_SLOW) "*_SEQ_${first_vt}_*"]
dfflibmap -liberty $seq_lib {*}$dont_use
opt

# Map logic over every Vt
setundef -zero
set liberty {}
foreach lib $::env(FLOW_LIBS_SLOW) {
  lappend liberty -liberty $lib
}
set constraints $build/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_[string map {VT {}} $first_vt]"
puts $file "set_load 3.9"
close $file
abc -script flow/abc_speed.script -D $::env(FLOW_PERIOD) -constr $constraints {*}$liberty {*}$dont_use
splitnets
opt_clean -purge

# Tie constants and buffer feedthroughs
set tag [string map {VT {}} $first_vt]
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$tag H -locell TIELOx1_ASAP7_75t_$tag L
insbuf -buf BUFx2_ASAP7_75t_$tag A Y
opt_clean -purge

# Check and report
set all_liberty $liberty
foreach lib $::env(FLOW_MACRO_LIBS) {
  lappend all_liberty -liberty $lib
}
tee -q -o $build/reports/synth_check.txt check -mapped
tee -q -o $build/reports/synth_stat.txt stat -top $design {*}$all_liberty

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
puts "synth: wrote $build/1_synth.v"

# Summarize cells by Vt
set file [open $build/reports/synth_stat.txt]
set text [read $file]
close $file
set text [string range $text [string first "=== design hierarchy ===" $text] end]
array set count {L 0 R 0 SL 0 flops 0 macros 0}
array set area {cells 0.0 macros 0.0}
foreach line [split $text "\n"] {
  if {[regexp {^\s+(\d+)\s+(\S+)\s+(\S+)_ASAP7_75t_(L|R|SL)$} $line -> number cell_area cell vt]} {
    incr count($vt) $number
    set area(cells) [expr {$area(cells) + $cell_area}]
    if {[string match {DFF*} $cell]} {
      incr count(flops) $number
    }
  } elseif {[regexp {^\s+(\d+)\s+(\S+)\s+fakeregfile_\S+$} $line -> number macro_area]} {
    incr count(macros) $number
    set area(macros) [expr {$area(macros) + $macro_area}]
  }
}
set cells [expr {$count(L) + $count(R) + $count(SL)}]
set file [open $build/reports/synth_summary.txt w]
puts $file [format "%-14s %s" design "$design $::env(FLOW_PARAMS)"]
puts $file [format "%-14s %d" cells $cells]
puts $file [format "%-14s %.1f um2" cell_area $area(cells)]
puts $file [format "%-14s %d" flops $count(flops)]
puts $file [format "%-14s %d (%.1f um2)" macros $count(macros) $area(macros)]
foreach vt {L R SL} name {LVT RVT SLVT} {
  puts $file [format "%-14s %d (%.1f%%)" $name $count($vt) [expr {100.0 * $count($vt) / max($cells, 1)}]]
}
close $file
puts "synth: [exec cat $build/reports/synth_summary.txt]"

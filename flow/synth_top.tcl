# Top synthesis

yosys -import

set top $::env(TOP_DESIGN)
set build $::env(TOP_BUILD)
set lib $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t
file mkdir $build/reports

# Read the slow cells as black boxes
set libs {}
foreach vt $::env(TOP_VT) {
  lappend libs ${lib}_AO_${vt}_SS_nldm_211120.lib.gz ${lib}_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    ${lib}_OA_${vt}_SS_nldm_211120.lib.gz ${lib}_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    ${lib}_SEQ_${vt}_SS_nldm_220123.lib
}
foreach file $libs {
  read_liberty -lib -overwrite $file
}

# Read the register files, which only the slice RTL names
foreach macro {fakeregfile_64x64 fakeregfile_128x64} {
  read_liberty -lib $::env(PLATFORM_DIR)/lib/NLDM/$macro.lib
}

# Read the RTL
# The slice enters as a black box with its RTL's ports, which its abstract
# views must match.
read_slang --top $top --blackboxed-module cte_slice --ignore-assertions {*}$::env(TOP_RTL)
hierarchy -check -top $top

# Drop the parameters from the slice instances
# The frontend leaves the slice's parameters on each black box, which the
# hardened slice, a fixed cell, does not have.
tee -q -o $build/slice_cells.il dump t:cte_slice
set file [open $build/slice_cells.il]
set names {}
foreach {match name} [regexp -all -inline {parameter \\(\S+)} [read $file]] {
  lappend names $name
}
close $file
foreach name [lsort -unique $names] {
  puts "synth_top: dropping parameter $name from the slices"
  setparam -unset $name t:cte_slice
}

# Keep the registers' own names on their flops
# Arrays that the frontend reads as memories are mapped to registers word
# by word before synthesis can widen them, so that each flop takes the name
# of its register and word. Without this and the splitnets below, sign-off's
# rtl check could not pair 1,543 of the slice's registers with the RTL's
# (run record: Slice netlist against the RTL).
yosys memory_collect
yosys memory_map

# Elaborate and flatten the spine into the top
synth -top $top -flatten -noabc
opt -purge

# Keep register names for equivalence
splitnets
yosys rename -wire t:*DFF*

# Map flops to the first Vt
set dont_use {}
foreach pattern $::env(TOP_SYNTH_DONT_USE) {
  lappend dont_use -dont_use $pattern
}
set first_vt [lindex $::env(TOP_VT) 0]
set tag [string map {VT {}} $first_vt]
dfflibmap -liberty ${lib}_SEQ_${first_vt}_SS_nldm_220123.lib {*}$dont_use
opt

# Map logic over every Vt
setundef -zero
set liberty {}
foreach file $libs {
  lappend liberty -liberty $file
}
set constraints $build/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_$tag"
puts $file "set_load 3.9"
close $file
abc -script flow/abc_speed.script -D $::env(TOP_PERIOD) -constr $constraints {*}$liberty {*}$dont_use
splitnets
opt_clean -purge

# Tie constants and buffer feedthroughs
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$tag H -locell TIELOx1_ASAP7_75t_$tag L
insbuf -buf BUFx2_ASAP7_75t_$tag A Y
opt_clean -purge

# Check and report
tee -o $build/reports/synth_check.txt check -mapped
tee -o $build/reports/synth_stat.txt stat -top $top {*}$liberty
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
puts "synth_top: wrote $build/1_synth.v"

# Count the spine's cells by Vt
set file [open $build/reports/synth_stat.txt]
set text [read $file]
close $file
array set count {L 0 R 0 SL 0 flops 0 slices 0}
foreach line [split $text "\n"] {
  if {[regexp {^\s+(\d+)\s+\S+\s+(\S+)_ASAP7_75t_(L|R|SL)$} $line -> number cell vt]} {
    incr count($vt) $number
    if {[string match {DFF*} $cell]} {
      incr count(flops) $number
    }
  } elseif {[regexp {^\s+(\d+)\s+\S+\s+cte_slice$} $line -> number]} {
    incr count(slices) $number
  }
}
set cells [expr {$count(L) + $count(R) + $count(SL)}]
set file [open $build/reports/synth_summary.txt w]
puts $file [format "%-14s %d" spine_cells $cells]
puts $file [format "%-14s %d" flops $count(flops)]
puts $file [format "%-14s %d" slices $count(slices)]
foreach vt {L R SL} name {LVT RVT SLVT} {
  puts $file [format "%-14s %d (%.1f%%)" $name $count($vt) [expr {100.0 * $count($vt) / max($cells, 1)}]]
}
close $file
puts "synth_top: [exec cat $build/reports/synth_summary.txt]"

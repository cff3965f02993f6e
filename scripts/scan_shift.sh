#!/usr/bin/env bash
# Scan shift simulation

set -uo pipefail

usage="usage: scripts/scan_shift.sh [--level slice|top|both] [--slice-db FILE] [--top-db FILE]
       [--slice-report FILE] [--top-report FILE] [--case FILE] [--build DIR] [--threads N]"
level=both
slice_db=build/cte_slice/6_final.odb
top_db=build/jarosite_cte/6_final.odb
slice_report=build/cte_slice/reports/scan_chains.txt
top_report=build/jarosite_cte/reports/scan_chains_top.txt
case_file=""
build=build/checks/scan_shift
threads=2
check_bits=512
while [ $# -gt 0 ]; do
  case $1 in
    --level) level=$2; shift 2 ;;
    --slice-db) slice_db=$2; shift 2 ;;
    --top-db) top_db=$2; shift 2 ;;
    --slice-report) slice_report=$2; shift 2 ;;
    --top-report) top_report=$2; shift 2 ;;
    --case) case_file=$2; shift 2 ;;
    --build) build=$2; shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    *) echo "$usage" >&2; exit 2 ;;
  esac
done
case $level in
  slice|top|both) ;;
  *) echo "$usage" >&2; exit 2 ;;
esac

cd "$(dirname "$0")/.."
start=$(date +%s)

fail() {
  echo "scan_shift: ERROR $*"
  exit 1
}

# Check the tools and inputs
for tool in openroad yosys verilator timeout sed awk cmp; do
  command -v $tool > /dev/null || fail "$tool not found"
done
echo "scan_shift: $(verilator --version)"
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
[ -d "$platform/lib/NLDM" ] || fail "no ASAP7 Liberty in $platform/lib/NLDM"
[ -f "$slice_db" ] || fail "$slice_db not found"
[ -f "$slice_report" ] || fail "stitch report $slice_report not found"
if [ $level != slice ]; then
  [ -f "$top_db" ] || fail "$top_db not found"
fi
for model in rtl/models/ICGx1_ASAP7_75t_R.sv rtl/models/fakeregfile_64x64.sv rtl/models/fakeregfile_128x64.sv tb/scan_shift_tb.sv; do
  [ -f $model ] || fail "$model not found"
done

# Apply a bad input by name
# A case is named LEVEL-WHAT. A Tcl case edits the database in the trace
# session, before the chains are traced. A sed case edits the netlist or the
# stitch report of its level, as its Target line says.
case_level=""
case_target=""
if [ -n "$case_file" ]; then
  [ -f "$case_file" ] || fail "$case_file not found"
  case_level=$(basename "$case_file" | cut -d- -f1)
  case_target=$(sed -n 's/^# Target: //p' "$case_file")
  [ "${case_file##*.}" = tcl ] && case_target=database
  case "$case_level:$case_target" in
    slice:netlist|slice:report|slice:database|top:netlist|top:report|top:database) ;;
    *) fail "$case_file needs a slice- or top- name, and a Target line of netlist or report unless it is Tcl" ;;
  esac
  build=$build/cases/$(basename "${case_file%.*}")
  echo "scan_shift: case $case_file edits the $case_level $case_target"
fi

# Start from an empty build folder
case $build in
  build/*) ;;
  *) fail "the build folder must be under build/, not $build" ;;
esac
rm -rf "$build"
mkdir -p "$build/logs"

# Write the cell models
# Yosys writes a model of every cell of the kit's Liberty that has a
# function. The clock gate has a state table instead and comes from rtl/models.
echo "scan_shift: writing the cell models from the kit's Liberty"
liberty_files=""
for vt in RVT LVT SLVT; do
  for group in AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz \
               OA_${vt}_TT_nldm_211120.lib.gz SIMPLE_${vt}_TT_nldm_211120.lib.gz SEQ_${vt}_TT_nldm_220123.lib; do
    file=$platform/lib/NLDM/asap7sc7p5t_$group
    [ -f "$file" ] || fail "$file not found"
    liberty_files="$liberty_files $file"
  done
done
for file in $liberty_files; do
  echo "read_liberty -ignore_miss_func $file"
done > "$build/cells.ys"
echo "write_verilog -noattr $build/asap7_cells.v" >> "$build/cells.ys"
yosys -q -l "$build/logs/cells.log" "$build/cells.ys" > /dev/null 2>&1 || fail "yosys failed, see $build/logs/cells.log"
echo "scan_shift: $(grep -c '^module' "$build/asap7_cells.v") cell models"

# Write the chain trace
cat > "$build/scan_trace.tcl" <<'EOF'
# Scan chain trace

set level $::env(TRACE_LEVEL)
set chains $::env(TRACE_CHAINS)
read_db $::env(TRACE_DB)
set block [ord::get_db_block]
if {$::env(TRACE_CASE) ne ""} {
  puts "scan_trace: applying $::env(TRACE_CASE)"
  source $::env(TRACE_CASE)
}

# Read the slice chains for the top
set slice_chains {}
if {$level eq "top"} {
  set handle [open $::env(TRACE_SLICE_TABLE)]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^chain (\d+) (\d+) ([01]) \d+ stitched$} $line -> chain length parity]} {
      dict set slice_chains $chain [list $length $parity]
    }
  }
  close $handle
}

# Find the scan loads behind a net
# The search goes through buffers and inverters only, so the functional
# loads of a flop output are passed over. Each load comes with the number
# of inversions on its way, modulo 2.
proc scan_loads {start} {
  set loads {}
  set queue [list [list $start 0]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net parity
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend loads [list port $bterm $parity]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master]} {
        if {$pin eq "SI"} {
          lappend loads [list flop $iterm $parity]
        }
      } elseif {[$inst isBlock]} {
        if {[string match scan_in* $pin]} {
          lappend loads [list block $iterm $parity]
        }
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue [list $output [expr {$parity ^ [string match *INV* $master]}]]
        }
      }
    }
  }
  return $loads
}

proc describe {load} {
  lassign $load type object
  if {$type eq "port"} {
    return [$object getName]
  }
  return "[[$object getInst] getName]/[[$object getMTerm] getName]"
}

# Walk every chain from its scan input
set table [open $::env(TRACE_TABLE) w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set length 0
  set parity 0
  set own 0
  set before ""
  set status ""
  set path {}
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  if {$net eq "NULL"} {
    set status "not stitched, scan_in\[$chain\] has no net"
  }
  while {$status eq ""} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set where [expr {$length == 0 ? "scan_in\[$chain\]" : "net [$net getName] after $length flops"}]
      if {[llength $loads] == 0} {
        set status [expr {$length == 0 ? "not stitched, $where reaches no scan input" : "broken, $where reaches no scan input"}]
      } else {
        set status "broken, $where forks to [join [lmap load $loads {describe $load}] {, }]"
      }
      break
    }
    lassign [lindex $loads 0] type object inversions
    set parity [expr {$parity ^ $inversions}]
    switch $type {
      port {
        # Require one top stage on each side of a slice
        if {[$object getName] ne "scan_out\[$chain\]"} {
          set status "broken, ends at [$object getName] after $length flops"
        } elseif {$before ne "" && ($before != 1 || $own != 2)} {
          set status "broken, $before flops before [lindex $path 0] and [expr {$own - $before}] after it, not one each"
        } else {
          set status stitched
        }
      }
      flop {
        # Count the stage and its inversion, since SDFH has only QN
        incr length
        incr own
        set parity [expr {$parity ^ 1}]
        if {$length > 100000} {
          set status "broken, loops"
          break
        }
        set net [[[$object getInst] findITerm QN] getNet]
        if {$net eq "NULL"} {
          set status "broken, [describe [lindex $loads 0]] drives no net"
        }
      }
      block {
        set inst [$object getInst]
        regexp {^scan_in\[(\d+)\]$} [[$object getMTerm] getName] -> slice_chain
        if {![regexp {g_slice\\?\[(\d+)\\?\]} [$inst getName] -> slice]} {
          set status "broken, reaches block [$inst getName]"
          break
        }
        if {$chain != 4 * $slice + $slice_chain} {
          set status "broken, reaches slice $slice chain $slice_chain"
          break
        }
        if {![dict exists $slice_chains $slice_chain]} {
          set status "broken, slice chain $slice_chain is not stitched"
          break
        }
        lassign [dict get $slice_chains $slice_chain] slice_length slice_parity
        incr length $slice_length
        set before $own
        set parity [expr {$parity ^ $slice_parity}]
        lappend path "slice $slice chain $slice_chain"
        set net [[$inst findITerm "scan_out\[$slice_chain\]"] getNet]
        if {$net eq "NULL"} {
          set status "broken, [$inst getName]/scan_out\[$slice_chain\] drives no net"
        }
      }
    }
  }
  puts $table "chain $chain $length $parity $own $status"
  set through [expr {[llength $path] ? ", through [join $path {, }] with $own top stages" : ""}]
  puts "scan_trace: chain $chain: $length flops, [expr {$parity ? "inverting" : "not inverting"}], $status$through"
}
close $table

# Write the netlist for simulation
# Tap, filler and decap cells have no function and no model.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(TRACE_NETLIST)
EOF

# Trace a level and write its netlist
# $1 level, $2 database, $3 chain count
trace() {
  local name=$1 db=$2 chains=$3 trace_case=""
  [ "$case_level:$case_target" != $name:database ] || trace_case=$case_file
  echo "scan_shift: tracing the $name chains in $db"
  env TRACE_LEVEL=$name TRACE_CASE=$trace_case TRACE_CHAINS=$chains TRACE_DB=$db TRACE_TABLE=$build/${name}_trace.txt \
    TRACE_SLICE_TABLE=$build/slice_trace.txt TRACE_NETLIST=$build/${name}.v \
    timeout 600 openroad -exit -no_init -no_splash "$build/scan_trace.tcl" > "$build/logs/${name}_trace.log" 2>&1 ||
    fail "the $name trace failed, see $build/logs/${name}_trace.log"
  grep "^scan_trace:" "$build/logs/${name}_trace.log" | sed 's/^scan_trace: /scan_shift: trace: /'
  [ "$(wc -l < "$build/${name}_trace.txt")" -eq $chains ] || fail "the $name trace lists not $chains chains"
  [ -s "$build/${name}.v" ] || fail "no $name netlist written"
}

# Hold the traced lengths to a stitch report
# Every line of the report must read as a chain, its clock where the top
# names one, and the flop count of its own level. A top chain through a
# slice names the slice chain it goes around. Chains 32 to 37 are on clk
# and 38 and 39 on axi_clk, and every traced chain must be listed once.
compare_report() {
  local name=$1 report=$2 status=0 line chain clock flops traced listed=" "
  local pattern='^chain ([0-9]+): (([a-z_]+), )?scan_in\[([0-9]+)\] to scan_out\[([0-9]+)\], ([0-9]+) flops( around slice ([0-9]+) chain ([0-9]+))?$'
  while IFS= read -r line; do
    if [[ $line =~ $pattern ]] && [ ${BASH_REMATCH[1]} = ${BASH_REMATCH[4]} ] && [ ${BASH_REMATCH[1]} = ${BASH_REMATCH[5]} ]; then
      chain=${BASH_REMATCH[1]}
      clock=${BASH_REMATCH[3]}
      flops=${BASH_REMATCH[6]}
      traced=$(awk -v chain=$chain '$2 == chain && $6 == "stitched" {print $5}' "$build/${name}_trace.txt")
      if [[ $listed == *" $chain "* ]]; then
        echo "scan_shift: $name: FAIL chain $chain: listed twice in the stitch report"
        status=1
      fi
      listed="$listed$chain "
      if [ -n "$clock" ] && [ "$clock" != "$( [ $chain -ge 38 ] && echo axi_clk || echo clk)" ]; then
        echo "scan_shift: $name: FAIL chain $chain: the stitch report puts it on $clock"
        status=1
      fi
      if [ -n "${BASH_REMATCH[7]}" ] && [ $((4 * BASH_REMATCH[8] + BASH_REMATCH[9])) -ne $chain ]; then
        echo "scan_shift: $name: FAIL chain $chain: the stitch report puts it around slice ${BASH_REMATCH[8]} chain ${BASH_REMATCH[9]}"
        status=1
      fi
      if [ "$traced" != "$flops" ]; then
        echo "scan_shift: $name: FAIL chain $chain: the stitch report gives $flops flops, the trace ${traced:-no stitched chain}"
        status=1
      fi
    else
      echo "scan_shift: $name: FAIL unread line in the stitch report: $line"
      status=1
    fi
  done < "$report"
  for chain in $(awk '{print $2}' "$build/${name}_trace.txt"); do
    if [[ $listed != *" $chain "* ]]; then
      echo "scan_shift: $name: FAIL chain $chain: not in the stitch report"
      status=1
    fi
  done
  return $status
}

# Simulate a level
# $1 level, $2 chain count, then the netlists
simulate() {
  local name=$1 chains=$2
  shift 2
  local netlists="$*" table=$build/${name}_chains.txt log=$build/logs/${name}_simulate.log
  local top_level=$([ $name = top ] && echo 1 || echo 0)

  # List the stitched chains for the testbench
  awk '$6 == "stitched" {print $2, $3, $4}' "$build/${name}_trace.txt" > "$table"
  echo "scan_shift: $name: $(wc -l < "$table") of $chains chains stitched"
  [ -s "$table" ] || fail "no $name chain is stitched"

  # Find a model for every cell
  local missing
  missing=$(cat $netlists | awk '/^ [A-Za-z_][A-Za-z0-9_]* [^ ]+ +\(/ {print $1}' | sort -u | while read -r cell; do
    grep -q -E "^module $cell ?\(" "$build/asap7_cells.v" rtl/models/*.sv $netlists || echo $cell
  done)
  [ -z "$missing" ] || fail "no model for $(echo $missing)"

  # Build
  local build_start=$(date +%s)
  echo "scan_shift: $name: building with Verilator, log in $build/logs/${name}_build.log"
  # Build without Verilator's data-flow pass and with unoptimized C++. On the
  # top, the data-flow pass alone took 17 minutes, and neither saving slows
  # the few thousand cycles down noticeably.
  timeout 1800 verilator --binary --timing -j $threads --build-jobs $threads -Wno-fatal -Wno-lint -Wno-style -fno-dfg \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    --top-module scan_shift_tb -GTOP_LEVEL=$top_level $([ $name = top ] && echo -DSCAN_SHIFT_TOP) --Mdir "$build/${name}_obj" -o scan_shift_tb \
    tb/scan_shift_tb.sv rtl/models/*.sv "$build/asap7_cells.v" $netlists \
    > "$build/logs/${name}_build.log" 2>&1 || fail "the $name build failed, see $build/logs/${name}_build.log"
  echo "scan_shift: $name: built in $(( $(date +%s) - build_start )) s"

  # Run
  local run_start=$(date +%s)
  echo "scan_shift: $name: simulating, log in $log"
  timeout 1200 "$build/${name}_obj/scan_shift_tb" +chains=$table +check_bits=$check_bits > "$log" 2>&1
  local status=$?
  grep "^scan_shift:" "$log" | grep -v ": cycle " | sed "s/^scan_shift: /scan_shift: $name: /"
  [ $status -ne 124 ] || fail "the $name simulation timed out"
  echo "scan_shift: $name: simulated in $(( $(date +%s) - run_start )) s"
  local summary
  summary=$(grep -E "^scan_shift: [0-9]+ passed, [0-9]+ failed$" "$log" | tail -1)
  [ -n "$summary" ] || fail "no summary line in $log (exit $status)"
  [ $status -eq 0 ] && echo "$summary" | grep -q " 0 failed$" &&
    [ "$(echo "$summary" | cut -d' ' -f2)" -eq "$(wc -l < "$table")" ]
}

# Unstitched chains fail, but the others are still simulated
unstitched() {
  local name=$1
  awk -v name=$name '$6 != "stitched" {$1 = ""; $3 = ""; $4 = ""; $5 = ""; print}' "$build/${name}_trace.txt" |
    sed "s/^ *\([0-9]*\) *\(.*\)$/scan_shift: $name: FAIL chain \1: \2/"
  ! awk '$6 != "stitched" {found = 1} END {exit !found}' "$build/${name}_trace.txt"
}

# Apply a sed case to its file
# sed succeeds on a script that matches nothing, so an unchanged file stops
# the run before it can pass as a case that was caught.
apply_case() {
  local file=$1
  cp "$file" "$file.before"
  sed -i -f "$case_file" "$file" || fail "$case_file does not apply"
  ! cmp -s "$file" "$file.before" || fail "$case_file changes nothing in $file"
  rm -f "$file.before"
}

failures=0

# Slice chains
cp "$slice_report" "$build/slice_report.txt"
trace slice "$slice_db" 4
if [ "$case_level:$case_target" = slice:netlist ]; then
  apply_case "$build/slice.v"
fi
if [ "$case_level:$case_target" = slice:report ]; then
  apply_case "$build/slice_report.txt"
fi
echo "scan_shift: slice: comparing with the stitch report $slice_report"
compare_report slice "$build/slice_report.txt" || failures=$((failures + 1))
unstitched slice || failures=$((failures + 1))
simulation=yes
if [ -n "$case_target" ] && [ "$case_target" != netlist ]; then
  echo "scan_shift: the case edits the $case_target only, so nothing is simulated"
  simulation=no
fi
if [ $simulation = yes ] && [ $level != top ]; then
  simulate slice 4 "$build/slice.v" || failures=$((failures + 1))
fi

# Top chains through the spine and the slices
# The slice netlist is linked under the top. The spine's stitch report is
# read when the top flow has written one.
if [ $level != slice ]; then
  trace top "$top_db" 40
  if [ "$case_level:$case_target" = top:netlist ]; then
    apply_case "$build/top.v"
  fi
  if [ -f "$top_report" ]; then
    cp "$top_report" "$build/top_report.txt"
    [ "$case_level:$case_target" != top:report ] || apply_case "$build/top_report.txt"
    echo "scan_shift: top: comparing with the stitch report $top_report"
    compare_report top "$build/top_report.txt" || failures=$((failures + 1))
  else
    echo "scan_shift: top: no stitch report at $top_report, lengths from the trace alone"
  fi
  unstitched top || failures=$((failures + 1))
  [ $simulation = no ] || simulate top 40 "$build/top.v" "$build/slice.v" || failures=$((failures + 1))
fi

echo "scan_shift: done in $(( $(date +%s) - start )) s"
if [ $failures -ne 0 ]; then
  echo "scan_shift: FAILED"
  exit 1
fi
echo "scan_shift: PASSED"

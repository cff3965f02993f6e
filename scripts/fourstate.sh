#!/usr/bin/env bash
# Four-state reset simulation

set -uo pipefail

usage="usage: scripts/fourstate.sh [--patch FILE] [--build DIR]"
patch_file=""
build=build/fourstate
while [ $# -gt 0 ]; do
  case $1 in
    --patch) patch_file=$2; shift 2 ;;
    --build) build=$2; shift 2 ;;
    *) echo "$usage" >&2; exit 2 ;;
  esac
done

cd "$(dirname "$0")/.."
start=$(date +%s)

fail() {
  echo "fourstate: ERROR $*"
  exit 1
}

# Check the tools
for tool in iverilog vvp python3 timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
version=$(iverilog -V 2>&1 | head -1)
echo "fourstate: $version"

# Require Icarus 13
# An older iverilog found first on PATH rejects the bench, so stop early.
major=$(echo "$version" | sed -n 's/^Icarus Verilog version \([0-9]*\)\..*/\1/p')
[ -n "$major" ] && [ "$major" -ge 13 ] || fail "Icarus Verilog 13 or later needed, found '$version'"

# Read the RTL list
rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") ||
  fail "cannot read the file list of design.json"
models=$(ls rtl/models/fakeregfile_*.sv) || fail "no memory models in rtl/models"
sources="$models $rtl"

# Apply a bad input to a copy of the RTL
if [ -n "$patch_file" ]; then
  [ -f "$patch_file" ] || fail "$patch_file not found"
  command -v patch > /dev/null || fail "patch not found"
  build=$build/cases/$(basename "${patch_file%.*}")
  rm -rf "$build/src"
  mkdir -p "$build/src"
  cp -r rtl "$build/src/"
  patch -s -p1 -d "$build/src" < "$patch_file" || fail "$patch_file does not apply"
  echo "fourstate: applied $patch_file to a copy in $build/src"
  sources=$(for file in $sources; do echo "$build/src/$file"; done)
fi

mkdir -p "$build/logs"
compile_log=$build/logs/compile.log
sim_log=$build/logs/simulate.log
rm -f "$build/fourstate.vvp" "$sim_log"

# Compile the bench and the whole block
# The RTL carries no timescale and inherits the bench's, so that warning is off.
echo "fourstate: compiling $(echo $sources | wc -w) RTL files, log in $compile_log"
iverilog -g2012 -Wall -Wno-timescale -o "$build/fourstate.vvp" -s jarosite_cte_fourstate_tb \
  tests/fourstate/jarosite_cte_fourstate_tb.sv tests/fourstate/icg_model.v $sources \
  > "$compile_log" 2>&1
status=$?

# Show what Icarus said
# Icarus notes every constant bit select inside always_comb as a "sorry" and
# widens the sensitivity to the whole vector, which changes no result.
widened=$(grep -c "sorry: constant selects in always_\* processes" "$compile_log")
echo "fourstate: $widened notes on widened always_comb sensitivity"
grep -v "sorry: constant selects in always_\* processes" "$compile_log" | sed 's/^/fourstate: iverilog: /'
[ $status -eq 0 ] && [ -f "$build/fourstate.vvp" ] || fail "iverilog exit $status, see $compile_log"

# Simulate
echo "fourstate: simulating, log in $sim_log"
timeout 120 vvp -n "$build/fourstate.vvp" 2>&1 | tee "$sim_log"
status=${PIPESTATUS[0]}
[ $status -ne 124 ] || fail "simulation timed out after 120 s"

# Judge the run
summary=$(grep -E "^fourstate: [0-9]+ passed, [0-9]+ failed$" "$sim_log" | tail -1)
[ -n "$summary" ] || fail "no summary line in $sim_log (vvp exit $status)"
echo "fourstate: done in $(( $(date +%s) - start )) s"
if [ $status -ne 0 ] || grep -q "^fourstate: FAIL" "$sim_log" || ! echo "$summary" | grep -q " 0 failed$"; then
  echo "fourstate: FAILED (vvp exit $status)"
  exit 1
fi
echo "fourstate: PASSED"

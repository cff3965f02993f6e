#!/usr/bin/env bash
# Slice configuration and share bench
# Builds tb/cte_slice_tb.sv on the slice's RTL in Verilator once for each
# bank count and runs it. The bench drives the slice's own ports, which the
# top's bench reaches only through the spine.

set -uo pipefail

usage="usage: scripts/slice_bench.sh [--patch FILE] [--build DIR] [--banks 'N ...'] [--threads N]"
patch_file=""
build=build/slice_bench
banks="2 4 8"
threads=2
while [ $# -gt 0 ]; do
  case $1 in
    --patch) patch_file=$2; shift 2 ;;
    --build) build=$2; shift 2 ;;
    --banks) banks=$2; shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    *) echo "$usage" >&2; exit 2 ;;
  esac
done

cd "$(dirname "$0")/.."
start=$(date +%s)

fail() {
  echo "slice_bench: ERROR $*"
  exit 1
}

# Check the tools
for tool in verilator python3 timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
echo "slice_bench: $(verilator --version)"

# Read the slice's RTL list
rtl=$(python3 -c "import json; print(' '.join(json.load(open('designs/cte_slice.json'))['files']))") ||
  fail "cannot read the file list of designs/cte_slice.json"
[ -n "$rtl" ] || fail "designs/cte_slice.json lists no files"
models=$(ls rtl/models/*.sv) || fail "no simulation models in rtl/models"
sources="$models $rtl"
for file in $sources tb/cte_slice_tb.sv; do
  [ -f "$file" ] || fail "$file not found"
done

# Apply a bad input to a copy of the RTL
if [ -n "$patch_file" ]; then
  [ -f "$patch_file" ] || fail "$patch_file not found"
  command -v patch > /dev/null || fail "patch not found"
  build=$build/cases/$(basename "${patch_file%.*}")
  rm -rf "$build/src"
  mkdir -p "$build/src"
  cp -r rtl "$build/src/"
  patch -s -p1 -d "$build/src" < "$patch_file" || fail "$patch_file does not apply"
  echo "slice_bench: applied $patch_file to a copy in $build/src"
  sources=$(for file in $sources; do echo "$build/src/$file"; done)
fi

mkdir -p "$build/logs"
failed=0
count=0
for n in $banks; do
  count=$((count + 1))
  obj=$build/banks$n/obj
  build_log=$build/logs/build_banks$n.log
  run_log=$build/logs/run_banks$n.log
  rm -rf "$obj" "$run_log"
  mkdir -p "$obj"

  # Build
  # The RTL carries no timescale and takes the bench's; lint and style
  # warnings are Verilator's, not the bench's, and stop nothing.
  echo "slice_bench: NUM_BANKS $n: building, log in $build_log"
  timeout 900 verilator --binary --timing -j "$threads" --build-jobs "$threads" -Wno-fatal -Wno-lint -Wno-style \
    -GNUM_BANKS="$n" --top-module cte_slice_tb --Mdir "$obj" -o bench \
    $sources tb/cte_slice_tb.sv > "$build_log" 2>&1
  status=$?
  if [ $status -ne 0 ] || [ ! -x "$obj/bench" ]; then
    grep -m 5 "%Error" "$build_log" | sed 's/^/slice_bench: verilator: /'
    echo "slice_bench: FAIL NUM_BANKS $n: the build failed (exit $status), see $build_log"
    failed=$((failed + 1))
    continue
  fi

  # Run
  timeout 300 "$obj/bench" +verilator+seed+1 > "$run_log" 2>&1
  status=$?
  grep "^cte_slice_tb: " "$run_log" | sed "s/^cte_slice_tb: /slice_bench: NUM_BANKS $n: /"
  last=$(grep "^cte_slice_tb: " "$run_log" | tail -1)
  if [ $status -eq 124 ]; then
    echo "slice_bench: FAIL NUM_BANKS $n: the run timed out after 300 s, see $run_log"
    failed=$((failed + 1))
  elif [ $status -ne 0 ] || [ "$last" != "cte_slice_tb: PASS" ] || grep -q "^cte_slice_tb: FAIL" "$run_log"; then
    echo "slice_bench: FAIL NUM_BANKS $n: exit $status, last line '$last', see $run_log"
    failed=$((failed + 1))
  fi
done

echo "slice_bench: $((count - failed)) of $count bank counts passed, in $(( $(date +%s) - start )) s"
[ $count -gt 0 ] && [ $failed -eq 0 ] || { echo "slice_bench: FAILED"; exit 1; }
echo "slice_bench: PASSED"

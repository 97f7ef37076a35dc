#!/usr/bin/env bash
# The bench's random-start runs on a planted fault that every start from zeros misses
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${BENCH_FAULT_DIR:-$root/build/bench_faults}
fault=$root/tests/cases/bench_stalls_unreset.patch
kit=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
jobs=${BENCH_JOBS:-2}
expected="power-on, STALLS: register 0x18 reads"
start=$SECONDS

fail() {
  echo "bench-random-start-bad: FAIL: $*"
  exit 1
}

for tool in verilator python3 patch; do
  command -v $tool > /dev/null || fail "no $tool"
done
[ -f "$kit" ] || fail "no kit model $kit (FLOW_HOME '${FLOW_HOME:-}')"

# faulty copy of the sources
rm -rf "$work"
mkdir -p "$work/source"
cp -r "$root/design.json" "$root/rtl" "$root/tb" "$root/model" "$work/source/"
(cd "$work/source" && patch -s -p1 < "$fault") > "$work/patch.log" 2>&1 || fail "the patch does not apply, see $work/patch.log"

# bench build with the sign-off's Verilator options at -O0, and the clock gate on the kit's model
mapfile -t sources < <(python3 -c 'import json, sys
design = json.load(open(sys.argv[1]))
print("\n".join(design["files"] + design["bench"]["files"]))' "$work/source/design.json")
(cd "$work/source" && verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique --top-module mts_tb -o bench --Mdir "$work/obj" --build-jobs "$jobs" \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" "$root/checks/rtl_cells.v" "$kit" model/fakeram_256x128.v "${sources[@]}") \
  > "$work/build.log" 2>&1 || fail "the bench does not build, see $work/build.log"

# each random-start run must fail on the fault, and every run started from zeros must pass
mapfile -t runs < <(python3 -c 'import json, sys
design = json.load(open(sys.argv[1]))
print("\n".join(design["bench"]["plusargs"]))' "$work/source/design.json")
random_runs=0
zeros_failed=0
missed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  case "$run" in
    *+power_on=*)
      random_runs=$((random_runs + 1))
      (cd "$work/source" && timeout 300 "$work/obj/bench" $run +period_ns=1) > "$work/$name.log" 2>&1
      if grep -q '^BENCH PASS' "$work/$name.log"; then
        echo "bench-random-start-bad: $name: FAIL: the run passed on the fault, see $work/$name.log"
        missed=$((missed + 1))
      elif grep -q "$expected" "$work/$name.log"; then
        echo "bench-random-start-bad: $name: fails as it should: $(grep -m1 "$expected" "$work/$name.log")"
      else
        echo "bench-random-start-bad: $name: FAIL: the run failed, but not on '$expected', see $work/$name.log"
        missed=$((missed + 1))
      fi
      ;;
  esac
  zeros=$(echo "$run" | tr ' ' '\n' | grep -v -e '^+power_on=' -e '^+verilator+' | tr '\n' ' ')
  (cd "$work/source" && timeout 300 "$work/obj/bench" $zeros +period_ns=1) > "$work/$name.zeros.log" 2>&1
  if ! grep -q '^BENCH PASS' "$work/$name.zeros.log"; then
    echo "bench-random-start-bad: FAIL: the run from zeros ($zeros) fails on the fault too, see $work/$name.zeros.log"
    zeros_failed=$((zeros_failed + 1))
    missed=$((missed + 1))
  fi
done
[ $random_runs -gt 0 ] || fail "design.json has no random-start run"
[ $zeros_failed -eq 0 ] && echo "bench-random-start-bad: all ${#runs[@]} runs started from zeros pass on the fault"

[ $missed -eq 0 ] || fail "$missed runs did not behave as they should on the fault ($((SECONDS - start)) s)"
echo "bench-random-start-bad: PASS: $random_runs random-start runs fail on $(basename "$fault"), which every start from zeros misses ($((SECONDS - start)) s)"

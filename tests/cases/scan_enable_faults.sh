#!/usr/bin/env bash
# The scan_en timing check on its two planted faults, each of which it must fail for the stated reason:
# scan_enable_faults.sh DATABASE WORK
set -u

odb=$1
work=$2
cases=$(cd "$(dirname "$0")" && pwd)
checks=$(cd "$cases/../../checks" && pwd)
missed=0

expect() {
  local name=$1 status=$2 pattern=$3 log=$4
  if [ "$status" -eq 0 ]; then
    echo "own-checks-bad: $name: FAIL: the check passed on its fault, see $log"
    missed=$((missed + 1))
  elif grep -Eq "$pattern" "$log"; then
    echo "own-checks-bad: $name: fails as it should: $(grep -E "$pattern" "$log" | head -1)"
  else
    echo "own-checks-bad: $name: FAIL: the check failed, but not on '$pattern', see $log"
    missed=$((missed + 1))
  fi
}

name=scan_enable_held
rm -rf "$work/$name"
mkdir -p "$work/$name"
"$checks/scan_enable.sh" "$odb" "$work/$name/work" "$cases/scan_enable_held.sdc" > "$work/$name/check.log" 2>&1
expect $name $? "shift: FAIL: .* have no timed path from scan_en" "$work/$name/check.log"

name=scan_enable_end
rm -rf "$work/$name"
mkdir -p "$work/$name"
"$checks/scan_enable.sh" "$odb" "$work/$name/work" "" "$cases/scan_enable_end.sdc" > "$work/$name/check.log" 2>&1
expect $name $? "flow: FAIL: setup relationship .*\(cfg_clk\)" "$work/$name/check.log"

[ $missed -eq 0 ]

#!/usr/bin/env bash
# The scan_en timing check on its two planted faults, each of which it must fail for the stated reason:
# scan_enable_faults.sh DATABASE WORK
set -u

odb=$1
work=$2
cases=$(cd "$(dirname "$0")" && pwd)
checks=$(cd "$cases/../../checks" && pwd)
missed=0

source "$checks/expect.sh"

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

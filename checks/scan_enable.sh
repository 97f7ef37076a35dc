#!/usr/bin/env bash
# Timing of scan_en in the shift mode's constraints and in the flow's repair constraints, one session each:
# scan_enable.sh DATABASE WORK [SHIFT_SDC FLOW_SDC]
# The shift mode must time every test enable pin against one shift period, the flow against five core cycles.
set -u

odb=$1
work=$2
root=$(cd "$(dirname "$0")/.." && pwd)
shift_sdc=${3:-$root/constraints/shift.sdc}
flow_sdc=${4:-$root/constraints/flow.sdc}
export PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
mkdir -p "$work" || { echo "scan_enable: FAIL: cannot run: no folder $work"; exit 1; }
start=$SECONDS

read -r shift_ps core_ps < <(echo "source $root/constraints/periods.tcl; puts \"\$shift_period \$core_period\"" | tclsh)
if [ -z "${core_ps:-}" ]; then
  echo "scan_enable: FAIL: cannot run: no periods from $root/constraints/periods.tcl"
  exit 1
fi

CHECK_ODB=$odb CHECK_SDC=$shift_sdc CHECK_SETUP_PS=$shift_ps CHECK_NAME=shift \
  openroad -exit -no_init -threads 1 "$root/checks/scan_enable.tcl" > "$work/shift.log" 2>&1 &
CHECK_ODB=$odb CHECK_SDC=$flow_sdc CHECK_SETUP_PS=$((5 * core_ps)) CHECK_NAME=flow \
  openroad -exit -no_init -threads 1 "$root/checks/scan_enable.tcl" > "$work/flow.log" 2>&1 &
wait

failed=""
for name in shift flow; do
  grep "^scan_enable: $name: \(PASS\|FAIL\)" "$work/$name.log" || tail -5 "$work/$name.log"
  grep -q "^scan_enable: $name: PASS" "$work/$name.log" || failed="$failed $name"
done
seconds=$((SECONDS - start))
if [ -n "$failed" ]; then
  echo "scan_enable: FAIL:$failed ($seconds s, logs in $work)"
  exit 1
fi
echo "scan_enable: PASS: scan_en timed to every test enable pin, one shift period in the shift mode and five core cycles in the flow ($seconds s)"

#!/usr/bin/env bash
# Clock insertion delay at SS, FF and TT, one OpenROAD session a corner
set -u

odb=$1
sdc=$2
work=$3
export PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
mkdir -p "$work" || { echo "clock_latency: FAIL: cannot run: no folder $work"; exit 1; }
start=$SECONDS

for corner in SS FF TT; do
  CHECK_ODB=$odb CHECK_SDC=$sdc CHECK_WORK=$work CHECK_CORNER=$corner \
    openroad -exit -no_init -threads 1 "$(dirname "$0")/clock_latency.tcl" > "$work/$corner.log" 2>&1 &
done
wait

failed=""
for corner in SS FF TT; do
  grep "^clock_latency:" "$work/$corner.log"
  grep -q "^clock_latency: $corner: PASS" "$work/$corner.log" || failed="$failed $corner"
done

seconds=$((SECONDS - start))
if [ -n "$failed" ]; then
  echo "clock_latency: FAIL: not within 350 ps, or not judged, at$failed ($seconds s, logs in $work)"
  exit 1
fi
echo "clock_latency: PASS: both clocks reach every clock pin within 350 ps at SS, FF and TT ($seconds s)"

#!/usr/bin/env bash
# The views check on each bad copy of the views, which it must fail for the stated reason
set -u

views=$1
odb=$2
spef=$3
sdc=$4
good_work=$5
bad=$6
checks=$(dirname "$0")
root=$(cd "$checks/.." && pwd)
missed=0
start=$SECONDS
rm -rf "$bad"
mkdir -p "$bad"

if ! python3 -B "$root/tests/cases/views_faults.py" "$views" "$bad" > "$bad/faults.log" 2>&1; then
  cat "$bad/faults.log"
  echo "views-check-bad: FAIL: the bad views could not be made from $views"
  exit 1
fi
cat "$bad/faults.log"

for case in liberty_arc lef_pin missing_lib; do
  case $case in
    liberty_arc) pattern="SS: ingress_inputs setup: model .* at s_axis_tlast " ;;
    lef_pin) pattern="SS: pin m_axis_tvalid at .* not on the right edge" ;;
    missing_lib) pattern="FF: FAIL: cannot run: no file .*mts_FF.lib" ;;
  esac
  BLOCK_FIGURES=$good_work "$checks/views_check.sh" "$bad/$case" "$odb" "$spef" "$sdc" "$bad/$case/work" \
    > "$bad/$case/check.log" 2>&1
  status=$?
  if [ $status -eq 0 ]; then
    echo "views-check-bad: $case: FAIL: the check passed on its fault, see $bad/$case/check.log"
    missed=$((missed + 1))
  elif grep -Eq "$pattern" "$bad/$case/check.log"; then
    echo "views-check-bad: $case: fails as it should: $(grep -E "$pattern" "$bad/$case/check.log" | head -1)"
  else
    echo "views-check-bad: $case: FAIL: the check failed, but not on '$pattern', see $bad/$case/check.log"
    missed=$((missed + 1))
  fi
done

seconds=$((SECONDS - start))
if [ $missed -gt 0 ]; then
  echo "views-check-bad: FAIL: $missed cases did not fail as they should ($seconds s)"
  exit 1
fi
echo "views-check-bad: PASS: the views check fails on each bad copy of the views ($seconds s)"

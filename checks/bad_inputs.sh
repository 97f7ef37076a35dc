#!/usr/bin/env bash
# Each own check on its planted fault, which it must fail for the stated reason
set -u

cases=$CHECKS_ROOT/tests/cases
models=$CHECKS_ROOT/model/fakeram_256x128.v
missed=0
start=$SECONDS
mkdir -p "$BAD_DIR"

openroad_run() {
  openroad -exit -no_init -threads 1 "$@"
}

# Verdict on one case from the check's exit status and log
source "$CHECKS_DIR/expect.sh"

# Fault planted by a script of tests/cases in a copy of the base database
plant() {
  local name=$1 script=$2
  rm -rf "$BAD_DIR/$name"
  mkdir -p "$BAD_DIR/$name"
  if FAULT_BASE=$BAD_BASE FAULT_ODB=$BAD_DIR/$name/fault.odb openroad_run "$script" > "$BAD_DIR/$name/plant.log" 2>&1 \
    && [ -f "$BAD_DIR/$name/fault.odb" ]; then
    return 0
  fi
  echo "own-checks-bad: $name: FAIL: the fault could not be planted in $BAD_BASE, see $BAD_DIR/$name/plant.log"
  missed=$((missed + 1))
  return 1
}

echo "own-checks-bad: faults planted in $BAD_BASE"

# Scan shift: chain 7 one flip-flop short
name=scan_shift_skip
if plant $name "$cases/scan_shift_skip.tcl"; then
  CHECK_ODB=$BAD_DIR/$name/fault.odb CHECK_NETLIST=$BAD_DIR/$name/fault.v openroad_run "$CHECKS_DIR/write_netlist.tcl" \
    > "$BAD_DIR/$name/write_netlist.log" 2>&1
  python3 -B "$CHECKS_DIR/scan_shift.py" --netlist "$BAD_DIR/$name/fault.v" --chains "$CHAINS" --work "$BAD_DIR/$name/work" \
    --bench "$CHECKS_DIR/scan_shift_tb.v" --cells "$CHECKS_DIR/flop_cells.v" --macro-model "$models" \
    > "$BAD_DIR/$name/check.log" 2>&1
  expect $name $? "chain 7 .*: FAIL" "$BAD_DIR/$name/check.log"
fi

# Reset state: the read response register without its reset, in a patched copy of the RTL
name=reset_state_unreset
rm -rf "$BAD_DIR/$name"
mkdir -p "$BAD_DIR/$name/source"
cp -r "$CHECKS_ROOT/design.json" "$CHECKS_ROOT/rtl" "$BAD_DIR/$name/source/"
if (cd "$BAD_DIR/$name/source" && patch -s -p1 < "$cases/reset_state_unreset.patch") > "$BAD_DIR/$name/patch.log" 2>&1; then
  python3 -B "$CHECKS_DIR/reset_state.py" --design "$BAD_DIR/$name/source/design.json" --work "$BAD_DIR/$name/work" \
    --bench "$CHECKS_DIR/reset_state_tb.v" --rtl-cells "$CHECKS_DIR/rtl_cells.v" --flop-cells "$CHECKS_DIR/flop_cells.v" \
    --macro-model "$models" > "$BAD_DIR/$name/check.log" 2>&1
  expect $name $? "FAIL: a control output is unknown" "$BAD_DIR/$name/check.log"
else
  echo "own-checks-bad: $name: FAIL: the patch does not apply, see $BAD_DIR/$name/patch.log"
  missed=$((missed + 1))
fi

# Clock insertion: ideal clocks of the placed database are not judged
name=clock_latency_ideal
rm -rf "$BAD_DIR/$name"
mkdir -p "$BAD_DIR/$name"
"$CHECKS_DIR/clock_latency.sh" "$PLACED_ODB" "$SDC" "$BAD_DIR/$name/work" > "$BAD_DIR/$name/check.log" 2>&1
expect $name $? "cannot judge: no clock tree" "$BAD_DIR/$name/check.log"

# Clock insertion: delay cells ahead of the tree
name=clock_latency_slow_root
if plant $name "$cases/clock_latency_slow_root.tcl"; then
  "$CHECKS_DIR/clock_latency.sh" "$BAD_DIR/$name/fault.odb" "$SDC" "$BAD_DIR/$name/work" > "$BAD_DIR/$name/check.log" 2>&1
  status=$?
  if grep -q "cannot judge: no clock tree" "$BAD_DIR/$name/check.log"; then
    echo "own-checks-bad: $name: not judged, $BAD_BASE has no clock tree yet (clock_latency_ideal stands for it)"
  else
    expect $name $status "insertion delay over" "$BAD_DIR/$name/check.log"
  fi
fi

# SLVT share: a third of the LVT cells swapped to SLVT
name=slvt_share_swap
if plant $name "$cases/slvt_share_swap.tcl"; then
  CHECK_ODB=$BAD_DIR/$name/fault.odb openroad_run "$CHECKS_DIR/slvt_share.tcl" > "$BAD_DIR/$name/check.log" 2>&1
  expect $name $? "FAIL: .* over the specification's" "$BAD_DIR/$name/check.log"
fi

# Spares: a functional flip-flop's D on a spare flip-flop's output
name=spares_to_logic
if plant $name "$cases/spares_to_logic.tcl"; then
  CHECK_ODB=$BAD_DIR/$name/fault.odb openroad_run "$CHECKS_DIR/spares.tcl" > "$BAD_DIR/$name/check.log" 2>&1
  expect $name $? "FAIL: .*spare_g5_dff/QN drives" "$BAD_DIR/$name/check.log"
fi

# Scan enable: the shift mode with scan_en held high, and the flow's multicycle counted in capture periods
"$cases/scan_enable_faults.sh" "$BAD_BASE" "$BAD_DIR" || missed=$((missed + 1))

# Outline: a frozen outline that the die does not have
name=outline_grown
rm -rf "$BAD_DIR/$name"
mkdir -p "$BAD_DIR/$name"
CHECK_ODB=$BAD_BASE CHECK_SYNTH=$SYNTH CHECK_OUTLINE=$cases/outline_grown.txt CHECK_WORK=$BAD_DIR/$name/work \
  openroad_run "$CHECKS_DIR/outline.tcl" > "$BAD_DIR/$name/check.log" 2>&1
expect $name $? "differs from the frozen" "$BAD_DIR/$name/check.log"

# Outline: the die 20 um taller
name=outline_tall
if plant $name "$cases/outline_tall.tcl"; then
  CHECK_ODB=$BAD_DIR/$name/fault.odb CHECK_SYNTH=$SYNTH CHECK_OUTLINE=$CHECKS_DIR/outline.txt CHECK_WORK=$BAD_DIR/$name/work \
    openroad_run "$CHECKS_DIR/outline.tcl" > "$BAD_DIR/$name/check.log" 2>&1
  expect $name $? "times the width, not" "$BAD_DIR/$name/check.log"
fi

# Outline: the core shorter for the same cells
name=outline_core_short
if plant $name "$cases/outline_core_short.tcl"; then
  CHECK_ODB=$BAD_DIR/$name/fault.odb CHECK_SYNTH=$SYNTH CHECK_OUTLINE=$CHECKS_DIR/outline.txt CHECK_WORK=$BAD_DIR/$name/work \
    openroad_run "$CHECKS_DIR/outline.tcl" > "$BAD_DIR/$name/check.log" 2>&1
  expect $name $? "FAIL: starting utilization .* outside" "$BAD_DIR/$name/check.log"
fi

# Floorplan: one pin a track off its recorded place
name=floorplan_pin_track
if plant $name "$cases/floorplan_pin_track.tcl"; then
  CHECK_ODB=$BAD_DIR/$name/fault.odb CHECK_CHAINS=$CHAINS CHECK_ROOT=$CHECKS_ROOT CHECK_FLOORPLAN=$FLOORPLAN \
    CHECK_WORK=$BAD_DIR/$name/work openroad_run "$CHECKS_DIR/floorplan.tcl" > "$BAD_DIR/$name/check.log" 2>&1
  expect $name $? "FAIL ports: 1 port pins changed .*s_axis_tvalid" "$BAD_DIR/$name/check.log"
fi

# Floorplan: no database to read
name=floorplan_no_database
rm -rf "$BAD_DIR/$name"
mkdir -p "$BAD_DIR/$name"
CHECK_ODB=$BAD_DIR/$name/missing.odb CHECK_CHAINS=$CHAINS CHECK_ROOT=$CHECKS_ROOT CHECK_FLOORPLAN=$FLOORPLAN \
  openroad_run "$CHECKS_DIR/floorplan.tcl" > "$BAD_DIR/$name/check.log" 2>&1
expect $name $? "cannot run: no database" "$BAD_DIR/$name/check.log"

seconds=$((SECONDS - start))
if [ $missed -gt 0 ]; then
  echo "own-checks-bad: FAIL: $missed cases did not fail as they should ($seconds s)"
  exit 1
fi
echo "own-checks-bad: PASS: every own check fails on its planted fault ($seconds s)"

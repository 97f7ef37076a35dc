#!/usr/bin/env bash
# Hand-off views against the final block at SS and FF: one session on the block and one on the views a corner
set -u

views=$1
odb=$2
spef=$3
sdc=$4
work=$5
checks=$(dirname "$0")
root=$(cd "$checks/.." && pwd)
export PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
mkdir -p "$work" || { echo "views_check: FAIL: cannot run: no folder $work"; exit 1; }
start=$SECONDS

# The block's figures do not depend on the views, so they are kept in BLOCK_FIGURES (the work folder unless set) and
# taken again while they are newer than the database and this check.
figures_dir=${BLOCK_FIGURES:-$work}
mkdir -p "$figures_dir"
for corner in SS FF; do
  figures=$figures_dir/block_$corner.txt
  (
    if [ ! "$figures" -nt "$odb" ] || [ ! "$figures" -nt "$spef" ] || [ ! "$figures" -nt "$checks/views_check.tcl" ]; then
      rm -f "$figures"
      CHECK_SIDE=block CHECK_CORNER=$corner CHECK_FIGURES=$figures CHECK_ODB=$odb CHECK_SPEF=$spef CHECK_SDC=$sdc \
        openroad -exit -no_init -threads 1 "$checks/views_check.tcl" > "$figures_dir/block_$corner.log" 2>&1
    fi
    CHECK_SIDE=top CHECK_CORNER=$corner CHECK_FIGURES=$figures CHECK_VIEWS=$views CHECK_WORK=$work \
      CHECK_OUTLINE=$checks/outline.txt CHECK_PINS=$root/flow/pin_places.txt \
      openroad -exit -no_init -threads 1 "$checks/views_check.tcl" > "$work/top_$corner.log" 2>&1
  ) &
done
wait

failed=""
for corner in SS FF; do
  for log in "$figures_dir/block_$corner.log" "$work/top_$corner.log"; do
    if [ -f "$log" ]; then
      grep "^views_check:" "$log"
      if grep -Eq "^(\[ERROR|Error|views_check: .*FAIL)" "$log"; then
        failed="$failed $corner"
      fi
    else
      failed="$failed $corner"
    fi
  done
  grep -q "^views_check: $corner: PASS" "$work/top_$corner.log" 2>/dev/null || failed="$failed $corner"
done

seconds=$((SECONDS - start))
if [ -n "$failed" ]; then
  failed=$(echo $failed | tr ' ' '\n' | sort -u | xargs)
  echo "views_check: FAIL: the views differ from the block, or were not judged, at $failed ($seconds s, logs in $work)"
  exit 1
fi
echo "views_check: PASS: the views of $views match the block's port timing at SS and FF, its outline and pins ($seconds s)"

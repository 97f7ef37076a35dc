# Verdict on one planted-fault case from the check's exit status and log, for the scripts that source this file;
# each miss adds one to the caller's variable missed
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

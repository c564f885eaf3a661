#!/bin/sh
# Planted faults in the scene provider's read hold
root=$(cd "$(dirname "$0")/../../.." && pwd)
bad=$root/build/scene/bad
runner="python3 $root/tests/unit/scene/run_tests.py --case range_merger_meet --case fast_merger_meet"
status=0
mkdir -p "$bad/hold" "$bad/hold_unchecked"

expect_failure() {
  label=$1
  shift
  echo "== $label"
  if "$@" > "$bad/last.log" 2>&1; then
    echo "NOT CAUGHT $label"
    status=1
  else
    grep -m3 "FAIL\|Fatal" "$bad/last.log" | sed 's/^ */  /'
    echo "caught $label: $(tail -n 1 "$bad/last.log")"
  fi
}

# remove the hold
sed 's/assign issue_go = issue_active && !(merge_stage && issue_in_range);/assign issue_go = issue_active;/' \
  "$root/rtl/core/rsld_scene.sv" > "$bad/hold/rsld_scene.sv"
grep -q "assign issue_go = issue_active;" "$bad/hold/rsld_scene.sv" || { echo "hold fault not planted"; exit 1; }
expect_failure "provider read not held" \
  $runner --rtl "$bad/hold/rsld_scene.sv" --out "$bad/hold"
grep -h "Fatal" "$bad/hold/runs/"*/sim.log | sed 's/^/  /'

# Also drop the unit's own port check, so that only the testbench's count can catch it.
sed 's/\$fatal(1, "scene: store read and write of column %0d in one cycle", store_write_col);/;/' \
  "$bad/hold/rsld_scene.sv" > "$bad/hold_unchecked/rsld_scene.sv"
grep -q "store read and write of column" "$bad/hold_unchecked/rsld_scene.sv" && { echo "port check not removed"; exit 1; }
expect_failure "provider read not held, unit check removed" \
  $runner --rtl "$bad/hold_unchecked/rsld_scene.sv" --out "$bad/hold_unchecked"

exit $status

#!/bin/sh
# Show that the checks fail on bad input: corrupted dumps and planted RTL faults
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/output
bad=$build/bad
mkdir -p "$bad"
checker="python3 $root/tests/unit/output/check_output.py"
case_name=cut_range
status=0

expect_failure() {
  label=$1
  shift
  if "$@" > "$bad/last.log" 2>&1; then
    echo "NOT CAUGHT $label"
    status=1
  else
    reason=$(grep -m1 FAIL "$bad/last.log" | sed 's/^ *//')
    [ -n "$reason" ] || reason=$(tail -n 1 "$bad/last.log")
    echo "caught $label: $reason"
  fi
}

echo "== reference run of $case_name"
"$root/tests/unit/output/run_case.sh" $case_name 0 > "$bad/reference.log" 2>&1 \
  || { echo "reference run failed"; exit 1; }
json=$build/cases/$case_name.json
pk=$build/$case_name.pk
out=$build/$case_name.out

# corrupt the dumps
python3 - "$out" "$bad/word.out" <<'PY'
import sys
lines = open(sys.argv[1]).read().splitlines()
index = next(i for i, line in enumerate(lines) if line.split()[1].startswith("a2")) + 300
time, word, last = lines[index].split()
lines[index] = f"{time} {int(word, 16) ^ 0x10000:08x} {last}"
open(sys.argv[2], "w").write("\n".join(lines) + "\n")
PY
expect_failure "one depth word changed" $checker "$json" "$pk" "$bad/word.out"
head -n 30000 "$out" > "$bad/short.out"
expect_failure "output cut short" $checker "$json" "$pk" "$bad/short.out"
sed '5000d' "$pk" > "$bad/missing.pk"
expect_failure "one peak pixel missing" $checker "$json" "$bad/missing.pk" "$out"
expect_failure "missing dump file" $checker "$json" "$pk" "$bad/none.out"

# plant faults in copies of the RTL
mkdir -p "$bad/median" "$bad/status"
sed 's/median_s7      <= max2(final_low_s6/median_s7      <= min2(final_low_s6/' \
  "$root/rtl/core/rsld_post_filter.sv" > "$bad/median/rsld_post_filter.sv"
expect_failure "median takes the wrong order statistic" \
  env RTL_OVERRIDE="$bad/median" RUN_TAG=bad_median "$root/tests/unit/output/run_case.sh" $case_name 0
sed 's/status\[3\] = skid_kind == ITEM_ABORT;/status[3] = 1'"'"'b0;/' \
  "$root/rtl/core/rsld_output.sv" > "$bad/status/rsld_output.sv"
expect_failure "cut frame without status bit 3" \
  env RTL_OVERRIDE="$bad/status" RUN_TAG=bad_status "$root/tests/unit/output/run_case.sh" $case_name 0
mkdir -p "$bad/ir_lost"
sed 's/status\[5\] = frames_ir_lost\[frame_number\[1:0\]\] != .0;/status[5] = 1'"'"'b0;/' \
  "$root/rtl/core/rsld_output.sv" > "$bad/ir_lost/rsld_output.sv"
expect_failure "lost IR rows without status bit 5" \
  env RTL_OVERRIDE="$bad/ir_lost" RUN_TAG=bad_ir_lost "$root/tests/unit/output/run_case.sh" $case_name 0
mkdir -p "$bad/pad"
sed "s/if (x == 10'd642) begin/if (x == 10'd642 || (mode == MODE_PAD \&\& in_valid \&\& item_kind == ITEM_ABORT)) begin/" \
  "$root/rtl/core/rsld_post_filter.sv" > "$bad/pad/rsld_post_filter.sv"
grep -q "mode == MODE_PAD && in_valid" "$bad/pad/rsld_post_filter.sv" || { echo "pad fault not planted"; status=1; }
expect_failure "filter cuts its pad steps short for a waiting cut" \
  env RTL_OVERRIDE="$bad/pad" RUN_TAG=bad_pad "$root/tests/unit/output/run_case.sh" cut_sweep_range 0

exit $status

#!/bin/sh
# Run every output path case and print one line per case
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/output
mkdir -p "$build"
simulator=${1:-icarus}
status=0

for entry in reasons_range:0 region_fast:1 backlog_fast:1 overflow_fast:1 cut_range:0 reset_fast:1 \
             cut_sweep_range:0 cut_sweep_fast:1; do
  name=${entry%%:*}
  variant=${entry##*:}
  echo "== running $name (variant $variant, $simulator)"
  if "$root/tests/unit/output/run_case.sh" "$name" "$variant" "$simulator" > "$build/$name.log" 2>&1; then
    result=PASS
  else
    result=FAIL
    status=1
  fi
  echo "$result $name: $(tail -n 1 "$build/$name.log")"
done

exit $status

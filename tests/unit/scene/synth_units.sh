#!/bin/sh
# Out-of-context synthesis and timing of the scene path units
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/scene/synth
mkdir -p "$out"

lib="$root/rtl/common/rsld_pkg.sv $root/rtl/lib/rsld_sync_bit.sv $root/rtl/lib/rsld_pulse_sync.sv \
  $root/rtl/lib/rsld_bus_sync.sv $root/rtl/lib/rsld_async_fifo.sv"
capture="$lib $root/rtl/core/rsld_capture.sv"
scene="$root/rtl/common/rsld_pkg.sv $root/rtl/core/rsld_keep_reg.sv $root/rtl/core/rsld_fanout.sv $root/rtl/core/rsld_normalize.sv $root/rtl/core/rsld_scene.sv"

# PCLK logic is timed at 130 MHz for margin over the 96 MHz sensor clock
cat > "$out/clocks.py" <<'EOF'
for name, mhz in (("pclk", 130), ("core_clk", 120), ("usb_clk", 120), ("clk", 120)):
    if name in ctx.nets:
        ctx.addClock(name, mhz)
EOF

status=0
for variant in 0 1; do
  for unit in capture scene; do
    name=${unit}_$variant
    eval files=\$$unit
    echo "synth: rsld_$unit variant $variant"
    yosys -q -l "$out/$name.yosys.log" -p "read_slang --top rsld_$unit -G VARIANT=$variant $files; \
      synth_ecp5 -top rsld_$unit -json $out/$name.json; tee -o $out/$name.stat.txt stat" >/dev/null
    grep -E "LUT4|TRELLIS_FF|DP16KD|MULT18X18D|CCU2C|TRELLIS_DPR16X4" "$out/$name.stat.txt" | sed 's/^/  /'

    echo "pnr: rsld_$unit variant $variant"
    if ! nextpnr-ecp5 --out-of-context --85k --package CABGA756 --speed 8 --seed "${SEED:-1}" \
      --json "$out/$name.json" --pre-pack "$out/clocks.py" --report "$out/$name.report.json" \
      -l "$out/$name.nextpnr.log" >/dev/null 2>&1; then
      echo "pnr: rsld_$unit variant $variant did not meet timing or failed"
      status=1
    fi
    grep -E "Max frequency for clock|(TRELLIS_COMB|TRELLIS_FF|DP16KD|MULT18X18D):" \
      "$out/$name.nextpnr.log" | sed 's/^/  /'
  done
done

exit $status

# Generic netlist of the whole design

yosys -import

set root    $::env(RSLD_ROOT)
set out     $::env(RSLD_OUT)
set variant $::env(RSLD_VARIANT)

# read shell, core and top level with the device cells as blackboxes
set sources [concat \
  [list $root/rtl/common/rsld_pkg.sv] \
  [lsort [glob $root/rtl/lib/*.sv]] \
  [lsort [glob $root/rtl/shell/*.sv]] \
  [lsort [glob $root/rtl/core/*.sv]] \
  [list $root/rtl/top/rsld_top.sv]]
set cells [exec yosys-config --datdir]/lattice
read_verilog -lib $cells/cells_ff.vh $cells/cells_io.vh
read_slang -v $cells/cells_bb_ecp5.v -G VARIANT=$variant --top rsld_top {*}$sources
hierarchy -check -top rsld_top

# Keep the word-level cells and run no optimization that reads x as a free
# choice. proc is also a Tcl command, so the pass is called through yosys.
yosys proc
flatten
delete t:\$scopeinfo
opt_clean
memory_collect

# Register arrays with several write ports become flip-flops. Enables and
# synchronous resets become multiplexers, so an unknown enable gives an
# unknown flip-flop.
memory_map t:\$mem_v2 r:WR_PORTS>1 %i
dffunmap
opt_clean

tee -q -o $out/generic_stat.json stat -json
write_json $out/generic.json

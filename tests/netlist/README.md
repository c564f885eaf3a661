# Sign-off simulations

Three simulations run outside CI before a release. The netlist smoke test runs the linked netlist of each variant under the top-level testbench, the coverage run measures the lines of `rtl/` that the top-level suite executes, and the four-state run shows that no control output of the design is unknown after reset.

## Netlist smoke test

The runner of the top-level testbench takes a linked netlist in place of the RTL:

```
make synth
python3 tests/top/run_top.py --variant range --rows 16 --frames 1 --netlist build/synth/range/linked.json
python3 tests/top/run_top.py --variant fast --rows 16 --frames 1 --netlist build/synth/fast/linked.json
```

The runner writes the netlist out with `yosys write_verilog`, renames its top to `rsld_top_netlist` and wraps it in a generated `rsld_top`. The wrapper has the ports of the netlist and a `u_shell` scope with the shell nets that the testbench watches by name (`flash_cclk`, the domain resets). A net that synthesis removed is tied to X and named in the output, so only the tests that do not watch it can run. Everything goes to `build/top/netlist/` and `build/top/*_netlist/`, and the build is cached like the RTL build.

Every cell type of the netlist must have a model, or the run stops and names the types without one. The models come from three places:

| Cells | Model |
|---|---|
| LUT4, CCU2C, TRELLIS_FF, TRELLIS_IO, TRELLIS_DPR16X4 | `cells_sim_ecp5.v` of the installed yosys, without its blackboxes |
| EHXPLLL, CLKDIVF, DDRDLLA, DQSBUFM, DELAYG, ECLKSYNCB, OSCG, USRMCLK, MULT18X18D | `sim/ecp5/`, the models of the RTL simulation |
| IDDRX2DQA, ODDRX2DQA, TSHX2DQA, ODDRX2F, DP16KD | `tests/netlist/ecp5/` |

The DP16KD of the yosys library is an empty blackbox, and a netlist simulated with it reads every block RAM as a constant. `netlist.py` writes a copy of `cells_sim_ecp5.v` without its blackboxes to `build/netlist/library/` and takes DP16KD from `tests/netlist/ecp5/prim_dp16kd.sv`. A cell type that the library declares only as a blackbox counts as having no model, so a new one stops the run with its name. The block RAM model covers the shapes that yosys gives the design (x2, x9, x18, and x36 as a write on A with a read on B) and stops the simulation on any other width.

The DDR models in `tests/netlist/ecp5/` are behavioural stand-ins that reproduce the simulation path of `rsld_hram_phy`, not the device. The output gearing loads a four-bit word at each SCLK edge and sends it on the ECLK edges, phase 0 first. ODDRX2F moves its pin a quarter ECLK period after the edge, so that DQ leads CK by a quarter period as DQSW270 makes it do on the device. The IDDRX2DQA cells hand over four bytes at each SCLK edge where DATAVALID is high. The power-up state of the gearing registers is not modelled. The gearing models load their first word just after time zero.

DQSBUFM has no model of its own here. The netlist runs take `sim/ecp5/prim_dqsbufm.sv`, the model that the RTL simulation uses. That model takes RWDS edges only inside its read pulse and a quarter period late, moves the pulse a quarter ECLK period for each READCLKSEL step, takes READCLKSEL and the DLL code only while PAUSE is high, and raises BURSTDET after a pulse that held the whole burst.

DELAYG also comes from `sim/ecp5/`. Its model delays the input by 25 ps a step in the user-defined mode that the bridge inputs use (24 steps, 0.6 ns) and passes DQ straight through in the DQS_ALIGNED_X2 mode of the HyperRAM PHY. A model in `tests/netlist/ecp5/` takes the place of the one in `sim/ecp5/` for the same cell, so none is kept there for DELAYG.

Verilator cannot lower the `T === 1'bz` test of the yosys TRELLIS_IO model through the netlist, so the Verilator build puts `tests/netlist/verilator/prim_trellis_io.sv` ahead of the yosys library, and `-Wno-MODDUP` lets the first definition stand. Every pad of the linked netlist has its T input driven or tied, which is the only case where the two models differ.

Note that the shell and core netlists of the link are the ones that get placed, so the test runs the cells that place and route sees, with no routing delay.

## Gate-level unit runs

```
make synth-shell
python3 tests/netlist/run_units.py
python3 tests/netlist/run_units.py --plant --out build/netlist_units_plant
```

The script runs three netlists under Verilator with the models above, in about four minutes. The first is `tests/netlist/ebr/ebr_shapes.sv`, which has every block RAM shape of the linked netlists plus byte enables. Its netlist must match the RTL on each of 200,000 random cycles. The second is `rsld_hram_subsystem`, synthesized on its own with `synth_ecp5` and run under the quick sequence of `tests/unit/refpath/tb_hram_subsystem.sv` with `NETLIST` defined. The third is the shell netlist of `make synth-shell` under `tests/netlist/tb_shell_load.sv`, with the flash and HyperRAM models on its pins, the core side idle and TXE# and RXF# held high, so the bridge inputs and their delays carry no traffic. It must show `ref_loaded` and the whole 16-row image in the HyperRAM model by 20 ms. With `--plant` the block RAMs are left to the yosys blackbox and every run must fail.

## Line coverage

```
python3 tests/top/run_coverage.py --out build/coverage
```

The script runs every test of `tests/top/run_suite.py` through `run_top.py --coverage`, which adds `--coverage-line` to the Verilator build and writes `coverage.dat` into the run folder. It merges the data with `verilator_coverage`, exports it in lcov form and counts the lines of every file under `rtl/`. A file that was never elaborated counts with no lines and is named. The testbench, the device models and `sim/ecp5/` are not counted. The script prints a table per file and the total, writes the uncovered line ranges to `uncovered.txt` and annotated sources to `annotated/`, and fails when a run fails or the total is under 90%. Use `--jobs` to set how many runs go side by side (3 by default) and `--rtl` to measure another copy of the RTL.

## Four-state run

```
make four-state
python3 tests/netlist/run_four_state.py --variant range
python3 tests/netlist/run_four_state.py --variant fast --plant --limit-us 60
```

The run simulates the whole design of one variant, shell and core, in Icarus Verilog with four-state values, and shows that no control output is unknown after reset. Icarus does not parse all of the SystemVerilog RTL, and it did not finish elaborating a linked netlist within an hour. The run therefore reads the RTL of `rsld_top` with `VARIANT` set into yosys (`generic.tcl`) and writes it out as a generic netlist. The netlist keeps the word-level cells of the RTL and is flattened, and no pass that takes x as a free choice is run on it. Enables and synchronous resets become multiplexers (`dffunmap`), and register arrays with more than one write port become flip-flops (`memory_map`). `generic.py` then puts the four-state models of `four_state/` in place of the flip-flops and memories and writes the Verilog. Reading, writing and compiling take about 25 s. The Range run of one frame took 13 minutes and the Fast run 10 minutes on a shared machine (runs/four-state-37b6f7c).

### Power-up values

The device clears every flip-flop and loads every block RAM and distributed RAM at configuration. The run does not model that, so it shows that the design does not depend on it:

| Element | Value at time zero |
|---|---|
| Flip-flop with an initial value in the source (the 5-bit power-on count, its done flag, and `arst_delay_n` and `device_arst_n` of the HyperRAM PHY, 8 bits in all) | that value, which the configuration loads |
| Every other flip-flop, the FD1S3AX and FD1S3DX cells, the I/O registers and the multiplier registers | x |
| Memory | x, except the ROM tables, which start with their contents |
| PLL, OSCG, CLKDIVF, DDRDLLA, ECLKSYNCB and the DDR and DQS cells | the start values of their models in `sim/ecp5/` and `ecp5/` |

An unknown enable, select, reset or load gives the merge of the values it chooses between, so a bit stays known only where both agree. A memory write with an unknown address merges the data into every word, and a read at an unknown address is x. The flip-flop models take every rising clock edge as a clean one. The testbench therefore fails the run when any clock net of these cells is not 0 at the end of time zero, or is x or z at any later time.

### Stimulus

`four_state/stimulus.sv` drives every input of `rsld_top`, and an input without a port there stops the run before it compiles:

| Inputs | Stimulus |
|---|---|
| `osc_50m`, `usb_clk`, `sensor_pclk` | 50 MHz, 100 MHz and 96 MHz from time zero |
| `usb_rxf_n`, `usb_data`, `usb_be` | a host that reads ID, writes FRAME_ROWS (16), LASER_PULSE and CONTROL (0x7: run, laser request, calibration mode), and reads STATUS every 50 us from 25 us |
| `usb_txe_n` | low, with a refusal of two edges in every 64 |
| `sensor_d`, `sensor_hsync`, `sensor_vsync` | one frame of 16 rows from 25 us with 3 blanking lines, lines of 1,640 PCLK (Range) or 2,190 PCLK (Fast), pseudo-random pixels |
| `usb_wakeup_n` | high |

Bidirectional pins have weak pulls: up on the flash, I2C and bridge pins, down on the HyperRAM pins. No flash or HyperRAM device is attached, so the loader finds an erased header and the reference is never loaded. Calibration mode lets the frame run with depth disabled (every pixel reason 9, FRAME_END 0x0011). The sensor does not wait for `sensor_reset_n`, which the FPGA does not need. The run ends 500 us after the last sensor line, because the rows after the last matching row leave at the row rate (`--limit-us` to change it, `--rows` and `--frames` for the frame).

### Checks

The checked bits come from the ports of `rtl/top/rsld_top.sv`, so a new port is never skipped:

| Port kind | Checked |
|---|---|
| output | the pin |
| open drain (`sensor_scl`, `sensor_sda`) | the enable (T) of the pad and the pulled-up pin |
| data (`usb_data`, `usb_be`, `hram_dq`, `hram_rwds`, `flash_dq`) | the enable (T) of each pad, not the pin |
| bidirectional bit without a pad cell | the pin, because logic drives it all the time |
| input | driven by the stimulus, not checked |

That is 65 bits. Each must be 0 or 1 at the settle time (20 us, `--settle-us`) and stay so to the end. The run also fails when a clock net breaks the rule above, when a frame does not reach the host with its FRAME_END, or when a word that the host takes holds x or z. The last line is `N passed, M failed` over the 65 bits, the clock nets (6) and these two stream checks, and the run prints the changes of every checked bit after the settle time.

With `--plant`, `generic.py` removes the reset of `u_core.u_output.u_bridge_fifo.rd_request`, the flip-flop that keeps the read side of the core's bridge FIFO closed until the write side answers, and names it in the output. It starts at x and holds itself, so the bridge FIFO, the bridge and the bridge pins become unknown. `make four-state` requires that run to fail with `usb_wr_n` unknown.

### Shell netlist

The shell netlist that the flow places can be run alone with idle stimulus:

```
make synth-shell
python3 tests/netlist/run_four_state.py --top rsld_shell --netlist build/synth/shell/shell.json --limit-us 400
```

Every input that the core drives into the shell is then held at zero, which is its value while the core is in reset, and the shell outputs to the core are not checked. The cells are the ECP5 cells of the netlist with the models listed above, and the yosys TRELLIS_FF model starts at the value of the configuration, so this run does not start its flip-flops at x. Icarus refuses the yosys library as it stands, because `cells_sim_ecp5.v` includes `cells_ff.vh` and `cells_io.vh` twice, so the script writes two guard files into its working folder that include each of them once. With `--plant` the testbench forces x onto the flip-flop that drives `laser_en` for 1 us, 2 us after the settle time, and the run must report `laser_en is x`. You can also give it a library folder in which a model leaves an unknown (`--library build/faulty_lattice`).

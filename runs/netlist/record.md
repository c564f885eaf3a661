# Linked netlists of commit 52c5957

`make netlist-smoke` runs each linked netlist under the top-level testbench for one 16-row frame and compares every word with the model. It was run by hand with the same command on copies of the linked netlists of commit 52c5957 (`python3 tests/top/run_top.py --variant VARIANT --rows 16 --frames 1 --netlist COPY --work build-folder --jobs 2`), with the DP16KD model of `tests/netlist/ecp5` in place of the yosys blackbox.

| Netlist | Cells | Reference loaded | Words | Build and run |
|---|---|---|---|---|
| Range | 103,881 of 19 types | 15,341 us, 40,992 flash bytes, STATUS 000002e1 | 20,224 passed, 0 failed (FRAME_START, 16 DEPTH_ROW, 31 IR_ROW, FRAME_END) | 84 min, of which 52 min simulation |
| Fast | 105,824 of 19 types | 15,341 us, 40,992 flash bytes, STATUS 000002e1 | 10,273 passed, 0 failed (FRAME_START, 16 DEPTH_ROW, FRAME_END) | 81 min, of which 50 min simulation |

```
tb: 15341.143 us reference loaded: ok (STATUS 000002e1)
host: 16340.622 us FRAME_END frame 0 status 0003: 2 words match
host: DEPTH_ROW   16 matched, 0 differ
20224 passed, 0 failed
```

With the block RAM model the reference load now finishes on both netlists, which it did not in the runs above, and each frame matches the model word for word. The runs used copies of the netlists made before later commits, which change only the flow and the records, so they are the netlists of the release RTL. The netlist has no net `u_shell.u_hram.hram_rst_n`, which the testbench ties to X, so tests that watch it cannot run on the netlist. The four-state run was not repeated, because the shell netlist has not changed since it ran.

# Reference load stall on the netlist

The netlist smoke test of the Range netlist read all 40,992 flash bytes and wrote 20,480 HyperRAM words, but STATUS stayed at 0x000000f0 and the reference never showed as loaded. The cause is the simulation model of the block RAM, not the design. The `DP16KD` in `cells_sim_ecp5.v` of the installed yosys is an empty `(* blackbox *)` module with parameters and ports only, so every block RAM of a netlist reads as a constant. The load FIFO of the HyperRAM subsystem is two `DP16KD` cells in x36 mode. Its output word stayed zero, the HyperRAM was written with zeros, and the last-word flag (bit 53) never reached the burst scheduler. `done_tag` therefore never took the value `{1, load_id}`, and the loader waited in `S_WRITE_WAIT` with no error bit, which matches the STATUS seen.

The write counts still matched the RTL, because the FIFO pointers and levels are flip-flops. The CRC also passed, because the loader computes it from the SPI bytes in the ctrl domain before the FIFO.

## Runs

The shell RTL of commit cf314d6 (unchanged up to 7c1c6ec) was synthesized with `rsld_hram_subsystem` as the top (`synth_ecp5 -nowidelut`, flattened, 1,108 TRELLIS_FF, 865 LUT4, 2 DP16KD) and run under `tests/unit/refpath/tb_hram_subsystem.sv` with the quick sequence (power-up load, all 16 rows read back, host flash read, HyperRAM reset during a burst, core reset during a row) at a 5.0 ns clock-to-data delay. The run takes about 1 minute of wall time for 31 ms with the model, against 3 to 4 minutes per millisecond for the linked netlist. A probe in the testbench copy printed the crossing of the done tag.

| Run | `load_out` at 2 to 14 ms | Done tag and `ref_loaded` | Result |
|---|---|---|---|
| RTL | changes every word | `done_tag` 101 at 15,322.32 us, `ref_loaded` at 15,322.43 us | 13 passed, 0 failed |
| netlist, yosys DP16KD | 0 on every SCLK cycle, flag never set | stays 000, loader settles only at the 40 ms limit | 7 passed, 6 failed |
| netlist, `prim_dp16kd.sv` | same words as the RTL | same times as the RTL to the nanosecond | 13 passed, 0 failed |

Lines from the netlist run with the yosys blackbox:

```
probe 14000.000 us: load_out 00000000000000, 0 SCLK cycles with load_out nonzero, 0 with the last flag
loader settled after 40.00 ms: loaded 0, crc error 0, header error 0
FAIL power-up load sets ref_loaded
HyperRAM model: 171 reads, 160 writes
```

With the model, the probe trace of the netlist is identical to the RTL trace:

```
probe 15322.240 us: done_tag 000 hold 000 ctrl 000 last_seen 1 load_id 1 ref_loaded 0
probe 15322.320 us: done_tag 101 hold 000 ctrl 000 last_seen 0 load_id 1 ref_loaded 0
probe 15322.410 us: done_tag 101 hold 101 ctrl 101 last_seen 0 load_id 1 ref_loaded 0
probe 15322.430 us: done_tag 101 hold 101 ctrl 101 last_seen 0 load_id 1 ref_loaded 1
```

The same check was then made on the shell netlist that the flow places (`build/synth/shell/shell.json`, 4,879 cells), with the flash and HyperRAM models on its pins, the core inputs held at zero and `cfg.depth_enable` (the loaded flag, since calibration is off) as the probe. This is the shell run of `tests/netlist/run_units.py` (`tests/netlist/tb_shell_load.sv`).

| Run | `depth_enable` | HyperRAM image after 20 ms | Wall time |
|---|---|---|---|
| shell RTL | 1 at 15,322.536 us | 0 of 10,240 words differ | 25 s |
| shell netlist, yosys DP16KD | stays 0, 80 bursts written | 10,240 of 10,240 differ | 59 s |
| shell netlist, `prim_dp16kd.sv` | 1 at 15,322.536 us | 0 of 10,240 words differ | 61 s |

## Fix

`tests/netlist/ecp5/prim_dp16kd.sv` models the DP16KD. It holds 1024 words of 18 bits laid out like the INITVAL slices of the yosys memory map and covers widths 1 to 18 on either port, x36 as a write on A with a read on B, the x18 and x36 byte enables, the three write modes, CSDECODE, the output registers and both reset modes. The linked netlists use x2, x9, x18 and x36, NOREG, NORMAL and READBEFOREWRITE, ASYNC with the reset tied low, and one x18 table with INITVAL. `netlist.py` must also stop counting the yosys blackbox as a model, or the new file is never picked.

The model was compared with the RTL on a block that has every shape of the linked netlists (x18, x9 and x2 read-before-write, x18 write-only, an x18 table with INITVAL, x36 and x18 with byte enables), over 200,000 random cycles with half of the addresses on 16 words. The netlist trace matched the RTL trace on every cycle. With the blackbox all 200,000 cycles differed, and each of three planted model faults was caught (x18 byte enables swapped, 128,846 cycles differed; x9 half select on the wrong address bit, 149,937; x36 halves swapped on read, 198,877).

`tests/netlist/run_units.py` runs the block RAM check, the subsystem netlist and the shell netlist in about four minutes, and with `--plant` leaves DP16KD to the yosys blackbox:

| Run | ebr check | subsystem netlist | shell netlist | Wall time |
|---|---|---|---|---|
| `run_units.py` | 0 of 200,000 cycles differ | 13 passed, 0 failed | 3 passed, 0 failed | 4 min 17 s |
| `run_units.py --plant` | 200,000 of 200,000 differ | 7 passed, 6 failed | 1 passed, 2 failed | 6 min 16 s |

The subsystem netlist also passed the whole unit sequence (bad CRC, erased flash, wrong size, HyperRAM reset during the load, ctrl reset during the load) at clock-to-data delays of 1.0 and 7.0 ns, 24 passed and 0 failed each. The RTL gives the same 24 at 1.0 ns. These runs, like the probe runs, used a copy of the testbench without the read of `u_loader.host_owner`, which the netlist does not keep.

## Not run or not checked

- The smoke test of the linked netlists was not repeated with the model. One Verilator build of a linked netlist takes close to an hour and the 16-row run about 70 minutes.
- The core uses about 150 block RAMs, which also read as constants in every earlier netlist run, so the frame comparison of the smoke test could not have passed either.
- The four-state run of the shell was repeated with the model and the changed `netlist.py` to 400 us (65 passed, 0 failed, 151 s). Its testbench has no flash or HyperRAM device, so the block RAM model is not exercised there.
- A read of a word that the other port writes at the same edge returns the old word in the model. The device behaviour in that case, and whether any netlist depends on it, were not checked.
- CSDECODE, the output registers (OUTREG), WRITETHROUGH and the synchronous reset are modelled but no netlist uses them, and the check does not exercise them.
- The byte layout of x1, x2 and x4 entries and of x36 initial values follows the model's own choice, because no netlist uses them with INITVAL.

# Earlier smoke test and four-state runs


The first gate-level runs found that the linked netlist of commit 5a4a22b cannot read the flash. Synthesis turned `flash_dq` of the shell into an output port with bits `[mosi, x, 1, 1]`, and the loader's `flash_miso` and the SPI receive byte `rx` are constants, so the reference would never load on the board. The working copy at the time of these runs places a BB cell on each flash pin (`rsld_hram_subsystem.sv`), and with that change the shell netlist has four TRELLIS_IO cells on `flash_dq` and MISO reaches the loader. No test caught the fault before, because the top-level tests run the RTL, where the inout port works.

| Netlist | `flash_dq` port of the shell | `flash_miso` of the loader |
|---|---|---|
| commit 5a4a22b | output, bits `[79, x, 1, 1]` | constant x, `rx` constant 0 |
| 5a4a22b with uncommitted changes (copied at 19:00) | inout, four TRELLIS_IO pads | net 5185 from the MISO pad |

## Netlists

Both netlists were made with the committed flow in a copy of the tree, so that files being edited could not change during a run.

```
git archive HEAD Makefile rtl sim flow constraints | tar -x -C build/signoffsim/head
cd build/signoffsim/head && make -j2 synth

cp -r Makefile rtl sim flow constraints build/signoffsim/snap
cd build/signoffsim/snap && make synth-range && make synth-fast
```

The copy of the working tree (`snap`) holds uncommitted changes to the lanes and key units (`rsld_key.sv`, `rsld_lane.sv`, new `rsld_multiplier.sv` and `rsld_keep_reg.sv`), capture, core, output, the bridge, the HyperRAM PHY (which adds DELAYG cells) and the HyperRAM subsystem. Its Range netlist has 104,360 cells of 19 types.

| Netlist | LUT | FF | EBR | MULT |
|---|---|---|---|---|
| Range, 5a4a22b | 49,210 | 65,091 | 153 | 106 |
| Range, snap | 49,650 | 62,181 | 153 | 106 |
| Fast, snap | 50,161 | 64,015 | 117 | 112 |

## Smoke test

```
python3 tests/top/run_top.py --variant range --test stream --rows 16 --frames 1 --jobs 2 \
    --work build/signoffsim/netlist --netlist build/signoffsim/snap/build/synth/range/linked.json \
    --model build/signoffsim/snap/sim/ecp5/prim_mult18x18d.sv
```

The Verilator build of the Range netlist took about 10 minutes in the front end (4.7 GB) and about 45 minutes of C++ compilation on two to three cores of a machine loaded with place-and-route jobs. The first attempt put the whole model into two compilation units and was stopped after 20 minutes, so the runner now passes `--output-groups 24`. The compilation was resumed by hand with `make -f Vtb_top.mk` in the same folder when the number of jobs was changed, and the folder was renamed to the key that the runner computes with `--model` pointing at the copied MULT18X18D model, because the model in `sim/ecp5/` changed during the build. The file has the same content as the one that was compiled.

The gate-level model answers the host from its first bridge cycle and reads the flash through the new MISO pad. The run had not finished when this record was written:

```
tb: 5.626 us ID: ok (52534c44)
tb: 5.846 us VERSION read back: ok (00010000, expected 00010000)
tb: 1018.809 us STATUS 000000f0, 2341 flash bytes read, 1024 HyperRAM words written
tb: 15199.524 us STATUS 000000f0, 40667 flash bytes read, 20224 HyperRAM words written
tb: 16212.687 us STATUS 000000f0, 40992 flash bytes read, 20480 HyperRAM words written
```

All 40,992 bytes of the 16-row image were read and 20,480 HyperRAM words written by 16.2 ms, but STATUS still showed neither the reference loaded (bit 0) nor an error (bits 1 and 2) at 18,240 us, when the run was stopped. The RTL reports the load finished as soon as the last byte is read (22,905 us for the 24-row image, STATUS 000002e1), so the loader of the netlist, or one of the behavioural DDR models it depends on, is stuck after the last write. The cause was not found. No frame was compared, and the smoke test has failed to reach its comparison. The simulation ran at about 3 to 4 minutes of wall time per simulated millisecond, against about 7 s for the RTL, so a 16-row, one-frame run takes about 70 minutes after the build.

## Four-state run

```
python3 tests/netlist/run_four_state.py --top rsld_shell --netlist build/signoffsim/snap/build/synth/shell/shell.json \
    --out build/signoffsim/four_state --limit-us 400
python3 tests/netlist/run_four_state.py --top rsld_shell --netlist build/signoffsim/snap/build/synth/shell/shell.json \
    --out build/signoffsim/four_state --limit-us 400 --plant
```

The run uses the shell netlist alone (4,879 cells), because Icarus had not finished elaborating the linked Range netlist after more than 50 minutes (a first attempt on the netlist of 5a4a22b was stopped after 37 minutes, a second on the snap netlist after about an hour). In this mode the inputs that the core drives are held at zero and the shell outputs to the core are not checked, so an unknown that starts in the core is not seen.

The script takes the port list of `rsld_top.sv` and checks 65 bits: the 12 outputs (`sensor_reset_n`, `laser_en`, `laser_pulse`, `hram_ck_p`, `hram_ck_n`, `hram_cs_n`, `hram_reset_n`, `usb_wr_n`, `usb_rd_n`, `usb_oe_n`, `usb_reset_n`, `flash_cs_n`), the pad enables and pulled-up pins of `sensor_scl` and `sensor_sda`, and the pad enables of `hram_rwds`, `hram_dq[7:0]`, `usb_data[31:0]`, `usb_be[3:0]` and `flash_dq[3:0]`. The values on those data pins are not checked. The design has no sensor standby output, and no port named `usb_siwu_n` exists.

| Run | Settle | End | Result | Wall time |
|---|---|---|---|---|
| clean | 20 us | 400 us | 65 passed, 0 failed | 225 s |
| clean | 20 us | 1,000 us | 65 passed, 0 failed | 478 s |
| `--plant` | 20 us | 400 us | 64 passed, 1 failed, exit code 1 | about 230 s |

Every checked bit was known from time zero, except CK, CK# and CS# of the HyperRAM, which became known at 0.113 us when the DDR output models first load their word. The planted run forced X onto `u_control.u_laser.u_enable.Q` from 22 us to 23 us and failed as it should:

```
four_state: planting X on u_control.u_laser.u_enable.Q at 22.000 us
four_state: FAIL 22.000 us laser_en is x
four_state: 4 changes on checked bits after settle, 1 failures
64 passed, 1 failed
```

In the 1,000 us run the only change after the settle time was one flash transaction (`flash_cs_n` low from 151.330 us to 164.310 us). The testbench has no flash or HyperRAM device, the flash reads 0xFF from the pull-ups, the loader stops at the header and the HyperRAM sees no access, so the run shows the pins after reset and at idle, not in traffic.

The same script on the shell of commit 5a4a22b stops before simulating, with `port flash_dq is inout [4] in rsld_top.sv but ('output', 4) in the netlist`, which is the fault described above.

## Not run or not checked

- The Fast netlist was synthesized but not simulated, because one Verilator build of a netlist takes close to an hour on this machine.
- The smoke test of commit 5a4a22b itself was not run to the end. Its Verilator build was stopped when the flash fault was found in the netlist, since the reference cannot load.
- The four-state run of the whole linked netlist did not finish compiling in Icarus, so the core's effect on the pins after reset is not covered.
- The DDR, DQS and DELAYG models in `tests/netlist/ecp5/` reproduce the RTL's simulation path, not the device. Read training, the capture window and the power-up state of the gearing registers are not checked by either run.
- Both runs have zero delay. Timing is the job of place and route.

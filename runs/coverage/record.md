# Line coverage of the RTL under the top-level suite

## Run of commit 57f527e

The twelve runs of the top-level suite, the host-stall run included, cover 94.3% of the RTL's line points (3,307 of 3,508) on the RTL of commit 57f527e, which the later commits up to 528a602 leave unchanged, against the target of 90%. Every run passed with coverage on (`python3 tests/top/run_coverage.py --out build/coverage --jobs 2`, in the working tree of that commit). The files below the total are the same as in the first run: `rsld_i2c.sv` 29.2%, `rsld_regfile.sv` 82.1%, `rsld_flash_loader.sv` 82.2%, `rsld_post_filter.sv` 94.1%. The new files `rsld_keep_reg.sv` and `rsld_lane.sv` are covered in full, and `rsld_multiplier.sv` holds only an instance and has no line points. The uncovered groups and their reasons below still apply.

## First run, commit 5a4a22b

The eleven runs of the top-level suite cover 94.4% of the RTL's line points (3,329 of 3,528), against the target of 90%. Every run passed with coverage on.

## How it was run

The RTL is that of commit 5a4a22b, exported with `git archive` so that the measurement does not follow files being edited in the working copy. Everything else came from the working copy of 5a4a22b with uncommitted changes: the runner (the `--coverage` and `--work` options), an uncommitted MULT18X18D model in `sim/ecp5/` that this RTL does not instantiate, and the testbench, whose `hyperram_model.sv` and `bridge_host.sv` were being changed during the run. The build was therefore made twice per variant. The stream, resets, overflow and pclk_stop runs used the first builds and the osc_stop, vsync_stop, bad_crc and erased runs the second. The suite had eleven runs at the time. The host-stall run added to it later was not measured.

```
git archive HEAD Makefile rtl sim flow constraints | tar -x -C build/signoffsim/head
python3 tests/top/run_coverage.py --out build/signoffsim/coverage --rtl build/signoffsim/head/rtl --jobs 2
```

Each run is `run_top.py --coverage`, which builds with `verilator --coverage-line` and writes `coverage.dat` into its run folder. The data were merged with `verilator_coverage --write` and exported with `--write-info`, and a line counts as covered when any point on it has a count above zero in any instance. Only files under `rtl/` are counted.

| Run | Result | Wall time |
|---|---|---|
| range stream | 61,285 passed, 0 failed | 363 s |
| fast stream | 30,790 passed, 0 failed | 360 s |
| range resets | 285,241 passed, 0 failed | 570 s |
| fast resets | 126,346 passed, 0 failed | 536 s |
| fast overflow | 27,586 passed, 0 failed | 243 s |
| range pclk_stop | 163,625 passed, 0 failed | 354 s |
| range osc_stop | 98,506 passed, 0 failed | 682 s |
| fast osc_stop | 46,825 passed, 0 failed | 664 s |
| range vsync_stop | 92,081 passed, 0 failed | 478 s |
| fast bad_crc | 30,792 passed, 0 failed | 382 s |
| range erased | 61,287 passed, 0 failed | 58 s |

The runs went two at a time on a machine shared with place-and-route jobs, so the wall times are not comparable with those of the plain suite.

## Results

Verilator places line points on procedural statements and branches only. Continuous assignments and instance connections carry no point, so six files that hold nothing else have no lines to count. They are listed with zero lines and are not excluded.

| File | Lines | Covered | Percent |
|---|---|---|---|
| rtl/common/rsld_pkg.sv | 0 | 0 | no points |
| rtl/core/rsld_capture.sv | 338 | 332 | 98.2 |
| rtl/core/rsld_core.sv | 19 | 19 | 100.0 |
| rtl/core/rsld_correlator.sv | 43 | 43 | 100.0 |
| rtl/core/rsld_divide.sv | 7 | 7 | 100.0 |
| rtl/core/rsld_isqrt.sv | 5 | 5 | 100.0 |
| rtl/core/rsld_key.sv | 100 | 100 | 100.0 |
| rtl/core/rsld_lane.sv | 120 | 120 | 100.0 |
| rtl/core/rsld_normalize.sv | 80 | 80 | 100.0 |
| rtl/core/rsld_output.sv | 266 | 261 | 98.1 |
| rtl/core/rsld_peak.sv | 348 | 334 | 96.0 |
| rtl/core/rsld_post_delay.sv | 3 | 3 | 100.0 |
| rtl/core/rsld_post_fifo.sv | 17 | 17 | 100.0 |
| rtl/core/rsld_post_filter.sv | 221 | 208 | 94.1 |
| rtl/core/rsld_recip.sv | 40 | 40 | 100.0 |
| rtl/core/rsld_refstream.sv | 362 | 357 | 98.6 |
| rtl/core/rsld_result_chain.sv | 48 | 48 | 100.0 |
| rtl/core/rsld_scene.sv | 274 | 263 | 96.0 |
| rtl/core/rsld_sequencer.sv | 96 | 94 | 97.9 |
| rtl/lib/rsld_async_fifo.sv | 79 | 79 | 100.0 |
| rtl/lib/rsld_bus_sync.sv | 18 | 18 | 100.0 |
| rtl/lib/rsld_pulse_sync.sv | 6 | 6 | 100.0 |
| rtl/lib/rsld_reset_sync.sv | 3 | 3 | 100.0 |
| rtl/lib/rsld_sync_bit.sv | 3 | 3 | 100.0 |
| rtl/shell/rsld_bridge.sv | 149 | 149 | 100.0 |
| rtl/shell/rsld_bridge_io.sv | 0 | 0 | no points |
| rtl/shell/rsld_clocks.sv | 0 | 0 | no points |
| rtl/shell/rsld_control.sv | 4 | 4 | 100.0 |
| rtl/shell/rsld_crc32.sv | 10 | 10 | 100.0 |
| rtl/shell/rsld_flash_loader.sv | 152 | 125 | 82.2 |
| rtl/shell/rsld_flash_spi.sv | 44 | 42 | 95.5 |
| rtl/shell/rsld_hram_ctrl.sv | 103 | 102 | 99.0 |
| rtl/shell/rsld_hram_phy.sv | 89 | 89 | 100.0 |
| rtl/shell/rsld_hram_subsystem.sv | 57 | 57 | 100.0 |
| rtl/shell/rsld_i2c.sv | 120 | 35 | 29.2 |
| rtl/shell/rsld_io_sensor.sv | 0 | 0 | no points |
| rtl/shell/rsld_laser.sv | 16 | 16 | 100.0 |
| rtl/shell/rsld_regfile.sv | 140 | 115 | 82.1 |
| rtl/shell/rsld_regfile_bus.sv | 36 | 36 | 100.0 |
| rtl/shell/rsld_resets.sv | 17 | 17 | 100.0 |
| rtl/shell/rsld_safety.sv | 78 | 75 | 96.2 |
| rtl/shell/rsld_safety_guard.sv | 17 | 17 | 100.0 |
| rtl/shell/rsld_shell.sv | 0 | 0 | no points |
| rtl/top/rsld_top.sv | 0 | 0 | no points |
| total | 3,528 | 3,329 | 94.4 |

Note that `rsld_hram_phy.sv` is measured on its simulation path. The DDR and DQS primitives of the synthesis path sit under `ifdef SYNTHESIS` and are not compiled here.

## Lines not covered

No line was excluded. The reasons below come from reading the annotated sources, and none of the suggested tests has been written or run.

| File | Lines | What they do | Why no test reaches them |
|---|---|---|---|
| rsld_i2c.sv | 77-80, 82-89, 98, 102-109, 116-117, 129, 152-162, 164-174, 178-183, 185-190, 193-195, 200-205, 209, 213-224, 226-230 | the I2C master: token sequence, bit engine, ACK and NACK, read data | No top-level test issues an I2C command and the sensor model has no I2C slave. A test that writes and reads a sensor register through I2C_CMD and I2C_DATA, with a NACK case, would cover them. |
| rsld_regfile.sv | 188, 212-218, 220-222, 298-299, 314-319 | writes of WATCHDOG, FLASH_BASE and the I2C and SPI registers, reads of LASER_CAUSE, WATCHDOG, FLASH_BASE and the I2C and SPI registers | The testbench writes and reads only the registers it needs. A write and read-back of every register would cover them. |
| rsld_regfile.sv | 200 | FRAME_ROWS below 16 clamped to 16 | No test writes fewer than 16 rows. |
| rsld_regfile.sv | 248-252 | host SPI command, accepted or refused | No test drives the host SPI path to the flash. |
| rsld_flash_loader.sv | 87, 89-90, 104-106 | host ownership of the byte engine for host SPI commands | Same as above. |
| rsld_flash_loader.sv | 257-271, 277, 282-286 | a reload while a load is in progress, which pads the cut burst | The reload in `resets` comes after an hram reset, when the loader is idle. A test that writes a reload in the middle of the reference load would cover them. |
| rsld_flash_spi.sv | 84-85 | end of a transfer without CS# kept low | Only reached through host SPI commands. |
| rsld_safety.sv | 199-201 | restart of the register watchdog on a write or on enable | No test enables the register watchdog. A test with WATCHDOG set that stops writing would cover them and the watchdog cut-off. |
| rsld_capture.sv | 279-280 | the first sensor line of a frame dropped | The generated cases drop only lines inside the frame. |
| rsld_capture.sv | 663-664, 675-676 | IR FIFO full at a row header, and a refused IR word | The overflow test runs in Fast, which has no IR stream. A Range overflow run would cover them. |
| rsld_output.sv | 102-104 | an unexpected item while a frame is open, turned into an abort | Needs a frame cut inside the peak stage (see rsld_peak.sv 547-551). |
| rsld_output.sv | 549-550 | the merge returning to idle when its fresh source runs dry | A timing case between depth and IR sources that the suite does not produce. Not investigated further. |
| rsld_peak.sv | 547-549, 551 | the peak output FIFO nearly full, which cuts the frame | Back-pressure in the overflow test fills the output unit first and never this FIFO. |
| rsld_peak.sv | 614 | default arm of the pop decision | Not reached with a word waiting and no row pause in the states that use it. Not investigated further. |
| rsld_peak.sv | 663-664, 689-690, 692-693, 709, 734-735 | a frame start waiting behind a frame end, an abort in the wait state, the unused-state default | Needs back-to-back frames with no gap at the emitter or a cut frame. Line 709 is the default of a fully decoded state machine and can only be reached from an illegal state. |
| rsld_post_filter.sv | 111-113, 116-118, 136, 167-170, 180-181 | abort and early-start items, a frame that ends or restarts part-way through a row | Needs a frame cut in the core at a row boundary or mid-row. The resets test cuts frames upstream, and these arrive here as complete aborts. |
| rsld_refstream.sv | 75 | FRAME_ROWS below 16 clamped in the streamer | The register file clamps the value first, so this line is reached only if the two limits differ. |
| rsld_refstream.sv | 363-364, 368, 372 | fetch retry after a timeout, and the state default | No test delays the reference reply beyond the timeout. Line 372 is reachable only from an illegal state. |
| rsld_scene.sv | 128-131, 133-134 | a new frame arriving while the store still holds a row of the frame before last | Needs frames closer together than the suite's sensor timing gives. |
| rsld_scene.sv | 504-508 | the arms of the `square` lookup | The function runs 139,764,033 times, but Verilator turns the case into a table and counts only its first lines. These lines are executed and are not excluded. |
| rsld_sequencer.sv | 67, 90 | FRAME_ROWS above the maximum, and a scene abort outside a frame | The register file clamps rows before they reach the sequencer. No test aborts a scene between frames. |
| rsld_hram_ctrl.sv | 117 | state default | Reachable only from an illegal state. |

The tests that would add most are an I2C register test (about 85 lines), a register write and read-back of every address (about 20), a host SPI command (about 10), a reload during the reference load (about 20) and a Range overflow run (about 10).

## Not checked

The measure is line points only. Branch, toggle and expression coverage were not collected. The RTL measured is commit 5a4a22b, not the working copy at the time of the run, which had uncommitted changes in the lanes, the bridge and the HyperRAM PHY.

## Coverage of commit 52c5957

The twelve runs of the top-level suite were repeated with coverage on the RTL of commit 52c5957 (`python3 tests/top/run_coverage.py --out build/coverage_r --jobs 3`, after the column-sum banks, the reciprocal chain timing, the cut-row rule and the third sensor input stage). Every run passed with the same word counts as the plain suite, and the runs cover 94.6% of the RTL's line points (3,545 of 3,748), against the target of 90%.

| File | Lines | Covered | Percent |
|---|---|---|---|
| rtl/core/rsld_capture.sv | 393 | 386 | 98.2 |
| rtl/core/rsld_correlator.sv | 54 | 54 | 100.0 |
| rtl/core/rsld_key.sv | 72 | 72 | 100.0 |
| rtl/core/rsld_lane.sv | 121 | 121 | 100.0 |
| rtl/core/rsld_post_filter.sv | 224 | 211 | 94.2 |
| rtl/core/rsld_refstream.sv | 380 | 375 | 98.7 |
| rtl/core/rsld_sequencer.sv | 96 | 92 | 95.8 |
| rtl/shell/rsld_flash_loader.sv | 152 | 125 | 82.2 |
| rtl/shell/rsld_i2c.sv | 120 | 35 | 29.2 |
| rtl/shell/rsld_regfile.sv | 140 | 115 | 82.1 |
| total | 3,748 | 3,545 | 94.6 |

Only the files that changed or stay below 95% are listed. The shell files are unchanged, and the uncovered groups and reasons above still apply to them. The sequencer now also leaves lines 194 and 197 uncovered, the count of cycles that a pass waits for the reference beyond the turnaround budget and the PASS_OVERRUNS increment, because no pass of the short-frame suite waits that long. The correlator unit test runs them, since it provokes one overrun and checks the count, but it was not run with coverage.

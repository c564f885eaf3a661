# Top-level testbench

The testbench runs `rsld_top` under Verilator with models of the sensor and its I2C port, the HyperRAM, the SPI flash and the bridge host, and compares every packet that reaches the host with the bit-exact model in `model/`. All of it is SystemVerilog built with `verilator --binary --timing`. The devices are timing models (a DDR strobe with a clock-to-data delay, a drifting pixel clock, clocks that stop), and these are plain delays in SystemVerilog that share one event queue with the design. A C++ harness would have to step the models at picosecond resolution to do the same.

## Running a test

Run one variant from the repository root:

```
python3 tests/top/run_top.py --variant range
python3 tests/top/run_top.py --variant fast --case steps --rows 24
```

The runner calls `python3 -m rsld.run` for the case, converts its sensor frames, flash image and expected packets into the files the testbench reads, builds the simulator, runs it and prints the result. Everything goes to `build/top/<variant>_<case>_<rows>_<test>/`, where `sim.log` repeats the simulation output with the wall time of each line. The Verilator build is cached under a hash of the source contents and options, so you only wait for it after a change.

| Option | Default | Meaning |
|---|---|---|
| `--variant` | | `range` or `fast` |
| `--case` | `short_tilted`, `plane_tilted` for `calibration_reload`, `frame_rows`, `cut_no_depth` and `one_pixel_line`, `dropped_last_lines` for the test of that name | scene in `tests/cases/` |
| `--rows` | 24, 16 for `i2c`, `watchdog`, `calibration_reload`, `line_cuts`, `flush_stall`, `cut_no_depth`, `one_pixel_line` and `dropped_last_lines` | matching rows per frame, 16 to 480, fixed by `calibration_reload`, `frame_rows`, `cut_no_depth`, `one_pixel_line` and `dropped_last_lines` |
| `--frames` | per test | frames streamed back to back |
| `--test` | `stream` | test from the table under Directed tests |
| `--tckd-ns` | 1.0 | HyperRAM CK-to-data delay, 1 to 7 ns |
| `--stall` | 2 | chance in percent per cycle that the host starts a stall of 2 to 20 cycles, in each direction |
| `--seed` | 1 | seed for stalls, memory contents and Verilator |
| `--quiet` | | report IR rows only when they fail |
| `--plusarg` | | extra simulator plusarg, repeatable |
| `--rtl` | `rtl/` | RTL folder to build from, for trying a local change |
| `--extra` | | extra SystemVerilog file, such as a probe module bound into `tb_top` |

The last line of every run has the form `N passed, M failed`, and the runner exits with 1 when M is not 0, when the simulation stops early or when no summary line was printed.

## What is compared

Every word of every FRAME_START, DEPTH_ROW, IR_ROW and FRAME_END packet is compared with the expected packet of the same type, frame and row, so the order between depth and IR packets is free. A packet that is not expected, arrives twice or never arrives counts all its words as failed. Register read-backs and rule checks (latency, laser cut-off, status bits) count as one word each, and every protocol violation seen by a device model counts as one failure.

A depth mismatch is printed with its column and decoded fields:

```
host:   column 141 got depth 483 conf 131 reason 0, expected depth 483 conf 127 reason 0
```

## Device models

| Model | File | Behaviour | Checked |
|---|---|---|---|
| Sensor | `sensor_model.sv` | frames from the model's raw data, VSYNC for the first two line slots or from a set lead before line 0, HSYNC while pixels are valid, data changed on the falling PCLK edge, a row count per frame from `+frame_rows` (such as `20,16,16`) | none |
| HyperRAM | `hyperram_model.sv` | 8 MB of random words, fixed latency 2 x 6 CK, RWDS edge-aligned with read data, RWDS as write mask, CR0 and CR1 | see below |
| I2C sensor | `i2c_sensor_model.sv` | device address 0x36, 16-bit register addresses high byte first, one byte per register with auto-increment, SCL held low for 8 us after the register address | bus rules, see below |
| SPI flash | `spi_flash_model.sv` | 16 MB, the model's image at 0x400000, commands 0x03, 0x0B, 0x05, 0x06, 0x04, 0x02, 0x20, 0x9F | mode 0, HOLD# high, SCK period, commands while busy, write enable |
| Bridge host | `bridge_host.sv` | register commands, packet assembly and comparison, random stalls on `usb_txe_n` and `usb_rxf_n` | bus rules of the bridge |

The sensor line is 1,640 PCLK in Range (1,280 pixels) and 2,190 PCLK in Fast (640 pixels), with 15 and 7 blanking lines a frame. PCLK starts each frame at 96 MHz, slows smoothly to 96 MHz / 1.04 in mid-frame and returns, because the requirements allow no faster pixel clock. A line that the model marks as missing in `lines_N.txt` keeps its slot with no HSYNC and no data. A VSYNC cut raises VSYNC at a given pixel of a line while HSYNC is high, and the sensor goes on with the next frame just after that rise, so the next line 0 follows after the lead. A short line lowers HSYNC after a set number of pixels and sends no data for the rest of its slot, so the next line starts on time. The flash clock has no top-level port, so the flash model takes `dut.u_shell.flash_cclk`.

The HyperRAM model counts the initial latency from the rising CK edge of the third command-address clock. With the power-on latency of 6 and fixed double latency, the first data byte of a read leaves the device after the rising edge of CK 15, counting the first command-address clock as CK 1, and the first byte of a write is taken on that edge. It fails the test when CS# stays low longer than 4 us, when CS# falls while RESET# is low or within 150 us of power-up, when CS# rises inside the command-address, the latency or a 16-bit word, when DQ or RWDS break 1 ns setup or hold at a CK edge during command-address or write data, when CK is faster than 100 MHz or CK# is not its complement, and when reserved CA bits or an address beyond 8 MB are used. `+hram_early_clocks=1` moves the data one CK earlier, which no device does, and is meant only for finding further faults behind a latency mismatch.

The I2C sensor model takes its limits from the mode that the testbench sets for each transfer, with the fast-mode figure in parentheses. It fails the test when SCL is low for less than 4.7 us (1.3 us) or high for less than 4.0 us (0.6 us), when SDA changes less than 0.25 us (0.1 us) before an SCL rise or more than 3.45 us (0.9 us) after an SCL fall, and when the start hold, repeated-start setup, stop setup or bus free time is below the bus standard's minimum. A start or stop inside a byte fails, and so does a read that ends without a NACK on its last byte. Every bit period that the model did not stretch must be four quarter periods of the master, 10.0 us (2.72 us), plus at most 0.2 us for its synchronizer. Both lines are open drain, so a line that reads high while the model pulls it low shows a driven high level and fails the test.

The host takes a word from the FPGA at each rising edge where `usb_wr_n` and `usb_txe_n` are both low, and offers its own words while the FPGA holds `usb_oe_n` and `usb_rd_n` low. It samples the FPGA outputs half a cycle before each edge and changes its own outputs 1 ns after it. A strobe that rises between that sample and the edge, which only a reset does, moves no word. A violation is reported when `usb_oe_n` and `usb_wr_n` are low together, when `usb_wr_n` falls without an idle edge after `usb_oe_n` rises, when `usb_rd_n` is low without `usb_oe_n`, and when `usb_be` is not 4'hF on a data word. It holds both flags high while `usb_reset_n` is low.

## Test sequence

The first register read (ID) is queued at time 0, so the bridge must take it in its first cycle out of reset. The testbench then reads VERSION, polls STATUS every 20 us until the loader finishes, writes FRAME_ROWS, LINE_PCLK, the thresholds and calibration from the model's configuration, LASER_PULSE (100 us delay, 500 us width) and CONTROL, reads them back, and starts the sensor. Memory and registers start at zero (`+verilator+rand+reset+0`), as the FPGA's own configuration leaves them.

## Directed tests

| Test | Frames | Stimulus | Pass when |
|---|---|---|---|
| `stream` | 2 | normal operation | every word matches and the last depth word of each frame is within 2 ms of the frame's last sensor line |
| `overflow` | 3 | host stops taking data for one frame period from the start of frame 1 | a FRAME_END reports bit 2 with fewer rows than the frame, and the last frame matches exactly |
| `pclk_stop` | 6 | PCLK stopped for 200 us half way through a line, in the frame after `laser_en` rises | `laser_en` falls within 1 ms, that frame's FRAME_END reports bit 3, in Range the IR_ROW of the cut line keeps its pixels up to the stop (at most 32 fewer) and is zero after them, later frames match exactly |
| `osc_stop` | 5 | 50 MHz oscillator stopped in mid-frame, in the frame after `laser_en` rises, while `laser_pulse` is high | `laser_en` and `laser_pulse` fall within 1 ms and stay low |
| `vsync_stop` | 6 | VSYNC held low from the frame after `laser_en` rises while lines continue, FRAME_LIMIT set to 1.25 frame periods | `laser_en` falls within FRAME_LIMIT plus 1 ms of the last VSYNC |
| `resets` | 11 | soft resets of core, usb, hram and pclk in the middle of frames 2, 4, 6 and 9, each followed by a DEPTH_B write and read | each read returns the value just written, `laser_en` falls within 1 ms of each reset, the frames between the resets and the last frame match exactly, and each reset frame ends as described below |
| `bad_crc` | 2 | one payload byte of the reference flipped | STATUS bit 1, laser never on, depth words with reason 9, FRAME_END bit 4 |
| `erased` | 2 | flash all 0xFF | STATUS bit 2, the rest as for `bad_crc` |
| `i2c` | 4 | sensor register accesses through I2C_CMD, I2C_DATA and I2C_STATUS from the first frame on: a 16-bit write and its read-back at 100 kHz, an 8-bit read, an 8-bit write and a 16-bit read in fast mode, and an unanswered device address in each mode | every word matches, busy shows after each start, a write reaches the sensor model and is acknowledged, a read returns what the model holds, the unanswered address sets I2C_STATUS bit 17 and the next start clears it, the bus is free when busy clears, the model saw no bus violation, and the sensor had frames left to send when the accesses ended |
| `watchdog` | 12 | once `laser_en` is high, WATCHDOG set to 1 ms and enabled with CONTROL bit 3, written every 250 us for 2 ms, then left to lapse, and written again 250 us after the cut, followed by a write-one-clear of LASER_CAUSE bit 4 | `laser_en` stays high while WATCHDOG is written and falls at the lapse, from 1 us before to 5 us after the timeout counted from the last write that the bridge took (the limit is 1 ms), LASER_CAUSE bit 4 is set, `laser_en` rises within 20 us of the next write with bit 4 still set until it is cleared, and every frame matches exactly, at least two of them started after the restart |
| `calibration_reload` | 4 | STATUS read 100 us after the reference load and 30 us after FRAME_END of frame 0, CONTROL changed from 0x3 to 0x7 (calibration mode) at sensor line 20 in Range or 10 in Fast of frame 1 and back to 0x3 at the same line of frame 2, and REF_RELOAD written at line 8 of frame 3 | STATUS bit 9 is clear both times, frame 1 matches the model exactly, every pixel of frame 2 reads reason 9 with FRAME_END 0x0011, and frame 3 matches the model up to one pixel, no later than row 4 column 4, from which every pixel reads 0x00000090, border pixels included, and ends with FRAME_END bit 4 and 16 rows |
| `frame_rows` | 3 | calibration mode with FRAME_ROWS 20, then FRAME_ROWS = 16 written 35 us (Fast) or 55 us (Range) after the VSYNC rise of frame 0, which the sensor sends with 20 rows, followed by frames 1 and 2 with 16 | frame 0 is whole at 20 rows or ends with FRAME_END bit 3 and the rows that it sent, its words read reason 9 as the model's do, frames 1 and 2 match exactly, FRAME_COUNT equals the FRAME_START packets received, and FRAMES_DISCARDED equals the frames without FRAME_START plus those with FRAME_END bit 2 |
| `line_cuts` | 7 | Range only, line 0 starting 200 PCLK after every VSYNC rise. PCLK stopped at pixel 600 of line 10 in frame 1 for 300 us, with a STATUS read 50 us after the stop, then VSYNC raised while HSYNC is high at pixel 160 of line 6 in frame 3 and at pixel 1,000 of line 6 in frame 5 | within 30 us of the stop the IR_ROW of line 10 is complete and FRAME_END with bit 3 has arrived, and the read gets its REG_DATA within 10 us with STATUS bit 8 clear. The IR_ROW of each cut line holds the model's pixels up to the cut (at most 32 fewer at the PCLK stop, the pixel at the VSYNC rise either way) and zeros to pixel 1,279, the next frame's line 0 comes in an IR_ROW of its own that matches exactly, a cut frame sends no depth packet or ends with FRAME_END bit 3 and the number of rows sent, every header parses, and the other frames match exactly |
| `flush_stall` | 3 | TXE# held high for 45 us from the last word of DEPTH_ROW rows-8 in frame 1, the last row before the frame-end flush, and of DEPTH_ROW rows-11 in frame 2, the last row whose pass waits for a sensor line. Nothing else is queued at either point | both frames end with the model's FRAME_END (no bit 2) and all their DEPTH_ROW packets, and every word matches |
| `cut_no_depth` | 3 | calibration mode (CONTROL 0x7), HSYNC falling after pixel 640 of line 17 in Range or pixel 320 of line 8 in Fast, in frame 1 | frame 1 sends DEPTH_ROW 0 onwards in order, at least one of them, with 0x00000090 in every word, and FRAME_END 0x0018 with the number of rows sent. In Range the IR_ROW of the short line holds the model's pixels up to the cut and zeros to pixel 1,279. Frames 0 and 2 match exactly, FRAME_COUNT is 3 and FRAMES_DISCARDED is 0 |
| `one_pixel_line` | 3 | Range only, calibration mode, HSYNC high for one PCLK in line 10 of frame 1 | the IR_ROW packets of lines 0 to 9 match exactly, the IR_ROW of line 10 holds the model's pixel 0 and zeros from pixel 1, and the depth packets, FRAME_END and counters are judged as in `cut_no_depth`, with any number of rows sent |
| `depth_on` | 8 | CONTROL 0x7 (calibration mode) from the start and 0x3 written at sensor line 20 in Range or 10 in Fast of frame 2, then REF_RELOAD at the same line of frame 5, with the sensor held after frame 5 and released so that the load ends half way between FRAME_START and the last sensor line of frame 6. STATUS is read every 100 us from the CONTROL write to FRAME_END of frame 3 and from the end of the load to FRAME_END of frame 7 | STATUS bit 9 is clear and bit 0 set in every read, PASS_OVERRUNS does not change in either case, frames 2 and 6 match the model with depth disabled, frames 3, 4 and 7 match it with depth, frame 5 follows the reload rule of `calibration_reload`, and the last depth word of every frame is within 2 ms of its last sensor line |
| `reference_lost` | 6 | CONTROL 0x7 written at sensor line 12 in Range or 6 in Fast of frame 1 and REF_RELOAD at line 18 or 9 of the same frame, the sensor held after frame 2 until the reference is loaded again and CONTROL set back to 0x3, then CONTROL 0x7 and SOFT_RESET bit 2 (hram) at the same lines of frame 4 | frames 1 and 4 match the model up to one pixel, no later than row 4 column 4, and read 0x00000090 from there to their end with FRAME_END 0x0011 and all their rows, frames 0, 2, 3 and 5 match exactly, STATUS bit 0 is clear after each loss, and the core's request port takes no reference row from 1 us after the reference-loaded flag falls until it rises again |
| `dropped_last_lines` | 6 | Range only, case `dropped_last_lines`, whose sensor leaves the slot of line 30 of frame 2 without HSYNC, then lines 9 and 30 of frame 3 and lines 30 and 31 of frame 4, with frames 0, 1 and 5 whole. LINES_REPLACED is read half way through the vertical blanking of frames 1 to 5 and after the stream | every word matches the model, so every delivered line has its IR_ROW with the model's pixels (line 31 of frames 2 and 3 included), no dropped line has one, and frames 2 to 4 end with FRAME_END 0x0003, bits 15:5 clear. Each read of LINES_REPLACED equals the lines dropped in the frames before it, 5 after the stream, and every packet arrives within 2 ms of the last sensor line |

In `line_cuts` the 30 us after the PCLK stop are the 2.8 us in which capture declares the clock lost and the time to send what can be queued ahead of the cut frame's FRAME_END: the DEPTH_ROW on the bus, the rest of the open IR_ROW and the last DEPTH_ROW, which the filter completes, with a third more for the host's random stalls. The cut at pixel 160 comes a few microseconds after the frame's first binned rows, before the sequencer has started the frame, so that frame may send no depth packet at all. In `flush_stall` the host raises TXE# within the edge at which it takes the row's last word, and it prints how many words the bridge offered into the stall, which is 0 when nothing was queued.

A short line cuts the frame, and the filter completes the DEPTH_ROW that the cut leaves half emitted. With depth disabled every pixel reads reason 9, the border included, and reason 9 comes ahead of reason 1, so `cut_no_depth` requires 0x00000090 in the completed part of that row as well. The IR_ROW packets after the short line are compared where they arrive, and none is required. `one_pixel_line` judges its depth words by the same rule, so it fails on a completion with reason 1 as well as on a missing IR_ROW.

The suite also runs `stream` in Range as `host_stalls`, with the host refusing two-edge TXE# stalls at random (`+txe_refuse_pml`, per thousand edges) and holding long stalls (`+txe_long_every`, `+txe_long_min` and `+txe_long_max`, in edges). Every TXE# refusal of the host model lasts at least two edges, as the bus rules of the bridge require, and the host prints its refusal counts at the end.

The suite also runs `stream` on 24-row crops of two accuracy cases whose disparities reach the top of the search range, `top_steps` in Fast and `top_plane_tilted` in Range. `tests/top/run_cases.py` (`make cases`, outside CI) runs the same comparison on the crops of every `fresh_*` and `top_*` case in both variants, three at a time, prints a PASS or FAIL line per run and ends with `N passed, M failed`. It fails on any failed or timed-out run, on a run without a summary line and on a case pattern that matches no case.

The laser tests first wait up to three frame periods for `laser_en`, because the shell allows the laser only after two frames of good timing, and fail when it never rises. In that case the testbench clears LASER_CAUSE and prints the causes that remain. Frames that a fault disturbs are compared only where packets arrive, and their FRAME_END is judged by the test.

In a disturbed frame a row packet that differs from the model still passes in two cases. A frame cut by a clock stop or by a core or pclk reset may hold one DEPTH_ROW or IR_ROW that matches up to some byte and is zero from there on, which is how the FPGA completes a packet that it had started. The frame of an hram reset may hold depth words that read reason 9 (0x00000090) in place of the model's words, because the reference is lost part way through it. When the oscillator stops, the HyperRAM model stops judging the bus, since the device clock comes from the oscillator.

The `calibration_reload` and `frame_rows` tests judge the depth packets of some frames themselves. The host keeps the FRAME_START, DEPTH_ROW and FRAME_END packets of such a frame (`judged` in `bridge_host.sv`) without comparing them, and the test walks the depth words in raster order against the model. The frame of the reference reload must follow the model up to the first pixel that reads reason 9 and read 0x00000090 from there to its end. Pass 8 gives row 4 and needs binned row 10, which arrives after the reload at line 8, so the loss must show by row 4 column 4. Frame 0 of `frame_rows` may be cut, and then its last DEPTH_ROW may end in border words, as under Stream rules in the interface document.

These two tests need frames that differ in rows or depth setting. The runner runs the model once for each group of frames that share both (`SEGMENTS` in `run_top.py`), numbers the frames on with `--first-frame` and joins the sensor frames and the expected packets. The reference comes from the first group. Each group renders its frames from the case's frame 0, so the tests use `plane_tilted`, which has no dropped line. `+rows_write_us` moves the FRAME_ROWS write of `frame_rows`.

`depth_on` and `reference_lost` run `plane_tilted` with 16 rows and segments of the same kind, and `--rows` sets the rows of all their frames, such as 64 for the form of `depth_on` in which the delay of a frame that turns depth on overruns the scene store. With 16 rows the store absorbs such a delay, so only STATUS bit 9 and PASS_OVERRUNS show it. Every write that the peak stage must take at its next frame start comes after the frame's FRAME_START has reached the host, and the test checks this, because the units take their settings at their own frame starts and the host sees only the output unit's. `depth_on` aims the end of the load from the flash bytes read since the reload, and fails when the reference-loaded flag rises before frame 6's FRAME_START or after its last sensor line. `reference_lost` counts the requests that `rsld_top` takes on `ref_req_valid` and `ref_req_ready` while the shell's `ref_loaded` is low. Both tests read nets inside the design, so they run on the RTL only.

`dropped_last_lines` runs 16 rows only, because its case drops lines by number, and lines 30 and 31 are the last two of a 16-row Range frame. The first two frames are whole so that capture has learned where line 0 sits before the first drop. Each read of LINES_REPLACED comes seven line periods after the VSYNC rise, half way through the 15 blanking lines. Capture declares a drop 1.5 x LINE_PCLK after the previous line start, so by then the drops of the frame before are at least seven line periods old, and line 9 of the next frame is still 17 line periods away.

## Reset test

Each reset is written to SOFT_RESET in the middle of its frame. The core and usb resets wait until the host is a few words into a DEPTH_ROW, so that they cut a packet on the bus. The testbench watches the domain's own reset net in the design (`pclk_rst_n`, `core_rst_n`, `usb_rst_n` and the hram subsystem's `hram_rst_n`) and sends the DEPTH_B write as soon as the reset ends. For the usb reset the write is queued while the bridge is still in reset and host stalls are off, so that RXF# is low in the first usb cycle after the release. The run prints how long after the release the first command word was taken.

| Frame | Reset | Expected |
|---|---|---|
| 2 | core | packets up to the reset match, one DEPTH_ROW may be completed with zeros, no FRAME_END |
| 4 | usb | the host drops the packet that it was assembling, packets before and after match, no FRAME_END |
| 6 | hram | depth words after the reset read reason 9, FRAME_END arrives with bit 4 set |
| 9 | pclk | FRAME_END reports bit 3, and the frame numbers restart at 0 with the next frame |

The host maps the restarted frame numbers back onto the sensor frames, so the last frame is compared with the model's frame 10. The reference load after the hram reset takes about 23 ms for 24 rows, so the sensor is held in vertical blanking until STATUS bit 0 is set again. The first frame after that hold does not count as clean for the laser, which is why the pclk reset comes in frame 9 rather than 8.

## Run time

The reference load dominates a short run. The loader reads the flash at 25 MHz SCK, so a 24-row reference (61,472 bytes) takes 22.9 ms of simulated time before the first frame, and the whole design simulates at about 7 s of wall time per simulated millisecond whether or not frames are flowing. Frames add about 6 s each at 24 rows. A failing run also waits out its stream timeout, (frames + 2) frame periods plus 3 ms.

| Variant | Rows | Build | Reference load | Two frames | Whole run |
|---|---|---|---|---|---|
| Range | 24 | 58 s | 174 s | 20 s | 263 s |
| Fast | 24 | 64 s | 172 s | 11 s | 279 s |

The figures are wall times on one core for the simulation and two for the build, measured with the build not cached. Both whole runs include about 30 s spent waiting out the stream timeout, because neither run was clean.

The `resets` test loads the reference twice and streams 11 frames, about 58 ms of simulated time in Range. It takes about 8 minutes of simulation on a shared machine, against about 4 minutes for the other tests.

The `i2c` and `watchdog` tests run 16 rows, whose reference (40,992 bytes) loads in 15.3 ms. With three runs side by side and the build not cached, `i2c` in Range took 238 s in all (92 s build, 143 s simulation) and `watchdog` in Fast 267 s (91 s build, 172 s simulation). A run of `i2c` in Range with `--coverage` hits all 120 line points of `rtl/shell/rsld_i2c.sv`.

`calibration_reload` loads the same 16-row reference and streams four frames. In Range it took 259 s in all (96 s build, 160 s simulation). `frame_rows` loads a 20-row reference (51,232 bytes) in 19.5 ms, and in Fast it took 300 s (121 s build, 177 s simulation). Both were measured with three runs side by side and the build not cached.

`line_cuts` and `flush_stall` run 16 rows as well. With three runs side by side and the build not cached, `line_cuts` took 237 s in all (91 s build, 143 s simulation), and `flush_stall` 223 s in Range and 218 s in Fast (84 s build and about 135 s simulation each). A failing run of either waits out the stream timeout, which adds about 50 s.

`cut_no_depth` and `one_pixel_line` stream three 16-row frames. With three runs side by side and the build not cached, `cut_no_depth` took 243 s in Range (138 s build on one core, 104 s simulation) and 194 s in Fast (89 s build on two cores, 104 s simulation), and `one_pixel_line` 104 s of simulation on the cached Range build. The runs were on the RTL of 53f8406, where both tests fail. A failing run of either still ends with the stream, because the cut frame is judged by the test and its missing packets are not waited for.

`dropped_last_lines` loads the 16-row reference and streams six frames. It took 223 s in all (126 s build with the build not cached, 95 s simulation). A failing run waits 2 ms of simulated time after the last sensor line for the packets that are missing, which adds about 10 s.

`depth_on` and `reference_lost` load the 16-row reference twice, about 36 ms of simulated time in all. With up to three runs side by side and the build cached, `depth_on` took 222 s of simulation in Range and 234 s in Fast, and `reference_lost` 210 s and 220 s. A build on one core added 159 s to 186 s. A failing run of `depth_on` in Fast waits out the stream timeout, which adds about 40 s. The 64-row form of `depth_on` in Range (`--rows 64 --plusarg +clear_line=40 --plusarg +load_timeout_us=200000`) loads a 163,872-byte reference in 61 ms and took 837 s of simulation, so it runs outside CI.

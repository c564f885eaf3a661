# Full-length runs at rated frame size

## Run of commit 46bb839, Fast at 120 positions

`make full` ran both variants on the RTL of commit 46bb839: Fast with 120 positions, 38 lanes and a 13-cycle turnaround budget on its 2,190-PCLK line, both variants with the lane's peak decision one stage later and the FIFO fill register (Range 3,467 s and Fast 3,565 s of wall time, on a machine shared with eight place-and-route runs). Both variants passed all 12 checks of the runner, five frames each at 480 rows of the steps case with host stalls and a PCLK stop in frame 3.

| Figure | Target | Range | Fast |
|---|---|---|---|
| Words and rule checks of the testbench | 0 failed | 2,765,866 passed, 0 failed | 1,378,824 passed, 0 failed |
| Sensor frame period | at most 16,666.7 us (Range), 11,111.1 us (Fast) | 16,655.2 us | 11,109.0 us |
| Output frame period, clean frames | the sensor's, within one matching row | 16,655.0 to 16,655.2 us | 11,109.0 to 11,109.5 us |
| Busy cycles per pass, turnaround | at most 3,072 (turnaround 32) / 2,053 (turnaround 13) | 3,040, 0 | 2,040, 0 |
| Mean pass span against the sensor's matching row | within 0.5% | 3,074.7 to 3,074.8 of 3,075.0 cycles | 2,053.4 to 2,053.5 of 2,053.1 cycles |
| PASS_OVERRUNS after frames 0, 1, 2 | 0 | 0, 0, 0 | 0, 0, 0 |
| Window correlations per second | 2.95 G (Range), 3.32 G (Fast) | 2.9512 G | 3.3184 G |
| Last depth word after the last sensor line | under 2,000 us | 182.1 us at most | 151.0 us at most |
| Bridge write rate in busy cycles, host pauses included | at least 147.9 MB/s (Range), 110.8 MB/s (Fast) | 254.7 MB/s | 313.9 MB/s |
| LASER_EN low after PCLK stops in a full frame | under 1,000 us | 8.6 us | 7.9 us |

Each Fast pass is exactly 17 groups of 120 cycles with no cycle of turnaround, and passes follow the 2,190-PCLK sensor line, so the 13 cycles of the budget are left unused. The first load of each frame comes 107 cycles after the frame start in Fast, 45 of them waiting for the reference row, and the first pass of a frame is not counted in PASS_OVERRUNS. The Range figures equal those of the run of 52c5957 below.

## Run of commit 52c5957

`make full` ran both variants on the RTL of commit 52c5957, with the fan-out trees, the column-sum banks, the reciprocal chain loaded four stages later, the third sensor input stage and the rule that the pixels emitted while the filter completes a cut row are border pixels (Range 4,757 s and Fast 4,678 s of wall time, on a machine shared with place-and-route runs). Both variants passed all 12 checks of the runner.

| Figure | Target | Range | Fast |
|---|---|---|---|
| Words and rule checks of the testbench | 0 failed | 2,765,866 passed, 0 failed | 1,378,824 passed, 0 failed |
| Sensor frame period | at most 16,666.7 us (Range), 11,111.1 us (Fast) | 16,655.2 us | 11,109.0 us |
| Output frame period, clean frames | the sensor's, within one matching row | 16,655.0 to 16,655.2 us | 11,109.0 to 11,109.5 us |
| Busy cycles per pass, turnaround | at most 3,072 / 2,048, turnaround at most 32 | 3,040, 0 | 2,016, 0 |
| PASS_OVERRUNS after frames 0, 1, 2 | 0 | 0, 0, 0 | 0, 0, 0 |
| Window correlations per second | 2.95 G (Range), 3.10 G (Fast) | 2.9512 G | 3.0972 G |
| Last depth word after the last sensor line | under 2,000 us | 182.1 us at most | 150.4 us at most |
| Bridge write rate in busy cycles, host pauses included | at least 147.9 MB/s (Range), 110.8 MB/s (Fast) | 254.7 MB/s | 313.9 MB/s |
| LASER_EN low after PCLK stops in a full frame | under 1,000 us | 8.6 us | 7.9 us |

The Fast miss of the earlier runs is gone. The last DEPTH_ROW of the frame that the PCLK stop cuts (frame 3, row 230) now carries the values of the uncut frame up to the first pixel whose filter window reaches past the cut and border words from there, which the host accepts for a cut frame:

```
fast:  host: 493816.989 us DEPTH_ROW frame 3 row 230: border words from column 245 after the cut
range: host: 513481.331 us DEPTH_ROW frame 3 row 230: border words from column 27 after the cut
```

## Run of commit 5349e4d

`make full` ran both variants again on the RTL of commit 5349e4d, with the registered ready flags, the local resets, the per-lane enable copies and the retimed capture, scene, peak and output units, on a machine shared with eight place-and-route runs (Range 5,118 s and Fast 5,120 s of wall time). The fan-out trees of commit 1566f16 came later and were not run at full length.

| Figure | Target | Range | Fast |
|---|---|---|---|
| Words and rule checks of the testbench | 0 failed | 2,765,866 passed, 0 failed | 1,378,822 passed, 2 failed |
| Sensor frame period | at most 16,666.7 us (Range), 11,111.1 us (Fast) | 16,655.2 us | 11,109.0 us |
| Output frame period, clean frames | the sensor's, within one matching row | 16,654.9 to 16,655.2 us | 11,109.0 to 11,109.5 us |
| Busy cycles per pass, turnaround | at most 3,072 / 2,048, turnaround at most 32 | 3,040, 0 | 2,016, 0 |
| PASS_OVERRUNS after frames 0, 1, 2 | 0 | 0, 0, 0 | 0, 0, 0 |
| Window correlations per second | 2.95 G (Range), 3.10 G (Fast) | 2.9512 G | 3.0972 G |
| Last depth word after the last sensor line | under 2,000 us | 182.1 us at most | 150.3 us at most |
| Bridge write rate in busy cycles, host pauses included | at least 147.9 MB/s (Range), 110.8 MB/s (Fast) | 254.7 MB/s | 313.9 MB/s |
| LASER_EN low after PCLK stops in a full frame | under 1,000 us | 8.6 us | 7.9 us |

The retiming left every figure within a few tenths of a microsecond of the run of cf314d6. No pass waited for a provider beyond the turnaround budget, so the one or two cycles that the registered ready flags can add to a waiting group did not show. Fast fails on the same two words as before, in the last DEPTH_ROW of the frame that the PCLK stop cuts (known issue in the README).

## Run of commit cf314d6

`make full` ran both variants at rated frame size from the working tree of commit cf314d6 (the RTL of every later commit up to 1abfbed is the same), with the full-rate bridge, the IR-loss report and the PASS_OVERRUNS change. Each run loads the full 480-row reference, streams five frames of the `steps` scene with host stalls (2% a cycle, refusals of at least two edges) and stops PCLK half way through frame 3. Range took 4,395 s and Fast 4,291 s of wall time.

| Figure | Target | Range | Fast |
|---|---|---|---|
| Words and rule checks of the testbench | 0 failed | 2,765,866 passed, 0 failed | 1,378,822 passed, 2 failed |
| Sensor frame period | at most 16,666.7 us (Range), 11,111.1 us (Fast) | 16,655.2 us | 11,109.0 us |
| Output frame period, clean frames | the sensor's, within one matching row | 16,654.9 to 16,655.2 us | 11,109.0 to 11,109.5 us |
| Busy cycles per pass, turnaround | at most 3,072 / 2,048, turnaround at most 32 | 3,040, 0 | 2,016, 0 |
| PASS_OVERRUNS after frames 0, 1, 2 | 0 | 0, 0, 0 | 0, 0, 0 |
| Window correlations per second | 2.95 G (Range), 3.10 G (Fast) | 2.9512 G | 3.0972 G |
| Last depth word after the last sensor line | under 2,000 us | 181.9 us at most | 149.5 us at most |
| Bridge write rate in busy cycles, host pauses included | at least the stream's 147.9 MB/s (Range), 110.8 MB/s (Fast), no frame discarded | 254.7 MB/s | 314.0 MB/s |
| LASER_EN low after PCLK stops in a full frame | under 1,000 us | 8.6 us | 7.9 us |

Range passed all 12 checks of the runner, and Fast 11 of 12. Fast fails on the same two words as the first run, in the last DEPTH_ROW of the frame that the PCLK stop cuts (frame 3, row 230), which differ from the model by one depth step because the model's median uses row 231, which the cut frame never produced (see Failures below). PASS_OVERRUNS now stays at 0, because the sequencer no longer counts the first pass of a frame. The bridge rate is about 1.5 and 2.8 times the stream's need with host pauses, against 165.8 and 167.3 MB/s with the alternate-edge bridge of the first run. The window correlation rate of Fast is 640 x 480 x 112 x 90 = 3.097 G, which the requirements give as 3.10 G.

```
  range: run_full: ok   bridge sustained write rate with host pauses: 254.7 MB/s (target at least the stream's 147.9 MB/s, no frame discarded)
  fast: [  4138.9 s] host: 493816.429 us DEPTH_ROW frame 3 row 230: FAIL 2 of 641 words differ
  fast: run_full: ok   PASS_OVERRUNS over the clean frames: 0 (after each: 0, 0, 0) (target 0)
```

## First run, commit 5a4a22b

Both variants were run under Verilator at rated frame size with the top-level testbench: Range with 1280x960 sensor frames and 640x480 output, Fast with 640x480. Each run loads the full 480-row reference from flash, streams five frames back to back with host stalls on both bridge directions (2% a cycle, 1 to 20 cycles), stops PCLK for 200 us half way through frame 3, and compares every packet with the bit-exact model (`python3 -m rsld.run`, scene `steps`). The probe `tests/top/probe_full.sv` is bound into `tb_top` and prints the frame starts, the pass timing, the correlation counts, the latency and the bridge figures. `tests/top/run_full.py` judges them.

The tree was commit 5a4a22b with uncommitted changes: the runner and the probe, added to an export of the commit, because the working tree held unfinished RTL changes at the time. Both variants ran side by side, one core each:

```
git archive HEAD | tar -x -C build/fulllength/head
cp tests/top/run_full.py tests/top/probe_full.sv build/fulllength/head/tests/top/
cd build/fulllength/head && python3 tests/top/run_full.py --variant both
```

Each run took about 80 minutes (Range 4,894 s, Fast 4,751 s, model included). The reference load alone takes 455 ms of simulated time and 66 to 69 minutes of it. The runner and the probe were then changed. The probe gained the lines that trace the first load of a frame and each step of PASS_OVERRUNS, and the runner now takes PASS_OVERRUNS at the last clean frame and derives the bridge demand from the packet sizes. Both logs were judged again with the final runner:

```
python3 tests/top/run_full.py --variant range --rows 480 --judge build/fulllength/head/build/fulllength/range_480/sim.log
python3 tests/top/run_full.py --variant fast --rows 480 --judge build/fulllength/head/build/fulllength/fast_480/sim.log
```

## Results

Clean frames are frames 0 to 2, before the PCLK stop. The sensor runs at a constant 96 MHz, the fastest PCLK allowed, with the mid-frame slowdown of the short tests turned off (`--drift-ppm 0`). The 1 ps time resolution rounds its period to 10.416 ns, so it actually runs 0.006% fast.

| Figure | Target | Range | Fast |
|---|---|---|---|
| Words and rule checks of the testbench | 0 failed | 2,765,866 passed, 0 failed | 1,378,822 passed, 2 failed |
| Sensor frame period | at most 16,666.7 us (Range), 11,111.1 us (Fast) | 16,655.2 us | 11,109.0 us |
| Output frame period, clean frames | the sensor's, within one matching row | 16,655.1 to 16,655.2 us, at most 0.1 us off | 11,109.0 to 11,109.3 us, at most 0.3 us off |
| Frames dropped | none | none | none |
| Busy cycles per pass, worst | at most 3,072 (Range), 2,048 (Fast) | 3,040 | 2,016 |
| Turnaround per pass, worst | at most 32 cycles | 0 | 0 |
| Mean pass span | the sensor's matching row, 3,075.0 and 2,053.1 cycles | 3,074.7 | 2,053.2 to 2,053.3 |
| PASS_OVERRUNS after frames 0, 1, 2 | 0 | 0, 1, 2 (fails) | 0, 1, 2 (fails) |
| Window correlations per frame | 640 x 480 x D | 49,152,000 | 34,406,400 |
| Window correlations per second | 2.95 G (Range), 3.10 G (Fast) | 2.9512 G | 3.0972 G |
| Valid keys per second (for reference) | none | 2.5052 G | 2.7434 G |
| Last depth word after the last sensor line | under 2,000 us | 238.3 us at most | 205.7 us at most |
| Bridge write rate in busy cycles, host pauses included | the stream's 147.9 MB/s (Range), 110.8 MB/s (Fast) | 165.8 MB/s | 167.3 MB/s |
| The same outside host pauses | none | 202.8 MB/s | 203.1 MB/s |
| Host pause share of busy cycles | none | 18.2% | 17.6% |
| LASER_EN low after PCLK stops in a full frame | under 1,000 us | 8.8 us | 8.1 us |

A window correlation is one lane evaluating one candidate position for one column from 0 to 639. It is counted at the correlator's key stage (`stage[22]`) over every pass of a frame, so a frame holds 640 x 480 x D of them. This is the product behind the requirements' figures: 640 x 480 x 160 x 60 = 2.949 G and 640 x 480 x 112 x 90 = 3.097 G, given there as 2.95 G and 3.10 G. The rate is the count divided by the measured sensor frame period. Fast reaches 3.0972 G, which meets 3.10 G only at the three figures that the requirements give. The valid-key count leaves out candidates with `x - d < 4` and centres outside rows and columns 4 to 635.

A pass is timed from its group-0 load to the next one. Cycles in which the sequencer waits at a pass boundary for a scene row are not counted as busy, because the sensor paces the core. A usb cycle is busy while the core offers a word (`out_valid`) or WR# is low. The rate is the number of words that the host takes, times 4 bytes, divided by the busy time. The longest busy stretch (5,129 words) ran at 163.5 MB/s (Range) and 164.1 MB/s (Fast). The bridge of this commit writes on alternate edges, so about 200 MB/s is its ceiling outside host pauses.

```
probe: 471605.880 us core frame end, 479 pass pairs, busy max 3040 mean 3040.0, span min 3040 max 3194 mean 3074.7, 0 over 3072, overruns 0
probe: 471605.880 us correlations 49152000 positions, 41724800 valid keys, 1475960 core cycles
probe: latency frame 0 238.272 us
tb: 513279.524 us laser_en low after PCLK stopped: ok (8.8 us after the fault)
tb: 454838.555 us loader finished after 454832.7 us with STATUS 000002e1, 1228832 flash bytes read
```

## Failures

In Fast, the last DEPTH_ROW of the frame that the PCLK stop cut (frame 3, row 230, followed by FRAME_END with status 0008 and 231 rows) has two words that differ from the model by one depth step. The two words are not zero padding, so the testbench's rule for a cut frame does not accept them:

```
host:   column 381 got depth 454 conf 155 reason 0, expected depth 453 conf 155 reason 0
host:   column 634 got depth 256 conf 130 reason 0, expected depth 257 conf 130 reason 0
host: 493831.762 us DEPTH_ROW frame 3 row 230: FAIL 2 of 641 words differ
```

The model computes the whole frame, so its row 230 passes through the 3x3 median with the real row 231. The cut frame never produced that row. Range was cut at the same row, and its row 230 matched. The specification does not say what the rows flushed at a cut hold. Either the output unit stops before rows whose filter window reaches past the cut, or the specification and the testbench accept such a row. Every other word of frames 0 to 4 matched in both variants.

PASS_OVERRUNS rises by one at every frame after the first. The short runs with the final probe (`--rows 24 --frames 5`, below) trace each step to pass 0 group 0, where the sequencer waits 43 cycles in Range and 45 in Fast for the reference after the scene is ready. The counter of the RTL trips after 33 such cycles. The specification's rule compares the group-0 loads of consecutive passes, and pass 0 has no previous pass in its frame. The frame-start wait is absorbed, since every later pass keeps to the sensor's pace. The two documents must agree before the counter can be trusted in the field.

```
probe: 24354.869 us PASS_OVERRUNS 1 at pass 0 group 0
run_full: info first load of each frame after its start: 53 cycles (0 waiting for the reference), 98 cycles (43 waiting for the reference), ...
```

The reference load took 454.8 ms for 1,228,832 bytes, 18.5 ctrl cycles a byte, where the specification gives about 0.39 s at 16 cycles a byte.

## Short runs and checks of the runner

The final runner and probe were run on 24-row frames of both variants (`cd build/fulllength/final && python3 tests/top/run_full.py --variant both --rows 24 --frames 5`, on another export of 5a4a22b). Both testbenches passed (133,150 and 63,492 words and checks, 0 failed). The runner then failed them on the correlation rate and on PASS_OVERRUNS, as expected for short frames, which carry 24 of the 480 rows. The runner was also given edited copies of the Range short log, with a latency of 2,500 us, without the summary line, without the laser line, or with a garbled probe line. It failed each of them and exited with 1.

## Not checked

- One scene, one seed and one stall setting were run, with PCLK held at 96 MHz. The drifting PCLK runs only in the short tests.
- Frame 3 was cut by the PCLK stop and is compared only where its packets arrive, under the testbench's rules for a disturbed frame.
- Only the PCLK-stop cut-off was run at full size. The oscillator stop, VSYNC stop, watchdog and resets were not.
- The bridge is the alternate-edge bridge of this commit. A full-rate bridge has not been measured.
- The full runs used the probe without the trace lines for the first load and PASS_OVERRUNS. Those figures come from the short runs.
- Neither the synthesized netlist nor the four-state simulator was run, because the probe names RTL signals.

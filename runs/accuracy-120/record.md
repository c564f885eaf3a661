# Model accuracy at 120 positions, near the top of the search range

Fast now searches 120 positions, so its usable disparities run from 1 to 118. Six new cases (`tests/cases/top_*.json`) put surfaces at the top of that range: a front plane, a tilted plane, a dim and noisy plane, steps, a raised box with shadows and dropped lines. Each has its own pattern unit (21 to 26) and scene seed (221 to 226), which no other case uses. Because `d0` is a fraction of D-1, the same files place the surfaces near position 157 in Range, so both variants are scored. The seven `fresh_*` cases were scored again in Fast at 120 positions.

The scored model is that of commit ec2f090, which sets Fast to 120 positions and changes nothing else in `model/rsld/config.py`. The thresholds and calibration in that file (TEXTURE_MIN 16,000, NCC_MIN 81, CONFIDENCE_MIN 16, REGION_MIN 12, DEPTH_A 480,000, DEPTH_B 160) are unchanged since 7948c5d and were already frozen at 5a4a22b for the fresh-case run, before any `top_*` case was written. The new cases were placed from their truth maps alone (disparity range and evaluated pixel count), the matcher was not run on them before the scores below, and no default, threshold or scoring rule was changed after.

## Cases

Truth is given in positions for the evaluated pixels. The evaluator scores only truths from 1 to D-2, so truths above 118 in Fast and above 158 in Range are not scored, and pixels at position D-1 are left out because the search-edge rule always invalidates them. The last column counts pixels inside the margins, lit and right of their reference match, that are left out only for that reason.

| Case | Surfaces | Fast truth | Range truth | Not scored above D-2, Fast / Range |
|---|---|---|---|---|
| top_plane_front | one plane, `d0` 0.987 plus 0.1875 | 117.64 | 157.12 | 0 / 0 |
| top_plane_tilted | one plane tilted in x and y | 101.8 to 118.0 | 137.1 to 158.0 | 608 / 154 |
| top_plane_dim | brightness 0.12, blur 1.5, read noise 3.0 counts | 114.4 to 118.0 | 153.1 to 157.7 | 136 / 0 |
| top_steps | five columns and a box, one column at 117.4 to 118.0 and one at 7.1 to 10.7 | 7.2 to 118.0 | 9.4 to 157.6 | 0 / 0 |
| top_occlusion | box at 117.0 to 117.5 over a plane at 67 to 81, two shadows | 67.7 to 117.5 | 90.9 to 157.0 | 0 / 0 |
| top_dropped_line | tilted plane, lines 9 and 262 dropped in frame 0, lines 3, 17 and 344 in frame 1 | 109.2 to 117.7 | 146.3 to 157.3 | 0 / 0 |

The read noise of top_plane_dim is 3.0 counts where every other case has the generator's 2.0.

## How it was run

The model was taken from the frozen commit into a scratch folder (`$WORK` below), and the cases were read from the checkout:

```
git archive ec2f090 model rtl | tar -x -C $WORK/frozen
cd $WORK/frozen
PYTHONPATH=model OMP_NUM_THREADS=1 python3 -m rsld.accuracy $CHECKOUT/tests/cases/CASE.json \
    --variant VARIANT --frames 2 --misses $WORK/misses > $WORK/scores/CASE_VARIANT.txt
```

The evaluator of ec2f090 already scores every frame and writes the misses, so no file of the archive was replaced. The 19 runs (six cases in both variants, seven fresh cases in Fast) went three at a time with one thread each and took 3 min 2 s in all. Their outputs are range.txt and fast.txt (top cases) and fresh_fast.txt beside this record. The scoring rules are those of the earlier runs: pixels at least 6 inside the image, at least 7 columns right of their reference match, more than 5 pixels from a shadow and with a truth from 1 to D-2, with every invalidated pixel counted as a miss. Frames 0 and 1 of a case share their geometry and differ in sensor noise and dot jitter.

## Results

Fraction of evaluated pixels within a quarter position:

| Case | Pixels, Range / Fast | Range frame 0 | Range frame 1 | Fast frame 0 | Fast frame 1 |
|---|---|---|---|---|---|
| top_plane_front | 219,492 / 238,212 | 1.0000 | 1.0000 | 1.0000 | 1.0000 |
| top_plane_tilted | 227,565 / 244,002 | 1.0000 | 1.0000 | 1.0000 | 1.0000 |
| top_plane_dim | 221,000 / 239,124 | 1.0000 | 1.0000 | 0.9977 | 0.9975 |
| top_steps | 274,201 / 284,110 | 0.9796 | 0.9800 | 0.9769 | 0.9769 |
| top_occlusion | 231,286 / 240,795 | 0.9931 | 0.9932 | 0.9919 | 0.9918 |
| top_dropped_line | 223,267 / 240,997 | 1.0000 | 1.0000 | 0.9999 | 1.0000 |

Every frame of every case is at or above the 95% target. The lowest is top_steps, at 97.69% in Fast and 97.96% in Range.

The evaluated pixels whose truth lies from 117 to 118 in Fast (157 to 158 in Range) fare as follows:

| Case | Pixels, Fast | Misses, Fast frame 0 / 1 | Pixels, Range | Misses, Range frame 0 / 1 |
|---|---|---|---|---|
| top_plane_front | 238,212 | 0 / 0 | 219,492 | 0 / 0 |
| top_plane_tilted | 4,795 | 0 / 0 | 2,240 | 0 / 0 |
| top_plane_dim | 40,619 | 116 / 141 | 11,325 | 0 / 0 |
| top_steps | 55,620 | 1,487 / 1,464 | 41,035 | 491 / 483 |
| top_occlusion | 47,300 | 685 / 711 | 2,365 | 129 / 121 |
| top_dropped_line | 3,384 | 0 / 0 | 280 | 0 / 0 |

No evaluated pixel of any case was invalidated by the search-edge rule (reason 6).

## Misses

A miss is either a valid pixel more than a quarter position from the truth (wrong) or an invalidated pixel, listed by reason code. "At steps" counts the misses whose 9x9 window holds a disparity jump, and "gross" the wrong pixels that are off by more than one position.

| Case | Variant | Frame | Wrong | Gross | Invalid by reason | At steps |
|---|---|---|---|---|---|---|
| top_plane_front | both | 0, 1 | 0 | 0 | none | 0 |
| top_plane_tilted | Range | 0 / 1 | 2 / 3 | 0 | none | 0 |
| top_plane_tilted | Fast | 0, 1 | 0 | 0 | none | 0 |
| top_plane_dim | Range | 0, 1 | 0 | 0 | 4:1 | 0 |
| top_plane_dim | Fast | 0 | 216 | 0 | 4:318 5:1 7:4 | 0 |
| top_plane_dim | Fast | 1 | 246 | 0 | 4:353 5:4 7:6 | 0 |
| top_steps | Range | 0 | 412 | 204 | 4:4689 5:83 7:417 | 5,601 |
| top_steps | Range | 1 | 409 | 195 | 4:4570 5:85 7:411 | 5,474 |
| top_steps | Fast | 0 | 300 | 150 | 4:5734 5:83 7:455 | 6,572 |
| top_steps | Fast | 1 | 343 | 174 | 4:5687 5:91 7:447 | 6,568 |
| top_occlusion | Range | 0 | 112 | 67 | 4:1319 5:31 7:131 | 1,593 |
| top_occlusion | Range | 1 | 129 | 77 | 4:1298 5:21 7:128 | 1,576 |
| top_occlusion | Fast | 0 | 132 | 76 | 4:1679 5:13 7:123 | 1,947 |
| top_occlusion | Fast | 1 | 125 | 51 | 4:1714 5:16 7:124 | 1,979 |
| top_dropped_line | Range | 0 / 1 | 0 | 0 | 4:1 / none | 0 |
| top_dropped_line | Fast | 0 / 1 | 0 | 0 | 4:14 / 4:3 | 0 |

In top_steps and top_occlusion every miss but one lies at a step, and most are low correlation (reason 4) or small region (reason 7) where the window straddles two surfaces. The one miss away from a step is a reason-4 pixel of Range top_steps frame 1 (row 24, column 372, truth 9.55). These frames also keep 51 to 204 valid pixels off by more than one position, up to 146 positions in Range top_steps and 111 in Fast, which the median does not remove. The top_dropped_line misses are low-correlation pixels in rows 6 to 15, next to the dropped lines of each frame. On the dim plane the wrong pixels are off by 0.25 to 0.40 of a position, and Fast invalidates up to 353 pixels for low correlation where Range invalidates one, as on the earlier dim planes. The wrong pixels of the tilted plane are off by at most 0.27.

You can list every miss of a frame with its row, column, truth, measured disparity, reason and step flag by adding `--misses DIR` to the command above, which writes one file per case, variant and frame.

## Fresh cases at 120 positions

The fresh cases were scored in Fast with the same command. Their surfaces are given as fractions of D-1, so at 120 positions every surface sits 7% further along the disparity axis than in the 112-position run, and the evaluated pixel counts change with it. The 112-position figures are from the fresh-case run of 5a4a22b.

| Case | Pixels, 112 / 120 | 112 frame 0 / 1 | 120 frame 0 | 120 frame 1 | Wrong, 120 | Invalid by reason, 120 frame 0 |
|---|---|---|---|---|---|---|
| fresh_plane_front | 260,676 / 258,336 | 1.0000 / 1.0000 | 1.0000 | 1.0000 | 0 / 0 | none |
| fresh_plane_tilted | 266,617 / 264,787 | 1.0000 / 1.0000 | 1.0000 | 1.0000 | 3 / 2 | none |
| fresh_plane_dim | 257,328 / 254,882 | 0.9967 / 0.9972 | 0.9963 | 0.9965 | 496 / 502 | 4:443 5:1 7:1 |
| fresh_steps | 251,680 / 249,292 | 0.9752 / 0.9756 | 0.9762 | 0.9764 | 372 / 358 | 4:5000 5:93 7:457 |
| fresh_occlusion | 252,327 / 251,092 | 0.9940 / 0.9939 | 0.9934 | 0.9935 | 139 / 110 | 4:1362 5:31 7:120 |
| fresh_dropped_line | 268,228 / 266,480 | 1.0000 / 1.0000 | 1.0000 | 1.0000 | 4 / 0 | none |
| fresh_short (24 rows) | 6,540 / 6,469 | 0.9901 / 0.9916 | 0.9856 | 0.9861 | 2 / 1 | 4:85 7:6 |

Every frame stays at or above 95%, and the lowest is fresh_steps at 97.62%. The misses of fresh_steps, fresh_occlusion and fresh_short lie at steps, apart from two wrong pixels of fresh_occlusion frame 0 that are off by 0.25 and 0.26. fresh_short lost about half a percent, because its 24 rows now hold 85 low-correlation pixels at its step where they held 59.

## RTL on crops of the cases

The top-level testbench compared the RTL with the model word for word on the first 24 matching rows of every `fresh_*` and `top_*` case, one frame each, in both variants. `tests/top/run_cases.py` runs the `stream` test of `run_top.py` on each crop, two or three at a time, prints one PASS or FAIL line per run and ends with `N passed, M failed`. It exits with 1 when any run fails, times out or ends without a summary line, and when a case pattern matches no case.

The runs used the RTL, model and testbench of ec2f090, taken into a scratch folder with the new cases and the runner added. A first attempt in the checkout was stopped part way and is not counted, because the testbench files there were changed during the series and the later Fast runs were built from the changed files. Each variant went in its own call, so that only one Verilator build ran at a time:

```
git archive ec2f090 | tar -x -C $WORK/tree
cp tests/cases/top_*.json $WORK/tree/tests/cases/
cp tests/top/run_cases.py $WORK/tree/tests/top/
cd $WORK/tree
python3 tests/top/run_cases.py fresh_* top_* --variant range --out $WORK/crops/logs
python3 tests/top/run_cases.py fresh_* top_* --variant fast --out $WORK/crops/logs
```

Both calls passed, 13 of 13 runs each. Their output is crops.txt beside this record, with the scratch folder written as `$WORK`. Every run compared each word of FRAME_START, DEPTH_ROW, FRAME_END and, in Range, IR_ROW, and counted 13 further checks at one each: the ID and VERSION reads, the reference load, nine register read-backs and the 2 ms latency of the frame.

| Case | Range words and checks | Range wall time | Fast words and checks | Fast wall time |
|---|---|---|---|---|
| fresh_plane_front | 30,809 | 161 s | 15,401 | 150 s |
| fresh_plane_tilted | 30,809 | 157 s | 15,401 | 151 s |
| fresh_plane_dim | 30,809 | 207 s | 15,401 | 221 s |
| fresh_steps | 30,809 | 187 s | 15,401 | 146 s |
| fresh_occlusion | 30,809 | 214 s | 15,401 | 217 s |
| fresh_dropped_line | 30,809 | 199 s | 15,401 | 222 s |
| fresh_short | 30,809 | 154 s | 15,401 | 146 s |
| top_plane_front | 30,809 | 156 s | 15,401 | 139 s |
| top_plane_tilted | 30,809 | 153 s | 15,401 | 150 s |
| top_plane_dim | 30,809 | 167 s | 15,401 | 146 s |
| top_steps | 30,809 | 140 s | 15,401 | 138 s |
| top_occlusion | 30,809 | 177 s | 15,401 | 140 s |
| top_dropped_line | 30,488 | 192 s | 15,401 | 147 s |
| All 13, three at a time | 0 failed | 842 s | 0 failed | 789 s |

No word failed. Range top_dropped_line has 321 words fewer because the dropped sensor line 9 sends no IR_ROW, and both variants report `LINES_REPLACED 1` for it. The first three runs of each call include the 42 s Verilator build. The crops of fresh_dropped_line and fresh_short hold no dropped line, because their drops in frame 0 lie below the first 24 rows or are in frame 1. The crop of top_occlusion holds only the background plane at 72 to 81 positions in Fast, since its box starts at row 180.

### Time of one crop run

A crop run simulates 24.7 ms, of which the reference load takes 22.9 ms, so the frame itself adds little. With the builds cached, top_steps took 154 s in Range and 159 s in Fast when run as a pair, and the single Fast run of the planted fault below took 172 s including its 32 s build. The runs above took 138 to 222 s each, three at a time, while other simulations and place and route shared the machine. You can therefore budget 2.5 to 3.5 min of one core per crop run, plus about 40 s of build per variant.

### Planted fault

To see the runner fail, FRAME_START word 1 was set back to the frame number alone in a copy of `rtl/core/rsld_output.sv` (`{24'd0, skid[17:10]}` in place of the positions field), and one Fast crop was run on that copy with `--rtl`. The runner reported the failure and exited with 1:

```
host: 23131.200 us FRAME_START frame 0: FAIL 1 of 2 words differ
FAIL fast  top_plane_front      15401 words and checks, 1 failed, exit code 1, 172 s, simulation 138 s
0 passed, 1 failed
```

A copy of the runner pointed at a stand-in for `run_top.py` that exits with 0 and prints no summary reported `FAIL ... no summary line, exit code 0` for each of its 4 runs and `0 passed, 4 failed`, and exited with 1. A case pattern that matches no case stops the runner with exit code 1 before any run.

After the runs above, the runner was changed to start each run in its own process group and to stop that group on a time-out or an interrupt, because the earlier form stopped only `run_top.py` on a time-out and would have left its simulator running. With a stand-in that hangs with a child process and `--timeout 3`, both runs reported `timed out after 3 s`, the runner exited with 1 and no process of the stand-in was left. The changed runner then passed a Fast crop of top_plane_front again (15,401 words and checks, 144 s), and the no-summary check above was repeated on it with the same result.

## What was not checked

The scenes come from the same generator, dot pattern model and sensor noise model as the cases the defaults were chosen on, so they test new seeds and geometry near the top of the range, not a real unit or a different optical setup. The two frames of a case are not independent scenes. Each case was scored on two frames only. The plane of top_plane_front sits at one subpixel phase (0.64 in Fast, 0.12 in Range), and top_plane_tilted reaches positions 117 to 118 only in one corner, with 4,795 evaluated pixels there in Fast. The RTL was compared with the model only on the first 24 rows of each case and on one frame.

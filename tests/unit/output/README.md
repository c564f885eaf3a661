# Output path unit tests

The testbench `tb_output_path.sv` chains `rsld_peak` and `rsld_output` as the core does. A stimulus script plays the correlator's results into the peak stage, one result a cycle in bursts of L followed by D - L idle cycles and 32 cycles between rows. The bridge side has a host that drops `out_ready` one cycle in ten and, where a case asks for it, an IR source that always has a 321-word packet waiting. The count of IR rows that capture lost in each frame (`frames_ir_lost`) is set by the stimulus. The core clock runs at 90 MHz and the usb clock at 100 MHz.

A case can also cut a frame at the output unit's input, a given number of cycles after a given pixel of the `pk_*` stream. The testbench then holds back the rest of the peak stage's frame until the next `pk_frame_start`, and the results are cut later so that the peak stage closes the frame as well. This reaches cut points that the peak stage does not produce, because it pauses four cycles after the last pixel of a row and the filter's pad steps take three.

The testbench writes two dumps. The peak dump holds every pixel of the `pk_*` stream that reaches the output unit, with the frame events and the filter step at which each cut arrived, and the bridge dump holds every word that leaves `out_*` with its time. `check_output.py` then compares them with the expected frames and prints `N passed, M failed`. A case passes only when M is 0 and N is not.

## Running

You run every case with

    tests/unit/output/run_all.sh            # Icarus
    tests/unit/output/run_all.sh verilator

and one case with `tests/unit/output/run_case.sh NAME VARIANT`, where VARIANT is 0 for Range and 1 for Fast. All output goes to `build/output/`. A case takes about a minute under Icarus, and a cut sweep about 80 seconds.

`check_fails.sh` shows that the checks catch faults. It corrupts the dumps of a passing run in four ways and runs the cut case three times on RTL with a planted fault (the median takes the wrong order statistic, a cut frame loses status bit 3, and a frame with lost IR rows loses status bit 5). It also runs `cut_sweep_range` with a filter that ends its pad steps as soon as a cut is waiting. It fails if any of these passes.

`ooc.sh TOP VARIANT` synthesizes `rsld_peak` or `rsld_output` on its own and places it out of context with the core clock at 120 MHz and the usb clock at 133 MHz.

## Cases

| Case | Variant | Frames | What it covers |
|---|---|---|---|
| reasons_range | Range | 3 of 16 rows | every reason code 0 to 9, depth saturation, the hand-made keys, IR packets merged with depth packets |
| region_fast | Fast | 2 of 20 rows | a step in disparity, low and high region_min, thresholds at 0 |
| backlog_fast | Fast | 3 of 16 rows | results of the next frame right after a frame end, which overflows the peak queue and cuts that frame |
| overflow_fast | Fast | 3 of 16 rows | a host that stops reading, so rows and then whole frames are discarded, then reading resumes |
| cut_range | Range | 2 of 16 rows | a frame cut in row 7 at column 300, whose last DEPTH_ROW (row 4) must read reason 1 from column 297 on, then a normal frame, with IR packets, and 5 and 960 IR rows reported lost by capture |
| reset_fast | Fast | 3 of 16 rows | a usb reset in the first frame and a core reset in the second, each followed by traffic in the first cycle after release, then a normal frame |
| cut_sweep_range, cut_sweep_fast | Range, Fast | 11 of 16 rows | ten frames cut across the end of row 7, then a normal frame (table below) |

The cut sweep places one cut in each frame. Each cut must reach the filter at the step in the table, given as mode, step column and step row, where steps 640 to 642 are the pad steps of a row.

| Frame | Cut | Filter step | Rows sent |
|---|---|---|---|
| 0 | results cut after column 629 of row 7 | run 630, row 7 | 5, row 4 reason 1 from column 627 |
| 1 | results cut after column 634 of row 7 | run 635, row 7 | 5, row 4 reason 1 from column 632 |
| 2 | output input cut 1 cycle after pixel 637 of row 7 | run 638, row 7 | 5, row 4 reason 1 from column 635 |
| 3 to 5 | output input cut 1, 2 and 3 cycles after pixel 639 of row 7 | pad 640, 641 and 642, row 7 | 5, all complete |
| 6 | output input cut 4 cycles after pixel 639 of row 7 | run 0, row 8 | 5, all complete |
| 7 | output input cut 1 cycle after pixel 0 of row 8 | run 1, row 8 | 6, row 5 reason 1 throughout |
| 8 | results cut after the last result of row 7 | run 4, row 8 | 6, row 5 reason 1 from column 1 |
| 9 | results cut after the last result of the frame | run 0, row 12 | 9, all complete |

Results are synthetic. Each pixel's keys come from an NCC parabola around a plane or step, with some pixels given a wrong position, low correlation, low texture, a second peak near the best, a negative peak, no candidate or an invalid neighbour key. Eight hand-made key sets sit in row 4 of the first frame of `reasons_range`, and the checker prints their fit and confidence.

## Reference

`golden.py` computes the peak stage, the small-region test, the median and the depth from the specification's Arithmetic and Invalidation sections. `make_cases.py` also runs the project model (`model/rsld`, functions `post.process`) on every frame and stops if the two differ in any pixel or output word.

For a cut frame the checker rebuilds the reference from the pixels that actually left the peak stage, with every missing pixel counted as invalid. This is what the output unit does when it completes the row in progress after a cut.

A usb reset empties the bridge FIFO, so the host loses the packet in flight and the rest of that frame, which gets no FRAME_END. A core reset does the same from the other side, and the usb side completes a DEPTH_ROW that it had started with zero words, so that the host's packet framing holds. The checker drops the packet cut by a usb reset, accepts the two reset frames as missing, and counts `frame_count` and `frames_discarded` from the last core reset.

## Checks

| Check | Rule |
|---|---|
| Peak pixels | every pixel of rows 0 to rows-1 in raster order, reason equal, dsub and confidence equal when valid |
| Frame events | frame number and rows on `pk_frame_start`, `pk_frame_end` for a whole frame, `pk_frame_abort` for a cut one |
| Packets | type, length and `out_last` of every packet, FRAME_START header and payload, DEPTH_ROW headers in row order |
| Depth words | every word of every row that was sent |
| FRAME_END | status 0x01 (0x11 with depth disabled) and all rows for a whole frame, 0x04 and fewer rows after an overflow, 0x08 and rows up to the cut for a cut frame, plus bit 5 and the count in bits 15:6 when the frame has IR rows reported lost |
| IR packets | sequence numbers without gaps and payload intact, and never two depth packets in a row while IR packets wait |
| Latency | FRAME_END leaves at most six stimulus rows plus 30 us after the correlator's frame end |
| Cut step | the filter mode, step column and step row at which the cut reached the filter, where the case gives them |
| Counters | `frame_count` equals the frames started, `frames_discarded` the frames with an overflow or without a FRAME_START, and `depth_row_toggle` changes once per DEPTH_ROW received |

A stimulus row takes G x D + 32 cycles, 3,072 in Range (34.1 us at 90 MHz) and 2,072 in Fast (23.0 us). The filter paces the four bottom border rows and the three flush rows to the longest spacing of two matching rows, so the first bottom border row starts at the correlator's frame end, one row after the last matching row, and the last flush row six rows later. The 30 us covers that row's 643 cycles (7.1 us), the division pipeline, and the bridge time for the last DEPTH_ROW behind one IR packet with a host that reads nine cycles in ten. The limit, 235 us in Range and 168 us in Fast, is well inside the requirement that the last depth word leave within 2 ms of the last IR row.

The border rule for the last row of a cut frame was seen to fail on the filter that completed that row from padded pixels: cut_range then reports 44,066 passed and 339 failed.

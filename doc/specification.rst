Depth camera FPGA specification
===============================

The camera matches a locally normalized scene image against a per-unit reference image of the projected speckle pattern along the horizontal epipolar line. One SystemVerilog source builds two images for the LFE5U-85F, speed grade 8, CABGA756. The top-level parameter ``VARIANT`` selects Range (0) or Fast (1). Each image is a shell and a core. The shell holds everything that touches a pin or a clock source, and its netlist is the same in both images. The core holds the depth pipeline.

==================================  ==========  ==========
Figure                              Range       Fast
==================================  ==========  ==========
Sensor readout                      1280x960    640x480
Frame rate                          60 fps      90 fps
Matching grid                       640x480     640x480
Disparity positions D               160         120
Correlator lanes L                  34          38
Column groups per row, ceil(640/L)  19          17
Cycles per group                    D           D
Turnaround budget per pass          32          13
Pass limit (groups x D + budget)    3,072       2,053
Sensor line (PCLK at 96 MHz)        1,640       2,190
Sensor lines per frame              975         487
==================================  ==========  ==========

What the host sees at the pins, packets and registers is specified in the depth camera interface document. That document is the one to verify the ports from.

Arithmetic
----------

Every step below is exact integer arithmetic. The model and the RTL must agree bit for bit. ``floor`` is rounding toward minus infinity, ``>>`` on a signed value is an arithmetic shift, and ``clamp(v, lo, hi)`` saturates.

Binned pixel
~~~~~~~~~~~~

Range sums each 2x2 block of 10-bit sensor pixels: ``P(x, y) = s(2x, 2y) + s(2x+1, 2y) + s(2x, 2y+1) + s(2x+1, 2y+1)``. Fast multiplies its 10-bit binned pixel by 4. ``P`` is 12-bit unsigned, 0 to 4,092, on the 640x480 grid.

Normalization
~~~~~~~~~~~~~

The same function is used on the scene in the FPGA and on the reference in the host's preparation. For a pixel at (x, y) with 2 <= x <= 637 and 2 <= y <= rows-3:

1. ``S25`` is the sum of ``P`` over the 5x5 box centred on (x, y), 0 to 102,300.
2. ``D = 25*P(x, y) - S25``, signed, within +-102,300.
3. If ``S25 = 0`` the result is 0. Otherwise ``e = floor(log2(S25))`` and the 10-bit mantissa is ``m = S25 >> (e - 9)`` for ``e >= 9`` and ``m = S25 << (9 - e)`` for ``e < 9``, so 512 <= m <= 1023.
4. ``T(m) = floor((2^25 + floor(m/2)) / m)`` (rounded to nearest, a 1,024-entry table, 32,800 to 65,536).
5. ``n = clamp((D*T(m) + 2^(11+e)) >> (12 + e), -16, 15)``.

The result ``n`` is a 5-bit two's-complement pixel and approximates ``16*(P - mean)/mean``. Pixels with x < 2, x > 637, y < 2 or y > rows-3 are 0. In the FPGA ``rows`` is the frame height register. The host's reference preparation always uses 480, and the reference for a shorter frame is the top ``rows`` rows of that preparation.

Window sums
~~~~~~~~~~~

The matching window is 9x9, N = 81, radius 4. For a pixel at (x, y) with 4 <= x <= 635 and 4 <= y <= rows-5:

* ``SS = sum n``, 12-bit signed, -1,296 to 1,215, and ``SSS = sum n^2``, 15-bit unsigned, at most 20,736.
* ``DS = 81*SSS - SS^2``, 21-bit unsigned, at most 1,679,616.

The reference has ``SR`` and ``SRR`` defined the same way on the normalized reference. The host writes ``SR = SRR = 0`` for pixels outside 4 <= x <= 635, 4 <= y <= 475.

Reference word
~~~~~~~~~~~~~~

=======  =========  =================================
Bits     Field      Format
=======  =========  =================================
31:27    pixel      normalized reference pixel, signed
26:15    SR         window sum, signed
14:0     SRR        window square sum, unsigned
=======  =========  =================================

The reference image is 640x480 words, row-major, 2,560 bytes a row. A word is out of range when SR < -1,296, SR > 1,215, SRR > 20,736 or ``DR = 81*SRR - SR^2`` is negative. The flash loader checks a CRC over the whole image, but a word that passes the CRC can still come from a wrong host tool, so the streamer checks every word again.

Float normalization
~~~~~~~~~~~~~~~~~~~

For a positive integer ``v``, ``norm18(v) = (m, e)`` with ``e = floor(log2 v)`` and ``m = floor(v * 2^(17-e))``, a left shift for e <= 17 and a truncating right shift otherwise. Then 2^17 <= m < 2^18 and ``v ~ m * 2^(e-17)``.

Reciprocal of DR
~~~~~~~~~~~~~~~~

The streamer forms ``DR = 81*SRR - SR^2`` once per reference position. A position is invalid when DR = 0 or the word is out of range. Otherwise ``(mr, er) = norm18(DR)`` and ``q = floor((2^35 - 1) / mr)``, which lies in [2^17, 2^18). Then ``1/DR ~ q * 2^(-18-er)``. The reciprocal is carried as ``{valid, er[4:0], q[17:0]}``.

Cross sum and numerator
~~~~~~~~~~~~~~~~~~~~~~~

For a scene pixel at column x and disparity position d (0 <= d < D) the reference window is centred at column ``x - d`` on the same row.

* ``C(c, d) = sum over the 9 window rows of S(c, r) * R(c - d, r)``, 13-bit signed.
* ``W(x, d) = sum of C(c, d) for c = x-4 .. x+4``, 16-bit signed.
* ``NUM = 81*W - SS(x)*SR(x - d)``, kept as a 22-bit two's-complement value.

For legal reference words NUM lies within +-1,679,616 and never wraps. Only a reference word whose sums do not belong to its pixels can overflow it. NUM then wraps to 22 bits before the key is formed, and the wrap keeps the key exponent EK within 41.

Ranking key
~~~~~~~~~~~

A candidate is invalid when ``x - d < 4`` or its reference position is invalid. An invalid candidate gets the key ``KEY_INVALID = -2^23``. Otherwise, with ``a = |NUM|``:

1. If a = 0 the key is 0.
2. ``(ma, ea) = norm18(a)``, ``sq = ma*ma`` and ``(ms, t) = norm18(sq)``, so t is 34 or 35 and ``ms = sq >> (t - 17)``.
3. ``p = ms*q`` and ``(mk, u) = norm18(p)``, so u is 34 or 35 and ``mk = p >> (u - 17)``.
4. The exponent is ``EK = u + t + 2*ea - er - 69``, between -21 and 41, and ``a^2/DR ~ mk * 2^(EK - 17)``.
5. The magnitude code is ``M = min((EK + 22) * 2^17 + (mk - 2^17), 2^23 - 1)``, 23 bits. Because NUM wraps, EK stays within 41 and the limit never acts. It is kept in the RTL and the model as a guard.
6. The key is ``+M`` for NUM > 0 and ``-M`` for NUM < 0, 24-bit signed.

Keys compare as signed integers. Along the positions of one pixel the key order is the order of ``NUM*|NUM|/DR``, which is the order of the signed squared NCC. Each of steps 2 and 3 truncates, so two candidates whose true values differ by less than about 2^-16 of their size can swap order, not only those that round to the same code. A key that lies exactly at the low-correlation threshold can land one code below it.

Peaks
~~~~~

For one pixel the keys ``K[0..D-1]`` are scanned in order of increasing d, with ``K[-1] = K[D] = KEY_INVALID``. Position d is a peak when ``K[d] > K[d-1]`` and ``K[d] >= K[d+1]``. The best peak is the first peak with the highest key, which is the lowest position of the maximum. The second peak is the highest key among the other peaks, ``KEY_INVALID`` when there is none. The lane hands on, per pixel, the best position ``b``, the keys ``KB = K[b]``, ``KL = K[b-1]``, ``KR = K[b+1]`` and the second-peak key ``K2``.

A peak replaces the best only when its key is strictly greater, and replaces the second only when strictly greater than the second. When a new best arrives the old best becomes the second.

Signed roots
~~~~~~~~~~~~

The fit and the peak ratio are taken on the NCC scale, on signed square roots of the keys. For a key code ``k`` other than 0 and ``KEY_INVALID``, with ``M = |k|``:

1. ``EK = (M >> 17) - 22`` and ``mk = (M mod 2^17) + 2^17``. Let ``E' = EK - 17``.
2. If E' is odd, ``m2 = 2*mk`` and ``E2 = E' - 1``, otherwise ``m2 = mk`` and ``E2 = E'``.
3. ``r = isqrt(m2 * 2^18)`` (floor) and ``h = E2/2 - 9``, so ``sqrt(|K|) ~ r * 2^h``.

All roots of one pixel are aligned to the best's ``hB``. With ``s = hB - h``, the aligned magnitude is ``r >> s`` for 0 <= s (0 when s >= 32) and ``min(r << -s, 2^21 - 1)`` for s < 0. The aligned root carries the key's sign. A key of 0 or ``KEY_INVALID`` gives 0.

Subpixel fit
~~~~~~~~~~~~

With aligned roots ``vL, vB, vR``: ``n = vL - vR`` and ``dd = 2*vB - vL - vR``. The offset in sixteenths is 0 when dd = 0 and otherwise ``delta = -sign(n) * min(8, floor((16*|n| + dd) / (2*dd)))``. The subpixel disparity is ``dsub = 16*b + delta``, 12-bit unsigned.

Confidence
~~~~~~~~~~

With aligned roots ``vB > 0`` and ``v2 = max(0, aligned root of K2)`` (0 when there is no second peak), ``conf = min(255, floor(256*(vB - v2) / vB))``.

Depth
~~~~~

``den = dsub + B``, with B the signed calibration offset in sixteenths. When den <= 0 the pixel is invalid. Otherwise ``depth = min(65535, floor(A / den))`` with A the 32-bit unsigned calibration numerator. With the example calibration of the model (A = 480,000, B = 160, a 50 mm baseline, a 600-pixel focal length and the reference plane at 3 m) position 0 reads 3,000 mm, position 119 reads 232 mm and position 159 reads 177 mm.

Invalidation
------------

The first rule that applies sets the reason code. An invalid pixel sends depth 0 and confidence 0.

====  ===============  ==================================================================
Code  Reason           Rule
====  ===============  ==================================================================
9     no reference     depth is disabled (no reference loaded, or calibration mode)
1     border           row < 4, row > rows-5, column < 4 or column > 635
2     no candidate     KB = KEY_INVALID
3     low texture      DS < texture_min
4     low correlation  KB <= 0, or KB < key code of DS*ncc_min/256
6     search edge      KL or KR is KEY_INVALID
5     low confidence   conf < confidence_min
7     small region     fewer than region_min supporting neighbours, after the peak stage
8     depth range      den <= 0, after the median
====  ===============  ==================================================================

The key code of the low-correlation threshold ``X/2^8`` with ``X = DS*ncc_min`` is 0 for X = 0, and otherwise ``(m, e) = norm18(X)`` gives ``(e + 14) * 2^17 + (m - 2^17)``.

The search-edge rule invalidates every pixel whose best position is 0 or D-1, because one neighbour key is then ``KEY_INVALID``. The usable disparity range is therefore 1 to D-2.

Small-region invalidation counts, for each pixel that is valid after the peak stage, the pixels in its 5x5 neighbourhood (itself excluded, positions outside the image not counted) that are also valid after the peak stage and whose best position b differs from its own by at most 1. The median then replaces ``dsub`` of each pixel that is still valid by the median of the nine ``dsub`` values of its 3x3 neighbourhood, in which neighbours that are invalid after small-region invalidation, or outside the image, take the centre's value. Depth is formed from the median ``dsub``. The region test is a bounded window, because a frame-wide connected-component pass would have to hold whole frames.

Output word
-----------

=======  =============================================
Bits     Field
=======  =============================================
31:16    depth, 0 when invalid
15:8     confidence, 0 when invalid
7:4      reason code, 0 when valid
3:0      0
=======  =============================================

Pass schedule
-------------

Passes and groups
~~~~~~~~~~~~~~~~~

A frame has ``rows`` passes (480 in operation, fewer in short-frame tests). Pass p enters row p and removes row p-9. A pass is G groups of D cycles, and lane k of group g owns column ``c = g*L + k``. Columns 640 and above are padding and their products are 0, so a pass covers 646 columns in both variants. During a group every lane steps through all D positions for its own column, and all lanes are at the same position in the same cycle.

Each lane reads the column sum ``C(c, d)`` from its own block RAM at address ``slot*D + d``, adds the entering product, subtracts the leaving product and writes the sum back. The same address is read again only one pass later, so the read-add-write is a pipeline and not a one-cycle loop. Column-sum storage per lane is G slots of D words: 19 x 160 = 3,040 words in 3 EBR (Range) and 17 x 120 = 2,040 words in 2 EBR (Fast). Each EBR holds a bank of 1,024 words, and its output goes straight into a register of its own, which is cleared unless that bank holds the address and the pass reads the stored sum. The adder takes the OR of the bank registers, so no multiplexer sits between an EBR output and a register. The two 5x5-bit products are formed in LUTs, because ``synth_ecp5`` would otherwise map them to MULT18X18D.

Warm-up rule
~~~~~~~~~~~~

Passes 0 to 8 have no leaving row and skip the subtraction. Pass 0 writes the entering product without reading the column sum, which clears the sums of the previous frame or of a frame that was dropped part way. Passes 8 to rows-1 produce matching rows 4 to rows-5. Rows 0 to 3 and rows-4 to rows-1, and columns 0 to 3 and 636 to 639, are sent with reason 1.

Turnaround against the sensor line
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Everything that is not a group (row turnaround, pipeline fill, chain reloads) must fit in the turnaround budget of a pass, 32 core cycles in Range and 13 in Fast. The pace of the core is set by the sensor line, not by the frame period, because the sensor delivers a binned row every two lines in Range and every line in Fast.

==========================================  ===================  ===================
Figure                                      Range                Fast
==========================================  ===================  ===================
Sensor time per matching row                2 x 1,640 = 3,280    2,190 PCLK
                                            PCLK
The same at 96 MHz                          34.17 us             22.81 us
The same in 90 MHz core cycles              3,075                2,053
Groups x D                                  3,040                2,040
Turnaround budget                           32                   13
Pass limit, groups x D + budget             3,072 (34.13 us)     2,053 (22.81 us)
Spare cycles per pass                       3                    0
Sensor frame, lines x line                  975 x 17.08 us =     487 x 22.81 us =
                                            16.656 ms            11.110 ms
Frame period                                16.667 ms            11.111 ms
Vertical blanking                           15 lines, 0.26 ms    7 lines, 0.16 ms
==========================================  ===================  ===================

Fast keeps the 2,190-PCLK line and 487 lines of the 112-position image, and its turnaround budget is what is left of the line, 2,053 - 2,040 = 13 cycles. The other choice, a 2,211-PCLK line with 482 lines, would keep a 32-cycle budget but leave only 2 lines (46 us) of vertical blanking and need a LINE_PCLK value that the register file does not give as its default. The sequencer needs no cycles beyond the groups when the providers are ready, so the budget covers the provider's registered ready flags and leaves room for jitter. The shortest sensor line that the core keeps up with at 96 MHz is 1,639 PCLK in Range and 2,190 PCLK in Fast. The scene store absorbs short-term jitter between sensor rows and core passes (see Scene store), but over a frame the core must not fall behind. The sequencer counts in ``PASS_OVERRUNS`` every pass after the first of a frame whose group-0 load waits more than the turnaround budget for its reference row after its scene rows are ready. The first pass of a frame waits for the streamer's first rows and is not counted. A pass that waits for the sensor is not counted either, because the sensor paces the core. The counter saturates at 0xFFFF.

Chain return path
~~~~~~~~~~~~~~~~~

The reference reaches the lanes through three shift chains: the entering row's pixels, the leaving row's pixels, and the centre row's SR and reciprocal. A lane at position d needs the value that its left neighbour had at d-1, so each chain advances one lane per cycle and is registered at every hop. The value that the last lane holds at cycle t of a group is the value that lane 0 needs at cycle t+1 of the next group. Each chain tail therefore returns to its head through a store of D+1 words. The return stores are addressed by position (the tail is written at address t and lane 0 reads address d-1), so a provider stall between groups is harmless. Group 0 takes zeros, because columns left of 0 hold no reference. The streamer then supplies only 640 positions and 640 reciprocals a pass, about 0.21 a cycle. Without the return path each chain would need 193 new values every 160 cycles in Range.

The correlator's shared memory is 5 EBR: the pixel return (1), the centre and reciprocal return (1, 36 bits wide because the leading one of q is dropped) and the delay line of the last eight column sums of a group for lanes 0 to 7 of the next (3).

Frame-end drain
~~~~~~~~~~~~~~~

Results of a group leave through a result chain during the next group. After the last pass of a frame the correlator drains its result chain at once, without waiting for another group, and then raises ``res_frame_end``. The correlator unit testbench (``tests/unit/correlator/run_correlator.py``) measures ``res_frame_end`` 225 cycles after the last group load in Range (limit 234) and 189 cycles in Fast (limit 198). Each lane multiplier has a register on both sides, so the key takes 16 cycles from the window sum.

Core pipeline
-------------

The core is split into units with the ports listed in ``rtl/core/rsld_core.sv``. All units except the pclk side of capture run on the core clock. Arrays indexed by lane are packed as ``[L-1:0][width-1:0]``, lane 0 in the low bits.

Group loads
~~~~~~~~~~~

The correlator contains the sequencer. It drives ``next_pass`` and ``next_group``, the group that will be loaded next, ``seq_frame_start`` for one cycle when it begins pass 0 of a new frame, ``frame_rows``, the row count of that frame, and ``group_wanted``, which is high, one cycle late, while it is inside a frame and ready to load the next group. Each provider (scene and reference) raises its ready (``scene_ready``, ``ref_ready``) when its vectors for (next_pass, next_group) are valid and holds them stable for two cycles after ``group_load``. The sequencer pulses ``group_load`` for one cycle when both are ready and advances to the next group. The lanes take the load through a registered fan-out tree and capture the vectors two cycles after ``group_load``. Groups of one pass are loaded every D cycles with no gap. The providers must therefore have the vectors of group g+1 ready within D cycles of the load of group g. The only gaps are between passes, within the turnaround budget when the data is ready.

For lane k of group g in pass p, with ``c = g*L + k`` (values 0 for columns outside 0 to 639, and for rows below 0):

========  ================================  ====================================
Vector    Scene provider                    Reference provider
========  ================================  ====================================
enter     ``s_enter = n(c, p)``             ``r_enter = Rpix(c, p)``
leave     ``s_leave = n(c, p-9)``           ``r_leave = Rpix(c, p-9)``
centre    ``s_sum = SS(c-4, p-4)``,         ``r_sum = SR(c-4, p-4)``,
          ``s_dev = DS(c-4, p-4)``          ``r_recip = {valid, er, q}`` of (c-4, p-4)
========  ================================  ====================================

The reference provider marks a centre position invalid when it is outside 4 to 635, its word is out of range or its DR is 0. The lanes mark a candidate invalid when ``x - d < 4``.

Scene store
~~~~~~~~~~~

The scene store holds 16 normalized rows, each column in one 80-bit word: the ten rows of the window span, prefetch, and slack for the jitter between sensor rows and core passes. SS, SSS and DS are formed when a group is built from the nine stored rows. Normalized row r is ready once binned row ``min(r+2, rows-1)`` has arrived, because the 5x5 box reaches two rows down. Row r may enter the store when r <= 15 or r <= next_pass + 6. A row that arrives earlier than that cuts the frame.

Scene frames
~~~~~~~~~~~~

The scene provider raises ``scene_new_frame`` for one cycle when row 0 of a new frame is ready and reports the frame number in ``scene_frame`` and its row count in ``scene_rows``. The sequencer starts pass 0 of that frame at its next pass boundary. ``scene_abort`` (one cycle) tells the sequencer that the current frame was cut (clock loss, store overrun, or a newer frame that needs the store). The sequencer then abandons the frame, raises ``res_frame_abort`` and waits for the next new frame. A new frame that arrives while the sequencer is inside a frame is treated the same way, and the new frame starts at once.

Two frames can meet in the store when the core is late at the end of a frame and the next frame's first rows arrive. The newer frame always wins: when a row of the incoming frame needs a buffer that still holds a row of the older frame, the older frame is cut and reported with FRAME_END bit 3.

Reference rows
~~~~~~~~~~~~~~

The streamer fetches one reference row (2,560 bytes, row ``y+4`` of the pass) per pass from HyperRAM and keeps pixels for 11 rows and sums for 6 rows, because the sums of a row are needed four passes after its pixels. It fills a group one lane every two cycles, 68 cycles in Range and 76 in Fast, within the D cycles of a group. Requests carry the row number, and the streamer discards any returned word whose row number is not the one it waits for. A row with a missing word is requested again. When a row is still missing D + 32 cycles after the sequencer wanted it, STATUS bit 9 (streamer error) is set until the next frame start. The wait is counted only in cycles with ``group_wanted`` high, so rows fetched between frames never set the bit. The streamer fetches rows whenever the reference-loaded flag is set, calibration mode included, so a frame that turns depth on finds its first rows already held. It chooses depth for a frame at ``seq_frame_start``, enabled when the flag is set and calibration mode is clear, and drives that choice as ``frame_depth``. Depth turned on inside a frame therefore waits for the next frame start. The streamer drops every row it holds on ``ref_abort`` (hram reset), and as soon as the flag falls it drops its rows and disables depth for the rest of the frame.

Results
~~~~~~~

The correlator emits one result per matching pixel (x from 4 to 635 of rows 4 to rows-5) in raster order: ``res_best`` (b), ``res_kb``, ``res_kl``, ``res_kr``, ``res_k2`` and ``res_dev`` (DS). ``res_frame_start`` precedes the first result of a frame with ``res_frame``, and ``res_frame_end`` follows its last result at the end of the frame-end drain.

The peak stage turns results into pixels and emits every pixel of rows 0 to rows-1 in raster order (``pk_*``), border pixels included, with ``pk_frame_start`` before row 0 and ``pk_frame_end`` after the last row. It holds a frame start and the first pixel of each bottom border row while the output unit raises ``pk_hold`` (see Output discard rule). When the reference is lost inside a frame, every pixel after the loss in raster order reads reason 9. The left border of a row reads 9 when column 4 of the row does, the right border when column 635 does, and the bottom rows when the last matching pixel does or the loss reaches the peak stage before the end of the frame. ``pk_frame_abort`` replaces ``pk_frame_end`` for a frame that was cut. A frame whose pixels find no room in the peak queue is cut in the same way. The output unit runs small-region invalidation, the median and the depth division, and writes the bridge packets.

Settings
~~~~~~~~

The register file passes the core settings to the core as one snapshot, and each unit takes the fields it uses at its own frame start: capture takes run, rows and line period at the VSYNC rise, the streamer takes calibration mode and the reference-loaded flag, the peak stage takes the thresholds and the streamer's ``frame_depth``, and the output unit takes A, B and region_min. A write therefore takes effect at the next frame start of the unit that uses it. The reference-loaded flag also acts inside a frame, because its fall disables depth at once in the streamer and the peak stage. The row count travels with the frame, and the scene store, the sequencer, the reference streamer and the peak stage all use the count that capture took at that frame's VSYNC rise. A FRAME_ROWS write at any time therefore takes effect in every unit with the next VSYNC rise.

Sensor timing
-------------

Supported timing
~~~~~~~~~~~~~~~~

The sensor drives PCLK, D[9:0], HSYNC and VSYNC at 1.8 V. The FPGA registers all of them in the I/O cells on the rising PCLK edge, so the sensor should change its outputs on the falling edge. You must keep to the following:

* PCLK is at most 96 MHz. It must stay above 15 MHz while the laser is on, because the PCLK watch of the ctrl channel trips below about 14 MHz and that of the guard channel below about 10 MHz.
* A frame starts at a VSYNC rising edge. VSYNC must stay high for at least 60 ns, because the laser monitor samples it as a level on the 50 MHz ctrl clock and can miss a shorter pulse. Frames that start while CONTROL bit 0 (run) is clear are counted but not captured.
* HSYNC is high exactly while a line's pixels are valid: 1,280 pixels in Range and 640 in Fast. Range reads 2 x rows lines a frame and Fast reads rows lines.
* The line period must be at least 1,639 PCLK in Range and 2,190 PCLK in Fast at 96 MHz (see the turnaround table), and LINE_PCLK must hold the nominal line period.
* No gap between HSYNC rising edges, vertical blanking included, may reach 0.5 ms, or the laser is cut.

Dropped lines
~~~~~~~~~~~~~

Capture counts line slots from the VSYNC rise. A slot counts as dropped when no HSYNC rise arrives within 1.5 x LINE_PCLK of the previous line start. A dropped line 0 is found from the distance between VSYNC and line 0, which capture learns from earlier frames, so it cannot be found in the first frame after a pclk reset. Line 0 counts as dropped when no HSYNC rise comes within LINE_PCLK / 2 after the learned distance. After two frames in a row that lost line 0, capture forgets that distance, because a longer vertical blanking looks exactly the same.

A dropped line is replaced on the binned grid. In Range a binned row is missing when either of its two sensor lines is missing. A missing row is a copy of the previous binned row after replacement, and a missing row 0 is zeros. ``LINES_REPLACED`` counts dropped sensor lines. A dropped line sends no IR_ROW packet, and the lines after it keep their line numbers. Every delivered line up to the frame's last line sends its IR_ROW, also after a replayed last row has ended the binned frame, and a dropped line there is counted as well. A short line (HSYNC falling before the last pixel), a replacement that would overlap the next live row, or a full binned FIFO cuts the frame.

Clock loss and resynchronization
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core side of capture watches a PCLK-domain counter bit that changes every 8 PCLK. When it has not changed for 255 core cycles (2.8 us), capture declares the clock lost. The frame in progress is cut and ends with FRAME_END bit 3, an IR_ROW in progress is completed with zero words, and STATUS bit 8 (capture synced) falls. A clock loss after the last line of a frame leaves that frame whole. Capture then waits for the next VSYNC rise, and the frame that it starts is captured normally.

Output discard rule
~~~~~~~~~~~~~~~~~~~

The output unit writes a packet into the bridge FIFO only when the whole packet fits, so the host never receives a split packet. When a DEPTH_ROW does not fit, that row and the rest of the frame are discarded, the frame ends with FRAME_END bit 2 and the number of rows sent, and ``FRAMES_DISCARDED`` counts it. A cut frame ends with FRAME_END bit 3 in the same way. The filter emits a DEPTH_ROW while it steps through the pixels of the row three below it, so a cut in the middle of a row leaves the DEPTH_ROW three rows above it half emitted. The filter completes that row with steps that carry no pixel, and every pixel that those steps emit is sent with reason 1, as at the border, because its region or median window reaches past the last pixel of the frame. A pixel that reads reason 9 keeps it, because that rule comes first. The pixels emitted before the cut keep their values, and the rows after that row are not sent. A cut at a row boundary sends only complete rows. When FRAME_START does not fit, the whole frame is discarded without any packet. Space for FRAME_END is always kept. Output resumes with the next FRAME_START. IR_ROW packets follow the same rule on their own FIFO, and an IR frame that loses a packet sends no further IR_ROW until the next VSYNC. Capture counts the IR_ROW packets of each frame that it could not queue, and that frame's FRAME_END reports the count in status bits 15:6 with bit 5 set. Packets that a usb reset flushes from the IR FIFO are not counted.

The bridge FIFO holds 4,096 words in both variants, and a DEPTH_ROW opens only with 645 words free. The sensor paces the matching rows but not the seven rows after the last of them, the four bottom border rows of the peak stage and the three rows of the region and median flush, which are formed in 643 cycles (7.1 us) each. The filter therefore paces these seven rows. It measures the longest spacing of two matching-row starts in the frame (rows 6 to rows-5, in core cycles, counted up to 16,383), and each of the seven rows starts only when that spacing has passed since the previous row started. For the bottom border rows the filter raises ``pk_hold``, and the peak stage waits. The bridge FIFO thus takes the flush rows at the row rate of the frame, about 34.2 us apart in Range and 22.8 us in Fast at the standard line, and it sees no burst of rows at any point of a frame.

A host that stalls and then resumes at one word per usb cycle loses nothing at any point of a frame, the frame-end flush included, as long as the stall is within these limits:

* Depth, 162 us in Range and 109 us in Fast. When a DEPTH_ROW opens, at most 4,096 - 645 = 3,451 words may wait, which is five rows of 641 words (3,205) and 246 more. The bridge sends a DEPTH_ROW only once all its words are in the FIFO, and rows arrive no closer than one pass apart (3,040 cycles or 33.78 us in Range, 2,040 cycles or 22.67 us in Fast). The worst case is a stall that starts just as a row becomes whole. That row and the five after it hold 3,846 words when the sixth opens, five passes later, so by then the host must have taken 395 words (3.95 us), in Range after at most one IR_ROW of 321 words (3.21 us). The limit is 5 x 33.78 - 3.95 - 3.21 = 162 us in Range and 5 x 22.67 - 3.95 = 109 us in Fast.
* Range IR frame, 85 us. When an IR_ROW opens, at most 2,048 - 384 = 1,664 words may wait, which is five lines of 321 words (1,605) and 59 more. An IR_ROW follows its line's pixels, 320 words in 13.33 us of each 17.08 us line, so the IR FIFO is empty while the host keeps up. The worst case is a stall that starts 59 words (2.46 us) before the end of a line's pixels. The sixth line after it then opens 6 x 17.08 - 10.87 = 91.6 us later with no word to spare, and one DEPTH_ROW (6.41 us) can leave ahead of the waiting IR_ROW when the host resumes. The limit is 91.6 - 6.4 = 85 us.

A longer stall drops the DEPTH_ROW that does not fit and the rest of its frame, or the rest of the IR frame, as described above.

Latency
-------

The requirement is that a frame's last depth word leaves within 2 ms of its last IR row. Normalized row r needs binned row r+2, so passes rows-3 to rows-1 all wait for the last binned row, and three passes remain after the last sensor line. The last matching row starts in the filter one group into the last pass, and the seven paced rows follow it one row period apart (see Output discard rule).

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Step after the last sensor line
     - Range
     - Fast
   * - Two passes at the pass limit and one group of the last pass
     - 70.0 us
     - 47.0 us
   * - Seven paced rows at the standard row period of 34.17 us and 22.81 us
     - 239.2 us
     - 159.7 us
   * - Last flush row, 643 cycles
     - 7.1 us
     - 7.1 us
   * - Depth division and framing
     - under 1 us
     - under 1 us
   * - Last DEPTH_ROW (behind one IR_ROW in Range) at one word per usb cycle, with the host refusing one edge in ten in refusals of two edges
     - 11.8 us
     - 7.8 us
   * - Total
     - about 330 us
     - about 223 us

The total is about a sixth of the 2 ms limit, with a host that keeps reading. A slower pixel clock lengthens the row period and the paced rows with it, and so does a dropped line or a pass that waits for its reference row, for its own frame (a dropped line in a 24-row Fast frame of the top-level testbench gives 303 us). The pacing spacing is counted up to 16,383 cycles (182 us), so the paced rows take at most 7 x 182 = 1.27 ms and the total stays below 1.4 ms for any frame. The output unit testbench (``tests/unit/output``) checks that FRAME_END leaves at most six rows of its stimulus plus 30 us after the correlator's frame end, which covers the paced rows after the drain. The top-level testbench checks the whole path against the 2 ms limit (``tests/top/run_top.py --test stream``).

Bridge packets
--------------

Every packet starts with a header word, type in bits 31:24. Row packets carry the low 8 bits of the frame number in 23:16 and the row in 15:0. The interface document gives every field of every packet.

============  ===========  ===================================================  ==================
Type          Code         Header bits 23:0                                     Payload words
============  ===========  ===================================================  ==================
FRAME_START   0xA1         frame[7:0], variant[3:0], 000, rows[8:0]             1: frame number
DEPTH_ROW     0xA2         frame[7:0], row[15:0]                                640 output words
IR_ROW        0xA3         frame[7:0], sensor row[15:0]                         320: four 8-bit pixels, first in 7:0
FRAME_END     0xA4         frame[7:0], status[15:0]                             1: depth rows sent
REG_DATA      0xB1         0x00, address[15:0]                                  1: register value
============  ===========  ===================================================  ==================

FRAME_START carries the variant in bits 15:12, zeros in 11:9 and the rows in 8:0, and its payload is the 8-bit frame number, zero-extended. The frame number counts every VSYNC rise from the last pclk reset, so the depth frame and the IR frame of one sensor frame carry the same number. The first frame after a pclk reset is frame 0.

FRAME_END status bits: 0 frame complete, 1 rows with a replaced line, 2 discarded after an output overflow, 3 cut by clock loss or a late core, 4 depth disabled, 5 IR_ROW packets lost, with their number in bits 15:6. Host commands are sent over the bridge: ``0x01`` register write (first word ``{0x01, 8'h0, address[15:0]}``, second word data) and ``0x02`` register read (one word ``{0x02, 8'h0, address[15:0]}``, answered by a REG_DATA packet). A REG_DATA packet is sent between two packets of the data stream, never inside one.

Registers
---------

Registers are 32 bits wide at byte addresses in the ctrl domain. Address bits 1:0 are ignored. Unmapped addresses read 0, and writes to them and to read-only registers are ignored. Reset values apply after a ctrl reset. The interface document gives every field, and when each write takes effect.

=======  ==================  ======  ===============  ============================================================
Address  Name                Access  Reset            Fields
=======  ==================  ======  ===============  ============================================================
0x000    ID                  RO      0x52534C44       ASCII "RSLD"
0x004    VERSION             RO      0x000100vv       vv: variant from the core, 0 Range, 1 Fast, 0xFF while the core is in reset
0x008    CONTROL             RW      0x0              0 run, 1 laser request, 2 calibration mode, 3 watchdog enable, 4 sensor reset
0x00C    SOFT_RESET          WO      0x0              write 1 to pulse: 0 pclk, 1 core, 2 hram, 3 usb
0x010    STATUS              RO                       0 reference loaded, 1 reference CRC error, 2 reference header error, 3 LASER_EN, 4 loader busy, 5 core PLL lock, 6 hram PLL lock, 7 usb PLL lock, 8 capture synced, 9 streamer error, 10 HyperRAM read training failed
0x014    LASER_CAUSE         RW1C    0x0              sticky cut-off causes: 0 PCLK stopped, 1 line gap, 2 frame overdue, 3 depth stalled, 4 watchdog, 5 reset or unlock, 6 no reference or failed read training, 7 guard channel, 8 guard oscillator stopped
0x018    WATCHDOG            RW      0x64             bits 15:0 timeout in ms, any write restarts the timer
0x01C    FRAME_LIMIT         RW      17,000 / 11,200  bits 15:0 longest frame period in us
0x020    DEPTH_A             RW      480,000          depth numerator
0x024    DEPTH_B             RW      0x0              bits 15:0 signed offset in sixteenths
0x028    TEXTURE_MIN         RW      16,000           bits 20:0
0x02C    NCC_MIN             RW      81               bits 7:0, NCC squared x 256
0x030    CONFIDENCE_MIN      RW      16               bits 7:0
0x034    REGION_MIN          RW      12               bits 4:0
0x038    FRAME_ROWS          RW      480              bits 8:0, clamped to 16 to 480
0x03C    LINE_PCLK           RW      1,640 / 2,190    bits 15:0 nominal sensor line period
0x040    LASER_PULSE         RW      0x0              bits 15:0 delay after VSYNC in us, 31:16 width in us
0x044    FRAME_COUNT         RO                       bits 15:0
0x048    FRAMES_DISCARDED    RO                       bits 15:0
0x04C    LINES_REPLACED      RO                       bits 15:0
0x050    PASS_OVERRUNS       RO                       bits 15:0
0x054    BRIDGE_SLIPS        RO      0x0              bits 15:0 words taken ahead of an older word, since the last usb reset
0x060    REF_RELOAD          WO                       write 1 to bit 0 to reload the reference from flash
0x064    FLASH_BASE          RW      0x400000         flash byte address of the reference header
0x070    I2C_CMD             RW      0x0              sensor register access
0x074    I2C_STATUS          RO                       read data, busy, NACK
0x078    I2C_DATA            RW      0x0              data to write
0x080    SPI_CMD             RW      0x0              host access to the flash while the loader is idle
0x084    SPI_DATA            RW      0x0              byte to send, last byte received
=======  ==================  ======  ===============  ============================================================

Where two reset values are given, the first is for Range and the second for Fast. The register file picks them from the core's variant once the core reports it after a reset (see Known differences). The threshold reset values are safe starting points, and the host writes the calibration and thresholds of the unit before it enables depth. The values chosen on the project's generated scenes are DEPTH_A 480,000, DEPTH_B 160, TEXTURE_MIN 16,000, NCC_MIN 81, CONFIDENCE_MIN 16 and REGION_MIN 12. With DEPTH_B at its reset value of 0, a disparity of 0 is invalid (reason 8).

Reference image in flash
------------------------

The reference image sits at FLASH_BASE as an 8-word header followed by the payload. Words are little-endian.

====  ==================================================
Word  Contents
====  ==================================================
0     0x52534C44 ("RSLD")
1     format version, 1
2     width in 31:16 (640), height in 15:0 (16 to 480)
3     payload bytes, width x height x 4
4     CRC-32 of the payload (IEEE 802.3, as zlib.crc32)
5-7   0
====  ==================================================

The loader reads the flash with command 0x03 at 25 MHz and copies ``height`` rows to HyperRAM at byte address ``2560*row``. The reference counts as loaded only when the header and the CRC match and the last HyperRAM burst of the load is written. A header mismatch sets STATUS bit 2 and a CRC mismatch sets STATUS bit 1, and the laser then stays off. A full 480-row image of 1,228,832 bytes takes 0.455 s to load, 18.5 ctrl cycles a byte (full-length run, runs/full-length). The loader runs after every ctrl reset, after every hram reset, and on REF_RELOAD.

Since only Range sends the IR frame, you capture the calibration image of a unit with the Range image loaded, in calibration mode. The reference format and the matching grid are the same for both variants.

Clocks
------

=============  =============================================  =============  ==================================================================
Clock          Source                                         Frequency      Logic
=============  =============================================  =============  ==================================================================
pclk           sensor PCLK on P6 (PCLKT7_0), global network,  up to 96 MHz   input registers, capture, 2x2 sum, write side of the binned and IR
               no PLL                                                        FIFOs
core           PLL at LLC from the 50 MHz oscillator          90 MHz         normalization, streamer, lanes, peak stage, output unit
               (50 / 5 x 9, VCO 540 MHz)
hram ECLK      PLL at URC from the oscillator through         100 MHz        HyperRAM DDR I/O registers, DQS strobe logic
               ECLKSYNCB (VCO 600 MHz)
hram SCLK      CLKDIVF, ECLK divided by 2                     50 MHz         HyperRAM controller with 32-bit beats, read pulse training,
                                                                             reference FIFOs
usb            bridge CLK on AD32 (LRC_GPLL0T_IN), PLL at     100 MHz        bridge I/O registers, command parser, read side of the depth and
               LRC with CLKOP fed back through the global                    IR FIFOs
               network (zero delay)
ctrl           50 MHz oscillator on AD1 (LLC_GPLL0T_IN),      50 MHz         register file, flash loader, safety monitor, laser outputs, I2C
               no PLL
guard          internal oscillator OSCG, DIV 128              about 2.4 MHz  second laser cut-off channel
=============  =============================================  =============  ==================================================================

The ULC PLL is spare. The core and usb PLLs are pinned to their sites with BEL attributes, because nextpnr ignores a LOCATE on a PLL and would otherwise give LLC to the hram PLL, which hangs off the same oscillator. The five clocks of the requirements (pclk, core, hram, usb and ctrl) are unrelated to each other. ECLK and SCLK are one related pair, and the controller's ports to the PHY take SCLK and ECLK as the hardware pairs them. I2C and SPI run on clock enables in ctrl.

HyperRAM read data is captured with RWDS as the strobe, on the DQS pin of its group, because the device's clock-to-data delay spreads over more than half a bit time. The ECP5 DQS path (DQSBUFM with DDRDLLA) works only with the 2:1 DDR registers (IDDRX2DQA, ODDRX2DQA), so the PHY runs on ECLK at 100 MHz and the controller on SCLK at 50 MHz with 32-bit beats, which is the same 200 MB/s. The build uses this path, not the 1:1 fallback. DQSBUFM delays RWDS by a quarter of the ECLK period, and each DQ input passes a DELAYG in DQS_ALIGNED_X2 mode, which matches DQ to the DQS clock tree. The controller loads the DLL code and READCLKSEL into the DQS buffer only in a PAUSE sequence between bursts, which runs every 1,024 SCLK cycles (20.5 us) and whenever READCLKSEL changes, so the delay follows voltage and temperature without moving inside a burst. The data valid window closes statically (I/O timing budgets, section HyperRAM), so the sample point is not trained. The read pulse of the DQS buffer is trained after every hram reset, because the device's clock-to-RWDS delay moves the whole burst against it (see HyperRAM start-up). The simulation runs the DQSBUFM model of ``sim/ecp5``, which takes RWDS edges only inside its read pulse and moves the pulse with READCLKSEL, and a behavioural capture samples DQ at each DQSR90 change. The delays of the device's DQS path are not simulated.

Clock crossings
~~~~~~~~~~~~~~~

Every signal that passes between unrelated clocks goes through one of the synchronizers below. An asynchronous FIFO has Gray-coded pointers, each passed through two flip-flops, and a restart handshake (see Resets). A bus snapshot (``rsld_bus_sync``) holds its word in a source register while a request toggle and its acknowledge each pass two flip-flops. A pulse synchronizer turns pulses into a toggle. A level synchronizer is two flip-flops.

The bound column gives the routed-delay limit that each crossing needs. For a Gray pointer, the skew between its bits from the source register to the first synchronizer stage must stay below the shorter of the two clock periods, so that at most one bit is in flight. For a FIFO memory, the path from the write port to the read-side register must settle before the pointer that announces the word, which is two destination periods. For a snapshot or handshake word, the word must be stable at the capture register two destination cycles before the capture edge, so its routed delay less that of the request to the first synchronizer stage must stay below two destination periods. Single-bit levels, toggles and reset releases need no bound beyond the flip-flops' own recovery, and their rows give ``none``.

The write side of ``rsld_async_fifo`` sets its full flag and its free count one cycle ahead, so ``wr_ready`` and ``wr_free`` come from registers through one gate with the open flag and the synchronized read request, and no compare lies between them and the user. The full flag compares the write pointer of the next cycle with the second synchronizer stage of the read pointer in Gray code (the two top bits inverted). It therefore falls and rises in the same cycles as a compare with the decoded read pointer would make it, and a slot freed at full can be written again at the fourth write edge after the read, not earlier. The free count is formed from the read pointer decoded in a register of its own, so it sees each read one write cycle later than the full flag. It is never above the true free space and is below it by at most the words read in one write cycle, which is two at the clock ratios of the design. ``wr_ready`` can be high while ``wr_free`` is 0, but never the reverse. The read side decodes the write pointer in a register of its own and is not retimed. The fill testbench (``tests/unit/lib/tb_async_fifo_fill.sv``) fills each FIFO of the table at its own depth and clock ratio, with random stalls on both sides and a reset of each side while full, and checks every word once and in order, no write into a full memory, and the free count against the true free space.

You check the bounds on a routed image with ``flow/check_crossings.py``, which reads them from this table, so no bound is written anywhere else. A bound is ``none`` or a list of terms separated by commas, each a name (``pointer skew``, ``memory``, ``word``, ``request word`` or ``read word``) and a value in ns. The instance column names a unit in double backquotes followed by its instances, and a semicolon starts the next unit. A row whose signals are marked Range only or Fast only is skipped on the other variant's image. The script builds its figures from the arrival times in nextpnr's detailed timing report, which start at the launching clock edge.

- A pointer skew is the latest arrival of a Gray bit at its first synchronizer stage less the earliest, so it contains the spread of the source clock-to-out as well as the routing. nextpnr gives ECP5 global clocks zero delay, so clock skew between the source flip-flops or between the destination flip-flops is not included.
- A memory figure is zero for block RAM, because the write port and the read register sit in one DP16KD, and the EBR's own write-to-read time is not included. For LUT RAM it is the arrival at the read-side register through the RAM's read port, timed from the read address. nextpnr has no arc from the write clock to the LUT RAM output, so that cell delay is not included.
- A word figure is the latest arrival of a word bit at a destination register less the earliest arrival of the request at its first synchronizer stage. The word registers are the unit's source-clock registers and every other source-clock register that reaches the same capture inputs. nextpnr lists one launching clock per net, so where a capture input also has a path from its own clock, the worst path between the two clocks stands in for its arrival.

The script also follows every path between flip-flops on different clocks, through up to 12 levels of logic, and fails when neither end belongs to an instance of the table or to a measured word. For every level and pulse synchronizer of the table it checks that the first stage samples a flip-flop, an I/O cell or a PLL or DLL lock, and it fails on a first stage that is fed through logic.

In ``make test``, ``flow/check_sync_sources.py`` reads the synthesized shell, core and linked netlists and fails when the first flip-flop of any level, toggle, reset or Gray pointer synchronizer samples anything other than a flip-flop, a pin, a PLL or DLL lock or a constant.

.. list-table::
   :header-rows: 1
   :widths: 14 26 22 24 22

   * - From, to
     - Signals
     - Synchronizer
     - Instance
     - Routed-delay bound
   * - pclk, core
     - binned pixels, markers, aborts (34 bits)
     - asynchronous FIFO, 512 words
     - ``rsld_capture`` ``u_bin_fifo``
     - pointer skew 10.4 ns, memory 22.2 ns
   * - pclk, usb
     - IR packets (33 bits), Range only
     - asynchronous FIFO, 2,048 words
     - ``rsld_capture`` ``g_ir.u_ir_fifo``
     - pointer skew 10.0 ns, memory 20.0 ns
   * - core, pclk
     - run, rows, line period (26 bits)
     - bus snapshot
     - ``rsld_capture`` ``u_cfg_sync``
     - word 20.8 ns
   * - core, pclk
     - clock-loss resync
     - pulse
     - ``rsld_capture`` ``u_resync``
     - none
   * - pclk, core
     - dropped line
     - pulse
     - ``rsld_capture`` ``u_drop``
     - none
   * - pclk, core
     - locked, alive, activity
     - 3 levels
     - ``rsld_capture`` ``u_locked_sync``, ``u_alive_sync``, ``u_activity_sync``
     - none
   * - pclk, usb
     - alive, Range only
     - level
     - ``rsld_capture`` ``g_ir.u_alive_usb_sync``
     - none
   * - core, usb
     - clock lost, Range only
     - level
     - ``rsld_capture`` ``g_ir.u_lost_usb_sync``
     - none
   * - pclk, core
     - IR rows lost and frame number bits 1:0 (12 bits), Range only
     - bus snapshot
     - ``rsld_capture`` ``g_ir.u_ir_lost_sync``
     - word 22.2 ns
   * - core, usb
     - depth packets (33 bits)
     - asynchronous FIFO, 4,096 words
     - ``rsld_output`` ``u_bridge_fifo``
     - pointer skew 10.0 ns, memory 20.0 ns
   * - core, SCLK
     - reference row requests (9 bits)
     - asynchronous FIFO, 4 words
     - ``rsld_hram_subsystem`` ``u_request_fifo``
     - pointer skew 11.1 ns, memory 40.0 ns
   * - SCLK, core
     - reference words with row and last flag (42 bits)
     - asynchronous FIFO, 32 words
     - ``rsld_hram_subsystem`` ``u_response_fifo``
     - pointer skew 11.1 ns, memory 22.2 ns
   * - ctrl, SCLK
     - flash words with load id, row and column (54 bits)
     - asynchronous FIFO, 256 words
     - ``rsld_hram_subsystem`` ``u_load_fifo``
     - pointer skew 20.0 ns, memory 40.0 ns
   * - SCLK, ctrl
     - load done tag (3 bits)
     - bus snapshot
     - ``rsld_hram_subsystem`` ``u_done_tag``
     - word 40.0 ns
   * - SCLK, ctrl and core
     - HyperRAM up (controller ready and read pulse trained)
     - 2 levels
     - ``rsld_hram_subsystem`` ``u_up_ctrl``, ``u_up_core``
     - none
   * - SCLK, ctrl
     - read training failed (STATUS bit 10)
     - level
     - ``rsld_hram_subsystem`` ``u_training_ctrl``
     - none
   * - SCLK, ctrl
     - bursts without BURSTDET and READCLKSEL in use (19 bits, HRAM_READ)
     - bus snapshot
     - ``rsld_hram_subsystem`` ``u_read_sync``
     - word 40.0 ns
   * - ctrl, SCLK
     - PHY ready, hram reset request, hram PLL lock
     - level, 2 reset synchronizers
     - ``rsld_hram_subsystem`` ``u_phy_ready``, ``u_hram_reset``, ``u_lock_reset``
     - none
   * - SCLK, core
     - hram reset to the write side of the row request FIFO
     - reset synchronizer
     - ``rsld_hram_subsystem`` ``u_request_reset``
     - none
   * - ECLK, ctrl
     - hram PLL lock, DLL lock
     - 2 levels
     - ``rsld_hram_phy`` ``u_lock_sync``, ``u_dll_sync``
     - none
   * - RWDS, ECLK and SCLK
     - HyperRAM read data, BURSTDET
     - DQSBUFM read pointer and the IDDRX2DQA of each DQ lane, timed by the DQS group (see I/O timing), and BURSTDET through two SCLK flip-flops of the PHY
     - ``rsld_hram_phy`` ``u_dqs``
     - none
   * - ctrl, core
     - core settings (118 bits)
     - bus snapshot
     - ``rsld_control`` ``u_cfg_sync``
     - word 22.2 ns
   * - core, ctrl
     - core status (66 bits)
     - bus snapshot
     - ``rsld_control`` ``u_status_sync``
     - word 40.0 ns
   * - usb, ctrl
     - register request: write flag, address, data (49 bits), and read data back (32 bits)
     - four-phase handshake on 2 levels
     - ``rsld_regfile_bus`` ``u_req_sync``, ``u_ack_sync``
     - request word 40.0 ns, read word 20.0 ns
   * - usb, ctrl
     - bridge slip count (16 bits)
     - bus snapshot
     - ``rsld_regfile_bus`` ``u_slip_sync``
     - word 40.0 ns
   * - usb and ctrl, both
     - either reset clears both sides
     - 2 reset synchronizers
     - ``rsld_regfile_bus`` ``u_usb_reset``, ``u_ctrl_reset``
     - none
   * - core, usb, pclk, hram, PLLs, ctrl
     - domain reset levels and PLL locks
     - 7 levels
     - ``rsld_control`` ``u_core_lock``, ``u_usb_lock``, ``u_hram_lock``, ``u_core_run``, ``u_usb_run``, ``u_pclk_run``, ``u_hram_run``
     - none
   * - pclk, ctrl
     - PCLK watch toggle (PCLK / 256), HSYNC, VSYNC
     - 3 levels
     - ``rsld_safety`` ``u_pclk_sync``, ``u_hsync_sync``, ``u_vsync_sync``
     - none
   * - core, ctrl
     - depth row toggle
     - level
     - ``rsld_safety`` ``u_depth_sync``
     - none
   * - guard, ctrl
     - guard toggle, guard cut
     - 2 levels, and guard cut as the asynchronous clear of the LASER_EN and LASER_PULSE output registers. The clear is released while their D input is 0, because the laser needs two clean VSYNC rises after a guard cut.
     - ``rsld_safety`` ``u_guard_sync``, ``u_cut_sync``; ``rsld_control`` ``u_laser``
     - none
   * - ctrl and pclk, guard
     - ctrl watch toggle (ctrl / 64), PCLK watch toggle, ctrl reset
     - 2 levels, reset synchronizer
     - ``rsld_safety_guard`` ``u_ctrl_sync``, ``u_pclk_sync``, ``u_reset``
     - none
   * - ctrl, pclk, core and usb
     - domain reset release
     - reset synchronizers
     - ``rsld_resets`` ``u_pclk_sync``, ``u_core_sync``, ``u_usb_sync``
     - none
   * - I2C pins, ctrl
     - SCL, SDA
     - 2 levels
     - ``rsld_i2c`` ``u_scl_sync``, ``u_sda_sync``
     - none
   * - core, ctrl
     - core variant and a taken flag (9 bits)
     - request-acknowledge snapshot
     - ``rsld_control`` ``u_variant_sync``
     - word 40.0 ns

The flash MISO line is sampled in ctrl against the CCLK that ctrl itself generates, the bridge signals are synchronous to the usb clock through the zero-delay PLL, and the sensor signals are synchronous to PCLK. Their timing is in the I/O timing budgets.

nextpnr-ecp5 times only paths inside one clock domain, and between clocks that one PLL or divider relates. It has no constraint for a path between unrelated clocks and reports no bound for it. ``flow/check_crossings.py`` found every row of the table within its bound on the routed images of release 1.0 (runs/release-2335ce7). In the release run of 859e2bb it found every row of the table within its bound, and every level and pulse synchronizer sampling a flip-flop, an I/O cell or a lock output, in each of the five routed images (runs/release-859e2bb).

Resets
------

Every domain has its own reset with asynchronous assertion and release on its own clock through a three-stage synchronizer. The ctrl reset comes from a power-on count of 16 oscillator cycles. Every other domain reset also asserts on the ctrl reset, on its own SOFT_RESET bit (held for 32 ctrl cycles, 640 ns, so that the slowest far side sees it) and, for core, usb and hram, on the unlock of its PLL. There is no software reset of ctrl.

No port accepts a transfer while the logic behind it is in reset. An asynchronous FIFO refuses writes (``wr_ready`` 0, ``wr_free`` 0) and offers no reads (``rd_valid`` 0, ``rd_count`` 0) while either side is in reset or in its restart handshake. The bridge output registers hold WR#, RD# and OE# high and release the data bus while usb is in reset. The register bus takes no request until both of its sides are out of reset. The HyperRAM controller takes no command until its device reset and wait have ended. The host's flash access is refused while the loader runs.

FIFO restart handshake
~~~~~~~~~~~~~~~~~~~~~~

Each side of ``rsld_async_fifo`` raises a request on its own reset. The other side sees the request through two flip-flops, flushes its pointers and output register synchronously, and acknowledges. The requesting side clears its own pointers while it sees the acknowledge, waits three cycles and drops its request, and the acknowledge then falls. Each side reopens only when its own request is low, it sees the other side's request and acknowledge both low, and three further cycles have passed. A side whose clock has stopped holds its request, so the other side stays closed. Words that the read side already offers when the write side's reset asserts can still be taken for up to the synchronizer delay (two or three read cycles). No word written before a reset comes out after the handshake, which the FIFO testbench (``tests/unit/lib/tb_async_fifo.sv``) checks against a FIFO that keeps stale words.

Other crossings
~~~~~~~~~~~~~~~

A bus snapshot resumes by itself after a reset of either side, within a few cycles of both clocks. Until the first snapshot arrives the destination holds 0. After a core reset the core therefore sees all settings as 0 (run clear) for about 0.1 us, and after a ctrl reset the status reads 0 for the same time. A pulse in flight at a reset is lost. A reset of a pulse synchronizer's source can produce one extra pulse at the destination, so a pclk reset can add one to LINES_REPLACED. Either reset of the register bus clears both of its sides, so an access in flight is dropped on both sides.

Reset of one domain
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Domain
     - What a reset of this domain alone does
   * - pclk
     - Capture restarts and waits for the next VSYNC. The frame counter restarts at 0 and the learned VSYNC offset is forgotten. The binned and IR FIFOs restart, so the core cuts the frame in progress (FRAME_END bit 3) and the usb side completes an IR_ROW in progress with zero words. The laser is cut (cause 5) and needs two clean VSYNC rises to return.
   * - core
     - The scene store, sequencer, lanes, peak stage and output unit restart, and the status counters (FRAME_COUNT, FRAMES_DISCARDED, LINES_REPLACED, PASS_OVERRUNS) return to 0. The frame in progress is lost. The usb side completes a DEPTH_ROW that it had started with zero words, and that frame gets no FRAME_END. Reference rows in flight are flushed by the FIFO handshake, and any late word is dropped by its row number. The settings are resent from ctrl. The laser is cut (cause 5) and needs two clean VSYNC rises to return.
   * - hram
     - The HyperRAM PHY and controller restart, pulse the device's RESET# and wait 150 us, and the read pulse is trained again in about 0.44 ms (see HyperRAM start-up). HRAM_READ returns to 0. A training that fails twice sets STATUS bit 10 and keeps the laser off in every mode, calibration mode included, with no reference loaded, until the next hram reset. If the HyperRAM side was up, the core receives ``ref_abort`` and drops every reference row it holds. A reset during the training or after a failed one gives no ``ref_abort``, because the core requests no rows before the reference is loaded. The row request port closes as the reset asserts, so no row is taken and lost in the reset. Pixels of the frame in progress that reach the peak stage after the reference-loaded flag falls read reason 9, and that frame's FRAME_END reports bit 4. The loader clears the reference-loaded flag and reloads the reference from flash, so depth is disabled (reason 9) and the laser is off (cause 6, unless in calibration mode) for about 0.46 s. A reset during a load abandons that load and starts again.
   * - usb
     - The bridge releases its bus, empties its command FIFO and write queue, and restarts the depth and IR FIFOs. BRIDGE_SLIPS returns to 0, and a slip that has not yet marked a FRAME_END is forgotten. A register access in flight is dropped, and a read gets no REG_DATA. The output unit discards the rest of the frame in progress without FRAME_END and counts it in FRAMES_DISCARDED. IR packets resume at a line whose packet fits, or at the next VSYNC. The laser is cut (cause 5) and needs two clean VSYNC rises to return.
   * - ctrl
     - Power-on only. Every register returns to its reset value, every other domain is reset, the laser outputs are cleared at once, the bridge is held in reset for 5 us and the sensor for 1 ms, and the reference is loaded again.

Eye safety
----------

LASER_EN and LASER_PULSE are output registers in ctrl, which runs on the raw oscillator. The laser driver fires only when both are high. LASER_EN is high only while CONTROL bit 1 (laser request) is set, no cut-off condition holds, and the sensor has delivered two clean VSYNC rises since the last fault in its timing, its clocks or the resets. LASER_PULSE is high from LASER_PULSE.delay to delay + width microseconds after each VSYNC rise, while LASER_EN is allowed. Every cause that cut the laser is kept in LASER_CAUSE until you clear it.

A second channel runs on the internal oscillator (OSCG), with no external clock in its path. It watches the ctrl clock and PCLK, and when either stops it clears both laser output registers asynchronously. The ctrl channel in turn watches the internal oscillator.

The cut-off times below come from the control unit testbench ``tests/unit/control``, ``tb_safety``, run with a scaled sensor (24 MHz PCLK, 2 ms frames, FRAME_LIMIT 2,100 us), and ``tb_watchdog``. The worst case adds the detection granularity.

.. list-table::
   :header-rows: 1
   :widths: 26 6 32 16 20

   * - Condition
     - Cause
     - Detection
     - Measured
     - Worst case
   * - PCLK stops, ctrl channel
     - 0
     - PCLK / 256 toggle unchanged for 450 ctrl cycles
     - 7.0 us
     - 9.1 us
   * - PCLK stops, guard channel
     - 7
     - PCLK toggle unchanged for 32 guard cycles
     - 12.7 us
     - 35 guard cycles, 14.6 us
   * - ctrl clock stops
     - 7
     - ctrl / 64 toggle unchanged for 32 guard cycles
     - 14.3 us
     - 35 guard cycles, 14.6 us
   * - Guard oscillator stops
     - 8
     - guard toggle unchanged for 500 ctrl cycles
     - 9.7 us
     - 10.1 us
   * - No line starts
     - 1
     - no HSYNC rise for 0.5 ms
     - 500.1 us
     - 0.5 ms + 0.1 us
   * - Frames stop while lines continue
     - 2
     - no VSYNC rise for FRAME_LIMIT + 0.5 ms
     - 600 us after the missed frame start
     - FRAME_LIMIT + 0.5 ms - frame period: 0.84 ms Range, 0.59 ms Fast with the reset values
   * - Watchdog lapses
     - 4
     - no WATCHDOG write for the timeout while enabled
     - 999.99 us for a 1 ms timeout
     - between 1 us before and 3 ctrl cycles after the timeout, because the microsecond tick runs freely
   * - Reset or PLL unlock
     - 5
     - any domain in reset, any PLL unlocked, any SOFT_RESET bit
     - 0.05 to 0.08 us
     - 0.08 us
   * - No reference
     - 6
     - reference not loaded and not in calibration mode
     - 0.03 us
     - 0.03 us
   * - ctrl reset
     - 
     - asynchronous clear
     - at once
     - at once
   * - Depth rows stop while lines continue
     - 3
     - no DEPTH_ROW written into the output FIFO for 2 x FRAME_LIMIT
     - 4,200 us
     - 2 x FRAME_LIMIT, 34 ms Range, 22.4 ms Fast

Every path except the last cuts the laser within 1 ms. The depth-stall path is a backstop for a core that has stopped while the sensor still runs, and it takes two frame limits, which is longer than 1 ms. You should enable the watchdog and stop writing it when the host no longer receives frames, which then cuts the laser within the timeout.

Frames stopping while lines continue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When VSYNC stops but PCLK and HSYNC continue, neither the PCLK watch nor the line-gap watch trips. The frame-overdue watch cuts the laser when no VSYNC rise has come for FRAME_LIMIT + 0.5 ms. For that cut to come within 1 ms of the missed frame start, FRAME_LIMIT must lie between the frame period and the frame period + 0.5 ms: 16,656 to 17,156 us in Range and 11,110 to 11,610 us in Fast at the nominal line periods.

Re-enable
~~~~~~~~~

After a fault in the sensor timing, the clocks or the resets (causes 0, 1, 2, 5, 7 and 8) the laser returns only after two clean VSYNC rises, which is one full frame. A VSYNC rise counts only once none of these conditions holds, which after a PCLK stop is up to 128 PCLK plus 2 us after PCLK returns. ``tb_safety`` measures 3.58 ms with 2 ms frames. After a watchdog lapse, a depth stall or a missing reference the laser returns as soon as the condition clears and CONTROL bit 1 is set.

Calibration mode
~~~~~~~~~~~~~~~~

CONTROL bit 2 allows the laser without a loaded reference, so that a new unit can be calibrated. Depth is disabled while it is set (every pixel reason 9, FRAME_END bit 4), and every other cut-off stays active. The IR frame is sent as usual in Range.

Pins and banks
--------------

The balls, banks, I/O standards and I/O registers of every port are given in the pin and bank plan.

I/O timing and start-up
-----------------------

The timing budgets of the sensor, HyperRAM, bridge, flash, I2C and laser interfaces, with every assumed figure marked, are given in the I/O timing budgets. nextpnr checks register-to-register paths only, so those budgets are hand calculations.

HyperRAM start-up
~~~~~~~~~~~~~~~~~

At boot the PHY waits for the hram PLL to lock, stops ECLK while CLKDIVF leaves reset, and reports ready once the DLL has locked, at the earliest 63 oscillator cycles (1.26 us) after the PLL lock. The controller then pulses RESET#, waits 150 us and loads the DLL code into the DQS buffer. The read pulse is trained next. One burst of a fixed pattern is written after the largest reference and read 16 times at each of the eight READCLKSEL settings, and the middle of the first run of passing settings is kept. When a setting passes, the training adds 22,229 SCLK cycles (0.44 ms) to the start-up, so the loader starts about 0.6 ms after the hram PLL lock. When none passes, the training runs once more, and when the second one finds no passing setting either it ends after 0.92 ms in all with STATUS bit 10 set. The HyperRAM domain then does not come up, the reference is not loaded (STATUS bit 4 stays set) and the laser stays off in every mode, calibration mode included (cause 6), until the next hram reset trains again. In operation, BURSTDET is taken after every read burst. A burst without it is counted in HRAM_READ, and the next PAUSE sequence moves the read pulse to the alternate setting kept at training, the other setting of a run of two (I/O timing budgets, section Read pulse in operation). A burst that returns fewer than 128 beats has its row requested again by the streamer, and STATUS bit 9 (streamer error) is set if the row is still missing. A byte captured wrongly is not detected. Until the reference is loaded, depth is disabled (reason 9) and the laser stays off (cause 6), except in calibration mode. The budget of the read capture and the training steps are in the I/O timing budgets document, section HyperRAM, Read capture and Read pulse position.

Bridge write pipeline
~~~~~~~~~~~~~~~~~~~~~

The bridge writes a word in every usb cycle while it has last seen TXE# low (``rsld_bridge``). The answer to a word arrives through the TXE# input register one edge after the word, and the decision that follows reaches the pins through the WR# and data output registers one edge later. From the first edge at which TXE# is high to the first edge at which WR# can be high, the bridge therefore samples two words, the refused word and the word behind it. The interface document requires every TXE# refusal to last at least two edges, so both words are refused. The write queue keeps each word until it is seen taken. It holds 4 words: the two unanswered words, the word offered next and one word of refill, which keeps one word per cycle with a ready that depends on registers only. A refusal moves the offer pointer back to the oldest word not taken, and offers resume once TXE# is seen low again. A refusal of k edges stops the stream for k + 2 cycles. The bridge unit testbench (``tests/unit/bridge/run_bridge.py``) measured 17,000 words in 17,000 cycles with a host that never refuses.

Offers stop while TXE# is seen high, which costs two cycles per refusal but keeps words in order for refusals of any length from two edges up. Offering on regardless would let a word that meets the last edge of a refusal be refused while the word behind it is taken. A single-edge refusal cannot be kept in order at one word per cycle by any queue, because the word on the pins at the edge after a refusal was chosen before the refusal could be seen. The host must therefore hold TXE# high for at least two edges once it raises it. FIFO bridges of this type hold it high for a whole buffer switch, which is several cycles.

A host that breaks the rule takes the word behind the refused one first. This is a slip, and the queue keeps every word exactly once through it, because it matches each answer with the slot of its own word. The pointer of the word driven with WR# low is registered beside WR# (``slot_now``) and copied at the next edge (``slot_seen``). A take whose slot is not the taken pointer's is a slip. That slot gets its taken bit, the taken pointer stays on the refused word, and later offers skip every slot whose bit is set. The refused word is offered again at the third edge after its refusal, as after any refusal. Only the oldest word not taken can be passed, by at most three words because the queue holds four, and the words that pass it keep their order.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Signal
     - Rule
   * - ``slot_now``, ``slot_seen``
     - 3-bit pointer of the word driven with WR# low, registered beside ``wr_n_now``, and its copy at the next edge beside ``wr_n_seen``
   * - ``slot_taken[3:0]``
     - set for ``slot_seen`` on a take whose ``slot_seen`` is not ``taken_pointer``, cleared when ``taken_pointer`` moves past the slot
   * - ``slip``
     - registered pulse of a take whose ``slot_seen`` is not ``taken_pointer``, one edge after the early take
   * - ``taken_pointer``
     - on a take of ``slot_seen`` equal to ``taken_pointer``, moves to the first following slot without ``slot_taken``, stopping at ``write_pointer``. It is unchanged on a slip.
   * - ``offer_pointer``
     - after an offer, the first slot from ``offer_pointer + 1`` without ``slot_taken``, counting the slot of a slip in this cycle as taken
   * - ``open_slots[3:0]``
     - set at fill, cleared for ``taken_pointer`` on a take in order and for ``slot_seen`` on a slip
   * - ``queue_full``
     - registered, set when the next ``write_pointer`` is four slots past the next ``taken_pointer``
   * - ``all_taken``
     - no fill, and on a take in order exactly one bit of ``open_slots``, otherwise none
   * - ``slip_count``
     - 16-bit count of ``slip``, held at 0xFFFF, cleared by a usb reset
   * - ``queue_end[3:0]``
     - set at fill for the stream word that follows a FRAME_END header, which is FRAME_END word 1
   * - ``frame_slip``
     - set by a slip, cleared when a marked word 1 is seen taken
   * - mark
     - bit 16 of word 1 as it is driven, the AND of ``queue_end`` of its slot and the next value of ``frame_slip``

The answer reaches the queue through the TXE# input register late in the cycle, so each term that needs no answer is formed from registers and the answer only selects among them. The search for the next slot without a taken bit looks at four slots and has no stop at ``write_pointer``, because the slot there is either free or, in a full queue, the oldest word's, and neither has its bit set. The offer pointer skips with the taken bits of the cycle before they are cleared, because every slot that the taken pointer passes lies behind it. These rules are checked in every reachable state by the cycle model of the next section, against the search that stops at ``write_pointer`` and uses the cleared bits. With the terms formed in one cycle, the queue reached 52.1 MHz on its pins alone, and with them retimed 140.4 MHz against a target of 133 MHz (``flow/bridge_timing.py``, seed 1, which ``make ooc`` runs).

The host reads the count as BRIDGE_SLIPS (0x054). It crosses to the register file in a bus snapshot of its own (``rsld_regfile_bus`` ``u_slip_sync``), in the same way as the core counters cross in the status snapshot. The snapshot sits between the two resets of the register bus, so a reset of either side clears it.

The bridge also marks the frame of a slip, without reordering the stream. FRAME_END passes through the bridge as two words, and the bridge recognizes its header by type at a packet boundary. The core sends word 1 with bits 31:16 clear, and the bridge sets bit 16 as it drives the word while a slip is pending. A slip stays pending until a marked word 1 is seen taken. Word 1 is never driven at the edge after another word, and WR# stays high for that edge instead, which costs one cycle a frame. Word 1 can therefore never be the word behind a refused one, so it is never taken early, and each slip marks the first word 1 at or after its refused word. Without the wait, word 1 could be the early word of a slip, already taken when the slip is seen, and the mark would fall on the next frame. The host guide is in the interface document, section Single-edge refusals.

Bridge protocol models
~~~~~~~~~~~~~~~~~~~~~~

The refusal and replay rules of the bridge are checked with two Murphi models in ``model/murphi``, which ``make model`` runs under rumur outside CI. The message model (``bridge_messages.m``) has the FPGA offer numbered words to a host that takes or refuses each one at an edge, with the TXE# input register and the WR# and data output registers between them. The FPGA is sending, stopped or replaying, and an answer that its state does not expect is an error. The cycle model (``bridge_queue.m``) follows ``rsld_bridge`` register by register: the write, offer and taken pointers, the resume pointer, the four slots with their data and FRAME_END flags, the slot pointers and marks beside WR#, the taken bits, the open slots, the slip flag and the pending mark, the registered full flag, fill and ready, the bus state machine with its bursts of 32 and 16 cycles, and the I/O registers, with no stall or bypass beyond those of the RTL. Its source may make any word a FRAME_END word 1 while no other word 1 is held. With ``SCOREBOARD`` cleared it models the earlier queue, which had the pointers only.

Idle fields are left undefined, so reading one of them is an error: a free slot, the data bus while WR# is high and the answer to an edge without a word. Both models check that the host takes every word exactly once and in order, and that a take can always be reached again. They also check that no more than 2 edges in a row (message model), or 5 while no read is wanted (cycle model), pass with TXE# low and a word waiting but none taken. The cycle model needs the longer bound for a read that has just opened. With early words allowed, its host also checks that a word passes only the oldest word not taken, by at most three places, that the slip flag is set exactly at the edge after each early take, that word 1 is never taken early, and that the mark of every word 1 is set exactly when a word came early since the word 1 before. They leave out resets, the command FIFO and the REG_DATA slot, whose words enter the queue like stream words, and the source and the read flag change freely in every cycle. The cycle model was cut down once. With any word free to be a word 1, ``scoreboard_single`` explored 1,384,768 states in 167 to 190 s and then ran past the five-minute limit on a machine loaded by place-and-route runs. Its source now makes no word 1 while another is held. The stream puts at least three words between two of them, so the queue of four never holds two, and the model still covers every stream that the core can send.

The table gives the cases that decide the rule, from ``model/murphi/run_models.py`` with one verifier thread on the retimed queue, on a machine whose load average was about 6 on 15 cores (23 cases in 251 s). A passing case has explored every reachable state. The planted faults that each model was seen to fail on are listed with the models in ``model/murphi``.

.. list-table::
   :header-rows: 1
   :widths: 28 34 22 16

   * - Case
     - Host and queue
     - Result
     - States, rules fired, seconds
   * - ``messages_refuse2``
     - refusals of two edges or more
     - no error
     - 176, 624, 0.0
   * - ``messages_single``
     - single-edge refusals
     - word 1 taken before word 0
     - 22, 28, 0.0
   * - ``messages_half_rate``
     - single-edge refusals, an offer only when no word is unanswered
     - no error
     - 120, 480, 0.0
   * - ``queue_refuse2``
     - earlier queue, refusals of two edges or more
     - no error
     - 99,728, 693,888, 11.1
   * - ``queue_single_lenient``
     - earlier queue, single-edge refusals
     - words 1, 0, 1 taken
     - 2,070, 10,432, 0.1
   * - ``queue_one_short``
     - earlier queue, one single-edge refusal, otherwise two edges or more
     - taken pointer passes the write pointer
     - 6,778, 35,465, 0.3
   * - ``scoreboard_refuse2``
     - RTL queue, refusals of two edges or more
     - no error
     - 295,600, 2,416,128, 49.8
   * - ``scoreboard_single``
     - RTL queue, single-edge refusals, early words allowed
     - no error, every slip flagged and marked
     - 815,744, 7,663,872, 150.7
   * - ``scoreboard_single_strict``
     - RTL queue, single-edge refusals
     - word 1 taken before word 0
     - 1,042, 3,288, 0.0

With refusals of two edges or more both queues pass both models. With a single-edge refusal the host takes the word behind the refused one first, three edges into the shortest counterexample. The FPGA side of the message model sees this one edge later as a take behind a word it saw refused (``messages_single_fpga``), so the bridge can detect it. The earlier queue counted that take as the refused word's. It then offered the refused word and the early word again, so the host received words 1, 0 and 1, and its taken pointer stayed one word ahead of the words really taken. When the queue next ran empty the taken pointer passed the write pointer, and ``queue_one_short`` shows that one single-edge refusal was enough for this.

A queue that keeps the order under single-edge refusals must wait for the answer to each word before it offers the next, which halves the peak rate to 200 MB/s (``messages_half_rate``). The bus rule therefore stays as it is, and the bridge keeps one word per cycle with the queue of the section above. It takes every word exactly once for refusals of any length and flags each slip at the edge after the early take and at no other edge (``scoreboard_single``), but it cannot keep the order (``scoreboard_single_strict``). The FRAME_END flags multiply the states by about 3 in the two-edge case and 4 in the single-edge case. The mark needed one change that the model found while its source could still place two FRAME_END packets close together. A first version cleared the pending mark at the edge after a marked word 1 was seen taken, and a word 1 offered in the cycle of that take still carried the old mark, on a frame without a slip. The core cannot send two FRAME_END packets that close, but the mark now follows the next value of ``frame_slip``, which is right for any spacing, and ``scoreboard_plant_mark`` keeps the registered version as a planted fault. The retimed queue of the section above explores the same number of states in every case as the queue before it, and its checks against the search form found no difference in any of them.

The counterexamples are turned into the bridge unit testbenches. The host of ``tests/unit/bridge/tb_bridge_refuse.sv`` refuses one edge while the word behind it is on the pins in each of 20 rounds, then one edge followed by refusals of two edges only, then single edges at random, and it checks every word in order. No queue at one word per cycle passes it, so ``run_bridge.py`` runs it as a listed miss. It prints the failure and fails the script only if the testbench passes or fails in some other way. The table compares the earlier queue with the present one, each from ``/usr/bin/python3 tests/unit/bridge/run_bridge.py`` with seed 1, in 8 seconds. The random phase refuses a different number of edges on each queue, because the stream's timing differs.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Phase
     - Refusals of one and two edges, earlier / present
     - Taken early, earlier / present
     - Taken again, earlier / present
     - Lost, earlier / present
   * - One refused edge, 20 rounds
     - 20, 0 / 20, 0
     - 20 / 20
     - 20 / 0
     - 0 / 0
   * - One refused edge, then two-edge refusals
     - 1, 84 / 1, 82
     - 1 / 1
     - 1 / 0
     - 1 / 0
   * - Single-edge refusals at random
     - 422, 0 / 454, 0
     - 26 / 331
     - 335 / 0
     - 334 / 0

The host of ``tests/unit/bridge/tb_bridge_slip.sv`` drives the whole control unit, so that it reads BRIDGE_SLIPS as a register. It refuses single edges at random and checks that every word arrives exactly once, that only the oldest word is passed and by at most three, and that ``slip_count`` includes every early take from the second edge after it and nothing else. It checks the mark of every FRAME_END word 1 and reads BRIDGE_SLIPS after each phase. Seed 1 gave these figures, in 65 seconds:

.. list-table::
   :header-rows: 1
   :widths: 34 14 16 12 12 12

   * - Phase
     - Words
     - Refusals of one edge, longer
     - Slips
     - FRAME_END, marked
     - BRIDGE_SLIPS read
   * - Single-edge refusals at random
     - 33,171
     - 1,197, 0
     - 835
     - 818, 370
     - 835
   * - Single-edge and longer refusals, 150 reads of ID
     - 33,289
     - 816, 410
     - 612
     - 845, 313
     - 1,447
   * - After a usb reset in mid-traffic
     - 4,455
     - 100, 0
     - 84
     - 130, 42
     - 0, then 84
   * - One edge refused in every 4
     - 139,160
     - 70,137, 0
     - 65,516
     - 3,496, 2,470
     - 65,535

Every phase passed with 0 failed checks. In the first phase the words taken early by their data and by the pins (a take at the edge after a refused word) agreed at every take. No word was passed by more than 2 words in this run, so the bound of three is shown by the cycle model alone. The planted faults that the testbench was seen to catch are listed in ``tests/unit/bridge``.

Resources
---------

The figures are LUT4 plus two for each CCU2C, block RAMs (DP16KD) and MULT18X18D, after ``synth_ecp5``. The architecture budget is the plan's estimate. Unit figures come from out-of-context synthesis of each unit and do not add up to the whole-design figure, because synthesis of the whole core shares and removes logic across units.

.. list-table::
   :header-rows: 1
   :widths: 30 17 23 30

   * - Unit
     - Budget LUT, EBR R/F, MULT
     - Synthesized Range / Fast LUT, EBR, MULT
     - Source
   * - Capture, 2x2 sum, IR path (``rsld_capture``)
     - 2,500, 4/2, 0
     - 983, 4, 0 / 676, 2, 0
     - out-of-context synthesis, ``tests/unit/scene/synth_units.sh``
   * - Normalization and scene store (``rsld_scene``)
     - 4,000, 12, 2
     - 2,426, 10, 2 / 2,435, 10, 2
     - out-of-context synthesis, ``tests/unit/scene/synth_units.sh``
   * - Reference streamer and reciprocal (``rsld_refstream``)
     - 3,500, 16, 2 (with the HyperRAM controller)
     - 2,637, 9, 1 / 2,634, 9, 1
     - out-of-context synthesis of the unit
   * - One lane (``rsld_lane``)
     - 900, 3/2, 3
     - 1,153, 3, 3 / 1,119, 2, 3
     - out-of-context synthesis of the lane
   * - Correlator with 34 / 36 lanes (``rsld_correlator``)
     - 30,600 / 32,400, 105/75, 102/108
     - 36,214, 107, 102 / 34,728, 76, 108
     - out-of-context synthesis of the correlator
   * - Peak, subpixel, confidence (``rsld_peak``)
     - 4,500, 4, 8
     - 4,318, 4, 1 / 4,318, 4, 1
     - out-of-context synthesis, ``tests/unit/output/ooc.sh``
   * - Small region, median, depth, framing, output FIFOs (``rsld_output``)
     - 5,000, 14/11, 0
     - 3,148, 14, 0 / 3,135, 10, 0
     - out-of-context synthesis, ``tests/unit/output/ooc.sh``
   * - Shell: clocks, resets, HyperRAM PHY and controller, flash loader, register bus, safety, I2C, bridge
     - 2,500, 2, 0 (HyperRAM controller counted with the streamer)
     - 2,720, 2, 0 (both)
     - shell synthesis, ``flow/synth_shell.tcl``, and ``flow/resources.py``
   * - Core
     - 
     - 46,265, 148, 106 / 46,951, 111, 112
     - core synthesis, ``flow/synth_core.tcl``, and ``flow/resources.py``
   * - Design
     - 52,600, 157, 114 / 54,400, 122, 120
     - 48,985, 150, 106 / 49,671, 113, 112
     - linked netlist, ``flow/link.tcl``, and ``flow/resources.py``

The device has 83,640 LUT4, 208 EBR and 156 MULT18X18D. The design figures leave out 252 LUTs (Range) and 336 LUTs (Fast) used as distributed RAM, which ``flow/resources.py`` lists apart. A lane is about 1,150 LUTs against the 900 of the budget: the key pipeline takes about 420, the 125-bit load multiplexer of the result chain, the two 5x5-bit products and four 24-bit compares the rest. The peak stage needs one multiplier instead of eight, because its roots and dividers are built from LUTs.

Fast searches 120 positions with 38 lanes in 17 groups, 2,040 cycles a pass (112 positions with 36 lanes up to release 1.0). Its column sums take 17 x 120 = 2,040 words in 2 EBR a lane, 76 in all. On the architecture budget the two extra lanes bring Fast to 56,200 LUTs, 126 EBR and 126 multipliers. The synthesis of commit 005009c gives 52,696 LUTs, 66,469 flip-flops, 121 EBR and 118 multipliers for the whole Fast design, and 49,874 LUTs, 62,854 flip-flops, 153 EBR and 106 multipliers for Range. The unit figures in the table above are those of the 112-position Fast and of release 1.0, except where the out-of-context record of Fast at 120 positions gives newer ones (runs/ooc). The shell of this revision, with the bridge queue and slip counter, the read pulse training and the bridge input delays, synthesizes to 2,780 LUTs, 2 EBR and no multipliers (``make synth-shell`` at commit 96f12a2), against the 2,720 LUTs of the table. The core and design rows predate this shell and the retimed write side of the clock-crossing FIFO.

Known differences
-----------------

These are places where the RTL as built differs from this specification, from the model or from the plan.

* FRAME_LIMIT reads 11,200 and LINE_PCLK 1,640 from a ctrl reset until the core reports its variant, about a microsecond after the core leaves reset. They then take the variant's values (17,000 and 1,640 in Range, 11,200 and 2,190 in Fast) unless the host has written them first. Until then the stricter Fast frame limit applies, so a missed frame start is never caught later than in Fast.

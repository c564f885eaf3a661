Design review
=============

The architecture was reviewed against the requirements before design work. Each finding below came with a concrete failing case, and each changed the plan as stated. No requirement was eased. Rows R1 to R11 are the findings of that review. Rows C1 to C5 come from a later reading of the plan, and each of them held. Rows T1 to T10 come from the review of the changes made for timing closure and the full-rate bridge, rows T11 to T18 from the review of the core retiming, rows T19 to T27 from the review of the changes that closed Range, rows F1 to F10 from the review of Fast at 120 positions and of its two retiming changes, rows S1 to S17 from the review of the shell revision, rows V1 to V10 from the verification of release 1.2 against the requirements and the documents, rows W1 to W5 from the verification of the repairs of rows V1 to V10, and row X1 from the verification of release 1.3.

Architecture review
-------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 27 30 30

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - critical
     - The 50 MHz oscillator stops while the laser is on. Every cut-off path runs on ctrl, so LASER_EN stays high and LASER_PULSE keeps firing.
     - A guard channel on the internal oscillator watches the ctrl clock and PCLK and clears both laser output registers asynchronously. ctrl watches the guard oscillator in turn.
     - ``tests/unit/control`` ``tb_safety`` (ctrl clock stop, guard oscillator stop), ``tests/top/run_top.py --test osc_stop``
   * - R2
     - critical
     - A core or hram reset in the middle of a reference burst splices the old row into the reopened FIFO, or leaves the streamer waiting for ever. A core reset while PCLK is stopped reads stale words on reopening.
     - Each FIFO side restarts through a request and acknowledge handshake and reopens only when both sides have flushed. Responses carry the row number, outstanding rows are dropped on ``ref_abort``, and a stalled core cuts the laser.
     - ``tests/unit/lib/tb_async_fifo.sv``, ``tests/unit/refpath`` ``tb_hram_subsystem`` (hram reset in a burst, core reset in a row with a request in the first cycle after it), ``tests/unit/scene/run_tests.py`` (pclk, core and usb resets alone), ``tests/unit/output`` case ``reset_fast``, ``tests/unit/control`` ``tb_bridge``, ``tests/top/run_top.py --test resets``
   * - R3
     - critical
     - At the stated widths NUM squared has 42 bits, so an exact key needs 8 multipliers a lane, 284 in Range and 300 in Fast against 156.
     - A floating-point key with 18-bit mantissas and fixed truncation, 81*W as a shift and add, three multipliers a lane. Equal keys go to the lower position.
     - ``model/tests/test_arith.py``, ``tests/unit/correlator/run_correlator.py``, synthesis: 3 MULT18X18D a lane, 106 (Range) and 112 (Fast) in the design (``flow/resources.py``)
   * - R4
     - critical
     - On a tilted plane with one-pixel speckle, a parabola fitted on the squared NCC puts about 22% of pixels more than a quarter position off, and the peak ratio is squared.
     - The key only ranks. The peak stage fits and takes the ratio on signed square roots of the keys.
     - Model accuracy on ``tests/cases/plane_tilted.json``, 0.9999 (Range) and 1.0000 (Fast) (``python3 -m rsld.accuracy``), ``model/tests/test_accuracy.py``, RTL against the model in ``tests/unit/correlator`` and ``tests/unit/output``
   * - R5
     - major
     - Pass 8 of the second frame subtracts row -1, which is the previous frame's row 479 in the store, and the column sums are never cleared between frames.
     - Passes 0 to 8 skip the subtraction, pass 0 writes without reading, and output starts at pass 8.
     - ``model/tests/test_warmup.py``, ``tests/unit/correlator/run_correlator.py`` (six frames with aborts), ``tests/top/run_top.py --test overflow`` and ``--test pclk_stop`` (three frames, one cut)
   * - R6
     - major
     - Each shift chain needs 193 new values every 160 cycles in Range, but the reciprocal unit makes one a cycle. Stalling would drop Range to 51 fps.
     - Each chain's tail returns to its head through a store of D+1 words, and the streamer supplies 640 positions a pass.
     - ``tests/unit/correlator/run_correlator.py`` (pass gaps at and one over the turnaround budget, provider stalls, pass overrun count). The full-length runs report busy cycles and turnaround per pass at 480 rows: 3,040 and 0 in Range, 2,040 and 0 in Fast at 120 positions, with PASS_OVERRUNS 0 (runs/full-length).
   * - R7
     - major
     - An erased or half-written reference still sets "loaded" and allows the laser. An erased word overflows DR, and a corrupt SR wraps NUM into a strong false key.
     - The reference has a header and a CRC-32 that the loader checks, the laser stays off and a status bit is set on a mismatch, and the streamer checks SR and SRR of every word.
     - ``tests/unit/refpath`` ``tb_hram_subsystem`` (bad CRC, erased, wrong size), ``model/tests/test_reference.py``, ``tests/top/run_top.py --test bad_crc`` and ``--test erased``
   * - R8
     - major
     - The sensor stops after a frame. Its last group waits in the result chain for a group that never comes, so the last depth word misses 2 ms without bound.
     - The result chain and the post-processing drain on their own at frame end, and the latency budget counts the drain.
     - ``tests/unit/correlator/run_correlator.py`` (drain of 216 and 170 cycles), ``tests/unit/output`` latency check (six stimulus rows plus 30 us), ``tests/top/run_top.py --test stream`` (2 ms)
   * - R9
     - major
     - RWDS-strobed capture on the ECP5 works only with the 2:1 DDR registers, which need an ECLK and a divided SCLK that the clock plan lacked.
     - The PHY runs on ECLK at 100 MHz with DQSBUFM and IDDRX2DQA, and the controller on SCLK at 50 MHz with 32-bit beats. The 1:1 fallback was not needed.
     - Place and route of the shell with the DQS primitives (``flow/pnr.py``), ``tests/unit/refpath/run_refpath.py`` at 1 to 7 ns clock-to-data. The simulations use a behavioural capture, so the DQS hardware path is not simulated.
   * - R10
     - major
     - The bridge has 44 signals, but the bottom edge has 37 user I/O, the flash takes 5 of them, and neither bottom bank has a clock input.
     - The specification records the arithmetic and keeps the external figures. The bridge takes bank 4, two spare bank 8 balls and 18 balls of bank 3 at the bottom-right corner, with CLK on AD32, all at 3.3 V.
     - ``flow/check_pins.py``, ``tests/unit/pins/test_pins.py``
   * - R11
     - minor
     - Fast at 120 positions: a pass of 2,040 + 32 cycles is longer than a 2,190-PCLK line (2,053 core cycles), so the core falls 4.4 rows behind over a frame.
     - The sensor line is the binding figure. The change holds turnaround to 13 cycles or lengthens the line to 2,211 PCLK (482 lines at 90 fps).
     - Full-length run of Fast at 120 positions (busy cycles and turnaround per pass, PASS_OVERRUNS), row F1

Later reading
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 27 30 30

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - C1
     - critical
     - VSYNC stops while PCLK and HSYNC continue. No watch trips except the depth stall, so the laser stays on for up to 33 ms.
     - A frame-overdue cut at FRAME_LIMIT + 0.5 ms after the last VSYNC rise (cause 2).
     - ``tests/unit/control`` ``tb_safety`` (cut 600 us after the missed frame start), ``tests/top/run_top.py --test vsync_stop``
   * - C2
     - major
     - A new unit cannot be calibrated, because the laser needs a valid reference and the reference is made from a laser image.
     - Calibration mode (CONTROL bit 2) allows the laser without a reference and disables depth, with every other cut-off active.
     - ``tests/unit/control`` ``tb_safety`` (calibration mode)
   * - C3
     - major
     - A reset of one domain clears, asynchronously, flip-flops that feed running logic in another domain.
     - The FIFOs restart through the per-side handshake of ``rsld_async_fifo``. Every other reset level that crosses a domain passes a synchronizer first.
     - ``tests/unit/lib/tb_async_fifo.sv``, ``tests/top/run_top.py --test resets``, and the reset cases listed under R2
   * - C4
     - major
     - An hram reset during or after a load can leave a damaged reference in HyperRAM still marked as loaded.
     - The loader watches the hram domain. Any hram reset clears the loaded flag and starts a new load from flash, and load ids keep an abandoned load from completing a new one.
     - ``tests/unit/refpath`` ``tb_hram_subsystem`` (hram reset during a load, hram reset during a burst, automatic reload), ``tests/top/run_top.py --test resets`` (pixels read reason 9 until the reload ends)
   * - C5
     - major
     - No rule says what the host loses when it stalls or a frame is cut, so a partial packet or a frame without an end can reach it.
     - Packets enter the output FIFO whole. The rest of a frame is discarded, FRAME_END reports it (bit 2 or 3) with the rows sent, and output resumes at the next FRAME_START.
     - ``tests/unit/output`` cases ``overflow_fast``, ``cut_range``, ``backlog_fast`` and ``reset_fast``, ``tests/top/run_top.py --test overflow``

Timing closure and full-rate bridge
-----------------------------------

The changes made for timing closure and for the full-rate bridge were reviewed against the requirements and a description of the changed plan. The changes are the early best-peak compare of the lane, the multipliers' own registers in place of fabric pipeline registers, kept per-lane copies of the lane control, the floorplan with the locked shell, the bridge's write queue with replay, and explicit buffers on the flash pins. The review confirmed the non-adjacency of peaks, the multiplier latency, the replay order for refusals of two edges or more, the queue depth of 4 and the flash pin functions.

.. list-table::
   :header-rows: 1
   :widths: 5 8 27 30 30

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - T1
     - major
     - If the shell were synthesized with each variant, optimization across the boundary would give the two images differently named and packed shell cells, and a placement lock written from one image would not fit the other.
     - Already in the plan. The shell has no variant parameter, is synthesized once and linked unchanged, and the core reports its variant over the status bus. Both images are placed with the lock file.
     - ``flow/check_shell.py`` (netlist identity, CI), ``flow/check_sites.py`` (placed sites of the routed images)
   * - T2
     - major
     - Fast at 120 positions needs about 195 of 208 block RAMs. A shell region that covers block RAM sites in the rows next to the multiplier rows leaves too few of them for the grown lanes.
     - The floorplan document counts the block RAMs, multipliers and slices that the shell region leaves to the core. Fast at 120 positions needs 121 EBRs and 118 multipliers with the shell, of 208 and 156, and every lane slot keeps at least 3 free EBRs (row F10).
     - Floorplan, sections Shell in use and Lane order, synthesis of both variants, locked seed runs of Fast at 120 positions
   * - T3
     - major
     - yosys has no simulation model of MULT18X18D, so the lanes with the registered multipliers cannot be simulated, and nextpnr does not time the internal pipeline register.
     - A behavioural model with the input, pipeline and output registers and the sign controls is used by every RTL and netlist simulation, with a unit test of its latency and products. The internal pipeline stage is not timed by nextpnr and is taken as met at 90 MHz, the block's rated registered speed being several times higher.
     - ``tests/unit/prims/run_prims.py`` (fails on a model that ignores SIGNEDA), ``tests/unit/correlator/run_correlator.py``
   * - T4
     - major
     - A host stall of 150 us in Range fills the bridge FIFO, and the words that arrive after it have nowhere to go.
     - Already in the plan. The output discard rule drops the rest of the frame whole and FRAME_END reports it, and since this review a lost IR row is reported too (bit 5 and a count). The longest stall without loss follows from the FIFO depths and is derived in the specification, section Output discard rule.
     - ``tests/unit/output`` cases ``overflow_fast`` and ``cut_range``, ``tests/unit/scene`` case ``range_ir_stall``, ``tests/top/run_top.py --test overflow``
   * - T5
     - major
     - A one-edge TXE# refusal makes the host take the word behind the refused one first, and the stream is misframed from there on without any flag.
     - The interface document makes a refusal of at least two edges a bus rule for the host bridge. Bridges of this type hold TXE# high for a buffer switch of several cycles. The FPGA does not flag a one-edge refusal.
     - ``tests/unit/bridge/run_bridge.py`` (refusals of two edges and more, long stalls, first and last words), README known issues
   * - T6
     - major
     - A usb reset in the middle of a refusal clears the held words while the core keeps writing the row into the crossing FIFO.
     - Already in the plan. A usb reset restarts the crossing FIFO through its handshake, the output unit discards the rest of the frame and resumes at the next FRAME_START, and the bridge drives WR# high from the first reset cycle.
     - ``tests/top/run_top.py --test resets`` (usb reset in mid-traffic). A reset on each edge of a refusal is not tested.
   * - T7
     - minor
     - Two register reads in quick succession while a depth row is on the bus could lose the second response.
     - Holds as built. The bridge reads the next command only when the response slot is empty, and the write-burst limit counts cycles, refused ones included.
     - ``tests/unit/bridge/run_bridge.py`` (register response meeting a depth row), ``tests/unit/control`` ``tb_bridge``
   * - T8
     - minor
     - A first position directly after the previous pixel resets the best and second keys between the early compare and its use, so the stated claim that only a peak changes them was incomplete, and the adjacency assertion could not catch a wrong implementation.
     - The none flags are read in the update cycle, never folded into the early compare. Every lane now checks in simulation that each early compare equals a compare made in the update cycle.
     - ``tests/unit/correlator/run_correlator.py`` (stops on a lane with adjacent peaks planted), every top-level test
   * - T9
     - minor
     - A rising plateau (keys 3, 7, 7, 9, 2) counts its shoulder as a second peak, which lowers the confidence of a pixel with one lobe.
     - No change. The peak rule is the model's, and the accuracy target is met on the generated scenes with it. Equal neighbouring keys are rare on speckle.
     - Model accuracy (``runs/accuracy``, ``runs/accuracy-fresh``)
   * - T10
     - minor
     - At 120 positions Fast needs three rows of lanes, and the return path from the last lane to lane 0 crosses the die.
     - The ring puts the last lane directly above lane 0, 24 rows apart, and the return stores are registered at both ends, so no register stage was added.
     - Floorplan, section Lane order, locked seed runs of Fast at 120 positions

Core retiming
-------------

The second round of timing changes registered the providers' ready flags, gave each core unit a local reset register, copied the vector shift enables once per lane, moved the scene store port decisions a cycle ahead, added two stages to the peak unit and a hold queue at the usb end of the output unit, and registered the capture's line-slot compares a cycle early. They were reviewed against the requirements and a description of the changes, without the RTL. The review confirmed the per-lane shift enables, the vector registers without reset and the frame-rate cost of the registered ready (one cycle on a waiting group). Rows T11 to T15 were then checked against the RTL and do not hold, for the reason given in the Fix column.

.. list-table::
   :header-rows: 1
   :widths: 5 8 27 30 30

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - T11
     - major
     - The provider check exempts cycles with group_load set, which would hide a load on a stale ready flag.
     - Does not hold. group_load is the load of the previous cycle, and the sequencer cannot load while it is set, so the check is active in every cycle in which a load can happen.
     - Scene and streamer checks, which stop ``tests/unit/scene`` (``fast_drop``) and ``tests/unit/refpath`` (``refstream_range``) when a drop event is left out of the registered flag
   * - T12
     - major
     - After a frame start or an abort the registered flag stays set for a cycle while the provider's vectors are already stale.
     - Does not hold. The sequencer moves next_pass only on a load or a frame start, and seq_frame_start is the registered start, so it is set in exactly the cycle in which the flag is stale. An abort clears in_frame before any later load.
     - Provider checks in every unit and top-level test
   * - T13
     - major
     - A provider read released after the merger's data stage meets the write of that column in the next cycle.
     - Does not hold. The read port is decided a cycle ahead, so a read held while a column is in its data stage would have taken place in that column's write cycle.
     - ``tests/unit/scene`` ``range_merger_meet`` and ``fast_merger_meet``. The group loads are timed so that provider reads wait on the data stage of their own column (14 times in each case under Verilator, counted by the testbench, which fails a case without one), and every lane vector is checked against the golden model. With the hold removed both cases fail (``tests/unit/scene/check_hold.sh``), at the scene check below and, with that check also removed, at the testbench's count of reads that meet a write of their column. The lane vectors alone do not show the fault, because the simulated store returns the old word. Scene check that stops on a read and a write of one column in one cycle (fails on a planted write address).
   * - T14
     - major
     - Local reset registers clocked by the core clock release PCLK and usb flip-flops at an arbitrary phase.
     - Does not hold. The local registers drive only the core-clock sides of the units. The PCLK and usb sides keep their own synchronized resets.
     - ``tests/top/run_top.py --test resets``
   * - T15
     - major
     - A port accepts a transfer in the extra cycle in which the core units are still in reset.
     - Does not hold. The settings are levels that the core samples every cycle, and reference words and stream words only move after a request from the core side.
     - ``tests/top/run_top.py --test resets``
   * - T16
     - minor
     - The Fast streamer needs 103 of 112 cycles from a load to its next ready in the unit test, and the retiming adds two. A slower reference at full size would make groups wait and cost frame rate.
     - No change. The full-length runs count every pass that waits longer than the turnaround budget.
     - ``tests/unit/refpath`` (next group ready within D cycles), full-length runs (PASS_OVERRUNS)
   * - T17
     - minor
     - Flags computed a cycle early go wrong when a counter is reloaded, for example at a PCLK stop and resync.
     - The capture checks each early flag against the full compare on every PCLK edge in simulation.
     - ``tests/unit/scene`` PCLK stop and dropped-line cases, ``tests/top/run_top.py --test pclk_stop``
   * - T18
     - minor
     - Words in the added peak and output stages could survive an abort or a single-cycle refusal.
     - No change. The new peak stages gave the same words as the old unit over aborts and resets in a co-simulation that is not committed, and the hold queue's ready comes from its own count register, so a refusal stops it with room for the word in flight.
     - ``tests/unit/output`` (overflow, cut and reset cases), ``tests/unit/bridge``, ``tests/top/run_top.py --test host_stalls``

Range closure
-------------

The third round of timing changes split each lane's column-sum store into banks of 1,024 words with a register on each block RAM output, loaded the reciprocal chain four stages later so the key pipeline needs no reciprocal delay, sent the pixels that the filter emits while completing a row cut in the middle as border pixels, added a third sensor input stage to the capture unit and registered the streamer's response row compare with the response. They were reviewed against the requirements and a description of the changes, without the RTL. The review found nothing wrong with the sensor input stage and confirmed the read-after-write margins of the column-sum store and of the reciprocal return store. Each row was then checked against the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 8 27 30 30

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - T19
     - major
     - The pass-0 clear or the bank select of a column-sum bank register is a cycle out of step with its read, so a sum keeps a stale value at a pass or frame boundary.
     - Does not hold. The clear and the bank select are registered from the same stage-0 copy of the control as the block RAM address, so they always belong to the word on the block RAM output.
     - ``tests/unit/correlator/run_correlator.py`` (six frames with pass 0 after an abort of each kind, 54,686 results bit-exact), ``tests/top/run_suite.py``
   * - T20
     - major
     - A bank count fixed per variant would let a larger G x D wrap into bank 0.
     - Does not hold. The bank count is derived from G x D in the lane, so a Fast at 120 positions (2,040 words) gets two banks.
     - Synthesis of both variants (3 and 2 EBR a lane)
   * - T21
     - minor
     - A write enable decoded a cycle early still fires after an abort or reset in the write cycle.
     - Does not hold. The lane has no hold, the write was always made for every valid read, and pass 0 rewrites every address before it is read again.
     - ``tests/unit/correlator/run_correlator.py`` abort cases
   * - T22
     - major
     - A select at the head or tail of the reciprocal chain that is not moved by four stages gives the positions at a group boundary a wrong reciprocal in every lane.
     - Does not hold. The load, the zero input of group 0, the return store write and both tail delays moved by four stages together.
     - ``tests/unit/correlator/run_correlator.py`` (every position of every group compared with the model, including rows with DR = 0 and words out of range)
   * - T23
     - minor
     - The reciprocal chain register now also drives the key logic of its lane, which adds load to a chain hop.
     - No change. No worst core path of the routed images of runs/pnr-04950e0, runs/pnr-52c5957 and runs/pnr-30f3f62 is a chain hop.
     - Locked seed runs (runs/pnr-04950e0, runs/pnr-52c5957, runs/pnr-30f3f62)
   * - T24
     - minor
     - A pixel lost to a cut reads like a border pixel.
     - No change. Both have no full window in the frame as produced, the word is exactly the border word, and FRAME_END bit 3 marks the frame as cut. Reason codes 10 to 15 stay free.
     - ``tests/unit/output`` cut case, top-level host rule for a cut frame
   * - T25
     - major
     - A cut after the last pixel of a row but before the filter's pad steps end would leave a short DEPTH_ROW.
     - Does not hold. The filter takes no item during its pad steps, so such a cut is seen at the next row start and sends only complete rows.
     - ``tests/unit/output`` ``cut_sweep_range`` and ``cut_sweep_fast``, ten cut frames each, checked by the checker's cut rules and by the filter step that each cut reached. The cuts fall after columns 629, 634 and 637 of row 7, on each of the three pad steps after its last pixel and on the first step of row 8, after the first pixel of row 8, after the last result of row 7 and after the last pixel of the frame. The four cuts from the first pad step to the first step of row 8 send rows 0 to 4 complete. The peak stage pauses four cycles after the last pixel of a row, so the cuts on the pad steps are placed at the output unit's input. A filter that ends its pad steps when a cut is waiting fails the sweep (``check_fails.sh``). ``tests/unit/output`` cut case (mid-row)
   * - T26
     - major
     - A registered response held for a cycle would carry a match across the change of the fetch row.
     - Does not hold. The response register loads every cycle and is used or dropped in the next, and the fetch row changes only when the fetch leaves F_SCAN.
     - Streamer check, which stops ``tests/unit/refpath`` on a planted inverted compare
   * - T27
     - minor
     - The simulation checks of the registered compares never see the two compares differ in normal traffic.
     - No change. The checks compare on every cycle in which the result is used, and each stops its test on a planted fault (the streamer compare inverted, the capture's offset difference formed without the learned offset).
     - ``tests/unit/refpath`` ``refstream_range``, ``tests/unit/scene`` ``range_model_scene`` with the planted faults

Fast at 120 positions
---------------------

Fast grew from 112 to 120 positions with 38 lanes in 17 groups, on the shell of release 1.0. The plan for it (pass schedule, block RAMs and multipliers against the locked shell, lane order and return path, reference rate, host interface) was reviewed against the requirements without the RTL, and so were the two retiming changes made with it: the lane's peak decision one stage after its key compare, and a registered fill flag in the synchronous FIFO of the peak and output units. The review found the pass timing at the 2,190-PCLK line, the block RAM and multiplier counts per slot, the chain hops and the reference rate sound, with the figures given in the specification. Each row was then checked against the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 8 27 30 30

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - F1
     - major
     - Range needs a line of at most 1,667 PCLK, so the line period default cannot sit in a shell that is one netlist in both images, and the reason given for keeping 2,190 PCLK does not hold.
     - Does not hold. The register file holds both sets of defaults and takes one by the variant byte that the core reports, so the shell netlist is the same in both images. That byte must stay 1 in Fast for the Fast defaults, so a 2,211-PCLK line would need a host write of LINE_PCLK. Fast keeps 2,190 PCLK with a 13-cycle turnaround budget.
     - ``flow/check_shell.py`` on both linked netlists, ``tests/unit/control`` ``tb_registers`` (LINE_PCLK 2,190 in Fast), full-length run of Fast (busy cycles and turnaround per pass)
   * - F2
     - minor
     - Passes 478 and 479 find their scene rows ready thousands of cycles before their group-0 load, so PASS_OVERRUNS counts two passes a frame that are on time.
     - Does not hold. The sequencer counts the wait only from the cycle in which the load slot is open, which is the end of the previous pass, and only while the reference row is missing.
     - ``tests/unit/correlator/run_correlator.py`` (waits of 13 and 14 cycles in Fast, 32 and 33 in Range), full-length runs (PASS_OVERRUNS 0)
   * - F3
     - minor
     - The store entry rule ``r <= next_pass + 6`` admits row 106 into the buffer of row 90 while pass 99 still subtracts row 90.
     - Does not hold. ``next_pass`` advances when the last group of a pass is loaded, and a group's scene vectors are in the lanes once loaded, so row 90 is no longer read when ``next_pass`` is 100.
     - ``tests/unit/scene`` ``fast_overrun`` and ``range_slow_core``
   * - F4
     - minor
     - Eight column sums of 18 bits do not fit the delay line's three block RAMs of 36 bits.
     - Does not hold. A column sum is 13 bits (at most 9 x 256 = 2,304 in magnitude), so eight take 104 of the 108 bits.
     - Synthesis (5 shared correlator EBRs), ``tests/unit/correlator/run_correlator.py``
   * - F5
     - minor
     - About 224 shell slices lie in columns 110 to 119, inside the slots of lanes 0, 36 and 37.
     - Holds. With 14 column pairs router2 did not converge on any seed, with 96% to 98% of the overuse in columns 104 to 124 next to the HyperRAM pins. The upper bands were cut back to the 12 pairs of Range and the two extra lanes moved to the bottom band, after which Fast routed on some seeds, but the runs that did not converge still had their overuse in that corner. A lock that moves the shell out of the lane columns belongs to the shell revision.
     - runs/pnr-120-first, runs/pnr-81bf8c7, runs/release-005009c
   * - F6
     - minor
     - The delay line from lanes 30 to 37 (right end of the upper bands) to lanes 0 to 7 (bottom band) spans about 80 columns, and a group load from the streamer to the top band about 70 rows.
     - No change. Both paths are registered at each end (the delay line EBR output and three more stages, and the registered fan-out tree of the lane control), as in Range, which has the same ten bottom slots.
     - Locked seed runs of Fast at 120 positions (core clock and worst paths)
   * - F7
     - major
     - A pixel whose d = 0 is not a peak resets best and second, but the early compare of a peak at d = 1 is made against the previous pixel's best, so that peak would be lost.
     - Does not hold. The update reads the none flags in its own cycle, and the reset sets them, so a peak at d = 1 wins on ``best_none`` whatever the early compare says.
     - Lane check of the early compares, ``tests/unit/correlator/run_correlator.py`` (every result of six frames compared with the model)
   * - F8
     - minor
     - A best peak at d = 0 or d = D-1 would store the neighbouring pixel's key as its outer neighbour.
     - Does not hold. ``left_none`` and ``right_none`` are set from the first and last flags when the best is taken, and the result carries ``KEY_INVALID`` for them.
     - ``tests/unit/correlator/run_correlator.py``, model ``test_bitexact``
   * - F9
     - minor
     - The FIFO's fill flag adds the ready input, the read pointer increment and a compare in front of one register, which can be longer than the path it replaces.
     - Changed. Both outcomes of the read are compared from registers, and the read only selects one.
     - Simulation check of the flag against the pointers, ``tests/unit/output``, top-level suite, out-of-context run of the output unit
   * - F10
     - minor
     - R11 asked the Fast at 120 positions to hold turnaround to 13 cycles or lengthen the line, and T2 and T10 left the block RAM count and the return path open.
     - Fast keeps the 2,190-PCLK line with a 13-cycle budget (F1). It needs 121 EBRs and 118 multipliers of 208 and 156 with the shell, and its last lane sits directly above lane 0 (floorplan, section Lane order).
     - Synthesis of both variants (``flow/resources.py``), full-length run of Fast, locked seed runs

Shell revision
--------------

The shell revision adds a taken bit per slot to the bridge write queue, with BRIDGE_SLIPS and the slip mark in FRAME_END, an input delay on the synchronous bridge inputs (30 steps as reviewed, 24 since row S6), a registered write side in the clock-crossing FIFO, and the training of the HyperRAM read pulse with DLL code updates under PAUSE. It was reviewed against the requirements and the changed plan, without the RTL. Rows S7 to S10 and S13 were then confirmed in the RTL, and the other rows were not. Rows marked open have not changed the plan yet.

.. list-table::
   :header-rows: 1
   :widths: 5 8 27 30 30

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - minor
     - A host refuses single edges at the worst moments. A refusal of the FRAME_END header meets the idle edge before word 1, so no word can pass it. A refusal of word 1 lets the next packet's header pass, and word 1 is offered again at the third edge after its refusal, after an idle edge, with its mark taken from the next value of ``frame_slip``. Back-to-back refusals of one word let at most three words pass it, after which the queue holds only that word and nothing more can pass.
     - Holds as planned. Each slip marks the first FRAME_END at or after its refused word, and no word is lost or repeated.
     - ``make model`` cases ``scoreboard_single`` and ``scoreboard_plant_mark``, ``tests/unit/bridge/tb_bridge_slip.sv`` as given in the specification, section Bridge protocol models. Not run for this review.
   * - S2
     - major
     - The host guide for single-edge refusals works only on frames. While no frame streams (CONTROL bit 0 clear, as at start-up), a read of ID whose REG_DATA header is refused for one edge arrives as 0x52534C44 followed by 0xB1000000. The guide then tells the host to drop the stream up to the next FRAME_START, which never comes, so every later register read is dropped as well. While frames stream, the same rule silently drops REG_DATA packets, the BRIDGE_SLIPS read of the second rule included, and a refused REG_DATA word 1 hands the host the next packet's header as the register value. The stream rules still say that refusals and replays do not change the place of a REG_DATA, which holds only for refusals of two edges or more.
     - Changed in the interface document, section Single-edge refusals. The host resynchronizes on a REG_DATA header (type 0xB1, bits 23:16 zero, the address of the read outstanding) as on a FRAME_START, and sends a read again when its REG_DATA does not parse. It uses a value only when BRIDGE_SLIPS, read before the read and again after its REG_DATA has arrived, has not changed and is below 0xFFFF. The second read must wait for the REG_DATA, because a later read is executed once the earlier REG_DATA is queued, before its words have crossed the bus. A BRIDGE_SLIPS value with bits 31:16 set has not parsed. The REG_DATA stream rule is limited to refusals of two edges or more.
     - ``tests/unit/bridge/tb_bridge_guide.sv``, phase without a stream, seed 1. Its host follows the read procedure, and 300 reads of registers of known value were accepted with the right value in 571 tries, after 141 slips. A host that resynchronizes only on FRAME_START accepts no read after the first REG_DATA that does not parse. The BRIDGE_SLIPS comparison alone does not catch a moved REG_DATA header, because a second read sent at the edge after the value is executed before the slip reaches the register, so the header check carries the procedure.
   * - S3
     - minor
     - The guide does not say how a host decides that a header is in its place. In Range an IR_ROW payload word carries any pixel value in bits 31:24. When an IR_ROW header is refused for one edge and its word 1 is taken first with pixel 3 at 0xA2 (162, an ordinary IR level), a host that checks the type reads a DEPTH_ROW header and takes the next 640 words as depth.
     - Changed in the interface document. A table gives the checks of each header: its type, the frame number of the frame in progress, the next row or a higher sensor line, and the fields that are always zero. Checked against the packet tables, those are DEPTH_ROW bits 15:9, IR_ROW bits 15:10, FRAME_START word 0 bits 11:9 and word 1 bits 31:16, FRAME_END word 1 bits 31:17 (and word 0 bits 15:5 in Fast) and REG_DATA bits 23:16. FRAME_START word 0 bits 11:9 and the FRAME_END fields were missing from the list. The IR word of the example passes as a DEPTH_ROW header only if pixel 2 equals the frame number, pixel 1 is 0 or 1 and the two give the next row, so the checks make a false header unlikely but not impossible, and BRIDGE_SLIPS remains the backstop.
     - ``tb_bridge_guide``, phase with frames, seed 1. No depth frame was kept with a moved word after 54 slips, 15 of them directed at a DEPTH_ROW header. The IR_ROW word of the failing case was not produced.
   * - S4
     - minor
     - The first rule drops packets by their place in the stream, from the previous FRAME_END to a marked one. In Range the IR_ROW packets of frame k+1 start 0.26 ms after the last IR row of frame k, while FRAME_END of frame k can follow that row by up to 2 ms. A slip in line 20 of frame k+1 therefore marks FRAME_END of frame k, the rule drops the clean depth frame k and part of IR frames k and k+1, and a host that matches IR_ROW packets by frame number keeps the rest of IR frame k+1 with a hole in it.
     - Changed in the interface document. The host drops, by frame number, every IR frame that has an IR_ROW in a dropped stretch. It also keeps an IR frame only when its first IR_ROW has sensor line 0 and every later one has the next line, because a resynchronization skips the first lines of IR frame k+1 before FRAME_START k+1, and the IR_ROW after them parses with its new frame number. A sensor line dropped in capture then drops its IR frame as well, and lines lost at the end of an IR frame (IR FIFO overflow, clock loss) leave it kept short.
     - ``tb_bridge_guide``, phase with frames, seeds 1, 2 and 3, where IR frame k+1 starts before FRAME_END of frame k. No IR frame was kept with a line missing or moved. The host kept 45, 45 and 46 of 120 IR frames, and the line rule dropped 14, 14 and 16 of them before any other rule. With the line rule taken out in a copy of the testbench, seed 1 failed on IR frames 4, 20, 28, 52, 68, 84, 92 and 108, each kept with 588 of its 672 words. A dropped sensor line, an IR FIFO overflow and a clock loss were not produced.
   * - S5
     - minor
     - The second rule drops clean frames and stops working once the count saturates. When the FRAME_START header of frame k+1 is refused for one edge directly after FRAME_END of frame k, the BRIDGE_SLIPS read after frame k has grown, and the host drops frame k as well as frame k+1, whose FRAME_END is marked. The one-in-four phase of ``tb_bridge_slip`` reached 65,535 after 139,160 words, and from then on the count never grows, so the one case the rule is needed for goes unseen. That case is a refused FRAME_END word 1, which the host reads from the next header, whose bit 16 is a frame number bit.
     - Changed in the interface document, with one departure from the planned fix. A header place that does not parse after FRAME_END of frame k also follows the case of this row, where the FRAME_START header of frame k+1 is refused and its word 1 takes that place, so dropping frame k on it would drop a clean frame again. The guide therefore drops a frame when its FRAME_END does not parse. A refused word 1 puts the next header in its place, whose bits 31:24 are never zero, and word 1 bits 31:17 are zero in every real FRAME_END. An unparsed header place after a FRAME_END that parses starts a resynchronization only. BRIDGE_SLIPS is kept as a second check, read after each FRAME_END. When it has grown and no rule drops anything up to the next FRAME_END, the ended frame and the next are dropped. 0xFFFF counts as grown at every read, so a saturated count drops every frame until a usb reset.
     - ``tb_bridge_guide``, phase with frames, seed 1. All 72 frames without a slip near them were kept, and the BRIDGE_SLIPS read after FRAME_END dropped no frame. A refused FRAME_END word 1 and a saturated count were not produced.
   * - S6
     - major
     - The bridge input budget closes with 0.225 ns on each side, so only 0.45 ns of the 10 ns cycle is left for every figure not yet read from a data sheet. The clock period line takes exactly 10.0 ns, so no period jitter of CLK is counted, and 0.23 ns of jitter between the launching and the capturing edge takes the whole setup margin. Of the assumed figures, the step of the input delay breaks first, because it enters 30 times. Setup fails for a step above 30.8 ps, 23% over the assumed 25 ps, and hold fails below 14.3 ps. Any other assumed term breaks one check when it is 0.225 ns worse.
     - Changed in the I/O timing budgets, section Bridge, and in ``rsld_bridge_io``. The budget has a line for the period jitter of the usb clock (0.15 ns, assumed) and one for the insertion delay at zero steps (0.0 to 0.15 ns, assumed). No copy of the ECP5 family data sheet was at hand, so the step (25 ps) and its spread (30%) also stay assumed. With these lines 30 steps no longer close, because setup misses by 0.075 ns at the +30% end of the spread. Derived again, 18 to 27 steps close both checks and 24 give equal margins, 0.12 ns setup and hold at the ends of the spread and 0.30 ns at the nominal step. At 24 steps setup fails above 37.5 ps a step and hold below 12.5 ps. ``INPUT_DELAY_STEPS`` is now 24. The count must be derived again once the data sheet figures are in.
     - ``rsld_bridge_io`` alone in a wrapper on the committed bridge pins, placed and routed with nextpnr-ecp5 (seed 1), with ``flow/io_delays.py`` finding 24 steps on all 38 inputs, and failing on a copy with one data bit at 30 steps. The synthesized shell has 34 delays of 24 steps. Open for the data sheet figures and for ``flow/io_delays.py`` on the next routed shell.
   * - S7
     - major
     - The BRIDGE_SLIPS snapshot from usb to ctrl (``rsld_regfile_bus`` ``u_slip_sync``, 16 bits) had no row in the clock crossing table, so its bound was given nowhere and ``flow/check_crossings.py`` would fail on the first routed image, because neither end of those paths belonged to an instance of the table.
     - Changed. The table has a row for the slip count, a bus snapshot with a word bound of 40.0 ns, two ctrl periods. The instance was confirmed in the RTL.
     - ``flow/check_crossings.py`` on every routed image of the release run of 19053e5, 33 rows, 0 failed (runs/release-19053e5)
   * - S8
     - major
     - The registered write side of ``rsld_async_fifo`` could raise ``wr_ready`` with no room left.
     - Does not hold. The full flag is set from the write pointer after the write of its own cycle against the second synchronizer stage of the read pointer, and that stage never shows more room than the true read pointer, so a stale pointer only keeps the flag set a cycle longer. Ready is also gated by the open flag and the synchronized read request, so a restart closes it. This was confirmed in the RTL.
     - ``tests/unit/lib/run_lib.py`` on this checkout, 11 cases passed in 26 s, with the fill test at each FIFO's depth and clock ratio and the planted faults ``full_one_late`` and ``free_one_high`` each caught. The routed bounds of the retimed side are not checked yet (row S17).
   * - S9
     - major
     - The PHY ties RDLOADN and WRLOADN of DQSBUFM high. The plan reads the note as saying that de-asserting them enables margin control, in which the delays no longer follow the DLL. Both inputs are active low, so high is the de-asserted level, and by that reading the read delay does not follow the DLL code. The read capture budget states that an untracked delay takes the whole 0.70 ns hold margin. The tie was confirmed in ``rsld_hram_phy``.
     - Changed in the RTL. ``rsld_hram_phy`` ties RDLOADN and WRLOADN low, with RDMOVE and WRMOVE low. The documents consulted leave the polarity undecided (I/O timing budgets, section DLL code updates), and low is the reading of the active-low name and of the open-source LiteDRAM ECP5 PHY. The DQSBUFM model now counts any other level of the four inputs as a violation and drops every read pulse while it lasts.
     - ``tests/unit/refpath/run_refpath.py`` on this checkout, 19 passed, 0 failed, with no DQS buffer violation in the training and subsystem runs. With RDLOADN high planted in a copy of the PHY, ``tb_hram_training`` failed 41 checks. The level that keeps the delay on the DLL code is still to be confirmed on a board.
   * - S10
     - major
     - In the model a setting s passes when tCKDS lies within 2.25 ns of 2.5 s ns, so two settings pass for every arrival from 0.25 ns to 2.25 ns above a setting, and the middle rounded down keeps the lower one. At a tCKDS of 2.0 ns settings 0 and 1 pass and 0 is kept, 0.25 ns from the end of its window, while setting 1 would have 1.75 ns. A rise of the arrival by 0.3 ns after training, 5% of the device range, fails every burst at setting 0. No rule of choice helps, because in a run of two either setting can be the one near its edge, and the setting is trained again only after an hram reset. The requirements give no operating temperature range, and the plan gives no figure for the drift of the arrival (tCKDS, the CK output, the traces and the DQS input path) after training.
     - Changed in the RTL and the documents. Once trained, ``rsld_hram_subsystem`` takes BURSTDET 8 SCLK cycles after READ falls on every read burst, counts the bursts without it in HRAM_READ (0x058, bits 15:0, saturating, with the setting in use in bits 18:16), and moves the pulse under PAUSE to the alternate kept at training, the other setting of a run of two. The register crosses to ctrl in a bus snapshot (``u_read_sync``, word bound 40.0 ns in the clock crossing table). The I/O timing budgets, section Read pulse in operation, assume a drift of 1.0 ns either way, which leaves 1.5 ns after one move in the case of this row.
     - open. No unit test drifts the arrival after training or reads HRAM_READ yet. ``tests/unit/refpath/run_refpath.py`` (19 passed, 0 failed) runs the changed subsystem without a drift, and ``tests/unit/control/run_control.py`` the register file. The crossing is not checked on a routed image.
   * - S11
     - minor
     - A single passing setting in the model means the arrival lies within 0.25 ns of that setting, which is then the best choice. Setting 7 is the exception. It alone passes for arrivals from 17.25 ns to 19.75 ns, because nothing above it is tried and the whole-cycle move of READ0 and READ1 is not implemented, so the setting kept can be at the end of its window. On the board the arrivals are expected to lie higher than in the model. One failed read in 16 at the only passing setting fails the whole training, and the laser then stays off until the host resets the hram domain.
     - Partly changed in the RTL. A training that finds no passing setting runs once more from its write before it sets STATUS bit 10, which takes 0.92 ms instead of 0.46 ms. The whole-cycle move of READ0 and READ1 is not implemented, so setting 7 still has no neighbour above it and arrivals above 19.75 ns still fail. It would need a bit beside READCLKSEL in HRAM_READ, whose bits above 18 read 0, and it moves the failing arrival of the existing tests.
     - open for the whole-cycle move. The retry is covered only by the failing arrival of ``tb_hram_training`` and ``tb_shell_training`` (21.0 ns), which still pass with the longer training (``run_refpath.py``, 19 passed, 0 failed). No test passes on the second training.
   * - S12
     - major
     - When the training fails, the loader waits for the HyperRAM and every SPI_CMD start is refused for as long as it waits. A board whose arrival lies above 19.75 ns fails the training at every start, so the host cannot write a new configuration image or reference into the flash through the bridge, although both work. Where requests meet gives no outcome for REF_RELOAD or SPI_CMD while STATUS bit 10 is set.
     - Changed in the RTL. While a load is pending and the HyperRAM is down, ``rsld_flash_loader`` accepts SPI_CMD starts as when idle. The pending load starts only with CS# high and no start issued in the same cycle, so it never cuts a command held open with SPI_CMD bit 1, and every start is either refused with bit 9 or sent. A running load no longer sets bit 8. REF_RELOAD changes nothing while the loader waits. Where requests meet has rows for SPI_CMD and REF_RELOAD while the loader waits, STATUS bit 10 included, and for a load that becomes ready while a command is open. The loader with its byte engine and CRC, synthesized alone, grows from 386 to 398 LUT4 and keeps 468 flip-flops.
     - open (a testbench of the new rows of Where requests meet). ``tests/unit/refpath/run_refpath.py`` (19 passed, 0 failed) and ``tests/unit/control/run_control.py`` (4 of 4 benches passed) were run on this checkout with the change, and neither exercises the wait.
   * - S13
     - minor
     - The DLL update under PAUSE could interrupt a burst or cost too much of the HyperRAM.
     - Does not hold. A sequence starts only from idle, ahead of the next burst, and READCLKSEL and the DLL code move only while PAUSE is high. In training, BURSTDET of a setting's last read is taken before the setting moves. A sequence takes 7 of every 1,024 SCLK cycles (0.68%). A burst of 512 bytes in 151 cycles gives 169.5 MB/s, about 168 MB/s with the updates, against 110.6 MB/s in Fast. The two SCLK cycles per step have no published figure and stay assumed. The sequence was confirmed in the RTL.
     - DQS buffer model check of PAUSE in ``tests/unit/refpath/run_refpath.py``, as given in the I/O timing budgets. Not run for this review.
   * - S14
     - minor
     - The training could lengthen the start-up beyond a requirement, or leave the laser on when it fails.
     - Does not hold. The requirements set no start-up time, and the training adds 0.44 ms to a load of about 0.46 s. The 16 reads of 151 cycles at each of eight settings take 19,328 SCLK cycles, and the write, the PAUSE sequences and at most 32 extra cycles per read of a failing setting account for the 22,229 cycles measured. With the training failed, the laser stays off in normal and calibration mode with LASER_CAUSE bit 6 set.
     - ``tests/unit/refpath/tb_shell_training.sv`` and ``tb_hram_training.sv`` as given in the I/O timing budgets. Not run for this review.
   * - S15
     - major
     - The requirements ask for each reset alone in mid-traffic and an access in the first cycle after it ends. No test resets the hram or ctrl domain during the training reads or during a PAUSE sequence, and none makes a row request, a REF_RELOAD or an SPI_CMD start in the first cycle after the HyperRAM comes up.
     - Changed, test and RTL. The cases are in a testbench of their own. They found two faults. The row request port stayed open for up to 16 ns after the hram reset asserted, and a row taken then was never served, so the write side of the request FIFO now takes the hram reset through a reset synchronizer of its own (``u_request_reset``). No ``ref_abort`` reached the core for a reset that met the training, and the specification now says that ``ref_abort`` follows only a reset while the HyperRAM side was up, because the core holds no rows before that.
     - ``tests/unit/refpath`` ``tb_hram_reset_training`` (hram reset and ctrl reset in training read 40, hram reset two SCLK cycles into a PAUSE sequence of the training and of the load, the same resets with every setting failing, and a row request, a REF_RELOAD and an SPI_CMD start in the first cycle after the HyperRAM side comes up). Before the fix 121 checks passed and 8 failed. With it 129 passed and 0 failed (``run_refpath.py --quick`` at commit e9161bd).
   * - S16
     - minor
     - The hram row of Reset of one domain says that a reset pulses RESET#, waits 150 us and reloads the reference with the laser off unless in calibration mode. It leaves out the training of about 0.44 ms that follows, and a training that fails keeps the laser off in calibration mode too, with STATUS bit 10 set.
     - Changed in the specification. The hram row of Reset of one domain names the training of about 0.44 ms, and that a training failed twice sets STATUS bit 10 and keeps the laser off in every mode until the next hram reset.
     - ``tb_shell_training`` at 21.0 ns checks STATUS bit 10 and the laser in calibration and normal mode after start-up (``run_refpath.py``, 19 passed, 0 failed). The specification text itself is not tested. The reset cases of row S15 check the training after each reset and the outcome when it fails.
   * - S17
     - major
     - The shell revision has not been placed and routed. The input delays, the retimed FIFO write side and the training logic are new shell cells, so identical sites in both images, closure with hold on four seeds, the crossing bounds and the 24 delay steps of ``flow/io_delays.py`` are shown for none of them.
     - Changed. The shell was locked again on its strips at commit 19053e5 and both images were placed and routed on four seeds in its release run.
     - runs/release-19053e5: every image routed with the shell on the same sites, every crossing within its bound, hold met with 0.134 ns, 34 inputs at 24 steps in ``flow/io_delays.py``, and six of eight images meeting every clock (Range seeds 1, 3 and 4, Fast seeds 2, 3 and 4)

Verification of release 1.2
---------------------------

Release 1.2 was checked against the requirements and the project's documents by running the top-level testbench on directed cases and by reading the RTL and the flow. Each row below gave a wrong result on the RTL or flow of release 1.2, and each test named in the last column failed there and passes now.

.. list-table::
   :header-rows: 1
   :widths: 5 8 27 30 30

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - V1
     - major
     - Range. VSYNC rises at pixel 160 of sensor line 6 while HSYNC is high, and the next frame's line 0 starts 200 PCLK later. The zero completion of the cut IR_ROW still runs, one word per PCLK, when the new line opens its packet, so the cut row carries an IR_ROW header and the next frame's pixels.
     - Changed in the RTL. A cut row is closed at once on the pclk side with one cut word, and the usb side fills it with zeros to its full length, so the next line can open its own packet in the next cycle. A line whose HSYNC rises with the VSYNC rise opens no packet.
     - ``tests/top/run_top.py --test line_cuts`` (Range), cuts at pixels 160 and 1,000 of line 6
   * - V2
     - major
     - Range. PCLK stops at pixel 600 of sensor line 10 and stays stopped. The zero completion of the open IR_ROW needs PCLK, so the bridge merge waits on the IR source, and no FRAME_END or REG_DATA leaves until PCLK returns.
     - Changed in the RTL. The clock loss that the core side declares reaches the usb side through a level synchronizer, and the usb side completes the open packet with zeros once the IR FIFO holds no more of its words. Words of that packet that the pclk side writes before its resync are dropped on the usb side.
     - ``--test line_cuts`` (IR_ROW complete and FRAME_END with bit 3 within 30 us of the stop, REG_DATA of a STATUS read within 10 us)
   * - V3
     - major
     - Either variant. A 45 us host stall starts with the FIFO empty after DEPTH_ROW 8 of a 16-row frame. The seven rows after the last matching row enter the bridge FIFO back to back, 4,487 words in about 50 us, and the last row does not fit.
     - Changed in the RTL and the specification. The post filter paces the bottom border rows and the flush rows to the longest row spacing of the frame, and the depth and IR stall limits and the latency are derived again in the Output discard rule and the latency table.
     - ``--test flush_stall`` (Range and Fast), stalls after DEPTH_ROW 8 and DEPTH_ROW 5
   * - V4
     - major
     - Either variant. Calibration mode is set at sensor line 20 (Range) or 10 (Fast) of a frame with depth. The streamer drops its reference rows at once while the peak stage keeps depth enabled, so rows 4 to 11 read reason 2.
     - Changed in the RTL. The streamer takes calibration mode at its frame start, and a lost reference or an abort still drops its rows at once.
     - ``--test calibration_reload`` (Range), frame 1
   * - V5
     - major
     - Either variant. FRAME_ROWS goes from 20 to 16 just after the VSYNC rise of a frame. The scene store takes 20 at the frame's first pixel and the sequencer 16 at its frame start, the store never releases the frame, and the next frame is lost without FRAME_START, FRAME_END or a count.
     - Changed in the RTL. The row count that capture takes at the VSYNC rise travels with the frame to the scene store, the sequencer, the streamer and the peak stage.
     - ``--test frame_rows`` (Fast)
   * - V6
     - minor
     - Either variant. REF_RELOAD is written at sensor line 8 of a frame with depth. The border pixels after the loss keep the depth enable of the frame start and read reason 1 instead of 9.
     - Changed in the RTL. The emitter clears its enable with the first pixel of reason 9 or with a closing marker that shows the loss, and the left border of a row waits for the row's first matching pixel.
     - ``--test calibration_reload``, frame 3
   * - V7
     - minor
     - Either variant. With a reference loaded and every row served, STATUS bit 9 rises after the load and after each frame's last pass, because the late-row count runs between frames.
     - Changed in the RTL. The count runs only while the sequencer is in a frame and wants a group (``group_wanted``).
     - ``--test calibration_reload`` (STATUS 100 us after the load and 30 us after a FRAME_END), ``tests/unit/refpath`` ``tb_refstream``
   * - V8
     - major
     - The HyperRAM-up level reaches the ctrl and core synchronizers from a LUT that decodes the controller's binary state. A state change of several bits can make a runt low, which aborts the core's rows and reloads the reference.
     - Changed in the RTL, the shell and the flow. The level leaves an SCLK register, and ``flow/check_sync_sources.py`` fails any synchronizer whose first stage samples logic. The shell was locked again.
     - ``make check-sync`` in CI on the shell, core and linked netlists (the shell of release 1.2 fails on ``u_up_ctrl`` and ``u_up_core``), ``tests/unit/flow/test_sync_sources.py``, and the structural test of ``flow/check_crossings.py`` on every routed image
   * - V9
     - major
     - ``make pnr`` ran ``flow/io_delays.py`` without the expected step count, so any nonzero bridge input delay passed.
     - Changed in the flow. The count is read from the DELAYG cells of the synthesized shell, and every routed image fails its I/O check for another count or a missing delay.
     - ``tests/unit/flow/test_crossings.py`` (a planted 30-step input and an 18-step shell netlist fail), and every routed image of the release run
   * - V10
     - minor
     - The routed column of the flash budget read not run, although MISO hold has the smallest margin and depends on the shortest routed path.
     - Changed in the flow. ``flow/io_delays.py --flash`` prints the routed flash paths of every image, and the budget takes them from the release run.
     - I/O timing budgets, section SPI flash, from the release run

Verification of the repairs
---------------------------

The repairs of rows V1 to V10 were checked in the same way. Each row below gave a wrong result on the RTL of those repairs, and each test named in the last column failed there and passes now, except W5, which is a timing target.

.. list-table::
   :header-rows: 1
   :widths: 5 8 27 30 30

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - W1
     - major
     - Either variant. Calibration mode is cleared, or a reference load ends, inside a frame. The streamer turns depth on at once, so the frame's groups wait while its rows are fetched, STATUS bit 9 rises and PASS_OVERRUNS counts. With 64-row frames the core falls about a millisecond behind and the next frame is cut after a few rows.
     - Changed in the RTL. The streamer fetches rows whenever the reference is loaded, calibration mode included, chooses depth for a frame at the sequencer's frame start and holds it for the frame, and the peak stage takes that choice at its own frame start.
     - ``--test depth_on`` (Range and Fast), STATUS every 100 us, PASS_OVERRUNS and every word of the frames before and after
   * - W2
     - major
     - Either variant. Calibration mode is set inside a frame with depth, and later in the same frame REF_RELOAD or an hram reset clears the reference. The core saw depth enable only as loaded and not calibrating, so the frame kept its depth, the streamer kept requesting rows during the reload, and after the hram reset rows 4 to 11 read reason 2.
     - Changed in the RTL and the shell. The register file sends the reference-loaded flag itself, and its fall disables depth at once in the streamer and the peak stage. The shell was locked again.
     - ``--test reference_lost`` (Range and Fast), the words after the loss, FRAME_END bit 4 and the row requests after the flag falls
   * - W3
     - minor
     - Either variant, calibration mode. A sensor line ends early in the middle of a matching row. The filter completes the half-emitted DEPTH_ROW with reason 1, where reason 9 comes first.
     - Changed in the RTL. A completed pixel whose centre reads reason 9 keeps it.
     - ``--test cut_no_depth`` (Range and Fast)
   * - W4
     - minor
     - Range. A sensor line has HSYNC high for one PCLK. The cut of the short line falls in the cycle that writes the IR_ROW header, so no IR_ROW is sent and no lost packet is counted. The last one to three pixels of any line that ends or is cut inside a word read 0.
     - Changed in the RTL. The header is written in that cycle and the packet closes in the next, and the closing word holds the pixels of the part word.
     - ``--test one_pixel_line`` (Range)
   * - W5
     - major
     - Out of context the Range correlator reached 116.5 MHz on the sequencer's group-load decision and the Fast output unit 119.5 MHz on the fill test of its input queue, against 120 MHz.
     - Changed in the RTL, with the same behaviour in every cycle. The sequencer forms the register half of its slot test a cycle ahead and loads the lane control tree from a copy of the decision, and the output unit's queue keeps its free count in a register.
     - ``make ooc``, and simulation assertions that compare the new registers with the old expressions in every test. Formal comparisons of the old and new sequencer and FIFO under sby passed once and are not part of the project.

Verification of release 1.3
---------------------------

Release 1.3 was checked against the requirements and the documents in the same way. The row below gave a wrong result on the RTL of that release, and the test named in the last column failed there and passes now.

.. list-table::
   :header-rows: 1
   :widths: 5 8 27 30 30

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - X1
     - major
     - Range. The sensor drops line 2 x rows - 2, so the last binned row is replayed and its last pixel is sent before the last sensor line starts. That pixel ended the line slots as well, so the last line sent no IR_ROW and FRAME_END counted no lost packet. When the last line was dropped too, LINES_REPLACED did not count it.
     - Changed in the RTL. Capture keeps the line slots open after the binned frame ends, until the last slot has passed, so the IR_ROW header and the drop count no longer depend on the binned frame.
     - ``--test dropped_last_lines`` (Range), lines 30, 9 and 30, and 30 and 31 dropped in three frames, with LINES_REPLACED read in every blanking

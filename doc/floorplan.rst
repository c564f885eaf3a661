Floorplan
=========

Both images are placed on the LFE5U-85F over one shell whose cells sit on the same sites in both. The shell logic is kept in three strips along the left, right and bottom edges, next to its pins. The correlator lanes are placed in order along the reference chain in three bands, one for each multiplier row, with the EBRs and multipliers of each lane bound to sites of its own slot. The shell sites are written once to ``constraints/shell_sites.txt`` and every later run is placed with them.

Device
------

nextpnr-ecp5 0.11.1 reports a grid of 127 by 96 tiles for the LFE5U-85F. Column 0 and column 126 hold the left and right I/O, row 0 and row 95 the top and bottom I/O. Logic tiles (four slices each) fill columns 2 to 124 and rows 2 to 93, except for the block rows below.

==========  ==============  =====  ====================================
Rows        Block           Count  Columns
==========  ==============  =====  ====================================
10, 34, 58  MULT18X18D      52     in pairs from 4/5 to 118/119
22, 46, 70  DP16KD          52     4 to 120, about every second column
82          DP16KD          52     as above
==========  ==============  =====  ====================================

The PLLs are in the four corners, the DQS, ECLK and CLKDIVF cells of the HyperRAM are on the right edge, and OSCG is at column 4 of row 94. ``flow/floorplan.py`` reads all of these from the chip database of the running nextpnr, so no coordinate is typed in by hand.

Shell region
------------

The shell pins are on three sides: the sensor and laser on the left edge (rows 29 to 44), the HyperRAM on the right edge (rows 17 to 29), and the bridge on the bottom edge and the lower right edge. The shell region is therefore made of three strips, each a rectangular region of its own, and every shell cell that the packer does not place itself is held in one of them by the unit it belongs to. The safety monitor and the register file are held in the part of the bottom strip left of column 87, so that the bridge logic has the columns under its data pins (96 to 121) to itself.

===========  ===========  ==========  ===============================================================
Strip        Columns      Rows        Shell units
===========  ===========  ==========  ===============================================================
left         2 to 5       2 to 93     I2C master, laser driver, sensor inputs
right        120 to 124   2 to 93     HyperRAM controller, PHY, FIFOs and flash loader (EBRs in column 120)
bottom left  2 to 87      86 to 93    safety monitor, register file
bottom       2 to 124     86 to 93    bridge, register bus, clocks, resets and the rest of the shell
===========  ===========  ==========  ===============================================================

The strips are not one region. The placers of nextpnr 0.11.1 limit a region-held cell only by the bounding box of its region, which for all three strips is the whole die, and in the trials with one shell region the annealer made no progress (see Results).

The regions are not exclusive. nextpnr keeps shell cells inside them but lets core cells use any site that the shell leaves free. The counts below are those of the device database, read by the pre-place script of every run.

==============  ======  ============  ==================  ======================
Resource        Device  Shell strips  Outside the strips  Core of ca25b31 (R / F)
==============  ======  ============  ==================  ======================
Slices          41,820  6,708         35,112              31,300 / 32,500
DP16KD          208     8             200                 151 / 115
MULT18X18D      156     6             150                 106 / 112
==============  ======  ============  ==================  ======================

The core figures are those of the synthesis of commit ca25b31 (README), less the shell. Flip-flops bound the slices there, two to a slice: 62,700 in the Range core and 64,900 in the Fast core. The shell uses 2 of the 8 strip EBRs and none of the strip multipliers, so all three multiplier rows and all four EBR rows stay open to the core. Range needs the most block RAM, 151 core EBRs, and 200 lie outside the strips.

Note that the core of ca25b31 would fill 89% (Range) and 92% (Fast) of the slices outside the strips. The core must therefore also use the free slices of the strips, which is why the strips are not exclusive. The shell takes about 1,600 slices (3,166 LUT slots and 2,303 flip-flops after packing), 24% of the strips.

Shell in use
~~~~~~~~~~~~

The lock file in use was written from a routed image of Range, placed by the heap placer with the lane blocks bound to their slots and the shell left free next to its pins, because the static placer with the strips did not finish legalising the present netlists (see Shell site lock). Of the 5,491 shell cells in slices, 4,961 sit in columns 110 to 124 next to the HyperRAM and the bridge pins of the right and bottom right edges, 113 in rows 74 to 93, 112 in columns 2 to 10 next to the sensor and 305 elsewhere. The shell takes 2,129 of the 41,820 slices, 2 of the 208 EBRs (column 120 row 22, column 82 row 46) and none of the 156 multipliers. It therefore leaves 39,691 slices, 206 EBRs and all multipliers to the core, against 151 EBRs and 106 multipliers for the Range core and 115 and 112 for Fast. The lanes whose slots hold one of the two shell EBRs take the next free EBR site of their widened slot.

Lane order
----------

Each lane needs 3 multipliers and, in Range, 3 EBRs (2 in Fast) for its column-sum store. A lane therefore sits in one band, made of one multiplier row and the EBR row 12 rows below it:

======  ==========  ==============  ========
Band    Rows        Multiplier row  EBR row
======  ==========  ==============  ========
top     2 to 25     10              22
middle  26 to 49    34              46
bottom  50 to 73    58              70
======  ==========  ==============  ========

The lanes form a ring, because the reference and column-sum chains run from lane K to lane K+1 and the return stores of the correlator feed the tail of the last lane back into lane 0. The ring is laid out as follows:

* lane 0 is at the right end of the bottom band, and the following lanes run leftwards along that band,
* from the left end, the ring climbs through the middle and top bands in column pairs, alternately middle then top and top then middle,
* the last lane ends at the right end of the middle band, directly above lane 0.

Each step of the chain then goes to a neighbouring slot, and lanes 0 and N-1 meet, which keeps the return path of the correlator short. The number of column pairs is the smallest even number that leaves the bottom band at most two slots more than an upper band, and the bottom band takes the remaining lanes:

=======  =====  ============  ===========  ==========  ==============
Variant  Lanes  Bottom slots  Upper pairs  Right edge  Slot width
=======  =====  ============  ===========  ==========  ==============
Range    34     10            12           column 119  9 to 14 columns
Fast     38     14            12           column 101  5 to 11 columns
=======  =====  ============  ===========  ==========  ==============

In Range the bands reach the right shell strip (``--lane-right edge``). In Fast they end at column 101 (``--lane-right tight``), the first multiplier column at which every band still gives each of its slots 3 multipliers and 2 free EBRs. The bottom slots of Fast are then 5 to 9 columns wide with 3 multipliers each, and the upper slots 6 to 11 columns wide with 3 or 4. The shell EBR at column 82 of row 46 falls in the slot of lane 33 (columns 79 to 87 of the middle band), which keeps 3 free EBRs. Lane 37 takes columns 95 to 101 of the middle band and lane 0 columns 97 to 101 of the bottom band, so the return path from the last lane to lane 0 still spans 24 rows. The 112-position Fast of release 1.0 had 36 lanes in 12 bottom slots and 12 column pairs, with the bands to column 119.

The tight edge leaves columns 102 to 119 to the capture, scene, streamer, peak and output units, which talk to the shell at the right edge. With the bands to column 119, the last lanes of each band shared those columns with these units and the shell next to the HyperRAM pins, and four of eight Fast runs of the 120-position netlists did not route within 120 minutes (runs/pnr-81bf8c7, runs/release-005009c). With the tight edge, three of four Fast seeds routed in 25 to 29 minutes and met every clock (runs/pnr-4e74d69). Range does not use it, because none of its four seeds routed with it: the lanes then left the corner next to the HyperRAM pins, but the other units crowded into it (runs/pnr-4e74d69).

The first layout of the 38 lanes, N/3 rounded up to an even number of pairs, put 14 pairs in the upper bands and 10 lanes in the bottom band. Its upper slots were 6 to 9 columns wide, and the lanes at their right end shared columns 104 to 124 of rows 2 to 49 with the shell next to the HyperRAM pins. router2 did not converge on any of four seeds: after 100 to 350 iterations 20 to 2,200 wires were still overused, 96% to 98% of the congestion in that corner (runs/pnr-120-first).

The columns from the left shell strip to the right edge of the bands are split at the multiplier sites of each band. With the bands to column 119 each slot holds 4 or 5 multipliers and 4 to 6 EBRs. The pre-place script stops with an error if a slot holds fewer than 3 multipliers or fewer EBRs than the largest lane uses. The number of lanes and the EBRs per lane are counted in the netlist, so the same code places 34, 36 or 38 lanes.

By default (``--lane-cells sites``) the EBRs and multipliers of each lane are bound to free sites of its slot, in name order and from left to right, before placement starts. They are bound as fixed cells, so the placer does not move them, and the lane logic follows them by wire length. If a slot site is taken, for example by a locked shell EBR, the slot is widened by ``--lane-margin`` columns on each side. Two other modes are kept for trials:

* ``--lane-cells hard`` holds the lane EBRs and multipliers in a region around the slot instead of binding them,
* ``--lane-cells all`` holds every lane cell in that region.

Neither mode worked with nextpnr 0.11.1 at full size (see Results). The static placer ignores regions until it legalises, so with ``all`` it moves some 67,000 cells into their regions one search at a time. With ``hard`` the annealer that follows the static placer made no progress, and the heap placer could not legalise the region-held EBRs and multipliers.

The rows below the bottom band (74 to 85, with EBR row 82) and the free slices inside the bands are left to the capture, scene, streamer, peak and output units, which are not constrained.

Capture region
--------------

In Range the capture unit's PCLK logic is held in a region of tiles (80,40) to (124,86), beside the scene unit and the IR FIFO that it feeds. The sensor pins are on the left edge, so every sensor input crosses the die. The capture unit registers the inputs three times after the I/O registers, and the last stage drives the line-slot logic. Without the region the placer kept that stage next to the pins in five of the seven routed Range images of runs/pnr-04950e0 and runs/pnr-52c5957, because a chain of single-load registers costs the same wire length wherever its long hop falls, and the slot logic then started with a 5 to 6 ns route (PCLK 74.6 to 95.2 MHz against 96).

Up to release 1.0 the region started at column 96. With the 34 lanes of the present Range it held about 14,000 placed cells of the output, scene, capture and peak units and of the shell in about 19,000 LUT and flip-flop sites, and the heap legaliser, which places the small region-held cells last and may not rip up clustered or locked cells, ran without end on three of four seeds (runs/release-2335ce7 had one such seed). The region therefore reaches column 80.

``flow/pnr.py`` builds the region in the pre-place script from the clock net. Every flip-flop of the capture unit clocked by PCLK joins it, except the first two input stages, which stay free so that the long hop falls between registers. A LUT joins when every cell that it drives has joined, and a LUT with the flip-flop on its DI, or a carry chain, joins as a whole. A chain is followed through its carry ports to the carry cells that the packer renamed, because a chain held in part cannot be placed. The block RAMs stay out. In the Range netlist of commit 4e74d69 the region holds 1,444 of the unit's 2,618 cells. Fast does not use it (``--capture-region none``). Its PCLK met without it on every routed Fast image up to release 1.3, but on the netlist of commit d5d9e36 one routed Fast image of five missed PCLK at 94.9 MHz, with the slot decision spread over rows 47 to 77 (runs/pnr-d5d9e36). ``--capture-region X0,Y0,X1,Y1`` sets another rectangle.

Streamer region
---------------

In Range the streamer's core logic is held in the tiles (60,2) to (107,49), left of the corner next to the HyperRAM pins (``--streamer-region``). The region is built like the capture region, from the flip-flops on the core clock, and holds 5,261 of the unit's 6,436 cells in the netlist of commit 4e74d69; its block RAMs stay free. Without it, 2,426 streamer cells sat in columns 108 to 126 and rows 0 to 30 of the placed Range image of seed 1 with the tight lane edge (runs/pnr-4e74d69), beside 2,140 locked shell cells, and every Range run of that record that did not converge had 80% to 88% of its overuse there. The streamer registers its HyperRAM response port on arrival, so the long hop from the corner to the region falls between registers on that side. Fast does not use the region, because its tight lane edge already routed on three of four seeds. In the release run of bed07d7, the first full-size run with the region, no Range seed routed either: the overuse fell to between 42 and 123 wires and then grew, now mostly at the region's right edge and in the capture region (runs/release-bed07d7).

Shell site lock
---------------

From commit c5e8d36 the lock is written from a Range placement with the shell held in its strips (``make shell-lock``). A LUT and the flip-flop on its DI, or a carry chain, go to the strip that most of their cells belong to, because the heap legaliser cannot place a cluster split between two strips (runs/pnr-c5e8d36). The lock in use was written at commit 13604fa from the Range netlist of commit 232f23b on placement seed 2 (``make shell-lock``, ``LOCK_SEED`` 2), with the safety monitor and register file in the bottom-left strip. It lists 6,222 shell cells. Of its 6,054 slice cells, 3,267 sit in columns 110 and up, 2,781 in rows 86 and up and 5 in columns 2 to 5, and the two shell EBRs sit in column 120 (rows 22 and 46). One LUT, a clock-enable term of the safety monitor from the loader's reference-loaded logic, was left outside the strips by the lock placement and sits at X104/Y69 in the core's columns, on the same site in both images. With the whole bottom strip open to them, the safety monitor, register bus and register file crowded 1,794 slice cells into columns 90 to 109 under the bridge data pins, and no locked image routed (runs/pnr-88a73fa). A lock is judged by routing both images on it. On the seed-1 placement of the same netlist no image routed (runs/pnr-b1a684c), while on the lock in use both committed images did (runs/pnr-13604fa). The locks of release 1.0 and 1.1 came from an unlocked placement without strips, as described below.

``constraints/shell_sites.txt`` lists the site, cell type and cell of every shell cell: slices (LUT and flip-flop slots), distributed RAM, EBRs, I/O cells and I/O registers, PLLs, DQSBUFM, DDRDLL, ECLKSYNCB, the ECLK buffer, CLKDIVF, OSCG, USRMCLK and the global clock buffers. Its first line gives the command that wrote it.

The file also lists the one core flip-flop that is fed straight from a shell LUT (``u_core.ref_rsp_valid``). The packer puts such a pair into one slice as a cluster, and the heap placer of nextpnr 0.11.1 aborts (``dict::at``) when the root of a cluster is bound and a member is not, so that flip-flop is locked and compared with the shell.

Cells are named as they are after packing. The packer renames the carry cells whose synthesized name was internal, and numbers them with a counter that differs between the images (``$nextpnr_CCU2C_2090$CCU2_COMB1`` in Fast is ``$nextpnr_CCU2C_2093$CCU2_COMB1`` in Range). Such a cell is listed under the nearest cell along its carry chain that has a stable name and its distance from it, for example ``...CCU2C_S0$CCU2_COMB1~+1$CCU2_COMB0``. 248 of the 5,659 shell cells are named this way, and all 5,659 names are the same in both images.

The pre-place script of ``flow/pnr.py`` binds every listed cell to its site before placement. It checks the whole file first and stops with an error, leaving the design untouched, when:

* a shell cell of the netlist is not listed, or a listed cell is not in the netlist,
* a site does not exist, cannot hold the cell type, is listed twice or is taken,
* the LPF, a ``BEL`` attribute or the packer puts the cell on another site,
* a shell carry cell has no stable name.

Once every cell is bound, it stops if the cells bound to one slice are not legal together, for example with two control sets.

Before binding, the script moves the data of a locked flip-flop from DI to M unless its driver is locked to the LUT of the flip-flop's own slot. A flip-flop reads DI only from that LUT. The packer of nextpnr 0.11.1 puts a flip-flop on DI when it packs it with its driver, and that includes one flip-flop per constant net. The placer moves the data to M when it places the two apart, but not when the flip-flop is bound, and the router then cannot reach DI. In the present netlists this concerns two shell flip-flops in Range and none in Fast.

After placement, the pre-route script checks that every locked cell is still on its site. A cell that the placer moved is swapped back with the cell that took its site when both slices stay legal, each swap is reported, and the run stops if a cell stays off its site. The script also counts the lane EBRs and multipliers that left their bound sites.

A locked run uses the heap placer. The static placer of nextpnr 0.11.1 aborts in its annealer (``slot == nullptr`` in ``ecp5/arch.h``) once the shell is bound before placement, so ``flow/pnr.py`` picks ``--placer heap`` when a lock is given and refuses ``--placer static``. Runs without a lock keep the static placer, because the heap placer cannot legalise the cells held in the shell strips.

To regenerate the file after a change to the shell, run ``make shell-lock``. It places and routes Range without the lock, with the lanes bound to their slots and the shell left to the heap placer next to its pins, and writes the file from the routed image::

    python3 flow/pnr.py --variant range --seed 1 --root . --out build/pnr/lock --lock none --no-shell-region --placer heap --allow-fail
    python3 flow/shell_lock.py build/pnr/lock/routed.json --out constraints/shell_sites.txt

The static placer with the shell strips gave the first lock file, but on the netlists with the multiplier registers inside MULT18X18D its strict legalisation ran for more than 50 minutes without finishing, so the lock is now written from a heap placement. A lock written from a placement that was never routed held the shell at sites that the router could not reach in six of eight locked runs, so the source image is routed first. Range is the source because it is the harder variant to route.

Both images must then be placed and routed again with the new file.

Checking the two images
-----------------------

``flow/check_sites.py`` reads the routed netlists of the two images and compares the site of every shell cell and I/O register. It fails when a cell is on different sites, is present in one image only or has no site, and when it finds no shell cells at all::

    python3 flow/check_sites.py build/pnr/range/seed1/routed.json build/pnr/fast/seed1/routed.json

Placement options
-----------------

``flow/pnr.py`` places with the shell strips, the lock file and the lane slots by default. Each can be turned off.

=========================  ===========================================================
Option                     Effect
=========================  ===========================================================
``--lock FILE``            shell site file relative to the root, ``none`` for no lock
``--placer NAME``          ``heap`` with a lock (the default then), ``static`` without
``--no-shell-region``      shell logic that is not locked may go anywhere
``--no-lanes``             lanes placed freely
``--lane-cells MODE``      ``sites`` (default), ``hard`` or ``all``, see Lane order
``--lane-margin N``        columns by which a slot is widened on each side (1)
``--place-only``           stop after placement
``--netlist FILE``         place another linked netlist
``--nextpnr-arg ARG``      pass an option to nextpnr, repeatable
=========================  ===========================================================

The run directory holds ``floorplan.json`` (regions, site counts and lock figures) next to the usual reports. ``placement.png`` is 381 by 288 pixels, colours each cell by its unit and draws the shell strips in white and the lane slots in grey.

Results
-------

The figures below come from the floorplan trial runs recorded in ``runs/pnr-floorplan``. They used the linked netlists of both variants as built before commit ca25b31 (Fast 113 EBR, 112 multipliers and 55,554 flip-flops), seed 1 and ``--allow-fail``, on a machine shared with other full-size runs, so the run times are long. They are not the release figures.

==========================  =============  =============  ===============
Fast, seed 1                No floorplan   Strips, lanes  Locked, lanes
==========================  =============  =============  ===============
placer                      static         static         heap
core (90 MHz)               54.6 MHz       55.1 MHz       62.3 MHz
sensor PCLK (96 MHz)        86.8 MHz       95.3 MHz       84.6 MHz
usb (100 MHz)               111.5 MHz      114.0 MHz      112.0 MHz
HyperRAM SCLK (50 MHz)      113.6 MHz      123.4 MHz      123.4 MHz
ctrl (50 MHz)               74.2 MHz       70.1 MHz       73.0 MHz
router2 iterations          170            53             66
overuse at iteration 10     2,449          748            840
routed wires                1,160,419      1,127,906      1,126,900
mean lane spread            31.8 tiles     19.3 tiles     19.3 tiles
wall time                   84 min         24 min         27 min
==========================  =============  =============  ===============

The locked run used the shell sites that the second run wrote to ``constraints/shell_sites.txt``. The lane spread is the mean distance of a lane cell from the centre of its lane. With the floorplan the lanes are compact and the router converges in a third to two fifths of the iterations. In every run the worst core path is in the streamer (``next_pass`` of the sequencer into the row-slot search of ``u_refstream``, and in Range ``pixel_victim`` to ``sum_victim``), which commit c884bb4 pipelines, so the core figures say little about the lane paths. The PCLK path of the locked run is the dropped-line logic of capture (``first_dropped`` to ``replay_col``, 8.83 ns of routing). The effect of the floorplan on the lanes must be judged on the current netlists. The wall times differ partly because the machine load differed.

Range without a floorplan routed in 86 router iterations at core 61.5 MHz, PCLK 88.2 MHz and usb 99.7 MHz (47 minutes). No Range run with the floorplan has finished yet.

With the heap placer, Fast runs locked to ``constraints/shell_sites.txt`` and to the shell of an earlier unlocked Fast image kept all 5,670 shell cells on their sites. ``check_sites`` passed on the routed locked image and on the placed one against the images the locks were written from. In Range, the heap placer left one flip-flop (``u_shell.u_hram.done_tag_TRELLIS_FF_Q_1``) off its site with either lock, and the pre-route check stopped both runs. The swap-back described above was added for this case. In the next Range run with ``constraints/shell_sites.txt`` it put that flip-flop back on its free site, and ``check_sites`` then passed on the placed Range netlist against the routed locked Fast image: 5,670 shell cells and 69 I/O register cells on the same sites, 248 of them carry cells matched along their chains. That Range run was stopped during routing, so it gives no timing figure.

The seed runs of commit 4a50181 (``runs/pnr-4a50181``) placed the present netlists with the lock and the lane slots. Fast routed on seeds 1 and 4 with core 73.8 and 76.7 MHz, and every shell cell stayed on its site. The other six runs, all four of Range among them, could not route two arcs into locked shell flip-flops at the right edge. That lock had been written from an unrouted heap placement in which the shell crowded into columns 110 to 124, so the next lock must come from a routed image with the shell strips.

These attempts failed and set the present defaults:

=======================================================  ==============================================================
Attempt                                                  Outcome
=======================================================  ==============================================================
Static placer, every lane cell held in its region        legalisation of 67,093 cells had not finished after 23 minutes
Static placer, shell strips as one region, lane          the annealer made no progress for 23 minutes (Fast),
EBRs and multipliers held in lane regions                EBR overlap stayed at 22.7% after 760 iterations (Range)
Heap placer with shell strips or lane regions           ``Unable to find legal placement`` for a region-held cell
Static placer with a locked shell                        abort in the annealer, ``slot == nullptr`` (ecp5/arch.h:585)
Heap placer with a locked shell, Range                   one locked flip-flop moved, fixed by the swap-back
=======================================================  ==============================================================

Not yet run or checked: a routed Range image with the floorplan, and so the comparison of two routed images, seeds other than 1, and the current netlists with the multiplier registers inside MULT18X18D.

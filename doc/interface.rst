Depth camera interface
======================

The host talks to the camera over a 32-bit synchronous FIFO bridge at 100 MHz. The FPGA streams depth and IR packets to the host and takes register commands from it on the same bus. Everything you can observe at the bridge pins, in the packets and in the registers is given here, with the outcome wherever two requests can meet. Balls and banks are given in the pin and bank plan, and the timing at the pins in the I/O timing budgets.

Bridge bus
----------

Signals
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Signal
     - Direction
     - Use
   * - ``usb_clk``
     - in
     - bridge clock, 100 MHz. Every signal below is registered in the I/O cells on its rising edge.
   * - ``usb_data[31:0]``
     - in and out
     - driven by the FPGA while it writes, by the bridge while OE# is low
   * - ``usb_be[3:0]``
     - in and out
     - 4'hF on every word the FPGA writes. Ignored on words the FPGA reads.
   * - ``usb_txe_n``
     - in
     - low when the bridge can take a word from the FPGA. Once high at an edge, it must stay high at the next edge.
   * - ``usb_rxf_n``
     - in
     - low when the bridge holds a word for the FPGA
   * - ``usb_wr_n``
     - out
     - low in every cycle in which the FPGA offers a word
   * - ``usb_oe_n``
     - out
     - low while the bridge may drive the data bus
   * - ``usb_rd_n``
     - out
     - low while the FPGA takes words from the bridge
   * - ``usb_reset_n``
     - out
     - low for 5 us after a ctrl reset, then high
   * - ``usb_wakeup_n``
     - in
     - not used, so synthesis removes its input register

Writes to the host
~~~~~~~~~~~~~~~~~~

A word moves from the FPGA to the bridge at a rising edge of ``usb_clk`` where ``usb_wr_n`` and ``usb_txe_n`` are both low. The FPGA drives the data bus from the cycle before its first WR#. It then offers a word in every cycle while it has one and has last seen TXE# low, so a bridge that never refuses takes a word at every edge, 400 MB/s. Range needs at most 147.5 MB/s, 37% of it.

TXE# reaches the FPGA through an input register, and WR# and the data leave from output registers. When TXE# is high at edge n, the FPGA sees it after that edge, and its WR# can rise at edge n+2 at the earliest. The word sampled at edge n+1 was therefore offered before the FPGA knew of the refusal. The bridge must follow two rules:

* It takes a word only at an edge where WR# and TXE# are both low.
* Once TXE# is high at an edge, it stays high at the next edge, so every refusal lasts at least two edges and also covers the word that follows the refused one.

A bridge that breaks the second rule by taking the word right after a refused one receives the stream out of order (see Single-edge refusals). A full flag that stays set for at least two cycles meets the rule.

The FPGA keeps every word until it has seen it taken. At most two words are offered and not yet known taken at any time: the word whose answer arrives in the current cycle and the word on the pins. The write queue holds 4 words, which are these two, the word offered next and one word being refilled. When the FPGA sees a refusal, it stops offering. When it sees TXE# low again, it offers the refused word again, followed by the words after it in order. Every word is taken exactly once, in stream order. The table shows a refusal of two edges.

======  ======  ======  ======  ============================
Edge    TXE#    WR#     Word    Outcome
======  ======  ======  ======  ============================
n-1     low     low     w0      taken
n       high    low     w1      refused
n+1     high    low     w2      refused
n+2     low     high            FPGA has seen the refusal
n+3     low     high            FPGA has seen TXE# low
n+4     low     low     w1      taken
n+5     low     low     w2      taken
======  ======  ======  ======  ============================

A refusal of k edges therefore stops the stream for k + 2 edges.

The FPGA ends a write burst when every word that it has is taken, or after 32 cycles of writing when the bridge holds words for it and the command queue has at least 5 free entries. It then releases the data bus before OE# falls. A burst can end while a word is still unanswered, and a refused word is offered again in the next write burst.

Word 1 of a FRAME_END packet is never offered at the edge right after another word. When it follows a word on the pins, WR# stays high for one edge before it, which costs one cycle a frame.

Single-edge refusals
~~~~~~~~~~~~~~~~~~~~

The two-edge rule stays, and what follows happens only to a bridge that breaks it. When TXE# is high at edge n and low at edge n+1 while WR# is low at both, the word of edge n+1 is taken ahead of the refused word of edge n. This is a slip. The FPGA sees the slip at edge n+2 and offers the refused word again at edge n+3, or in its next write burst, then the words behind it in order, skipping every word already taken. No word is lost or repeated. The refused word is the only one out of place. It arrives up to three places late, because the write queue holds four words, and the words that pass it keep their order. The table shows one slip.

======  ======  ======  ======  ============================
Edge    TXE#    WR#     Word    Outcome
======  ======  ======  ======  ============================
n-1     low     low     w0      taken
n       high    low     w1      refused
n+1     low     low     w2      taken ahead of w1, a slip
n+2     low     high            FPGA has seen the refusal
n+3     low     low     w1      taken
n+4     low     low     w3      taken
======  ======  ======  ======  ============================

You can see slips in two places:

* BRIDGE_SLIPS (0x054) counts them since the last usb reset and stops at 0xFFFF. A slip is in the count from the second edge after the early take, and in the register within about 0.2 us.
* Bit 16 of FRAME_END word 1 is set when one or more slips have happened since the previous FRAME_END word 1 was taken. Word 1 is never taken early, so each slip marks the first FRAME_END at or after its refused word. When word 1 itself is the refused word, the word that passes it is the first word of the next packet.

A slip can also move a header. A header arrives from one place before to three places after the position that the packet lengths give it, so a host that parses by lengths can find a payload word where a header belongs. It can also take the next header for word 1 of a FRAME_END or a REG_DATA whose word 1 was refused. If your bridge cannot keep the two-edge rule, your host must check every header, drop what a slip has touched and check every register read, as described below.

A word in a header place parses when it passes every check of its packet type in the table. A payload word passes all of them only by chance, and BRIDGE_SLIPS shows the slips that such a word would hide.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Packet
     - Checks of the header
   * - FRAME_START
     - type 0xA1, word 0 bits 11:9 zero, word 1 bits 31:16 zero, word 1 bits 7:0 equal to word 0 bits 23:16, the variant and D of your image, rows from 16 to 480
   * - DEPTH_ROW
     - type 0xA2, the frame number of the depth frame in progress, bits 15:9 zero, row 0 after FRAME_START and the next row after that
   * - IR_ROW
     - type 0xA3, bits 15:10 zero, and either the frame number of the IR frame in progress with a higher sensor line than the last, or a new frame number
   * - FRAME_END
     - type 0xA4, the frame number of the depth frame in progress, word 1 bits 31:17 zero, word 1 bits 15:0 equal to the DEPTH_ROW packets received for the frame, and in Fast word 0 bits 15:5 zero
   * - REG_DATA
     - type 0xB1, bits 23:16 zero, bits 15:0 the address of the read outstanding

Drop frames as follows:

* Drop the packets from the previous FRAME_END to a FRAME_END whose bit 16 is set.
* Drop a frame when its FRAME_END does not parse. A refused FRAME_END word 1 leaves the header that passed it in the place of word 1, where bits 31:24 are never zero, and the real word 1 in the header place after it. Bit 16 of such a header is a frame number bit, so the mark cannot be read. A header place that does not parse after a FRAME_END that does parse drops only what follows, because a refused header of the next packet leaves the same picture there.
* Where a header place does not parse, drop the depth and IR frames in progress and the words up to the next FRAME_START or REG_DATA header that parses.
* In Range, drop by frame number every IR frame that has an IR_ROW in a dropped stretch. The IR_ROW packets of a frame begin before the FRAME_END of the frame before it, so a stretch that ends at a marked FRAME_END can hold part of the next IR frame.
* As a second check, read BRIDGE_SLIPS after each FRAME_END. When it has grown since your previous read, and none of the rules above drops anything from that read up to the next FRAME_END, drop the frame that has just ended and the next one as well. A value of 0xFFFF counts as grown at every read, because the count stops there. Once it has saturated, this check drops every frame until you reset the usb domain (SOFT_RESET bit 3).

In Range, keep an IR frame only when its first IR_ROW has sensor line 0 and every later IR_ROW has the line after the one before. An IR_ROW starts a new IR frame when its frame number differs from that of the IR frame in progress, or when no IR frame is in progress because a header place did not parse. The rule is needed because a resynchronization skips the first lines of the next IR frame with everything else before the FRAME_START that it finds, and those lines come before the FRAME_END of the frame before. The next IR_ROW of that IR frame passes the header checks with its new frame number, and only its sensor line shows that lines are missing. A drop by this rule does not count as a drop for the BRIDGE_SLIPS check above.

Lines that the camera leaves out itself act on the rule as follows:

* A sensor line dropped in capture sends no IR_ROW, and the lines after it keep their numbers. Its IR frame is therefore dropped, although nothing slipped. The FRAME_END of that frame has bit 1 set, and LINES_REPLACED counts the line.
* Lines missing at the end of an IR frame do not break the rule, and the frame is kept short. These are the lines dropped up to the next VSYNC once an IR_ROW has not fit in the IR FIFO (FRAME_END bits 15:5), as in a host stall that also fills the output FIFO, and the lines lost to a clock loss or to a new VSYNC.
* An IR_ROW cut short is completed with zero pixels and keeps its line number, so it does not break the rule.

A register read needs a check of its own, because its REG_DATA can slip as well, also while no frame streams (CONTROL bit 0 clear) and no FRAME_START will come. For each read that must be trusted:

#. Read BRIDGE_SLIPS and keep the value.
#. Send the read. Its REG_DATA parses when its header passes the checks above and, when another packet follows it, the word in the header place after it parses too.
#. When the REG_DATA has arrived, read BRIDGE_SLIPS again.
#. Use the value only when the two BRIDGE_SLIPS values are equal and below 0xFFFF. Otherwise, and whenever the REG_DATA does not parse, send the read again.

A BRIDGE_SLIPS value with any of bits 31:16 set has not parsed, and you must read it again. When a header place does not parse, resynchronize on a REG_DATA header of the read outstanding as you would on a FRAME_START. For example, a read of ID whose REG_DATA header is refused for one edge arrives as 0x52534C44 followed by 0xB1000000. The word after 0xB1000000 is not the value, so the value is taken only once the read has been sent again and BRIDGE_SLIPS has held still.

Reads from the host
~~~~~~~~~~~~~~~~~~~

The FPGA reads only while its 8-word command queue has at least 5 free entries, because up to four words can arrive after it decides to stop. It first pulls OE# low with the data bus released, then RD# low one cycle later. A word moves from the bridge to the FPGA at every rising edge where OE#, RD# and RXF# are all low. OE# and RD# rise together when RXF# is seen high, when the queue is nearly full, or after 16 words when the FPGA has words to send. The bus then has one idle cycle before the FPGA drives it again. OE# and WR# are never low together.

Reset
~~~~~

While the usb domain is in reset the FPGA holds WR#, RD# and OE# high and releases the data bus. Words in its command queue and write queue are lost. After a ctrl reset ``usb_reset_n`` is held low for 5 us.

Host commands
-------------

======  ========================================  =====  ==============================
Code    First word                                Words  Response
======  ========================================  =====  ==============================
0x01    ``{0x01, 8'h00, address[15:0]}``          2      none, the second word is the data
0x02    ``{0x02, 8'h00, address[15:0]}``          1      one REG_DATA packet
other   any                                       1      none, the word is discarded
======  ========================================  =====  ==============================

Bits 23:16 of a command word are ignored. Commands are executed one at a time in the order they arrive. Only one read can be outstanding. A later read, and every command behind it, waits until the REG_DATA of the earlier read has been queued for sending, but a write does not wait for it. A read returns the value that the register held when the read was executed, even when its REG_DATA leaves after a later write. A write has taken effect in the register file about 0.2 us after its data word is read from the bridge, and a read after a write to the same address returns the new value.

Packets
-------

The FPGA sends a stream of packets. Each starts with a header word whose bits 31:24 give the type, and each has a fixed length, so you can parse the stream from its first word.

FRAME_START
~~~~~~~~~~~

======  =======  ======================================================
Word    Bits     Contents
======  =======  ======================================================
0       31:24    0xA1
0       23:16    frame number, bits 7:0
0       15:12    variant, 0 Range, 1 Fast
0       11:9     0
0       8:0      rows of the frame, 16 to 480
1       31:16    0
1       15:8     disparity positions D, 160 in Range, 120 in Fast
1       7:0      frame number, bits 7:0
======  =======  ======================================================

The image searches positions 0 to D-1, and a valid pixel has its best position in 1 to D-2 (the search-edge rule), so its subpixel disparity ``dsub`` lies from 8 to 16 x (D-2) + 8 in sixteenths of a position. Its depth therefore lies from ``floor(A / (16 x (D-2) + 8 + B))`` to ``floor(A / (8 + B))``, with A and B from DEPTH_A and DEPTH_B. With A = 480,000 and B = 160 (a 50 mm baseline, a 600-pixel focal length and the reference plane at 3 m) that is 178 mm to 2,857 mm in Range and 233 mm to 2,857 mm in Fast. Fast images built for 112 positions sent 0 in word 1 bits 15:8, and they searched 0 to 111.

DEPTH_ROW
~~~~~~~~~

==========  =======  ======================================================
Word        Bits     Contents
==========  =======  ======================================================
0           31:24    0xA2
0           23:16    frame number, bits 7:0
0           15:9     0
0           8:0      row, 0 to rows-1
1 to 640    31:16    depth of column word-1, 0 when invalid
1 to 640    15:8     confidence, 0 when invalid
1 to 640    7:4      reason code, 0 when valid
1 to 640    3:0      0
==========  =======  ======================================================

Reason codes are 1 border, 2 no candidate, 3 low texture, 4 low correlation, 5 low confidence, 6 search edge, 7 small region, 8 depth range and 9 no reference. The depth unit follows from DEPTH_A, and 0xFFFF means the quotient saturated.

IR_ROW (Range only)
~~~~~~~~~~~~~~~~~~~

==========  =======  ======================================================
Word        Bits     Contents
==========  =======  ======================================================
0           31:24    0xA3
0           23:16    frame number, bits 7:0
0           15:10    0
0           9:0      sensor line, 0 to 2 x rows - 1
1 to 320    7:0      pixel 4 x (word-1), sensor bits 9:2
1 to 320    15:8     pixel 4 x (word-1) + 1
1 to 320    23:16    pixel 4 x (word-1) + 2
1 to 320    31:24    pixel 4 x (word-1) + 3
==========  =======  ======================================================

A dropped sensor line sends no IR_ROW, and the lines after it keep their line numbers. A line that ends early, or that is cut by a clock loss or a new VSYNC, is completed with zero pixels. A line that ends early or is cut by VSYNC keeps every pixel it sent, a line of one pixel included. A line cut by a clock loss is completed from the usb side, so its last few pixels before the loss can also read 0.

FRAME_END
~~~~~~~~~

======  =======  ======================================================
Word    Bits     Contents
======  =======  ======================================================
0       31:24    0xA4
0       23:16    frame number, bits 7:0
0       15:6     IR_ROW packets lost in capture (Range only)
0       5        IR_ROW packets lost (Range only)
0       4        depth disabled (pixels with reason 9)
0       3        cut by clock loss, a store overrun or a late core
0       2        rows discarded after an output overflow
0       1        rows with a replaced line
0       0        frame complete
1       31:17    0
1       16       slip mark (see Single-edge refusals)
1       15:0     DEPTH_ROW packets sent for this frame
======  =======  ======================================================

A whole frame ends with 0x0001 (0x0011 with depth disabled) and rows DEPTH_ROW packets.

In Range, bit 5 is set when the IR FIFO had no room for one or more of the frame's IR_ROW packets, and bits 15:6 give how many were lost. Once an IR frame loses a packet, it sends no further IR_ROW until the next VSYNC, so the count includes every line after the first loss. Packets that a usb reset flushes from the IR FIFO are not counted. Bits 15:5 are always 0 in Fast.

REG_DATA
~~~~~~~~

======  =======  ======================================================
Word    Bits     Contents
======  =======  ======================================================
0       31:24    0xB1
0       23:16    0
0       15:0     address as sent in the read command
1       31:0     register value
======  =======  ======================================================

Stream rules
~~~~~~~~~~~~

* A frame's depth packets are FRAME_START, DEPTH_ROW for rows 0, 1, 2 and so on, and FRAME_END. The frame number is the same in all of them.
* Depth packets and IR_ROW packets interleave at packet boundaries in an order that depends on timing. You should check each packet type in its own order. Two depth packets never go out in a row while an IR_ROW waits.
* A REG_DATA packet goes out only between two stream packets, never inside one. It waits at most for the end of the packet in progress, plus your own stalls. A DEPTH_ROW is sent only when all 641 words are ready, so it ends at the bridge write rate. An IR_ROW starts as soon as its first words are captured and follows its sensor line, so in Range it can hold the bus until the line's last pixel (1,280 PCLK, 13.3 us at 96 MHz).
* A REG_DATA enters the bridge's 4-word write queue at the first packet boundary after the read is answered, and the queue runs at most 4 words ahead of the bus. A read answered while a DEPTH_ROW is on the bus, more than 4 words before its end, therefore comes out directly after the row's last word and ahead of the next stream packet, even when that packet is already waiting. Refusals of two edges or more do not change this order, because replayed words keep their places in the stream. A refusal of a single edge can move the REG_DATA header or its value (see Single-edge refusals).
* A DEPTH_ROW that does not fit in the output FIFO is dropped with the rest of its frame, and FRAME_END reports bit 2 and the rows sent. A frame whose FRAME_START does not fit sends no packet at all and counts in FRAMES_DISCARDED. Output resumes with the next FRAME_START.
* A frame cut inside the core ends with FRAME_END bit 3 and the number of rows sent. A frame that the core abandons before the lanes have run its first group (cut in its first lines, or still waiting for a reference row when the next frame arrives) sends no depth packet and is counted in neither FRAME_COUNT nor FRAMES_DISCARDED. Every row sent before the cut has the values of an uncut frame, except in the last DEPTH_ROW when the cut falls in the middle of a row: from the first pixel whose filter window reaches past the cut to the end of that row, the words read reason 1, as at the frame border, or reason 9 while depth is disabled.
* A frame in progress at a usb or core reset ends without FRAME_END. A DEPTH_ROW already started at a core reset is completed with zero words, so the packet lengths always hold. The next packet of that stream is a FRAME_START.
* A host stall loses no packet when it stays within the depth and IR limits that the specification derives in section Output discard rule. Keep several bulk transfers queued on the host so that no stall is longer.

Registers
---------

The registers are 32 bits wide in the ctrl domain, at byte addresses. Address bits 1:0 are ignored. Unmapped addresses read 0, and writes to them and to read-only fields are ignored. Reset values apply after a ctrl reset, which happens only at power-on. "Frame start" below means the next frame that the unit using the field starts after the write reaches it (see the specification, section Settings).

.. list-table::
   :header-rows: 1
   :widths: 9 16 9 9 14 43

   * - Address
     - Name
     - Bits
     - Access
     - Reset
     - Meaning, and when a write takes effect
   * - 0x000
     - ID
     - 31:0
     - RO
     - 0x52534C44
     - ASCII "RSLD"
   * - 0x004
     - VERSION
     - 31:0
     - RO
     - 0x000100vv
     - bits 7:0 variant from the core: 0 Range, 1 Fast, 0xFF while the core is in reset. The disparity positions of the image are in FRAME_START.
   * - 0x008
     - CONTROL
     - 0
     - RW
     - 0
     - run: frames are captured from the next VSYNC rise. Clearing it lets the frame in progress finish.
   * - 
     - 
     - 1
     - RW
     - 0
     - laser request, at once
   * - 
     - 
     - 2
     - RW
     - 0
     - calibration mode: depth is disabled, and the laser is allowed without a reference except while STATUS bit 10 is set. Laser at once, depth at frame start.
   * - 
     - 
     - 3
     - RW
     - 0
     - watchdog enable. Setting it restarts the watchdog timer.
   * - 
     - 
     - 4
     - RW
     - 0
     - sensor reset: 1 holds ``sensor_reset_n`` low, at once
   * - 0x00C
     - SOFT_RESET
     - 3:0
     - WO
     - 0
     - write 1 to bit 0 pclk, 1 core, 2 hram, 3 usb. The domain is held in reset for 640 ns and released on its own clock. Reads 0.
   * - 0x010
     - STATUS
     - 10:0
     - RO
     - 
     - 0 reference loaded, 1 reference CRC error, 2 reference header error, 3 laser enabled by ctrl, 4 loader busy, 5 core PLL locked, 6 hram PLL locked, 7 usb PLL locked, 8 capture synced, 9 streamer error, 10 HyperRAM read training failed. Bit 3 lags a guard-channel cut at the pin by about three ctrl cycles. Bit 10 is set when a training and the second training that follows it both found no passing READCLKSEL setting. While it is set the reference is not loaded and bit 4 stays set. It clears when an hram reset starts a new training.
   * - 0x014
     - LASER_CAUSE
     - 8:0
     - RW1C
     - 0
     - sticky causes: 0 PCLK stopped, 1 line gap, 2 frame overdue, 3 depth stalled, 4 watchdog, 5 reset or PLL unlock, 6 no reference or a failed read training, 7 guard channel, 8 guard oscillator stopped. A bit is set whenever its condition holds, whether or not the laser is on. Write 1 to clear a bit.
   * - 0x018
     - WATCHDOG
     - 15:0
     - RW
     - 100
     - timeout in ms. Any write restarts the timer. A timeout of 0 with the watchdog enabled keeps the laser off.
   * - 0x01C
     - FRAME_LIMIT
     - 15:0
     - RW
     - 17,000 Range, 11,200 Fast
     - longest frame period in us, at once. The laser is cut FRAME_LIMIT + 500 us after the last VSYNC rise. It reads 11,200 until the core reports its variant after a reset (see the specification, section Known differences).
   * - 0x020
     - DEPTH_A
     - 31:0
     - RW
     - 480,000
     - depth numerator, at frame start
   * - 0x024
     - DEPTH_B
     - 15:0
     - RW
     - 0
     - signed disparity offset in sixteenths, at frame start
   * - 0x028
     - TEXTURE_MIN
     - 20:0
     - RW
     - 16,000
     - lowest DS, at frame start
   * - 0x02C
     - NCC_MIN
     - 7:0
     - RW
     - 81
     - lowest NCC squared x 256, at frame start
   * - 0x030
     - CONFIDENCE_MIN
     - 7:0
     - RW
     - 16
     - lowest confidence, at frame start
   * - 0x034
     - REGION_MIN
     - 4:0
     - RW
     - 12
     - supporting neighbours needed in the 5x5 window, at frame start
   * - 0x038
     - FRAME_ROWS
     - 8:0
     - RW
     - 480
     - matching rows per frame. A write is clamped to 16 to 480 (any value with bits 31:9 set reads 480) and reads back clamped. At the next VSYNC rise, for every unit.
   * - 0x03C
     - LINE_PCLK
     - 15:0
     - RW
     - 1,640 Range, 2,190 Fast
     - nominal sensor line period in PCLK, at the next VSYNC rise. A line is missing after 1.5 periods. It reads 1,640 until the core reports its variant after a ctrl reset, as FRAME_LIMIT does.
   * - 0x040
     - LASER_PULSE
     - 15:0
     - RW
     - 0
     - pulse delay after the VSYNC rise in us, at once
   * - 
     - 
     - 31:16
     - RW
     - 0
     - pulse width in us, at once. Each VSYNC rise opens one window. A write changes a window that has not ended, and an ended window stays closed until the next VSYNC rise.
   * - 0x044
     - FRAME_COUNT
     - 15:0
     - RO
     - 
     - frames started by the output unit, whether or not their FRAME_START fitted, since the last core reset
   * - 0x048
     - FRAMES_DISCARDED
     - 15:0
     - RO
     - 
     - frames started by the output unit with rows discarded or without FRAME_START, since the last core reset
   * - 0x04C
     - LINES_REPLACED
     - 15:0
     - RO
     - 
     - dropped sensor lines since the last core reset
   * - 0x050
     - PASS_OVERRUNS
     - 15:0
     - RO
     - 
     - passes other than the first of a frame that waited more than the turnaround budget (32 cycles in Range, 13 in Fast) for their reference row after their scene rows were ready, since the last core reset, saturating at 0xFFFF
   * - 0x054
     - BRIDGE_SLIPS
     - 15:0
     - RO
     - 0
     - words that the bridge took ahead of an older word after a TXE# refusal of one edge (see Single-edge refusals), since the last usb reset, saturating at 0xFFFF. The value is a snapshot from the usb domain, up to about 0.2 us old.
   * - 0x058
     - HRAM_READ
     - 18:0
     - RO
     - 0
     - bits 15:0, HyperRAM read bursts without BURSTDET since the last hram reset, training reads excluded, saturating at 0xFFFF. Bits 18:16, the READCLKSEL setting in use. Each miss moves the read pulse to the other setting kept at training, where there is one (see the I/O timing budgets, section Read pulse in operation). Bits 31:19 read 0. The value is a snapshot from the hram domain, up to about 0.2 us old, and keeps its last value while the hram clock is stopped.
   * - 0x060
     - REF_RELOAD
     - 0
     - WO
     - 
     - write 1 to reload the reference from flash. The load starts once the HyperRAM is up and CS# is high (see Where requests meet). Reads 0.
   * - 0x064
     - FLASH_BASE
     - 23:0
     - RW
     - 0x400000
     - flash byte address of the reference header. Used while the loader sends its read command, so write it only while STATUS bit 4 is clear.
   * - 0x070
     - I2C_CMD
     - 15:0
     - RW
     - 0
     - sensor register address
   * - 
     - 
     - 22:16
     - RW
     - 0
     - 7-bit device address
   * - 
     - 
     - 24
     - RW
     - 0
     - 1 read, 0 write
   * - 
     - 
     - 25
     - RW
     - 0
     - 16-bit data (bits 15:8 go first), else 8-bit
   * - 
     - 
     - 26
     - RW
     - 0
     - fast mode, 368 kHz, else 100 kHz
   * - 
     - 
     - 31
     - W
     - 
     - write 1 to start a transfer with the fields written in the same access. Ignored while busy. Reads 0.
   * - 0x074
     - I2C_STATUS
     - 15:0
     - RO
     - 0
     - data of the last read (8-bit reads in 7:0)
   * - 
     - 
     - 16
     - RO
     - 0
     - busy, from the start write until the transfer ends
   * - 
     - 
     - 17
     - RO
     - 0
     - NACK in the last transfer, cleared by the next start
   * - 0x078
     - I2C_DATA
     - 15:0
     - RW
     - 0
     - data to write
   * - 0x080
     - SPI_CMD
     - 0
     - W
     - 
     - write 1 to send the byte in SPI_DATA. Reads 0.
   * - 
     - 
     - 1
     - RW
     - 0
     - keep CS# low after the byte, so that the next byte continues the same flash command
   * - 
     - 
     - 8
     - RO
     - 0
     - busy, from the start until SPI_DATA holds the received byte. It also reads 1 for 80 ns (4 ctrl cycles) after every rise of CS#, and a running load does not set it.
   * - 
     - 
     - 9
     - RO
     - 0
     - refused: set when a start met bit 8 set, a running load, or a pending load with the HyperRAM up and CS# high. Cleared by the next accepted start.
   * - 0x084
     - SPI_DATA
     - 7:0
     - RW
     - 0
     - write: byte to send. Read: last byte received.

The host sets up a unit by writing DEPTH_A, DEPTH_B, TEXTURE_MIN, NCC_MIN, CONFIDENCE_MIN, REGION_MIN, FRAME_ROWS, LINE_PCLK and FRAME_LIMIT, then CONTROL. The counters at 0x044 to 0x054 are 16 bits and wrap, except PASS_OVERRUNS and BRIDGE_SLIPS, which saturate.

Other ports
-----------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Port
     - What is seen there
   * - sensor
     - PCLK, D[9:0], HSYNC and VSYNC are sampled on the rising PCLK edge. The supported timing is in the specification, section Sensor timing. ``sensor_reset_n`` is low for 1 ms after a ctrl reset and while CONTROL bit 4 is set.
   * - I2C
     - Open drain with internal weak pull-ups, which do not replace the board pull-ups. Standard mode 100 kHz or fast mode 368 kHz, clock stretching honoured.
   * - laser
     - ``laser_en`` and ``laser_pulse`` are low after configuration and whenever a cut-off holds. ``laser_pulse`` is high from the delay to the delay plus the width after each VSYNC rise, only while ``laser_en`` is allowed.
   * - SPI flash
     - CS#, D0 (MOSI), D1 (MISO), D2 and D3 held high (WP#, HOLD#), CCLK through USRMCLK at 25 MHz, mode 0. The loader sends command 0x03 and reads header and payload in one command.
   * - HyperRAM
     - 100 MHz DDR, fixed latency 2 x 6 CK, bursts of 128 beats with CS# low for at most 2.73 us. RESET# falls two oscillator cycles after an hram reset asserts, when CS# is already high, and rises at the 14th SCLK edge after the reset ends. No command follows for 150 us. The read training then writes one burst at word address 614,400, after the largest reference, and reads it back 128 times in about 0.44 ms (see the I/O timing budgets, section HyperRAM).

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - A register write during a frame
     - The ctrl register changes at once. A core setting reaches the core within about 0.1 us and takes effect at the next frame start of the unit that uses it, so one frame uses one value of each field. Two writes that belong together (DEPTH_A and DEPTH_B, for example) can land on either side of a frame start, and that frame then uses the new A with the old B. Write them while CONTROL bit 0 is clear to avoid it.
   * - Register reads while frames stream
     - The read is executed at once, and its REG_DATA waits for the end of the packet in progress (see Stream rules). A later read, and the commands behind it, wait until that REG_DATA has been queued. A later write goes ahead.
   * - A write and a read of the same register in consecutive commands
     - Executed in command order. A read after a write returns the written value, as the register clamps or masks it. A read before a write returns the old value, even when its REG_DATA leaves after the write has taken effect.
   * - Two reads in a row
     - The second read is executed only after the first REG_DATA has been queued. The order of the REG_DATA packets is the command order.
   * - Host stalls on TXE#
     - The refused word and the word behind it are offered again, in order, once TXE# is seen low. No word is lost, reordered or duplicated for refusals of two edges or more. A one-edge refusal is outside the bus rules above. It takes the word behind the refused one first, loses or repeats no word, and is counted in BRIDGE_SLIPS and marked in a FRAME_END (see Single-edge refusals).
   * - Host stalls on RXF#
     - The FPGA takes no word at an edge where RXF# is high. When it sees RXF# high it ends the read burst, and it starts a new one when RXF# falls again.
   * - Host stalls long enough to fill the output FIFO
     - The rest of the frame is discarded whole, FRAME_END reports bit 2 and the rows sent, and the next frame starts with FRAME_START. IR lines are dropped up to the next VSYNC.
   * - Flash programming while the reference streams
     - Streaming reads HyperRAM, not the flash, and goes on with the loaded reference. Your SPI_CMD accesses work while no load runs. The new image is used only after REF_RELOAD or an hram reset.
   * - SPI_CMD start while a load runs or a byte is in flight
     - Refused: SPI_CMD bit 9 is set and no byte is sent. Bit 8 stays clear during a load.
   * - SPI_CMD while the loader waits for the HyperRAM (STATUS bit 4 set and no load running, which lasts about 0.6 ms after power-up or an hram reset, and for as long as STATUS bit 10 is set)
     - Your accesses work as while the loader is idle, and bits 8 and 9 read the same. A board whose read training fails can therefore still be reflashed through the bridge.
   * - REF_RELOAD while the loader waits for the HyperRAM, STATUS bit 10 included
     - A load is already pending, so the write changes nothing and one load runs once the HyperRAM is up. While STATUS bit 10 is set, that happens only after an hram reset (SOFT_RESET bit 2) whose training passes. Until then nothing is read from the flash, STATUS bit 0 stays clear and bit 4 set, and SPI_CMD keeps working.
   * - REF_RELOAD during a load
     - The load in progress is abandoned (its last HyperRAM burst is padded at its own addresses) and a new load starts from the header. The reference-loaded flag stays clear until the new load ends, and a completion of the abandoned load is never taken for the new one.
   * - REF_RELOAD and an hram reset together
     - One new load runs after the hram domain is up again.
   * - REF_RELOAD while frames stream
     - Depth is disabled (reason 9) and the laser is cut (cause 6, unless in calibration mode) from the reload until the new load ends, about 0.46 s for a full reference. The frame in progress finishes, its pixels after the reload read reason 9, and its FRAME_END reports bit 4.
   * - WATCHDOG write racing its lapse
     - A write whose restart reaches the safety monitor at least one ctrl cycle before the cycle in which the count reaches the timeout holds the laser. A write in the lapse cycle or later is too late: cause bit 4 is set and LASER_EN falls for at least one cycle. Covered by ``tests/unit/control/tb_watchdog.sv``.
   * - LASER_CAUSE write-one-clear racing a new cause
     - Set wins. A bit whose condition still holds in the cycle of the clear stays set.
   * - SOFT_RESET bit 3 (usb) and the commands after it
     - The write itself completes. Commands that the FPGA has already read into its command queue, or reads in flight, are lost, and a lost read gets no REG_DATA. Wait 1 us and read ID before you send further commands. Packets in flight are lost as described under Stream rules.
   * - SOFT_RESET of pclk, core or hram and a register access
     - The register file is in ctrl and is not reset, so the access completes and its value stays. A core setting is sent to the core again when it leaves reset.
   * - A register access and a usb or ctrl reset
     - The access in flight is dropped on both sides of the register bus. A write either took effect or did not, never partly. A read gets no REG_DATA, so your host must time out.
   * - Two frames meeting in the scene store
     - The newer frame wins. The older frame is cut and ends with FRAME_END bit 3.
   * - A VSYNC rise while the sequencer is still in a frame
     - The frame in the core is cut (FRAME_END bit 3) and the new frame starts at once.
   * - Depth and IR packets ready together
     - The kind that did not go last goes first, so depth and IR packets alternate while both wait. Which packet is ready first depends on timing, so the order of the two kinds is free apart from this rule.
   * - Reference row requests and flash-load writes at the HyperRAM
     - The controller serves one burst at a time and picks a row read ahead of a load write at each burst boundary, so a read waits for at most one write burst. A load runs only while the reference-loaded flag is clear, and the core stops requesting rows about 0.1 us after the flag falls. A row read already started then completes, and the core drops its words.
   * - A core reset during a reference row
     - Words of the old row that arrive after the reset are dropped by their row number, and the next row request is served in full.
   * - A register read while the core or the safety monitor updates that register
     - The read takes the value held in ctrl at the cycle it is executed. The core's counters, STATUS bits 8 and 9 and VERSION come from one snapshot of the core's status, so the fields of one read are consistent with each other and up to about 0.2 us old. LASER_CAUSE and STATUS bit 3 are read from the ctrl registers themselves.
   * - Reads of VERSION, STATUS bits 8 and 9 and the counters during a core reset
     - Each reads either the last value that the core reported or 0 (VERSION 0xFF), depending on the state of the snapshot in flight when the reset asserted. The core's own values return within about 0.1 us after it leaves reset.
   * - A CONTROL write while the laser is on
     - A write sets all five bits, so you must write the bits you keep as they are. Clearing bit 1 takes LASER_EN low one ctrl cycle after the write. Clearing bit 2 without a loaded reference cuts the laser (cause 6) two ctrl cycles after the write. Clearing bit 0 stops capture at the next VSYNC, and because no DEPTH_ROW follows, the laser is cut 2 x FRAME_LIMIT after the last one (cause 3). Setting bit 4 holds the sensor in reset, and the laser is cut when PCLK or the lines stop (cause 0 or 1).
   * - Setting CONTROL bit 3 after the watchdog has been disabled for longer than its timeout
     - The watchdog timer runs while the watchdog is disabled, and the enable is seen one cycle before the restart. Cause bit 4 is set and LASER_EN falls for one ctrl cycle (20 ns) if the laser was on. Write WATCHDOG just before you set bit 3 to avoid it.
   * - A WATCHDOG write with a timeout shorter than the time since the last restart, while enabled
     - The new timeout is compared once with the old count before the restart takes effect. Cause bit 4 is set and LASER_EN falls for one ctrl cycle if the laser was on.
   * - A FRAME_LIMIT write while frames run
     - The new limit applies at once to the frame in progress. If the time since the last VSYNC rise already exceeds the new FRAME_LIMIT + 500 us, the laser is cut within three ctrl cycles (cause 2) and then needs two clean VSYNC rises. The depth-stall watch takes the new limit in the same way (cause 3).
   * - A FRAME_LIMIT or LINE_PCLK write before the core has first reported its variant
     - The write stands, and neither register takes the variant's default afterwards. In Fast LINE_PCLK then stays at 1,640, and in Range FRAME_LIMIT stays at 11,200, until you write them.
   * - A load becomes ready (REF_RELOAD, or the HyperRAM comes up with a load pending) while you access the flash
     - A load never cuts your command. While CS# is low (your last byte had SPI_CMD bit 1 set), your starts are accepted and the load waits. The load starts at once if CS# is already high and no byte is in flight. Otherwise the loader lowers CS# for its read command 140 ns (seven ctrl cycles) after your byte with bit 1 clear ends. Your starts are refused (bit 9) from the end of that byte until the load ends. A load waits for as long as your command stays open, so end every command with a byte that has bit 1 clear.
   * - A FLASH_BASE write while the loader runs
     - The loader reads FLASH_BASE while it sends its three address bytes. A write in that time can give an address made of old and new bytes, and a later write takes effect at the next load.
   * - An SPI_CMD start in the ctrl cycle in which the HyperRAM goes down or comes up with a load pending
     - Every start is either refused with SPI_CMD bit 9 set or sent in full. A start that meets a running load is refused, even when an hram reset abandons that load in the same cycle. A start that meets the cycle in which the load could begin is sent first, and the load waits for it.
   * - I2C_CMD, I2C_DATA, SPI_DATA or SPI_CMD bit 1 written while a transfer runs
     - The transfer in progress keeps the fields it latched at its start. The register takes the new value, and the next start uses it. An I2C start written while busy is ignored without a flag.
   * - Four load starts since the last completed load (loads abandoned or failed on the header or the CRC)
     - The load number has two bits, so the fourth new load can match the completion tag of the last completed load. It is then reported loaded when its last word enters the load FIFO, a few microseconds before its last burst is written.
   * - A VSYNC rise while a laser pulse is still on
     - The pulse timer restarts at every VSYNC rise. With a delay above 0 the pulse in progress ends at that rise, and the next one starts the delay after it. With a delay of 0 the pulse simply goes on for another width. Keep delay + width shorter than the frame period.
   * - FRAME_START, DEPTH_ROW and IR_ROW of one frame
     - The IR_ROW packets of a frame follow its sensor lines from the VSYNC rise, so they begin well before the frame's FRAME_START and end before its FRAME_END (see the specification, section Latency). Match the two kinds by frame number. The order within the depth packets is given under Stream rules.

I/O timing budgets
==================

Each external interface of the camera is timed here by hand, because nextpnr-ecp5 checks register-to-register paths inside the FPGA only and has no input or output delay constraints. The sensor, the bridge, the HyperRAM (apart from RESET#), the laser outputs and the sensor and bridge reset outputs are registered in the I/O cells, so the routed fabric does not enter their budgets. The flash and I2C lines run from fabric registers on ctrl. The flash budget needs their routed delays, and at the I2C rates the routed delays do not matter. The pins and the register of each port are listed in the pin and bank plan.

Every figure marked "assumed" is a typical value for the kind of device named and must be replaced with the figure of the part on the board. The FPGA figures for the I/O registers are also assumed, and you must confirm them against the ECP5 family data sheet for speed grade 8 (external switching characteristics). Board trace delays are assumed, at about 7 ps/mm on inner layers. A margin is the slack left after the requirement, and a negative margin means the budget does not close.

The column "Routed" holds what nextpnr times of each path in the routed images of the release run, printed by ``flow/io_delays.py`` from the routed netlist and the timing report. nextpnr does not time the paths between a pad and its I/O register, so those rows read "not timed", and the fabric paths of the flash, which have no I/O register, are the only routed figures.

Sensor
------

The sensor drives PCLK, D[9:0], HSYNC and VSYNC at 1.8 V and changes them on the falling PCLK edge. PCLK enters on P6 and drives the input registers through a global network without a PLL, and the registers capture on the next rising edge. The budget holds at the highest PCLK of 96 MHz, and a slower PCLK only adds margin.

.. list-table::
   :header-rows: 1
   :widths: 60 12 12 16

   * - Item
     - Min (ns)
     - Max (ns)
     - Routed
   * - PCLK period at 96 MHz
     - 10.42
     - 
     - 
   * - PCLK low and high phase, duty cycle 45% to 55% (assumed)
     - 4.69
     - 5.73
     - 
   * - Clock to output after the falling edge, typical 1.8 V global-shutter sensor (assumed)
     - 0.5
     - 3.0
     - 
   * - Board skew, any data or sync trace against PCLK (assumed)
     - -0.3
     - 0.3
     - 
   * - FPGA input register setup and hold, global clock without PLL and without input delay (assumed)
     - 0.0 setup
     - 2.7 hold
     - 
   * - PCLK ball to input register clock, and data ball to input register
     - 
     - 
     - not timed

The rising capture edge follows the launching falling edge by the low phase, and the next data change follows the capture edge by the high phase and the sensor's minimum clock to output.

============  ============================================  ==========
Check         Arithmetic                                    Margin
============  ============================================  ==========
Setup         4.69 - 3.0 - 0.3 - 0.0                        1.39 ns
Hold          4.69 + 0.5 - 0.3 - 2.7                        2.19 ns
============  ============================================  ==========

Both close. The margins assume that the board matches the data and sync traces to PCLK within about 40 mm.

Bridge
------

The bridge is a typical 32-bit USB 3 FIFO bridge at 100 MHz and 3.3 V. It drives CLK, launches its outputs (TXE#, RXF# and the data bus while OE# is low) on the rising CLK edge, and samples its inputs (WR#, RD#, OE#, the data bus and the byte enables) on the rising edge. In the FPGA every one of these signals is registered in the I/O cells on the usb clock. The usb PLL feeds its output back through the global network, so that the I/O registers see the clock in phase with CLK at AD32 apart from the PLL's own phase error. Each signal is launched on one rising edge and captured on the next, in both directions, whatever the word order on the bus. The write and read protocol is described in the depth camera interface document.

Every synchronous input from the bridge (the data bus, the byte enables, TXE# and RXF#) passes the input delay of its I/O cell (DELAYG in its user-defined mode) ahead of the input register. The delay is set to 24 steps by ``INPUT_DELAY_STEPS`` in ``rsld_bridge_io``. It moves the input window later and leaves the outputs alone. WAKEUP# is static and takes no delay. The synthesized shell has no input registers on the byte enables, because the bridge ignores them on words it reads, so their delays are removed with the registers.

The clock travels from the bridge to the FPGA. For signals into the FPGA the clock trace and the signal trace run the same way and partly cancel. For signals out of the FPGA they add, because the FPGA launches from a clock that has already crossed the board.

.. list-table::
   :header-rows: 1
   :widths: 46 9 9 22 14

   * - Item
     - Min (ns)
     - Max (ns)
     - Source
     - Routed
   * - Clock period
     - 10.0
     - 
     - requirements, bridge clock
     - 
   * - Period jitter of the usb clock at the I/O registers (CLK and the usb PLL together), shortening one period
     - 
     - 0.15
     - assumed
     - 
   * - Bridge clock to output
     - 1.0
     - 7.0
     - assumed
     - 
   * - Bridge input setup and hold
     - 1.0 setup
     - 0.0 hold
     - assumed
     - 
   * - Bridge output disable after OE# rises
     - 
     - 7.0
     - assumed
     - 
   * - CLK trace, bridge to FPGA
     - 0.2
     - 0.5
     - assumed
     - 
   * - Signal trace, either way
     - 0.2
     - 0.5
     - assumed
     - 
   * - Phase error of the usb clock at the I/O registers against CLK at AD32
     - -0.5
     - 0.5
     - assumed
     - not timed
   * - FPGA input register setup and hold with the zero-delay PLL, without input delay
     - 1.0 setup
     - 0.5 hold
     - assumed
     - 
   * - Input delay, 24 steps of 25 ps, 30% either way over process, voltage and temperature
     - 0.42
     - 0.78
     - step and spread assumed
     - not timed
   * - Insertion delay of the input delay at zero steps
     - 0.0
     - 0.15
     - assumed
     - not timed
   * - FPGA output register clock to pad, and output enable and disable, LVCMOS33 at default drive
     - 1.5
     - 4.5
     - assumed
     - not timed

==============================  ==========================================================  ==========
Check                           Arithmetic                                                  Margin
==============================  ==========================================================  ==========
Into the FPGA, setup            10.0 - 0.15 + 0.2 - 0.5 - 7.0 - 0.5 - 1.0 - 0.15 - 0.78     0.12 ns
Into the FPGA, hold             1.0 + 0.2 - 0.5 - 0.5 - 0.5 + 0.0 + 0.42                    0.12 ns
Out of the FPGA, setup          10.0 - 0.15 - 0.5 - 0.5 - 4.5 - 0.5 - 1.0                   2.85 ns
Out of the FPGA, hold           0.2 - 0.5 + 1.5 + 0.2 - 0.0                                 1.4 ns
==============================  ==========================================================  ==========

The setup lines take the latest launch against the earliest capture one period later, shortened by the period jitter, and the hold lines the earliest launch against the latest capture of the same edge, which the jitter does not enter. Into the FPGA that is the bridge's output delay, the signal trace and the input delay against the CLK trace and the PLL error. Out of the FPGA it is the CLK trace, the PLL error, the FPGA's clock to pad and the signal trace against the bridge's setup or hold.

Without the input delay the input setup has 1.05 ns of margin and the input hold misses by 0.3 ns, mostly because of the assumed PLL phase error. A delay of N steps of size s, with the 30% spread and the insertion delay, lies from 0.0 + 0.7 N s to 0.15 + 1.3 N s. Setup therefore holds while 0.15 + 1.3 N s is at most 1.05 ns, and hold while 0.7 N s is at least 0.3 ns. At s = 25 ps that allows 18 to 27 steps, and 24 steps give the two checks equal margins at the ends of the spread. The table gives both margins at 24 steps.

================  ==============  ==========  ==========
Step              Delay (ns)      Setup       Hold
================  ==============  ==========  ==========
17.5 ps (-30%)    0.42 to 0.57    0.48 ns     0.12 ns
25 ps             0.60 to 0.75    0.30 ns     0.30 ns
32.5 ps (+30%)    0.78 to 0.93    0.12 ns     0.48 ns
================  ==============  ==========  ==========

At 24 steps setup fails for a step above 37.5 ps and hold for a step below 12.5 ps, so the two checks close for any spread below 50% either way. Any other assumed term breaks one check when it is 0.12 ns worse, and the insertion delay can reach 0.27 ns. The earlier count of 30 steps no longer closes, because the jitter and the insertion delay take 0.3 ns from the setup side, and at the +30% end of the spread its setup margin is -0.075 ns.

The delay was chosen over a phase shift of the usb clock and over capture on the falling edge. A phase shift of the usb capture clock by two to four fine steps of the PLL (0.42 ns to 0.83 ns at a 600 MHz VCO) would move the outputs with the inputs, which cuts the output hold to between 0.98 ns and 0.57 ns, and it needs a second PLL output at zero phase for the feedback. Capture on the falling edge does not fit at all, because the bridge's data are valid at the FPGA balls only from 7.5 ns to 11.2 ns after its CLK edge, while the falling edges of the usb clock reach the registers 4.7 ns to 6.0 ns and 14.7 ns to 16.0 ns after it.

The step, its spread and the insertion delay at zero steps belong to the ECP5 family data sheet, and so do the register figures with the PLL. No copy of the data sheet was at hand for this budget, so all of them stay assumed. Its external switching characteristics for speed grade 8 replace the FPGA input register line and the two input delay lines above, and the step count must then be derived again in the same way before the delay is relied on. The PLL phase error and the bridge's clock to output (the 32-bit synchronous FIFO mode of its data sheet) come next, because they set how much of the window is left. Until they are in, the bridge input timing closes on assumed figures only.

The RTL simulation leaves the delay out, so its bus is captured as if the delay were zero. At 24 steps, ``rsld_bridge_io`` was placed and routed alone in a small wrapper on the committed bridge pins (nextpnr-ecp5, seed 1). Every delay was merged into the I/O logic of its pin, ``flow/io_delays.py`` found 24 steps on all 38 inputs of that wrapper, and ``ecppack`` packed the bitstream. The same check failed on a copy of the module with one data bit set to 30 steps, and it named that bit. The synthesized shell has 34 delays of 24 steps, on the data bus, TXE# and RXF#, and every routed image of release 1.2 holds them in the I/O cells of those pins (runs/release-19053e5).

In ``make pnr`` every routed image is checked by ``flow/io_delays.py``, which takes the step count from the DELAYG cells of the synthesized shell netlist, so the count is set only in ``rsld_bridge_io``. Every registered bridge input except WAKEUP# must carry that count in the input delay of its I/O cell. The check fails for any bit with another count or without an input delay, when no bridge input is registered, and when the shell netlist has no user-defined DELAYG or more than one count. The column "input delay" of ``seeds.md`` gives the result for each image. You can run the same check on one image:

.. code-block:: sh

   python3 flow/io_delays.py --routed routed.json --report report.json \
     --delay-netlist build/synth/shell/shell.json --static usb_wakeup_n

Bus turnaround
~~~~~~~~~~~~~~

Both turnarounds are timed on whole cycles of the usb clock, and the margins are large. The FPGA releases the data bus at least one edge before OE# falls and drives it again no earlier than two edges after OE# rises. If the bridge enables its drivers as soon as OE# falls at its pin, the FPGA's drivers are off 10.0 + 1.5 + 0.2 - 4.5 - 0.5 - 0.5 = 6.2 ns before the bridge drives. After a read, the bridge has released the bus by 4.5 + 0.5 + 7.0 = 12.0 ns after the first of those edges, and the FPGA drives no earlier than 20.0 + 1.5 = 21.5 ns after it, which leaves 9.5 ns. The assumed period jitter takes 0.15 ns a period from both margins.

HyperRAM
--------

Read capture
~~~~~~~~~~~~

The device drives RWDS and DQ edge-aligned, one byte per RWDS edge. RWDS enters the DQS pin of group RDQ29, and DQSBUFM delays it by a quarter of the ECLK period (2.5 ns at 100 MHz) to form DQSR90, which clocks the eight IDDRX2DQA registers. The DDRDLLA on ECLK sets that delay. Its code reaches the DQS buffer only through the PAUSE sequence between bursts (section DLL code updates), so the delay follows voltage and temperature and never moves inside a burst. Each DQ input passes a DELAYG in DQS_ALIGNED_X2 mode, which delays DQ by the insertion delay of the DQS clock tree, so DQ and DQSR90 reach the register with the same delay from their balls. The sample therefore falls 2.5 ns after each RWDS edge at the balls, in the middle of the 5 ns bit.

Every time below is measured from the RWDS edge at the FPGA ball that starts a bit. The device figures are limits over the voltage and temperature range of the part, and each FPGA figure is taken at both ends of its own range, so the margins hold over voltage and temperature.

.. list-table::
   :header-rows: 1
   :widths: 60 12 12 16

   * - Item
     - Min (ns)
     - Max (ns)
     - Routed
   * - Bit time at 100 MHz DDR, half a CK period
     - 5.00
     - 
     - 
   * - CK duty-cycle distortion at the ball, ODDRX2F (typical FPGA DDR output figure, assumed)
     - -0.25
     - 0.25
     - 
   * - CK period jitter from the hram PLL (typical FPGA PLL figure, assumed)
     - -0.10
     - 0.10
     - 
   * - RWDS edge to DQ valid, tDSS (typical 1.8 V HyperRAM datasheet figure at 100 MHz, assumed)
     - 
     - 0.80
     - 
   * - DQ invalid ahead of the next RWDS edge, tDSH (typical 1.8 V HyperRAM datasheet figure at 100 MHz, assumed)
     - 
     - 0.80
     - 
   * - Board skew between DQ and RWDS inside the group (layout rule, assumed)
     - -0.10
     - 0.10
     - 
   * - DQSBUFM read delay, 90 degrees of ECLK
     - 2.50
     - 2.50
     - not in the report
   * - DLL error with the code updated between bursts, quantization and tracking (typical FPGA DLL figure, assumed)
     - -0.15
     - 0.15
     - 
   * - DQS clock tree against the DQS_ALIGNED_X2 input delay, residual (assumed, no public figure)
     - -0.10
     - 0.10
     - not in the report
   * - IDDRX2DQA setup and hold to DQSR90 (typical FPGA DDR input register figure, assumed)
     - 0.30 setup
     - 0.30 hold
     - 
   * - CK to RWDS valid, tCKDS (typical 1.8 V HyperRAM datasheet figure at 100 MHz, assumed)
     - 1.0
     - 7.0
     - 

===========================  ============================================  ==========
Check                        Arithmetic                                    Margin
===========================  ============================================  ==========
Shortest RWDS half period    5.00 - 0.25 - 0.10                            4.65 ns
DQ valid at the balls        0.80 + 0.10 to 4.65 - 0.80 - 0.10             0.90 to 3.75 ns
Data valid window            3.75 - 0.90                                   2.85 ns
Sample point                 2.50 - 0.15 - 0.10 to 2.50 + 0.15 + 0.10      2.25 to 2.75 ns
Read setup                   2.25 - 0.30 - 0.90                            1.05 ns
Read hold                    3.75 - 2.75 - 0.30                            0.70 ns
===========================  ============================================  ==========

The register and the sample point take 1.10 ns of the 2.85 ns window, and the remaining 1.75 ns splits into 1.05 ns of setup margin and 0.70 ns of hold margin. The window closes statically over voltage and temperature, so the sample point is not trained. Only the read pulse is (section Read pulse position). The hold side is smaller because duty-cycle distortion and jitter shorten the bit after the sample while the sample stays at a fixed delay after its edge. The hold margin is gone if the parts on the board give a tDSH above 1.50 ns, or if the FPGA terms on the hold side (0.90 ns above: the DLL error, the tree residual, the hold time, duty-cycle distortion and jitter) exceed 1.60 ns. In either case you need a trained sample point, which the PHY does not have. The setup side allows a tDSS up to 1.85 ns.

The margins rest on two PHY settings. Without the DLL code updates, the code is never loaded into DQSBUFM, so the read delay is neither 90 degrees nor tracked. An untracked delay line that drifts by about 30% over voltage and temperature (typical figure, assumed) moves the sample by 0.75 ns each way and takes the whole hold margin. Without the DQS_ALIGNED_X2 input delay, DQ reaches the register ahead of DQSR90 by the whole insertion delay of the DQS clock tree, and the sample moves later by that amount.

Because DQ is captured by RWDS, tCKDS does not enter the data valid window. Its 6.0 ns spread (0.6 ECLK periods) moves the whole burst against the read pulse of the DQS buffer, which the training below follows. The controller counts 128 beats of DATAVALID and waits up to 32 SCLK cycles (640 ns) after the last data CK, so a burst that loses beats ends as a short burst.

nextpnr has no timing model for the paths from the pads to the IOLOGIC, the DQSI input of DQSBUFM or the DQS clock tree, so none of the terms above can be read from a routed image. ``flow/io_delays.py`` run on an earlier routed Range image (seed 1, static placer) shows no delay for the DQ inputs and reports RWDS as a clock network. The nextpnr report of that image gives only the fabric paths around the PHY, all on SCLK and inside its 20 ns period.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Net in the earlier routed Range image
     - Routed delay
   * - IDDRX2DQA outputs (RXDATA0 to RXDATA3) to the ``rd_data`` registers, 32 nets
     - 1.10 to 1.97 ns
   * - ``read_enable`` to DQSBUFM READ0 and READ1
     - 1.73 / 1.76 ns
   * - DDRDLLA DDRDEL to DQSBUFM
     - 0.15 ns
   * - DQSBUFM RDPNTR and WRPNTR to the eight DQ IOLOGIC sites
     - 0 ns, dedicated wires

That image predates the DELAYG inputs and the UDDCNTLN control. In the routed images of the release run of 859e2bb, ``flow/io_delays.py`` finds every DQ input, output and output enable registered in the IOLOGIC of its pin, and the nets of the table above were not read again from those images.

The DQSBUFM model of the simulation takes only the RWDS edges inside its read pulse, and the behavioural capture samples DQ 2.5 ns after each of them and checks a 0.3 ns setup and hold time there. A byte that breaks either is stored inverted, so the error reaches the compare. The HyperRAM models take the RWDS to DQ skew as a parameter of the unit testbench (``RWDS_TO_DQ``) and as a plusarg of the top-level model (``+hram_dqs_skew_ps``). The refpath unit test loads and reads the reference at -0.8 ns and +0.8 ns, the ends of the device range, and must fail at +2.4 ns, outside the 2.2 ns that the capture allows on either side. At +2.4 ns every training read has wrong data, so the training fails and the reference is not loaded. The simulation has no duty-cycle distortion, jitter or DLL error, so its window is wider than the one above.

Read pulse position
~~~~~~~~~~~~~~~~~~~

The DQS buffer takes RWDS edges only inside its internal read pulse, and it asserts BURSTDET when the pulse holds the whole burst, which is the condition for DATAVALID to frame the data. The family's high-speed I/O application note (section READ Pulse Positioning Optimization) asks for READ0 and READ1 to stay high for a quarter of the burst length in SCLK cycles and for the pulse to be positioned at start-up. A burst of 512 bytes therefore takes 128 SCLK cycles of READ. The controller raises READ0 and READ1 together from SCLK cycle 7 of a read burst, one cycle ahead of its first data word, for exactly 128 cycles. READCLKSEL moves the pulse a quarter ECLK period (2.5 ns) per step, and its eight settings cover 17.5 ns of the 20 ns SCLK cycle.

The PHY trains READCLKSEL after every hram reset (SOFT_RESET bit 2, a ctrl reset or an hram PLL unlock), before the reference is loaded:

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - Step
     - Action
     - SCLK cycles
   * - Device reset
     - RESET# low, then the 150 us wait of the device
     - 7,512
   * - First DLL update
     - PAUSE sequence, ahead of any burst
     - 7
   * - Training write
     - one burst of 128 beats of a fixed pattern at word address 614,400, after row 479 of the largest reference
     - 140
   * - Training reads
     - 16 reads of that burst at each of the eight settings, 0 first, with READCLKSEL moved under PAUSE between settings
     - 151 a read, up to 32 more when beats are missing
   * - Second training
     - the write and the reads again from setting 0, once, when no setting passed
     - as above
   * - Choice
     - the middle of the first run of passing settings, rounded down, and its alternate (section Read pulse in operation)
     - 1

A setting passes when each of its 16 reads returned all 128 beats with the written pattern and BURSTDET was high 8 SCLK cycles after the burst ended. The note asks for repeated reads at each position, and 16 is the count it gives for periodic training. In simulation the training takes 22,229 SCLK cycles (0.44 ms) from the end of the device wait when settings pass, and 0.92 ms when no setting passes in either training (``tests/unit/refpath/tb_hram_training.sv``). That is about 0.6 ms from the hram PLL lock to the start of the load.

When no setting passes, the training runs once more from the write, because a single bad read at the only passing setting fails a setting. When the second training finds no passing setting either, the PHY reports it in STATUS bit 10 and the HyperRAM domain does not come up. The loader then waits, no row request is served, and the laser stays off in every mode (LASER_CAUSE bit 6). Your SPI_CMD accesses work as while the loader is idle (depth camera interface document, section Where requests meet). The next hram reset trains again.

The reset unit test (``tests/unit/refpath/tb_hram_reset_training.sv``) resets the hram domain, and the ctrl domain together with the hram reset that it drives, in the 40th training read and two SCLK cycles into a PAUSE sequence. After each reset the training must run again and keep setting 1 at a tCKDS of 3.0 ns, or fail with STATUS bit 10 at 21.0 ns, and the reference must then load and read back. The test also makes a row request, a REF_RELOAD and an SPI_CMD start in the first cycle after the HyperRAM side comes up. It finds that cycle at the ports as the first ctrl cycle in which the loader, pending since the reset, has lowered the flash CS#, because the loader starts only once the HyperRAM side is up and trained.

At setting 0 the pulse of the simulation model opens at the SCLK edge that launches the first data CK, 2.5 ns before that CK edge. A setting s passes in the model when 2.5 s lies within 2.25 ns of tCKDS, so that both ends of the pulse are at least 0.25 ns from the nearest RWDS edge of the burst. The unit test steps tCKDS over the device range in 0.5 ns steps, each after an hram reset, and checks the passing settings, the choice and a row read at the chosen setting:

======================  ==================  ==============
tCKDS (ns)              Settings passing    Setting chosen
======================  ==================  ==============
1.0, 1.5, 2.0           0, 1                0
2.5                     1                   1
3.0 to 4.5              1, 2                1
5.0                     2                   2
5.5 to 7.0              2, 3                2
21.0                    none                both trainings fail
======================  ==================  ==============

On the board the pulse origin also contains the CK output delay, the traces to the device and back and the DQS input path, none of which has a public figure, so the passing settings are expected to lie higher than in the table. In the model the eight settings take arrivals (tCKDS and those delays together) of up to 19.75 ns. The note's further step of moving READ0 and READ1 by a whole SCLK cycle when no setting passes is not implemented, so a later arrival fails the training, and setting 7 has no neighbour above it. The training runs only after an hram reset. In operation the setting can only change to its alternate.

Read pulse in operation
~~~~~~~~~~~~~~~~~~~~~~~

Once trained, the subsystem takes BURSTDET after every read burst, 8 SCLK cycles after READ falls and before the next burst can raise READ again. A burst without BURSTDET is counted in HRAM_READ (0x058) bits 15:0, which saturate at 0xFFFF and clear on an hram reset. Bits 18:16 give the READCLKSEL setting that the DQS buffer holds. The training reads are not counted.

The choice keeps an alternate setting beside the one in use:

=====================================  ======================================
Passing run found at training          Alternate
=====================================  ======================================
one setting                            none, the setting itself
two settings                           the upper one, since the lower is kept
three or more settings                 the setting above the middle
=====================================  ======================================

A burst without BURSTDET at the setting in use makes the next PAUSE sequence load the alternate, and the two swap roles, so a later miss moves the pulse back. A miss of a burst that was read at the old setting before the move took effect is counted but moves nothing. The data of a missed burst is passed on as it came. A burst that lost beats ends short and the streamer requests its row again, but a full burst with a wrong byte is not detected.

The arrival drifts after training with temperature and voltage (tCKDS, the CK output, the traces and the DQS input path). No data sheet gives this drift, so the budget takes 1.0 ns either way (assumed, a sixth of the 6.0 ns device range of tCKDS). The margins below follow the pass rule of the simulation model, in which a setting passes while the arrival lies within 2.25 ns of it, and they hold for any arrival over the device range:

=====================================================  ==================  ==========
Check                                                  Arithmetic          Margin
=====================================================  ==================  ==========
Run of one setting, drift either way                   2.25 - 0.25 - 1.0   1.0 ns
Run of two, drift away from the alternate              2.25 + 0.25 - 1.0   1.5 ns
Run of two, drift toward the alternate, after a miss   2.5 - 1.0           1.5 ns
=====================================================  ==================  ==========

Without the move the last check has 0.25 - 1.0 = -0.75 ns, because the setting kept from a run of two can lie 0.25 ns from the end of its window. The move costs the burst that missed, so one row is requested again for each move.

DLL code updates
~~~~~~~~~~~~~~~~

The note requires PAUSE to be high whenever the DLL code is updated or READCLKSEL changes. The controller therefore runs one sequence for both, between bursts:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - SCLK cycles from the start
     - PAUSE, UDDCNTLN, READCLKSEL
   * - 0 to 1
     - PAUSE high
   * - 2 to 3
     - UDDCNTLN low, the new READCLKSEL loaded
   * - 4 to 5
     - UDDCNTLN high, PAUSE still high
   * - 6
     - PAUSE low, the next burst can start

The note gives the order but no counts. Every signal leaves an SCLK register and its route is timed inside the 20 ns SCLK period, so each step of two SCLK cycles gives the primitive the settled level for at least two ECLK edges before the next change (assumed to be enough, no published figure). A sequence takes 7 SCLK cycles with the idle cycle that starts it. It runs ahead of the next burst whenever 1,024 SCLK cycles (20.5 us) have passed since the last one or the training wants a new setting, which is 0.7% of the HyperRAM time. UDDCNTLN is high at every other time, so the code never moves during a burst. The DQS buffer model of the simulation counts a change of READCLKSEL or of the DLL code while PAUSE is low as an error, and it drops the rest of a read pulse in which the code moved.

The PHY ties RDLOADN and WRLOADN of the DQS buffer low, with RDMOVE and WRMOVE low, so that the read and write delays load the DLL code at every update. The documents at hand leave the polarity undecided. The note lists a dynamic margin control circuit that adjusts the read and write delays among the memory interface features (section Features for Memory Interface Implementation), and its section READ Pulse Positioning Optimization covers READ0, READ1, READCLKSEL and BURSTDET, but neither says which level of RDLOADN or WRLOADN keeps the delays on the DLL code. The copies of the note that were consulted do not contain its DDR memory examples, its section Dynamic Margin Control on DQSBUF or the signal list of DQSBUF, and the DQSBUFM entry of the FPGA libraries reference guide was not available either. The reading taken here is that of the trailing N, an active-low load, and it is also the tie of the open-source ECP5 DDR3 PHY of LiteDRAM (``ecp5ddrphy.py``), whose comment says that asserting the LOADN inputs makes the buffer use the DDRDEL control. You must confirm it on a board before you rely on the DLL updates. The DQS buffer model of the simulation counts any other level of the four inputs as a violation and drops every read pulse while it lasts, so a PHY with RDLOADN high fails the training in simulation.

SPI flash
---------

The flash is a typical 3.3 V SPI NOR flash, read with command 0x03 in mode 0. CCLK is 25 MHz, made by a ctrl register through USRMCLK, 20 ns high and 20 ns low. MOSI and CS# change at the ctrl edge that makes CCLK fall, and MISO is sampled at that same edge, which is the end of the high phase. A bit is therefore launched by the flash at one falling CCLK edge and captured 40 ns later at the next. None of the flash pins has an I/O register, so the paths from the ctrl registers to the balls and back are routed fabric, which the routed column must confirm.

.. list-table::
   :header-rows: 1
   :widths: 60 12 12 16

   * - Item
     - Min (ns)
     - Max (ns)
     - Routed
   * - CCLK period, ctrl clock / 2
     - 40.0
     - 
     - 
   * - Flash clock low to output valid (assumed)
     - 0.0 hold
     - 8.0
     - 
   * - Flash data input setup and hold at the CCLK rise (assumed)
     - 2.0 setup
     - 3.0 hold
     - 
   * - Flash CS# setup before and hold after the CCLK rise (assumed)
     - 5.0 setup
     - 5.0 hold
     - 
   * - Flash CS# high time between commands (assumed)
     - 50.0
     - 
     - 
   * - Output buffer to the ball, and USRMCLK to the CCLK ball, LVCMOS33 (assumed)
     - 1.0
     - 4.0
     - not timed
   * - Ball to the input buffer output, LVCMOS33 (assumed)
     - 0.5
     - 1.5
     - not timed
   * - ctrl register to the CCLK ball through USRMCLK
     - 6.15
     - 9.60
     - 5.152 to 5.597
   * - ctrl register to the CS# ball
     - 5.91
     - 9.42
     - 4.906 to 5.423
   * - ctrl register to the MOSI ball
     - 6.46
     - 10.00
     - 5.455 to 6.002
   * - MISO ball to the ctrl register
     - 5.61
     - 7.14
     - 5.111 to 5.638
   * - ctrl register setup and hold (assumed)
     - 0.2 setup
     - 0.0 hold
     - 

===========================  ============================================  ==========
Check                        Arithmetic                                    Margin
===========================  ============================================  ==========
MISO setup                   40.0 - 9.60 - 8.0 - 7.14 - 0.2                15.1 ns
MISO hold                    6.15 + 0.0 + 5.61 - 0.0                       11.8 ns
MOSI setup                   20.0 + 6.15 - 10.00 - 2.0                     14.2 ns
MOSI hold                    20.0 + 6.46 - 9.60 - 3.0                      13.9 ns
CS# setup                    20.0 + 6.15 - 9.42 - 5.0                      11.7 ns
CS# hold                     20.0 + 5.91 - 9.60 - 5.0                      11.3 ns
CS# high                     80.0 - 3.51 - 50.0                            26.5 ns
===========================  ============================================  ==========

Each path to or from a ball is the routed fabric path, shortest and longest over the four images of the release run of 859e2bb that met every clock, plus the assumed buffer. MISO setup runs from the falling CCLK at the ball (at most 9.60 ns after the ctrl edge) through the flash's output delay and the MISO path to the ctrl edge 40 ns later. MISO hold compares the earliest change after the sampling edge with the register's hold, and its margin is 11.8 ns. MOSI and CS# change one ctrl cycle (20 ns) before and after each CCLK rise. CS# stays high for at least four ctrl cycles (80 ns), less the spread of its path (3.51 ns). Every check closes, with the smallest margin on CS# hold (11.3 ns).

The routed paths are printed by ``flow/io_delays.py --flash``, which ``make pnr`` runs on every image and whose figures ``seeds.md`` tabulates, shortest and longest. Each runs from the ctrl clock edge at the register to the input of the I/O cell or of USRMCLK, or from the output of the MISO I/O cell to its register. nextpnr does not time the pad buffers or the path from USRMCLK to the CCLK ball, so these must be added to the routed figures before they are compared with the rows above.

I2C
---

The I2C master runs on ctrl with quarter-bit clock enables: 125 cycles (2.5 us) in standard mode and 34 cycles (0.68 us) in fast mode. SCL is held low for two quarters, SDA changes one quarter into the low phase, and the high phase counts two quarters from the moment the master sees SCL high through its synchronizer, so a slow rise or a stretching device only lengthens the bit. The outputs are open drain from fabric logic, and the nanosecond-scale routed delays do not matter at these rates. The board pull-ups must bring each line up within the rise time below (assumed).

=============================  ==========  ============  ==========  ============  ============
Check                          Fast mode   Requirement   Margin      Standard      Margin
=============================  ==========  ============  ==========  ============  ============
SCL low                        1.36 us     1.30 us       0.06 us     5.00 us       0.30 us
SCL high                       1.36 us     0.60 us       0.76 us     5.00 us       1.00 us
SDA setup, quarter less rise   0.38 us     0.10 us       0.28 us     1.50 us       1.25 us
SDA hold                       0.68 us     0             0.68 us     2.50 us       2.50 us
Data valid time                0.68 us     0.90 us max   0.22 us     2.50 us       0.95 us
=============================  ==========  ============  ==========  ============  ============

The rise time is 0.3 us in fast mode and 1.0 us in standard mode (assumed, the largest that the bus standard allows). Standard mode requires 4.7 us low, 4.0 us high, 0.25 us setup and 3.45 us data valid time. Fast mode runs at 368 kHz instead of 400 kHz, because 400 kHz with equal quarters would cut SCL low below 1.3 us. SCL low has the smallest margin, 60 ns in fast mode, and it cannot shrink, because it is a whole number of ctrl cycles.

Laser outputs
-------------

LASER_EN and LASER_PULSE are output registers in the I/O cells on ctrl, which runs on the raw oscillator. The laser driver takes them as asynchronous levels, so the budget is the position of the pulse against the VSYNC rise at the sensor, which sets where the pulse falls in the exposure. VSYNC is registered on PCLK in its I/O cell, passes a two-stage synchronizer into ctrl, and starts the pulse timer, which counts whole microseconds of 50 ctrl cycles.

.. list-table::
   :header-rows: 1
   :widths: 60 12 12 16

   * - Step from the VSYNC rise at its ball
     - Min (ns)
     - Max (ns)
     - Routed
   * - VSYNC to its input register, up to one PCLK period at 96 MHz
     - 0.0
     - 10.4
     - 
   * - First ctrl edge after the change (one more when the first stage settles late)
     - 0.0
     - 40.0
     - 
   * - Second synchronizer stage, edge detect and pulse timer start, three ctrl cycles
     - 60.0
     - 60.0
     - 
   * - Pulse delay, LASER_PULSE bits 15:0 in us
     - 1,000 x delay
     - 1,000 x delay
     - 
   * - Output register clock to pad, global clock without PLL, LVCMOS18 (assumed)
     - 2.0
     - 6.0
     - not timed
   * - Typical laser diode driver, enable input to optical output (assumed)
     - 20.0
     - 100.0
     - 

The pulse starts 1,000 x delay + 82 ns to 1,000 x delay + 216 ns after the VSYNC rise at the sensor's pin. The spread of 134 ns comes mainly from the laser driver and from the phase of ctrl against PCLK, which changes from frame to frame. The pulse lasts exactly the width in microseconds at the pin, to within the difference between the rising and falling clock to pad (about 1 ns, assumed), and the driver adds its own rise and fall. To keep the whole pulse inside the exposure, you set the delay so that the exposure starts no later than 82 ns after delay microseconds and ends no earlier than 216 ns after delay + width microseconds, both measured from the VSYNC rise. LASER_EN falls one ctrl cycle after the safety monitor registers a cut-off condition, and the guard channel clears both registers asynchronously. The cut-off times are given in the depth camera FPGA specification, section Eye safety.

Reset outputs
-------------

``sensor_reset_n`` and ``usb_reset_n`` are output registers in the I/O cells on ctrl and are static during operation. They have no timing budget beyond their length (1 ms and 5 us after a ctrl reset), which the sensor and the bridge must accept.

##############################
Alabama-LDP integration notes
##############################

.. sectnum::
   :depth: 2

====
Chip
====

Alabama-LDP is delivered as a pad-limited die of about 3.02 mm x 2.71 mm in IHP SG13G2, with seal ring and fill. It
has 92 pads in the order of the previous part, so the board and the sensor flex cable carry over unchanged. The sensor
link is on the west edge, the result port on the east edge, the APB on the south edge and the clocks, resets and test
pins on the north edge. The order of each edge is given in the Alabama-LDP interface specification, section Pads, and
the position, cell and direction of every pad in the Alabama-LDP pad list.

========
Supplies
========

The chip has two supplies. The nominal values are those of the PDK's timing corners.

======  ===========  ============  ====================================================================
Supply  Nominal (V)  Range (V)     Pads
======  ===========  ============  ====================================================================
VDD     1.20         1.08 to 1.32  Six VDD and VSS pairs, two on the west edge and four on the north edge
IOVDD   3.3          3.0 to 3.6    Four IOVDD and IOVSS pairs, one on each edge
======  ===========  ============  ====================================================================

Every VDD pad must be connected, and likewise every VSS pad. The core supply pads lie on the west edge and the western
two thirds of the north edge, so the correlator and the eastern macros draw their current across the die. The on-chip
grid is designed for the static-drop limit at the power of the virus runs. Board decoupling should be placed close to the
north-east group of core supply pads (north positions 9, 10, 13 and 14), which feed the busiest part of the core.

======
Clocks
======

The three input clocks are asynchronous to each other and need no phase relation. Their sources are given below.

==========  ==========  =====================================================================================
Pin         Frequency   Source
==========  ==========  =====================================================================================
clk_core    117.5 MHz   Board clock source
sns_clk     100 MHz     Forwarded by the sensor with its data, at most 100 MHz
apb_pclk    25 MHz      The host's APB clock
==========  ==========  =====================================================================================

``res_clk`` is an output, clk_core divided by two (58.75 MHz), forwarded with the same phase as the result data. It stops
low while the core is in reset, so a receiver that runs on ``res_clk`` must not depend on it running then.

Because the sensor link is source-synchronous, ``sns_clk`` and ``sns_data`` should be routed as a matched group on the
board and flex cable. The same applies to ``res_clk`` with ``res_data``, ``res_sof`` and ``res_valid``. The APB is
system-synchronous, so the board delays of ``apb_pclk`` and the APB signals count against the budgets of the interface
specification, section APB timing.

=======================
Pad timing at the board
=======================

Every figure below applies at the chip pins, against the rising edge of the clock named with it, and is the budget
that the chip's constraints hold it to at every corner. The board and the flex cable must fit their own delays and
skews into what is left. Inputs were timed with the edges of a standard buffer (sg13g2_buf_4) at the pin, and outputs
into 10 pF.

The sensor link is source-synchronous. The sensor must launch ``sns_valid`` and ``sns_data`` so that they change no
earlier than 0 ns and settle no later than 4.5 ns after a rising edge of ``sns_clk`` at the chip pins. The chip samples
them on the next rising edge, so the window is set by the skew between the clock and data lines of the flex cable.

The result port is source-synchronous too. ``res_valid``, ``res_sof`` and ``res_data`` are valid at least 7.5 ns before
the rising edge of ``res_clk`` that samples them and change no earlier than that edge. The receiver therefore gets a
setup time of 7.5 ns and a hold time of 0 ns at the chip pins, so any delay of the ``res_clk`` line beyond that of the
data lines comes out of the receiver's hold time.

The budgets of every pin are given below.

====================================================  =========  ======================================================
Pins                                                  Clock      At the chip pins
====================================================  =========  ======================================================
sns_valid, sns_data[19:0]                             sns_clk    Change from 0 ns, valid by 4.5 ns after the edge
                                                                 (10 ns period)
res_valid, res_sof, res_data[7:0]                     res_clk    Valid 7.5 ns before the sampling edge, held 0 ns
                                                                 after it (17.02 ns period)
apb_psel, apb_penable, apb_pwrite, apb_paddr[7:0],    apb_pclk   Valid by 18 ns after the edge, held 2 ns after the
apb_pwdata[7:0]                                                  next edge (40 ns period)
apb_prdata[7:0], apb_pready, apb_pslverr, irq         apb_pclk   Valid by 12 ns after the edge, held 0 ns after the
                                                                 next edge
rst_n, apb_presetn                                    none       Asynchronous assertion, minimum lengths in
                                                                 `Resets and power-up`_
mbist_start                                           none       Asynchronous, high and then low for at least
                                                                 17.02 ns each
mbist_done, mbist_fail                                none       Static levels, see `Memory BIST`_
test_mode, scan_en                                    none       Static, tied low in the application
====================================================  =========  ======================================================

=====================
Resets and power-up
=====================

``rst_n`` resets the core, sensor and result port, and ``apb_presetn`` resets the APB slave alone. Both are active low,
assert asynchronously and are released through a synchronizer in each domain, so all three clocks must run while
either reset is low. Either can be asserted at any time, alone or with the other, with the effects given in the
Alabama-LDP specification, section Resets. The lengths and times that the board must respect are given below.

==============================================================  =================================================
Item                                                            Value
==============================================================  =================================================
rst_n low, minimum                                              200 ns
apb_presetn low, minimum                                        120 ns
Order of release                                                Free, either reset first or both together
Core running after the release of rst_n                         Within 2 clk_core cycles (17.02 ns)
INIT clear after the release of rst_n                           1,536 clk_core cycles (13.1 us), then IDLE
APB access after the release of rst_n                           Carried out from the fourth rising edge of
                                                                ``apb_pclk``, earlier ones can end with PSLVERR
APB access after the release of apb_presetn                     Held with wait states in the first ``apb_pclk``
                                                                cycle, then completed
==============================================================  =================================================

The minimum of ``rst_n`` covers the APB side seeing the core reset, ending the access in flight and dropping its
request before the core leaves reset. The minimum of ``apb_presetn`` covers the core finishing an access that it has
taken. Shorter pulses can leave a stale request or acknowledge in the handshake.

The chip is brought up as follows.

1. Apply VDD and IOVDD with ``rst_n`` and ``apb_presetn`` low and ``test_mode``, ``scan_en`` and ``mbist_start`` low.
2. Start all three clocks and keep both resets low for at least their minimum lengths.
3. Release the resets, in either order.
4. Wait until STATUS.PHASE reads 1 (IDLE). An access that ends with PSLVERR within four ``apb_pclk`` cycles of the
   release of ``rst_n`` should be retried.
5. Write SHORT_CODE, LONG_CODE and COARSE_THRESHOLD, and IRQ_ENABLE if interrupts are used.
6. Optionally write a first gate map through MEM_SEL = 12, MEM_ADDR, MEM_DATA and MEM_CMD. Without it the first frame
   runs with no fine gates and gives coarse candidates only.
7. Write CTRL.ACQ_EN = 1.

=========
Operation
=========

Codes
-----

The transmitter must send the waveform of the Alabama-LDP specification, section Transmitted waveform. The short code
sets the coarse chips, and the long code is sent twice back to back around the start of the 4,032-unit period. Chips
61, 62, 0 and 1 of the short code must be 1. The chip does not check the codes.

Frames
------

The sensor ends each scan line with a frame marker (tag 1), or the host writes CMD.FRAME_END. The chip then reads out
all histograms during the flyback, sends the records on the result port and allocates the gates of the next frame.
Events that arrive during the readout are dropped and counted in DROP_COUNT. The readout takes the number of core cycles
in READOUT_CYCLES, about 28,810 with the chip's 26 lanes and all 64 gates assigned, and the scanner flyback must be at least that long. The
readout time for each lane count is given in the specification, section Readout time and lanes.

At the end of each readout IRQ_STATUS.FRAME_DONE is set. A frame produces at most one fine record per valid gate slot
and at most two coarse records per pixel, so at most 192 records (1,536 bytes) with the allocator's maps. The result
port has no back-pressure and the receiver must take every byte at the ``res_clk`` rate.

To change the codes, the threshold or the gate map between frames, clear CTRL.ACQ_EN, wait for FRAME_DONE and for
STATUS.PHASE to read IDLE, write the registers and then set ACQ_EN again.

==========
Test modes
==========

Test pins
---------

The pins used in test are listed below with their settings. In the application ``test_mode`` and ``scan_en`` must be
tied low and ``mbist_start`` held low unless the BIST is used.

===============  ===================  ===================  =================================================
Pin              Application          Memory BIST          Scan shift
===============  ===================  ===================  =================================================
test_mode        0                    0                    1
scan_en          0                    0                    1
clk_core         117.5 MHz            117.5 MHz            40 ns, from the tester source
sns_clk          Sensor clock         Running              40 ns, in phase with clk_core
apb_pclk         25 MHz               25 MHz               40 ns, in phase with clk_core
rst_n            Reset                Reset                1
apb_presetn      Reset                Reset                1
sns_data[7:0]    Event bits           Any                  Scan inputs of chains 0..7
res_data[7:0]    Record bytes         No meaning           Scan outputs of chains 0..7
mbist_start      0                    Rising edge starts   0
mbist_done       0                    Run finished         No meaning
mbist_fail       0                    A macro failed       No meaning
===============  ===================  ===================  =================================================

Scan
----

Every flip-flop is a scan flip-flop, in eight chains of 969 flip-flops. Chain i enters on ``sns_data[i]`` and leaves on
``res_data[i]``. Each chain starts on flip-flops of the sensor clock and ends on flip-flops of the result clock, and a
lockup latch sits wherever a chain changes clock. The cells of every chain in shift order, its domains and its lockup
latches are delivered with the views as the chain list. The macros are not scanned.

A shift is carried out as follows.

1. Hold ``rst_n`` and ``apb_presetn`` high, because in test mode they bypass the synchronizers and reach the
   flip-flops directly, and hold ``mbist_start`` low.
2. Set ``test_mode`` and ``scan_en`` to 1. The divider is bypassed, so ``res_clk`` and the result registers run on
   clk_core, and every clock gate is open.
3. Drive clk_core, ``sns_clk`` and ``apb_pclk`` from one 40 ns tester source, in phase.
4. Apply one bit per chain on ``sns_data[7:0]`` in each cycle and compare ``res_data[7:0]``. The bit that enters on a
   rising edge leaves 968 edges later, so one load takes 969 cycles (39 us).

The shift budgets at the pins are given below. Each port is taken against the clock of the side that it serves.

====================================================  =========  ======================================================
Pins                                                  Clock      At the chip pins in shift
====================================================  =========  ======================================================
sns_valid, sns_data[19:0]                             sns_clk    Change from 0 ns, valid by 16 ns after the edge
res_valid, res_sof, res_data[7:0]                     res_clk    Valid 16 ns before the next edge, held 0 ns after it
APB inputs                                            apb_pclk   Change from 0 ns, valid by 16 ns after the edge
APB outputs                                           apb_pclk   Valid 16 ns before the next edge, held 0 ns after it
====================================================  =========  ======================================================

Only the shift is a timed mode. A capture cycle with ``scan_en`` low and ``test_mode`` high is not constrained, so
capture patterns are not covered by the chip's timing.

Memory BIST
-----------

The BIST runs March C- with a solid and a checkerboard background on all 13 macros, one channel row of four banks at
a time and the gate map with the first row, and compares the read data in each bank's own channel. It runs in
functional mode at the core clock. A run is carried out as follows.

1. Bring the chip up to IDLE as in `Resets and power-up`_, with ``test_mode`` and ``scan_en`` low.
2. Start the run with a rising edge of ``mbist_start``, held high and then low for at least two clk_core periods
   each, or by writing CMD.MBIST_START (bit 1 of 0x02). A start during a frame is held pending until that frame's
   ALLOCATE ends, a start during INIT or a fill until the phase is IDLE (or, when INIT goes on to ACQUIRE, until that
   frame's ALLOCATE ends), and a start during a run is ignored.
3. While the run is pending or running STATUS.MBIST_BUSY reads 1, and during the run STATUS.PHASE reads 7 (TEST).
4. Wait for ``mbist_done`` to rise, or for IRQ_STATUS.MBIST_DONE. The run takes 30,720 clk_core cycles and a few more
   for its start and pipeline, about 262 us.
5. Read ``mbist_fail``, or STATUS.MBIST_FAIL, and MBIST_FAIL_MAP at 0x0C and 0x0D for the failing macros.

The chip passes through INIT after the run (1,536 cycles more), so the histograms and the gate map are cleared and
must be set up again before acquisition.

The BIST results are given below.

=================  ===================================================================================================
Result             Meaning
=================  ===================================================================================================
mbist_done         High from the end of a run until the next run begins, 0 after reset
mbist_fail         High with ``mbist_done`` when any macro failed, 0 after reset
MBIST_FAIL_MAP     One bit per macro of the last run, cleared when a run begins. Bits 0..3 are coarse_bank[0..3],
                   4..11 fine_bank[0..7] and 12 the gate map
=================  ===================================================================================================

``mbist_done`` and ``mbist_fail`` are registered on clk_core and change only at the start and the end of a run. The
chip bounds the path from their register to the pin at 8.5 ns without a clock relation to the board, so the board
must read them as static levels.

===============
Hand-off views
===============

``make views`` writes the views below into views/ in the build folder, from the final database and GDS as they
stand. It does not rebuild them, so the views are of the database that went through sign-off. ``make pads``
regenerates the pad list from the floorplan database.

===============================  ======================================================================================
File                             Contents
===============================  ======================================================================================
alabama_ldp.gds                  Full chip with the pad ring, seal ring and fill. Activ and GatPoly are not filled.
alabama_ldp.lef                  Abstract of the die. Signal pins are the pad pins of the pad cells on TopMetal2, VDD
                                 and VSS are the core grid, and IOVDD and IOVSS have no shapes because the pad ring
                                 joins them by abutment.
alabama_ldp_<corner>.lib         Timing model at the ports for the slow, typ and fast corners, each made in its own
                                 session, in the func mode
alabama_ldp.v                    Final netlist of ``alabama_ldp`` with scan inserted
alabama_ldp_pg.v                 The same netlist with supply connections
alabama_ldp_<corner>.spef        Parasitics extracted from the final layout for the slow, typ and fast corners
alabama_ldp_<mode>.sdc           Constraints of the func, mbist and shift modes, with propagated clocks
alabama_ldp_chains.json          Scan chains in shift order, with their domains and lockup latches
===============================  ======================================================================================

The kit's extraction rules hold a single RC model, so the three SPEF files carry the same parasitics and only the
cell corners differ. The timing model has no arcs for ``res_valid``, ``res_sof``, ``res_data`` and ``res_clk``,
because their clock is divided inside the chip and has no input pin to refer to. Their timing is given in
`Pad timing at the board`_. The mbist constraints equal those of func, since the BIST runs with the functional settings.

The IR-drop and timing reports, and the memory BIST and scan shift simulations on the final netlist, are delivered with
the views. Figures that rest on the macro Liberty files are estimates until those reports confirm them.

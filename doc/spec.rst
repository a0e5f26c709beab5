#########################
Alabama-LDP specification
#########################

.. sectnum::
   :depth: 2

======
Design
======

Alabama-LDP is a range-gated code accumulator for long-range coded SPAD lidar. It sits beside the SPAD sensor die in a
scanning lidar module. During each scan line it histograms the photon events that the sensor sends, and during the
scanner flyback it correlates every histogram with the transmitted code, picks the peaks, sends depths and coarse
candidates out on the result port and hands the 64 fine gates of the next frame to the strongest coarse candidates.

The chip is one flat level, ``alabama_ldp``, in IHP SG13G2. It contains the 92-pad ring and the core module
``ldp_core #(parameter int LANES = 26)``. The core clock is 117.5 MHz (8.51 ns). The design has about 31,000 instances
and 13 SRAM macros. A partition was not chosen because the two structures that set the timing, the event broadcast to
the banks and the read mux into the correlator, both span the macro field, so a partition boundary would add a budget
to each without shortening either.

The data flow is as follows. The sensor link captures each event on the forwarded sensor clock and writes it into an
8-entry event FIFO. On the core side the event router decodes the event, reads its pixel's gate map word and sends a
coarse request and, when the event falls inside one of the pixel's fine windows, a fine request. The requests are
broadcast through two register stages to the twelve histogram banks, where a read-modify-write pipeline increments one
16-bit bin. At the end of the frame the correlator reads every histogram through a registered 12-to-1 read mux into
LANES lanes, each of which adds one 32-bit word (two bins) per cycle for one lag. The peak picker finds local maxima and
interpolates, the result port sends 8-byte records, and the gate allocator writes the next gate map.

=====
Units
=====

The units are listed below with their clocks and a first cell estimate. Each unit is one SystemVerilog module in its own
file. SRAMs, clock gates, clock muxes and synchronizers are used only through their wrappers.

================  ==========================  ================  ======  ===================================================
Unit              Module                      Clock             Cells   Function
================  ==========================  ================  ======  ===================================================
Sensor link       ``sensor_link``             clk_sns           300     Input registers, writes valid events into the FIFO
Event FIFO        ``event_fifo``              clk_sns/clk_core  300     8 entries of 20 bits, Gray pointers
Event router      ``event_router``            clk_core          1,200   Tag decode, gate map lookup, window compare,
                                                                        bank requests, broadcast stages
Gate map          ``gate_map``                clk_core          400     64x64 single-port macro and its access select
Histogram bank    ``hist_bank`` x12           clk_core          7,800   Read-modify-write pipeline with forwarding,
                                                                        BIST compare, one 512x32 macro each
Read mux          ``read_mux``                clk_core          800     Registered 12-to-1 read path to the correlator
Correlator        ``correlator``              clk_core          1,000   Pass sequencing, addresses, code ring, lane
                                                                        broadcast, shadow drain
Correlator lane   ``corr_lane`` x LANES       clk_core          12,200  25-bit accumulator of two signed bins per cycle,
                                                                        shadow register
Peak picker       ``peak_picker``             clk_core          1,300   Three-sample compare, two coarse candidates,
                                                                        best fine peak, interpolation
Divider           ``divider``                 clk_core          300     Sequential divider for the interpolation
Gate allocator    ``gate_alloc``              clk_core          600     Threshold search, writes the next gate map
Frame control     ``frame_ctrl``              clk_core          300     Phases, INIT clear, BIST and fill starts
Result port       ``result_port``             clk_core/clk_res  700     Byte FIFO, output registers
APB slave         ``apb_slave``               clk_apb/clk_core  400     APB3 with wait states, handshake to the core
Register file     ``reg_file``                clk_core          1,100   Control, status, counters, codes, indirect access
Memory BIST       ``mbist_ctrl``              clk_core          800     March C-, fill and clear sequencer
Clock and reset   wrappers                    all               200     Divider, synchronizers, clock gates, clock mux
================  ==========================  ================  ======  ===================================================

The estimate sums to about 29,700 cells at 32 lanes. Cells are counted as the synthesized standard cells without
buffers and tie cells, plus the 13 macros and the pads. A lane costs about 380 cells, so the count at other lane numbers
follows from the table. `Lane count`_ gives the rule that sets LANES.

========
Memories
========

Macros
------

There are 13 macros from the PDK. Each is used through a wrapper (``sram_2p_512x32`` or ``sram_1p_64x64``) that ties
the DLY pins to 1, the bit masks to all ones, the unused side of each port and the macro's own BIST port to 0. The BIST
multiplexers sit in the wrappers in front of the functional pins, so every macro port has one clock pin.

The macro instances and their numbers are given below. The macro number is used by the BIST fail map and by MEM_SEL.

======  ==================  ===============================  ================  =========================================
Number  Instance            Macro                            Size (um)         Contents
======  ==================  ===============================  ================  =========================================
0..3    coarse_bank[0..3]   RM_IHPSG13_2P_512x32_c2_bm_bist  685.49 x 219.77   64 pixels x 64 bins x 16 bits
4..11   fine_bank[0..7]     RM_IHPSG13_2P_512x32_c2_bm_bist  685.49 x 219.77   64 gates x 128 bins x 16 bits
12      gate_map            RM_IHPSG13_1P_64x64_c2_bm_bist   784.48 x 64.36    One word per pixel, two slots
======  ==================  ===============================  ================  =========================================

Port A of each bank only reads and port B only writes. At the slow corner the read data appears 6.6 ns to 6.9 ns after
the clock (7.2 ns with the 5% derate), so DOUT goes straight to a register placed at its pins. The write data, address
and enable pins need up to 1.0 ns of hold with sharp slews and 1.4 ns with slow ones, more than a register's
clock-to-output. Both figures come from the macro Liberty files of the PDK and are estimates until the macros are timed
in the routed chip.

Histogram words
---------------

A bank word holds two 16-bit bins, the even bin in [15:0] and the odd bin in [31:16]. Bins saturate at 65,535. The bank
and word of a bin are found as follows.

=========  ============  =======================  ===========================  =================
Histogram  Bank          Word                     Half                         Words per owner
=========  ============  =======================  ===========================  =================
Coarse     pixel[5:4]    pixel[3:0] x 32 + bin/2  bin[0]                       32 (bins 0..63)
Fine       gate[5:3]     gate[2:0] x 64 + bin/2   bin[0]                       64 (bins 0..127)
=========  ============  =======================  ===========================  =================

Gate map words
--------------

The gate map holds one 64-bit word per pixel, slot 0 in [31:0] and slot 1 in [63:32]. A slot is read in gate format
during ACQUIRE and FINE. The COARSE phase overwrites each word in candidate format, and ALLOCATE turns it back into gate
format. The two formats of a 32-bit slot are given below. Unlisted bits are 0.

=========  =====  ===================================
Format     Bits   Field
=========  =====  ===================================
Gate       18     Valid
Gate       17:6   Window start, 0..4031 time units
Gate       5:0    Gate number
Candidate  28     Valid
Candidate  27:6   Strength, 22 bits
Candidate  5:0    Coarse lag
=========  =====  ===================================

After an allocation a valid slot 1 implies a valid slot 0. A map written by the host may use either slot alone.

The gate map has at most one user in each phase, so its access select never has to arbitrate. The users are the router
(ACQUIRE), the correlator and peak picker (FINE and COARSE), the allocator (ALLOCATE), the host through MEM_CMD (IDLE)
and the BIST controller through the wrapper (INIT and TEST).

==============
Frame sequence
==============

Phases
------

``frame_ctrl`` runs the phases below. The phase code is read in STATUS.PHASE.

====  ========  ==========================================================  ====================
Code  Phase     Ends when                                                   Events popped
====  ========  ==========================================================  ====================
0     INIT      The 12 banks and the gate map are cleared                   Dropped and counted
1     IDLE      CTRL.ACQ_EN is 1, CMD.FRAME_END is written, or a BIST or    Dropped and counted
                fill starts
2     ACQUIRE   A frame marker is popped or CMD.FRAME_END is written        Histogrammed
3     DRAIN     The last bank write of a histogrammed event has completed   Dropped and counted
4     FINE      Every valid slot of pixels 0..63 has been read out          Dropped and counted
5     COARSE    Pixels 0..63 have been read out                             Dropped and counted
6     ALLOCATE  The next gate map is written                                Dropped and counted
7     TEST      The BIST run or the fill has finished                       Dropped and counted
====  ========  ==========================================================  ====================

A core reset leaves the chip in INIT. INIT clears the banks one channel row at a time through the BIST path of the
wrappers, writing 0 in 512 cycles per row (1,536 cycles in all). Row 0 is fine banks 0..3, row 1 fine banks 4..7 and
row 2 coarse banks 0..3. The gate map's 64 words are cleared during row 0. INIT is followed by ACQUIRE when CTRL.ACQ_EN
is 1 and by IDLE otherwise.

IDLE moves to ACQUIRE when CTRL.ACQ_EN is 1. A CMD.FRAME_END written in IDLE starts a readout of the histograms as they
stand (DRAIN, FINE, COARSE, ALLOCATE).

ACQUIRE ends when the router pops a frame marker (tag 1) or when CMD.FRAME_END takes effect. Both in one cycle give one
frame end. Events behind the marker in the FIFO and events decoded after the frame end are dropped and counted. DRAIN
lasts until the last bank write of the histogrammed events has completed, so no readout read meets a late write.

At the end of ALLOCATE the chip sets IRQ_STATUS.FRAME_DONE, increments FRAME_COUNT and latches READOUT_CYCLES. It then
enters TEST when a BIST start is pending, ACQUIRE when CTRL.ACQ_EN is 1, and IDLE otherwise. A clear of ACQ_EN during
ACQUIRE therefore takes effect at the next frame end.

BIST and fill
-------------

A BIST start comes from CMD.MBIST_START or from a rising edge of the synchronized ``mbist_start`` pin. A start is
accepted in every phase and held pending until the phase is IDLE or a frame's ALLOCATE ends. A start while a BIST run is
in progress is ignored. When the run ends the chip goes through INIT, so every macro is cleared again.

CMD.FILL_START is carried out in IDLE only and ignored in every other phase. The fill writes all 12 banks one row at a
time with 0xAAAA5555 at even word addresses and 0x5555AAAA at odd ones, returns to IDLE without an INIT clear, leaves
the gate map untouched and sets IRQ_STATUS.FILL_DONE. It prepares the readout power case of `Power grid and IR drop`_.
The pattern stays in every histogram that is not read out, so rst_n or a BIST run must follow a fill before
acquisition.

================
Event processing
================

Classification
--------------

Every event popped from the FIFO falls into exactly one class. The conditions are tried in the order below.

=====  ==============================================  ==========================================
Order  Condition                                       Outcome
=====  ==============================================  ==========================================
1      Tag 2 or 3, in any phase                        RESERVED_COUNT + 1
2      Phase is not ACQUIRE (frame markers included)   DROP_COUNT + 1
3      Tag 1                                           Frame end, no counter
4      Time of 4,032 or more                           MALFORMED_COUNT + 1
5      Any other event                                 Histogrammed, HIST_COUNT + 1
=====  ==============================================  ==========================================

HIST_COUNT counts one per histogrammed event, whether or not the event also hit a fine window. The counters are 24-bit
and saturate. An event that arrives while the FIFO is full is dropped by the sensor link and counted nowhere. At the
planned rates this cannot happen (see `Event rate`_).

Coarse and fine requests
------------------------

The code period is 63 coarse chips of 64 time units, 4,032 units, so a valid time lies in 0..4,031 and coarse bin 63
stays empty. A histogrammed event makes one coarse request for bin time/64 of its pixel. For each valid slot of its
pixel the router computes the offset (time - start) mod 4,032. The event hits the slot when the offset is below 128,
and the offset is then its fine bin in the slot's gate. The windows of one pixel never overlap after an allocation
(see `Allocation`_), so at most one slot hits. When a host-written map gives one pixel two overlapping windows, an
event in the overlap counts in slot 0's gate only.

A coarse bank and a fine bank are always different macros, so the two requests of one event never meet in a bank.

====================
Bin update pipeline
====================

The router pipeline is FIFO read, tag decode, gate map read, gate map data register, window compare with request build,
and then two broadcast register stages: one at the west end of each bank channel and one at each bank. From the bank's
request register the bin update runs as shown below, for a request in cycle n.

=====  ===========================================================================================================
Cycle  Action
=====  ===========================================================================================================
n      The request register drives port A. The macro samples the read at the end of the cycle.
n+1    The macro reads. DOUT is registered at the end of the cycle with no logic in between.
n+2    The forwarding mux selects the newest in-flight result for the same word, or else the registered DOUT. The
       selected half is incremented with saturation and the word goes straight to port B, sampled at the end of the
       cycle.
=====  ===========================================================================================================

Request to write-back is three cycles, within the architectural bound of four. The macro has no read-during-write
handling. A read sampled at the end of cycle n misses the writes of the requests from cycles n-1 (written one edge
later) and n-2 (written at the same edge). Two forwarding registers therefore hold the results of the two previous
cycles with their word addresses and valid bits. The newer one wins when both match. With only one forwarding register
two hits on one word two cycles apart would lose an increment.

The forwarded value is the whole 32-bit word, so hits on the other half of the same word are also correct. The mux and
the increment stay in one cycle in every bank. The pipeline takes one request per cycle in every bank with no stall,
back-to-back hits on one word included. The readout uses the same pipeline with a read-and-clear operation, which
returns the word to the read mux and writes 0 through port B.

This pipeline and the phase handoff around it (frame marker, FRAME_END, drain, read and clear) were model-checked
before the RTL was relied on, as described in the model check record. The model shows that two forwarding registers
are needed and enough, and that DRAIN must wait for the last bank write rather than for the router alone.

=========
Readout
=========

Transmitted waveform
--------------------

The depth arithmetic holds only for the transmitted waveform below, which the testbench's photon generator and the
reference model also follow. Time units are those of the event time.

* The short code lights time units [64i, 64i + 64) when bit i of SHORT_CODE is 1.
* The long code is sent twice back to back around the period start. Chip j of LONG_CODE lights units 3,905 + j and j
  (j = 0..126) when it is 1, and replaces the short code over units 3,905..4,031 and 0..126.
* Short-code chips 61, 62, 0 and 1 must be 1, because the long code occupies their units and the coarse correlation
  must still see them lit.

An echo at delay D delays the whole waveform by D, modulo 4,032. Because the two copies of the long code meet at the
period start, any 127 consecutive units from 3,905 to 126 hold one full cyclic rotation of the long code. A code that
restarted at every period start would instead break there, since 4,032 = 31 x 127 + 95.

Correlation
-----------

The correlation of a histogram h with a code c of length N is defined below for lags k = 0..N-1, with c = +1 for a
code bit of 1 and -1 for a bit of 0. ::

   C(k) = sum over b = 0..N-1 of h[b] * c[(b - k) mod N]

The coarse phase uses SHORT_CODE with N = 63 and the fine phase uses LONG_CODE with N = 127. Bit i of a code register
is chip i. Coarse bin 63 and fine bin 127 are read and cleared but not correlated.

Every lane adds one 32-bit word (two bins) per cycle, and all lanes see the same word. Lane i handles lag
(pass base + i). A pass over one histogram serves LANES lags, so a coarse histogram takes ceil(63/LANES) passes of
32 words and a fine one ceil(127/LANES) passes of 64 words. A code ring of 127 bits, which wraps at 63 in the coarse
phase, rotates by two chips per cycle, and lane i takes its two chips at fixed taps. A pass-base register holds the code
rotated to the pass base. It steps by LANES at each pass end and loads the ring in one cycle, so a pass starts without
idle cycles. The word reaches the lanes through one register per group of at most eight lanes.

At the end of a pass each lane copies its accumulator into a shadow register and restarts. The shadows are shifted out
one per cycle during the next pass, in lag order, to the peak picker. A pass therefore lasts at least LANES cycles, and
above 32 lanes a coarse pass is stretched to LANES cycles. The clear is written on the last pass.

The accumulators are 25 bits wide. A fine correlation lies within 127 x 65,535 = 8,322,945 in magnitude, which fits the
24-bit two's complement amplitude of the fine record.

FINE walks pixels 0..63. For each valid slot of the pixel (slot 0, then slot 1) it correlates and clears the fine
histogram of the slot's gate and emits one fine record. COARSE then walks pixels 0..63, correlates and clears each
coarse histogram, keeps at most two candidates, writes them into the pixel's map word in candidate format and emits one
coarse record per candidate. When a host-written map names one gate in two slots, the first slot reads and clears it
and the second reports no peak.

Peak picking
------------

Lag k is a local maximum when C(k) > C(k-1) and C(k) >= C(k+1), with lags taken modulo N. Two local maxima are never
adjacent, so they are always at least two lags apart.

* Coarse: candidate 0 is the strongest local maximum with C(k) >= COARSE_THRESHOLD, and candidate 1 the next strongest
  that also meets the threshold. The threshold is unsigned, so a negative C(k) is never a candidate. Between equal
  values the lower lag wins. The strength of a candidate is C(k). It lies
  within 63 x 65,535 = 4,128,705, below 2^22, and is carried in 22 bits.
* Fine: the result is the strongest local maximum, with no threshold. Between equal values the lower lag wins.
* A histogram with no local maximum (empty, or flat after saturation) gives no candidate in the coarse phase and a
  no-peak record in the fine phase (flag 1, depth 0, amplitude 0). The divider is not started.

Interpolation and depth
-----------------------

The fine peak at lag k is refined with a = C(k) - C(k-1), which is positive, and b = C(k) - C(k+1), which is zero or
positive. ::

   d8 = sign(a - b) * floor(|a - b| * 128 / (a + b))

The quotient is truncated toward zero. d8 lies in -127..128 and is in units of 1/256 time unit. It is the parabolic
vertex offset (C(k-1) - C(k+1)) / (2 (C(k-1) - 2 C(k) + C(k+1))) scaled by 256, and a + b is never zero.

The window start of a gate is (64 x coarse lag - 64) mod 4,032. When the coarse lag lies within one chip of the echo,
as it does for a real target, the window start lies 1 to 127 units before the echo and the fine offset of the echo is
1..127. An offset of 127 shows as lag 0, because the fine correlation is cyclic over 127 lags. Fine lag 0 is therefore
read as k' = 127, and every other lag as k' = k. The depth is computed as follows. ::

   depth = ((start + k') * 256 + d8) mod (4032 * 256)

The depth is 20 bits wide, with the integer time unit in [19:8] and the fraction in [7:0].

Two examples show the arithmetic. An echo at D = 1,000 gives coarse lag 16, window start 960 and fine lag 40, so the
depth is 960 + 40 = 1,000 plus the interpolated fraction. An echo at D = 1,087 whose coarse peak falls at lag 16 has offset 127, peaks at
fine lag 0 and is reported at 960 + 127 = 1,087. An echo at D = 4,025 peaks at coarse lag 0. Its window starts at
3,968 and covers times 3,968..4,031 and 0..63, and the depth comes out as 3,968 + 57 = 4,025.

==========
Allocation
==========

ALLOCATE hands the 64 gates of the next frame to the strongest coarse candidates.

1. A bitwise search over the 22 strength bits (22 scans of the 64 map words) finds T, the 64th strongest strength among
   all valid candidates, counted with repeats.
2. One more scan counts the candidates strictly above T. All of them get gates.
3. The remaining gates go to candidates equal to T, in pixel order and slot order.
4. The new map is written in pixel order. Gates are numbered 0, 1, 2 and so on in pixel and slot order of the winners,
   and each winner gets the window start (64 x lag - 64) mod 4,032.

With fewer than 64 candidates every candidate gets a gate. With no candidate at all the map is written all invalid.
Because candidate 0 is never weaker than candidate 1, candidate 1 never wins without candidate 0, and slot 1 is valid
only when slot 0 is. Two candidates of one pixel are at least two lags apart, so their window starts differ by at least
128 units modulo 4,032 and the windows never overlap, also across the period start.

The allocation takes 1,784 cycles whatever the number of candidates and the lane count. Each of the 23 scans takes 69
cycles (64 reads, then the read pipeline and the decision), and the rewrite reads one word every third cycle, 197 cycles
with its start and end.

=========================
Readout time and lanes
=========================

Readout cycles
--------------

A coarse pass lasts max(32, LANES) cycles and a fine pass 64 cycles. With all 64 gates assigned, the main readout
cycles are 64 x ceil(63/LANES) x max(32, LANES) + 64 x ceil(127/LANES) x 64. The overhead is about 2,180 cycles:
1,784 for the allocation and about 400 for pipeline fill and gate map reads, about three cycles for each of the 128
histograms. The table gives the readout time for every lane count that the architecture accepts, against the flyback
of 30,000 cycles.

=====  =============  ===========  ============  ==========  =============  ===========
LANES  Coarse passes  Pass cycles  Fine passes   Main        With overhead  Margin
=====  =============  ===========  ============  ==========  =============  ===========
24     3              32           6             30,720      32,900         misses
25     3              32           6             30,720      32,900         misses
26     3              32           5             26,624      28,804         4.0%
27     3              32           5             26,624      28,804         4.0%
28     3              32           5             26,624      28,804         4.0%
29     3              32           5             26,624      28,804         4.0%
30     3              32           5             26,624      28,804         4.0%
31     3              32           5             26,624      28,804         4.0%
32     2              32           4             20,480      22,660         24.5%
33     2              33           4             20,608      22,788         24.0%
34     2              34           4             20,736      22,916         23.6%
35     2              35           4             20,864      23,044         23.2%
36     2              36           4             20,992      23,172         22.8%
37     2              37           4             21,120      23,300         22.3%
38     2              38           4             21,248      23,428         21.9%
39     2              39           4             21,376      23,556         21.5%
40     2              40           4             21,504      23,684         21.1%
=====  =============  ===========  ============  ==========  =============  ===========

LANES must be at least 26. Above 32 lanes the readout grows slightly and only the area gains. The measured figure is
READOUT_CYCLES and the testbench's ``readout_cycles`` figure, whose limit is 30,000.

Result port load
----------------

A pixel's coarse readout lasts at least 64 cycles and yields at most two records of 8 bytes. They leave in at most
18 clk_res cycles (36 core cycles), so the 16-byte result FIFO never fills and the readout never waits for the port.

Lane count
----------

LANES is the sizing parameter. It is set once after the first synthesis, to the value in 26..40 whose instance count
comes nearest 31,000. The first synthesis counted 41,279 instances at 32 lanes and 38,847 at 26 lanes, about 405 cells
a lane, so every value in the range lies above 31,000 and the rule selects the lower end. LANES is 26. The readout then
takes 28,812 cycles in the workload run, which leaves 4% of the flyback. The lane count and its figures are recorded in
the run record of the lane choice.

Instances are counted one way throughout: the synthesized standard cells without buffers and tie cells, plus the 13
macros and the 92 pads. The synthesis of the RTL in run closure_rel13 counts 38,608 instances (38,503 standard
cells), and this is the chip's planned size against the 31,000 of the requirements. The function is neither cut nor
padded to reach that figure. Placement adds the tie cells, which are shared by up to eight pins within 30 um (2,385 ties
for 9,678 tied pins, mostly the reset pins of registers without a reset), and the clock tree, repair and hold buffers
come on top.

Event rate
----------

The link delivers at most one event per 10 ns and the core takes one per 8.51 ns, so the router never stalls, the FIFO
never fills and no event is lost while the core runs.

================
Clocks and modes
================

Clocks
------

The clocks are listed below. Their names and the mode names are those of the sign-off limits.

===========  ==============================================  ===========  =================================================
Clock        Source                                          Period (ns)  Domain
===========  ==============================================  ===========  =================================================
clk_core     Port ``clk_core``                               8.51         Router, banks, correlator, peak picker,
                                                                          allocator, registers, BIST
clk_res      Divide by 2 of clk_core, generated on pin X of  17.02        Result port output registers
             ``u_core/u_clk_div2/u_gate`` (sg13g2_buf_2)
clk_res_fwd  Generated on port ``res_clk`` from clk_res      17.02        Forwarded result clock
clk_sns      Port ``sns_clk``                                10.0         Sensor capture, FIFO write side
clk_apb      Port ``apb_pclk``                               40.0         APB slave
===========  ==============================================  ===========  =================================================

clk_core, clk_sns and clk_apb are asynchronous to each other. clk_res is synchronous to clk_core, so the result FIFO's
read side is timed against the core registers as an ordinary synchronous path. The divider is held by the core reset,
so clk_res and ``res_clk`` stop low while the core is in reset.

The macro clock pins hang on an early branch of the clk_core tree, about 0.6 ns ahead of the bank registers at the slow
corner. This gives the read path the same 0.6 ns and covers most of the write-side hold. Hold buffers take the rest.
The macros run on ungated clk_core and are enabled by their MEN pins.

Clock gates are sg13g2_slgcp_1 cells (wrapper ``clock_gate``) with the test enable on ``scan_en``. There is one for
each group of eight lanes, one for each bank, one for the peak picker and allocator, one for the core side of the result
port and one for the BIST controller.

Clock distribution
------------------

clk_core reaches its clock pins through a trunk that the flow builds by hand, with trees of the tree builder below the
trunk's taps. The sensor, APB and result clocks have trees of the tree builder from their pads. Every clock net routes
on Metal3 to Metal5, with a buffer every 600 um at most and at most eight sinks on a net (the Liberty fanout limit).
The macros block Metal1 to Metal4, so a clock net crosses the macro field on Metal5 alone, and Metal3 takes its
horizontal runs in the channels.

The trunk starts at a feed buffer next to the clk_core pad. The pad lies above the gate map SRAM, which reaches the
core's north edge, so the feed buffer is placed inside the core past the SRAM's east end and the pad's output reaches
it along the core edge. The apb_pclk pad, beside it, has a feed buffer of its own at the same place. From the feed a
spine of sg13g2_buf_16 cells runs down the gap between the macro columns (x 1,341 um). The gap has no rows, so the
spine has one buffer in each channel that it crosses (y 699, 1,307, 1,916 and 2,252 um). It is entered in the channel
of fine banks 0 to 3 and runs from there up to the gate map's channel and down to the coarse channel. Each spine
buffer drives a rib buffer halfway along its channel to each of five tap points: the west strip (x 486 um), the middle
of each macro column (980 and 1,704 um), the gap and the east region (2,365 um).

Every register clock pin and clock gate on clk_core goes to the nearest tap of its kind. Registers and gates have
taps of their own, since a gate's registers come a gate and a tree later than the registers beside it, and a gate tap
within 600 um of the spine hangs on the spine buffer itself where the fanout limit leaves a load. The 1,609 sinks take
29 taps. The tree builder builds a tree below each tap and behind each clock gate. Each register tap whose registers
come earlier on average than those of the latest tap gets up to four delay cells at its input, which bring its mean
arrival within 0.06 ns of the latest on placement estimates. The latest tap is the peak picker's clock gate.

The gated groups are the lanes (one gate for each group of eight), the banks, the peak picker with the gate
allocator, the core side of the result port and the BIST controller. The peak picker's gate sits in the north-east
and also clocks the gate allocator in the north-west strip, across the gate map's channel. The allocator's leaves west
of the gate are cut from the picker's tree and fed through a path of buffers of their own from the gate, one every
600 um at most, with the leaves grouped by x (at most eight and 200 um wide) under a buffer each. The APB reset
synchronizer is placed at the APB slave's centre, so that its registers sit on clk_apb's tree beside the registers
that they reset. The first stage of every synchronizer is placed beside its second stage, so that both hang on the
same part of their clock's tree.

The 25 SRAM clock pins hang on a branch of their own, which leads the bank registers. The branch starts at the SRAM
tap, one buffer after the spine buffer of the channel of fine banks 4 to 7 and ahead of the register taps and their
delay cells. Up to four delay cells between the SRAM tap and the branch root set the lead on placement estimates. The
root, at the gap, drives one buffer for each channel at the gap, each of those drives one buffer for each column side
at the centre of its leaves, and each leaf buffer drives the two clock pins of one facing pair of SRAMs. Every SRAM
clock pin is therefore the same number of buffers from the SRAM tap, and no net of the branch but the root's leaves
its channel. The routed lead has come out 0.15 ns below and 0.28 ns above its placement estimate on this design, so
the first round of the routed ECO reads the lead on its extraction and moves the root's input to the trunk net whose
arrival brings the lead nearest its target. The candidates are the SRAM tap, its delay cells, the spine, the ribs and
the register taps with their delay cells, within 500 um of the root. Delay cells of the SRAM tap that the move leaves
without loads are removed.

Every clock path is limited to 0.5 ns of slew by the SDC, at every pin of the clock network from the clock pads'
core-side outputs through buffers, delay cells, clock gates, the divider and the bypass mux to the register, latch
and SRAM clock pins and the core-side input of the ``res_clk`` pad. The trees are built to the limit at the slow
corner on placement estimates. The router takes some clock nets far around the macros, so the last round of the
routed ECO gives a clock buffer whose routed loads read more than 0.45 ns (the limit less 10%) at any corner a second
buffer beside it for those loads. A larger driver for the whole net is not used, because it brings the net's near
pins earlier and widens the skew. The outside pin of the ``res_clk`` pad drives the 10 pF board load with 3.748 ns of
slew at the slow corner. No output pad of the kit comes under 0.5 ns at that load, so this pin is held to the pad's
delay tables like the other output pads and not to the clock-path limit.

The targets below hold on the final layout at the slow corner in mode func, over every register and SRAM clock pin of
each clock, and the clock-path limit holds at every corner in every mode.

==========================  =================  ===========================================================
Target                      Value              Budget it serves
==========================  =================  ===========================================================
clk_core insertion          5.0 ns at most     Derate on the unshared part of the tree
clk_core skew               1.5 ns at most     Hold allowance
SRAM clock lead             0.6 +- 0.12 ns     SRAM read path, SRAM input hold, clk_core skew
clk_res insertion, skew     7.0 ns, 0.3 ns     Result port hold at the forwarded clock
clk_sns insertion, skew     2.0 ns, 0.3 ns     Sensor input hold
clk_apb insertion, skew     4.0 ns, 0.6 ns     APB output budget
Clock-path slew             0.5 ns at most     Clock-to-output and tree delay over corners
Clock pin slew, typical     150 ps at most     Sign-off's clock check
==========================  =================  ===========================================================

The derate of 5% acts early on one clock path and late on the other wherever two registers do not share the tree, so
two registers on different taps lose 10% of their unshared insertion to setup and to hold. At 5.0 ns that is at most
0.5 ns, which the 2.7 ns of the bank write path (`Margins`_) covers. A capture register that is clocked s ns after
its launch register needs s ns more of hold delay on that path. With clk_core's skew at 1.5 ns the hold buffers took
3.04% of the cell area on run closure_ae3 against the allowance of 10%.

The SRAM clock lead is the mean arrival at the bank registers less that at the SRAM clock pins. It adds to the 0.96 ns
of the bank read path, and it covers 0.6 ns of the 1.0 to 1.4 ns of hold that the SRAM inputs need, so that each
0.1 ns below the target adds about 0.1 ns of hold delay on each of some 700 SRAM inputs. The SRAM pins are also the
earliest pins of clk_core, so the lead adds to its skew. The register pins reach about 0.6 ns past the bank
registers' mean and the SRAM pins about 0.18 ns below their own (run clock_trunk_a), which puts clk_core's skew at
1.5 ns when the lead is 0.72 ns. The tolerance of 0.12 ns keeps the lead between that bound and 0.48 ns.

clk_res includes clk_core's insertion up to the divider and the divider's own clock-to-output. The result outputs are
timed against the forwarded clock at ``res_clk``, whose path shares the divider and the bypass mux with the result
registers, so only the result tree's own spread counts against the outputs. The two delay cells ahead of each result
pad give 0.5 ns of hold at the fast corner, and the 0.3 ns of skew stays inside it. The sensor inputs have a minimum
input delay of 0, so a capture register that is clocked 2.0 ns after the pin needs 2.0 ns of delay from the pad, and
larger insertion would need hold buffers on all 21 inputs. An APB output spends the clock insertion, about 0.7 ns of
clock-to-output and 4.7 ns in its pad at 10 pF (run closure_empty) out of its 12 ns, so 4.0 ns of insertion leaves
about 2 ns at the slow corner. A register's clock-to-output and a tree's delay both grow with the clock edge, so the
0.5 ns limit, about 6% of the core period, keeps both near their characterized values at each corner.

Modes
-----

The three modes are given below.

======  =========  =======  =================================================================
Mode    test_mode  scan_en  Clocks
======  =========  =======  =================================================================
func    0          0        As in `Clocks`_
mbist   0          0        As func, with the BIST controller driving the macro selects
shift   1          1        clk_core, clk_sns and clk_apb all at 40 ns
======  =========  =======  =================================================================

In test mode a clock mux bypasses the divider (clk_res = clk_core) and the reset synchronizers pass the reset pins
straight through, so the tester controls every clock and reset.

======
Resets
======

Reset domains
-------------

``rst_n`` resets the core, sensor and result domains, and ``apb_presetn`` resets the APB domain alone. Both are active
low. Each domain has its own synchronizer, which asserts asynchronously and releases on the domain's clock.

==============  =========  ===========  ==========
Synchronizer    Clock      Reset pin    Output
==============  =========  ===========  ==========
``u_rst_core``  clk_core   rst_n        rst_core_n
``u_rst_sns``   sns_clk    rst_n        rst_sns_n
``u_rst_res``   clk_res    rst_n        rst_res_n
``u_rst_apb``   apb_pclk   apb_presetn  rst_apb_n
==============  =========  ===========  ==========

The APB slave also samples ``rst_n`` through a two-stage synchronizer on apb_pclk, which no reset clears. Its output
tells the APB side that the core is alive, and the APB side sees both edges of ``rst_n`` only through it.

The table below says what each reset does when it is asserted alone.

=================  =====================================================================================================
Reset              Effect
=================  =====================================================================================================
rst_n alone        All core registers return to their reset values and the chip restarts in INIT, which clears every
                   macro. The event FIFO is emptied and the link drops events. The result FIFO is emptied,
                   ``res_valid`` and ``res_sof`` go low at once (a record in progress is cut short) and ``res_clk``
                   stops low. ``mbist_done`` and ``mbist_fail`` go low. An APB access in flight completes with its own
                   address and data or ends with PSLVERR. The APB side sees the reset two clk_apb cycles after
                   ``rst_n`` falls. An access that starts before then ends with PSLVERR after at most three wait
                   states, and every later access ends at once with PSLVERR until the APB side has seen the core
                   leave reset. ``irq`` falls within three clk_apb cycles because IRQ_STATUS is cleared.
apb_presetn alone  The APB side drops its request, completes no transfer and drives ``apb_pready``, ``apb_pslverr``,
                   ``apb_prdata`` and ``irq`` to 0. The core keeps running. A register access that the core had
                   already taken is carried out with its own address and data. ``irq`` returns after the release if an
                   enabled interrupt is still pending.
Both               The chip starts as from power-up.
=================  =====================================================================================================

The holding registers of the APB handshake (address, write data, read data, error) have no reset, so a reset of one
side alone cannot change what the other side is using. The request and acknowledge are levels of a four-phase handshake,
each reset in its own domain. An access in flight when either reset asserts either completes with its own address and
data or ends with PSLVERR. It never reaches another register.

Minimum reset length
--------------------

Both resets must be applied with all clocks running. The asynchronous assertion clears every flip-flop of the domain
at once, so the minimum length is set by what must happen in the other domain while the reset is still asserted.

For ``rst_n``, the APB side must see the core reset, end the access in flight and drop its request before the core
side leaves reset. Otherwise the core could take a stale request after PSLVERR was given. The steps are listed below
with their worst-case times.

============================================================================================  =========
Step                                                                                          Time (ns)
============================================================================================  =========
The first synchronizer stage catches rst_n low (one clk_apb period and the crossing bound)    48.5
The second synchronizer stage follows                                                         40.0
The APB slave ends the access with PSLVERR and drops the request                              40.0
The request low crosses to the core side (crossing bound)                                     8.5
Total                                                                                         137.0
============================================================================================  =========

The minimum is rounded up to five clk_apb periods, **200 ns**. The core, sensor and result domains need only the
flip-flops' minimum reset pulse, under 1 ns. After the release the core side is running within two clk_core cycles
(17.02 ns), the sensor side within two sns_clk cycles and the result side within two clk_res cycles after the divider
restarts. The APB side sees the core alive no sooner than one clk_apb period after the release, so it never forwards a
request to a core that is still in reset.

For ``apb_presetn``, the core side of the handshake is not reset. It must finish any access it has taken and lower its
acknowledge before the APB side leaves reset, because the APB side's acknowledge synchronizer restarts at 0 and would
otherwise let a new request meet a stale acknowledge. The steps are listed below, with the longest register access, an
indirect memory read, budgeted at eight clk_core cycles.

============================================================================================  =========
Step                                                                                          Time (ns)
============================================================================================  =========
The request low crosses to the core side (crossing bound)                                     8.5
The core finishes the access it has taken (8 clk_core cycles)                                 68.1
The core raises and then lowers the acknowledge (2 clk_core cycles)                           17.0
The acknowledge low crosses to the APB side (crossing bound)                                  8.5
Total                                                                                         102.1
============================================================================================  =========

The minimum is rounded up to three clk_apb periods, **120 ns**. The two release cycles of the APB synchronizer add
further margin that the budget does not count. Indirect memory accesses must therefore complete within eight clk_core
cycles of their request.

Access after a reset
--------------------

An APB access that starts before the APB side has seen the core leave reset ends with PSLVERR. The APB side sees it two
to three clk_apb cycles after ``rst_n`` is released, and from the fourth clk_apb rising edge after the release every
access is carried out. An access that starts in the first clk_apb cycle after ``apb_presetn`` is released is held with
wait states until the APB side has left reset and then completes normally.

=======================
Clock-domain crossings
=======================

Each crossing has one of the schemes below and is bounded with a maximum delay of 8.5 ns, one core period.

==================================  ====================  =================================================================
Crossing                            Clocks                Scheme
==================================  ====================  =================================================================
Event FIFO write pointer            clk_sns to clk_core   Gray code through ``sync_2ff``
Event FIFO read pointer             clk_core to clk_sns   Gray code through ``sync_2ff``
Event FIFO storage                  clk_sns to clk_core   Read only behind the synchronized write pointer
APB request and acknowledge         clk_apb and clk_core  Four-phase levels, each through ``sync_2ff``
APB address, write data             clk_apb to clk_core   Held stable while the request is high
APB read data and error             clk_core to clk_apb   Held stable while the acknowledge is high
Core alive (``rst_n``)              to clk_apb            ``sync_2ff``
Resets                              each domain           ``reset_sync``, asynchronous assert, synchronous release
``mbist_start``                     to clk_core           ``sync_2ff``, then a rising-edge detect
Interrupt                           clk_core to clk_apb   Level from ``reg_file`` through ``sync_2ff``, then a register
==================================  ====================  =================================================================

``mbist_done`` and ``mbist_fail`` are registered on clk_core. The result port's clk_core to clk_res path is synchronous
and is not a crossing.

====
Test
====

Scan
----

Every flip-flop is a scan flip-flop, in eight chains of 969 flip-flops (7,752 in all; the plan gave about 700 a chain).
In test mode the chains take their inputs from ``sns_data[7:0]`` and drive ``res_data[7:0]`` through the multiplexers
``u_scan_out_mux_<i>``. Each chain starts on flip-flops of the sensor clock, beside the sensor pads, and ends on
flip-flops of the result clock, beside the result pads, so that the scan ports meet the shallowest clock trees. A lockup
latch (sg13g2_dllrq_1) sits wherever a chain changes clock, 17 in all. One load takes 969 shift cycles, 39 us at 25 MHz.
The macros
are not scanned. The clock gates have their test enable on ``scan_en``, so every gate is open during shift.

Memory BIST
-----------

The BIST controller runs March C- through the wrapper multiplexers, one operation per cycle. ::

   up (w0), up (r0, w1), up (r1, w0), down (r0, w1), down (r1, w0), up (r0)

It uses two backgrounds. The solid background writes 0x00000000 as 0, and the checkerboard writes 0x55555555 at even
addresses and 0xAAAAAAAA at odd ones, with the inverse as 1. The gate map sees each 32-bit pattern on both halves of its
word and uses addresses 0..63. Each bank and the gate map register the BIST controller's signals once, drive the
wrapper's BIST pins and compare the read data two cycles after the read, in their own channel. A mismatch sets a sticky
fail flag, which is cleared when a run begins.

The BIST tests one channel row of four banks at a time, and the gate map with row 0, in the same row order as INIT. A
row takes 10 x 512 cycles per background, so a run takes about 30,720 cycles and the following INIT 1,536 more, about
275 us in all. Working one row at a time keeps the BIST to at most five macro operations per cycle, which is what the
event virus makes (a gate map read, and a read and a write in each of two banks). All 13 macros at once would draw about
60 mW of macro power against about 16 mW for the event virus, by the estimate of the macro Liberty files.

``mbist_done`` is high from the end of a run until the next run begins. ``mbist_fail`` is high with ``mbist_done`` when
any macro failed, and MBIST_FAIL_MAP holds one bit per macro of the last run. Both pins are 0 after reset.

=========
Floorplan
=========

Die and core
------------

The die is pad-limited. The pads are 80 um wide and 180 um deep, and the corner cells 180 um square. The PDK's seal ring
has chamfered corners that reach 44 um in from the die edge, so the pad ring and its corner cells stand 48 um from the
die edge. The die size follows from the two longest edges, on a 10 um grid.

=========================  ====================================  ============
Quantity                   Derivation                            Value (um)
=========================  ====================================  ============
South pad row              32 x 80 + 2 + 2 x 180                 2,922
Die width                  2,922 + 2 x 48, rounded up            3,020
West pad row               28 x 80 + 6 + 2 x 180                 2,606
Die height                 2,606 + 2 x 48, rounded up            2,710
Inside the pad ring        3,020 - 2 x 228 by 2,710 - 2 x 228    2,564 x 2,254
=========================  ====================================  ============

The 2 um and 6 um are 1 um I/O fillers between each supply pad and the pads beside it. The PDK's supply pads carry
contacts and TopVia2 cuts close to their side edges, which break Cnt.b and TV2.b against an abutting pad. The north
edge (19 pads) and the east edge (13 pads) are filled out with I/O fillers. The die of 8.18 mm2 lies within the
outline goal of 8.21 mm2.

The core rectangle is 2,346.72 x 2,026.08 um (4.75 mm2), fixed at RTL freeze at 53% utilization of cells and macros, and
centred in the ring. The 13 macros cover 12 x 0.1507 + 0.0505 = 1.858 mm2 and the synthesized standard cells 0.66 mm2.
The 109 um on each side, 112 um below and 116 um above, between the core and the pads, carry the core power ring.

Rows stop 1 um short of every macro edge above and below, and one column gap (40 um) short of its sides. A row that ends
on a macro edge runs its Metal1 rail and N-well into the macro's outline, against the macro's own Metal1 (M1.b, M1.e) and
N-well (NW.b, NW.b1).

Regions
-------

The floorplan follows the data flow from west to east. The regions are given below.

=====================  ===================  ===============================================================================
Region                 Size (um)            Contents
=====================  ===================  ===============================================================================
West strip             300 wide             Sensor capture and event FIFO beside the west pads, router broadcast to the
                                            three channel entries
North-west edge        784 x 64 macro and   Gate map macro with its pins facing down into a channel of 82.6 um above the
                       82.6 channel         field, which holds the router
Macro field            1,411 x 1,807        Rows from the north: fine banks 0..3, fine banks 4..7, coarse banks 0..3
East strip             636 wide             End of the read mux, correlator lanes, peak picker, divider, allocator and
                                            result port beside the east pads
South strip            68 high              Register file, APB slave and BIST controller beside the south pads
=====================  ===================  ===============================================================================

Across the core the west strip and the field take 300 + 1,411 um, and the east strip takes the remaining 636 um,
where every vertical run of the east side must go. Down the core the gate map row, its channel, the field and the
south strip take 64.4 + 82.6 + 1,807 + 68 = 2,022 um of the 2,026 um, the rest being row-grid rounding.

The gate map channel is sized from the router's demand there. The map has about 200 signal pins along its lower edge
(data in, data out, byte mask, address and control), and on the global routes of the first routed chip 210 to 230 nets
crossed the 64 um channel horizontally, where its two horizontal layers (Metal3 and Metal5) offer about 235 tracks after
the routing margins (0.42 um pitch, 30% held back on Metal3 and 15% on Metal5). That channel was full, and most router
markers lay in it. A channel of 82.6 um offers about 305 tracks, which leaves 25% margin for the same demand and the
pin access of the map's edge. The extra 20 um come from the back gaps (15 um instead of 20 um) and the south strip.

The register file serves every unit, and global placement draws it into the gap between the macro columns below the
gate map channel. Placement gives it a region in the south strip, but that region has no effect (see the next
section).

Macro rows and channels
-----------------------

The twelve banks form two columns of three facing pairs, and each channel row is one facing pair in each column. In each
pair the lower macro is mirrored (MX), so both pin edges face one horizontal channel of 150 um that runs the full width
of the field and holds the pipelines of its four banks. The backs of neighbouring pairs are 15 um apart (18.4 um on the
row grid). The field height is 3 x (2 x 219.77 + 150) + 2 x 15 = 1,799 um (1,807 um on the row grid), and its width
2 x 685.49 plus a gap of 40 um between the columns, 1,411 um.

The channel width follows from the bank pipelines. The registers, logic and tie cells that serve one bank alone take
about 24,500 um2, so one channel half holds about 49,000 um2 for its two banks. At 150 um, less the 7.56 um pin
keep-out on each side, a channel half offers 92,500 um2, which those cells would fill to 53%.

Placement puts each bank's cells in a region over the channel half of its pair, but neither placer honours a region
whose cells are not also in a group, so the regions have no effect. On run s only 26% to 42% of each channel's area
held bank cells, the rest of those cells lay across the macros, and fine_bank[2]'s write data was driven from north
of its macro. Made into groups, the regions stopped global placement (GPL-0305). With the cells moved into their
regions after global placement, the register file missed setup by 6 ns at placement, and with the bank cells alone
moved in, legalization piled them at the channel ends and placed setup fell to -2.60 ns (run place_banks_b). The
routed ECO places the buffer of a net to one SRAM pin in front of the pin. Placement itself does not move those
drivers: moving each in front of its pin after global placement (run place_pins_a) left no SRAM input driver more
than 150 um away (395 before) at +0.23 ns of placed setup, but it is not part of the flow.

The event broadcast enters each channel at its west end and the read data leaves at its east end. Signals use Metal1 to
Metal5, and the macros block Metal1 to Metal4, so nothing crosses the field vertically.

======================
Power grid and IR drop
======================

The grid uses Metal5, TopMetal1 and TopMetal2 above the Metal1 rails. A core ring on TopMetal1 and TopMetal2 joins the
core supply pads. The ring reaches each north and south pad through two 20 um straps, VDD on TopMetal2 and VSS on
TopMetal1, each with a TopVia2 array onto the pad's own supply rail. A core VDD pad already joins its rail to its
TopMetal2 with cuts of its own, so there the VDD strap lands on that metal without new cuts, which would overlap the
pad's (TV2.a, TV2.b). TopMetal1 carries vertical stripes and TopMetal2 horizontal ones over the whole core. Metal5 straps
run horizontally over the standard cells and over every macro, where they meet the macros' Metal4 supply pins (VDD!,
VDDARRAY! and VSS!). The stripes are 10 um wide at a pitch of 100 um per net on both top layers. After routing, the
TopMetal2 stripes are widened to 25 um and carried on to the ring where the other net leaves room, because the worst
drop lay at the far end of the gradient across the top-metal mesh and the west pads reached the mesh through one
stripe in 20 (run record of the IR hot spot). TopMetal1 keeps its width, since a wider stripe over the Metal5 signal
wires cost setup.

The limit is 2% static drop per rail at 1.25 times the power of the power-virus run. Static drop is linear in current,
so the bar at the virus power itself is 2% / 1.25 = 1.6%, which is 19.2 mV at the typical 1.20 V. The chip is one flat
level, so the whole bar applies to it.

The virus is the worse of two testbench runs, and the power window of each covers only its own phase.

* ``virus_events`` sends events at the full link rate, spread over every pixel and every bank, with all 64 gates
  assigned.
* ``virus_readout`` fills the histograms with the fill command and reads them out with a map that assigns all 64 gates.

INIT and BIST work one row at a time so that neither exceeds the macro activity of the event virus. The power of the
BIST and reset runs is compared with the virus runs in the power record.

=======
Margins
=======

The main margins are derived below at the slow corner with the 5% derate and 0.25 ns of setup uncertainty. Macro
figures come from the macro Liberty files and are estimates.

=================================  ==============================================================  ==============
Path                               Derivation                                                      Margin
=================================  ==============================================================  ==============
Bank DOUT to its register          8.51 - 7.2 (6.86 derated) - 0.25 - 0.1 setup                    0.96 ns
Same, with the early macro clock   0.96 + 0.6                                                      1.56 ns
Gate map DOUT to its register      8.51 - 5.46 (5.2 derated) - 0.25 - 0.1 setup                    2.70 ns
Same, with the early macro clock   2.70 + 0.6                                                      3.30 ns
Forward, increment, port B         8.51 - 0.25 - 0.6 early capture - 0.97 pin setup - 0.5 clock    2.7 ns
                                   to output - 3.5 logic and wire
Write-side hold at the macros      1.0 to 1.4 required - 0.6 from the early macro clock            0.4 to 0.8 ns
                                                                                                   from buffers
Sensor inputs                      10 - 4.5                                                        5.5 ns
Result outputs                     17.02 - 7.5, from the forwarded clock edge at its pin           9.52 ns
APB inputs                         40 - 18                                                         22 ns
APB outputs                        40 - 28 external, into 10 pF                                    12 ns
Hold buffer allowance              10% of 0.60 mm2 of cells, 16.3 um2 per sg13g2_dlygate4sd3_1     3,670 cells
=================================  ==============================================================  ==============

Routed timing takes the extracted wire capacitance times 1.12 at the slow corner and 0.88 at the fast corner, as
sign-off does. At the board load an output pad falls about 0.5 ns sooner than it rises, so falling result data would
pass the rising forwarded clock at the fast corner (by up to 0.18 ns on run closure_rtl_k). Two sg13g2_dlygate4sd3_1
cells ahead of each result pad add about 0.5 ns there and 1.3 ns at the slow corner, out of the 9.52 ns above.

About 700 macro input pins need hold padding (52 per bank and 72 at the gate map). At one or two delay cells each they
need about 1,400 cells (estimate), well within the allowance. The sensor inputs are also checked for hold against the
insertion delay of the sensor clock, with a minimum input delay of 0.

===============
Unit interfaces
===============

The ports between the periphery units and the engine are fixed below. Core-side signals run on clk_core with the
synchronized core reset ``rst_core_n`` (active low, asynchronous) unless a table says otherwise. A pulse lasts one
clk_core cycle.

Sensor link and event FIFO
--------------------------

``sensor_link`` runs on sns_clk with ``rst_sns_n``. It registers ``sns_data`` and ``sns_valid`` and writes one FIFO
entry per valid event, dropping the event when the FIFO is full. ``event_fifo`` has 8 entries with Gray-coded pointers,
each pointer crossing through ``sync_2ff``. Its write side runs on sns_clk with ``rst_sns_n`` and its read side on
clk_core with ``rst_core_n``.

==========  ====  =====  ===================================================================
Port        Dir   Width  Meaning
==========  ====  =====  ===================================================================
wr_en       in    1      Write one entry (from ``sensor_link``)
wr_data     in    20     Event word
wr_full     out   1      FIFO full, to ``sensor_link``
rd_valid    out   1      FIFO not empty, ``rd_data`` valid
rd_data     out   20     Oldest entry
rd_en       in    1      Pop the oldest entry
==========  ====  =====  ===================================================================

APB slave
---------

``apb_slave`` has the chip's APB ports and ``irq`` on its clk_apb side, with ``rst_apb_n``. Its core side is given
below. ``core_rst_raw_n`` is the ``rst_n`` pin, synchronized inside into clk_apb to tell whether the core is alive, and
``irq_level`` is synchronized into clk_apb and registered to drive ``irq``.

==============  ====  =====  ===============================================================
Port            Dir   Width  Meaning
==============  ====  =====  ===============================================================
core_rst_raw_n  in    1      The ``rst_n`` pin, unsynchronized
irq_level       in    1      Interrupt level from ``reg_file``
reg_valid       out   1      Pulse, one register access
reg_write       out   1      The access is a write
reg_addr        out   8      Register address
reg_wdata       out   8      Write data
reg_ready       in    1      Pulse, any number of cycles after ``reg_valid``
reg_rdata       in    8      Read data, valid with ``reg_ready``
reg_error       in    1      PSLVERR for this access, valid with ``reg_ready``
==============  ====  =====  ===============================================================

Register file
-------------

``reg_file`` decodes the register map and answers ``reg_valid`` with ``reg_ready`` one cycle later, except for a
MEM_CMD READ or WRITE, which it answers when ``mem_ack`` arrives. It checks the phase, MEM_SEL, MEM_ADDR and the write
rule itself and answers PSLVERR without issuing ``mem_req``, so a memory request is only issued in IDLE.

=================  ====  =====  ===========================================================================
Port               Dir   Width  Meaning
=================  ====  =====  ===========================================================================
acq_en             out   1      CTRL.ACQ_EN
cmd_frame_end      out   1      Pulse, CMD.FRAME_END
cmd_mbist_start    out   1      Pulse, CMD.MBIST_START
cmd_fill_start     out   1      Pulse, CMD.FILL_START
coarse_threshold   out   22     COARSE_THRESHOLD
short_code         out   63     SHORT_CODE, bit i is chip i
long_code          out   127    LONG_CODE, bit i is chip i
irq_level          out   1      Any enabled IRQ_STATUS bit set
phase              in    3      Phase code for STATUS
frame_done         in    1      Pulse at the end of ALLOCATE
readout_cycles     in    16     Value latched into READOUT_CYCLES at ``frame_done``
bist_busy          in    1      BIST or fill running or pending
bist_done          in    1      Level of ``mbist_done``
bist_fail          in    1      Level of ``mbist_fail``
bist_fail_map      in    13     Fail bit per macro
bist_done_pulse    in    1      Pulse at the end of a BIST run
fill_done_pulse    in    1      Pulse at the end of a fill
cnt_hist           in    1      Pulse, HIST_COUNT + 1
cnt_drop           in    1      Pulse, DROP_COUNT + 1
cnt_malformed      in    1      Pulse, MALFORMED_COUNT + 1
cnt_reserved       in    1      Pulse, RESERVED_COUNT + 1
mem_req            out   1      Pulse, indirect memory access
mem_write          out   1      The access is a write
mem_sel            out   4      Macro number
mem_addr           out   9      Word address
mem_wdata          out   64     Write data
mem_ack            in    1      Pulse, the access has completed
mem_rdata          in    64     Read data, valid with ``mem_ack``
=================  ====  =====  ===========================================================================

Result port
-----------

``result_port`` takes a record on clk_core with ``rst_core_n`` and sends its bytes on clk_res with ``rst_res_n``. It
holds a 16-byte FIFO and lowers ``rec_ready`` only when the FIFO lacks 8 free bytes. ``scan_en`` is the test enable of
its clock gate. ``res_clk`` is driven by ``ldp_core`` from clk_res.

==========  ====  =====  ===================================================================
Port        Dir   Width  Meaning
==========  ====  =====  ===================================================================
rec_valid   in    1      A record is offered
rec_ready   out   1      The record is taken when both are high
rec_data    in    64     Record, byte 0 in [63:56]
res_data    out   8      Chip port, clk_res
res_sof     out   1      Chip port, clk_res
res_valid   out   1      Chip port, clk_res
==========  ====  =====  ===================================================================

BIST controller
---------------

``mbist_ctrl`` only sequences the BIST, the fill and the INIT clear. ``frame_ctrl`` decides when each of them runs.

================  ====  =====  ===========================================================================
Port              Dir   Width  Meaning
================  ====  =====  ===========================================================================
scan_en           in    1      Test enable of its clock gate
start             in    1      Pulse, a BIST start accepted by ``frame_ctrl``
fill_start        in    1      Pulse, start the fill
clear_start       in    1      Pulse, start the INIT clear
busy              out   1      A sequence is running
done_pulse        out   1      Pulse at the end of a BIST run
fill_done_pulse   out   1      Pulse at the end of the fill
clear_done_pulse  out   1      Pulse at the end of the INIT clear
done              out   1      ``mbist_done`` level
fail              out   1      ``mbist_fail`` level
fail_map          out   13     Fail bit per macro
bist_sel          out   13     Macro in the BIST path
bist_rd           out   1      Read at ``bist_addr``
bist_wr           out   1      Write ``bist_data`` at ``bist_addr``
bist_addr         out   9      Word address, the gate map uses [5:0]
bist_data         out   32     Write data, and expected data for reads
bist_clear_fail   out   1      Pulse at the start of a run, clears the sticky flags
bist_fail_flag    in    13     Sticky fail flag per macro, from ``hist_bank`` and ``gate_map``
================  ====  =====  ===========================================================================

===================
Verification runs
===================

The testbench selects its run with ``+test=NAME`` and ends each run with ``BENCH PASS``. The workload run prints
``FIGURE readout_cycles N`` and ``FIGURE lost_events N``. The figures in this specification are derived from the architecture and
the PDK data, not measured. Measured figures are kept in the run records.

==============  =====================================================================================================
Run             Contents
==============  =====================================================================================================
workload        Two frames at the full link rate, same-word bursts, reserved tags and malformed times, readouts
virus_events    Event power case of `Power grid and IR drop`_
virus_readout   Readout power case of `Power grid and IR drop`_
reset_core      ``rst_n`` alone in mid-traffic, at its minimum length, in each cycle of an APB read and write
reset_apb       ``apb_presetn`` alone, the same way
reset_both      Both resets together
mbist           BIST from the pin, from CMD.MBIST_START and from both, the fail map, the return through INIT and a
                stuck cell planted in every bank
review_wrap     Echoes near the period start, malformed times, coarse targets at lags 31..35
review_peaks    An empty gate, a saturated window, the allocation tie pattern and fewer than 64 candidates
same_word       Same-word hits one, two and three cycles apart, alternating halves, in every bank
apb_regs        Reset values, access types, RW1C, reserved addresses, MEM_CMD errors, counter latching, irq
==============  =====================================================================================================

The three reset runs start every register and macro word from a random state and power up with both resets at their
minimum lengths. Every run fails when three records leave the result port in a row. Any wait of the peak picker on
``rec_ready`` leads to this, and the result port load allows at most two.

#####################################
Alabama-LDP interface specification
#####################################

.. sectnum::
   :depth: 2

=====
Ports
=====

The chip ``alabama_ldp`` and its core ``ldp_core`` have the same ports. Every port passes through one pad. Inputs use
sg13g2_IOPadIn and outputs sg13g2_IOPadOut16mA. Port names carry the prefix of their interface (``sns_``, ``res_``,
``apb_`` and ``mbist_``). All levels are active high except the two resets.

=================  ===  =====  ==========  ======================================================  =======================
Port               Dir  Width  Timing      Function                                                While its domain is
                                                                                                   in reset
=================  ===  =====  ==========  ======================================================  =======================
clk_core           in   1      clock       Core clock, 117.5 MHz
rst_n              in   1      async       Reset of the core, sensor and result domains
apb_presetn        in   1      async       Reset of the APB domain
test_mode          in   1      static      Scan test mode
scan_en            in   1      static      Scan shift enable, also the clock gates' test enable
mbist_start        in   1      async       A rising edge starts the memory BIST
mbist_done         out  1      static      BIST finished                                           0
mbist_fail         out  1      static      BIST found a failing macro                              0
sns_clk            in   1      clock       Forwarded sensor clock, 100 MHz
sns_valid          in   1      sns_clk     sns_data holds an event                                 ignored
sns_data           in   20     sns_clk     Event word, in test mode [7:0] are the scan inputs      ignored
res_clk            out  1      clock       Forwarded clk_res, same phase                           stopped low
res_valid          out  1      res_clk     res_data holds a record byte                            0
res_sof            out  1      res_clk     First byte of a record                                  0
res_data           out  8      res_clk     Record byte, in test mode the scan outputs              no meaning
apb_pclk           in   1      clock       APB clock, 25 MHz
apb_psel           in   1      apb_pclk    APB select
apb_penable        in   1      apb_pclk    APB enable
apb_pwrite         in   1      apb_pclk    APB write
apb_paddr          in   8      apb_pclk    APB address
apb_pwdata         in   8      apb_pclk    APB write data
apb_prdata         out  8      apb_pclk    APB read data                                           0
apb_pready         out  1      apb_pclk    APB ready                                               0
apb_pslverr        out  1      apb_pclk    APB error                                               0
irq                out  1      apb_pclk    Interrupt, level                                        0
=================  ===  =====  ==========  ======================================================  =======================

The right-hand column applies to ``rst_n`` for the core, sensor and result ports and to ``apb_presetn`` for the APB
ports. While only the core is in reset the APB slave is running and answers every access with PSLVERR.

====
Pads
====

The ring holds 92 pads: 72 signal pads, six core VDD and VSS pairs and four I/O supply pairs. The order of each edge is
inherited from the previous part, so that the board and the sensor flex cable carry over. Positions count from the
south end of the west and east edges and from the west end of the north and south edges. Signal pad instances are named
``u_pad_<port>`` or ``u_pad_<port>_<bit>``, and supply pads by edge, supply and order (for example ``u_pad_w_vss_0``).

The west edge carries the sensor link.

=========  ========================  ====================
Position   Pad                       Cell
=========  ========================  ====================
1          VSS                       sg13g2_IOPadVss
2          VDD                       sg13g2_IOPadVdd
3          IOVSS                     sg13g2_IOPadIOVss
4          IOVDD                     sg13g2_IOPadIOVdd
5..14      sns_data[0..9]            sg13g2_IOPadIn
15         sns_valid                 sg13g2_IOPadIn
16         sns_clk                   sg13g2_IOPadIn
17..26     sns_data[10..19]          sg13g2_IOPadIn
27         VDD                       sg13g2_IOPadVdd
28         VSS                       sg13g2_IOPadVss
=========  ========================  ====================

The north edge carries the clocks, resets and test pins.

=========  ========================  ====================
Position   Pad                       Cell
=========  ========================  ====================
1          VDD                       sg13g2_IOPadVdd
2          VSS                       sg13g2_IOPadVss
3          rst_n                     sg13g2_IOPadIn
4          apb_presetn               sg13g2_IOPadIn
5          VDD                       sg13g2_IOPadVdd
6          VSS                       sg13g2_IOPadVss
7          clk_core                  sg13g2_IOPadIn
8          apb_pclk                  sg13g2_IOPadIn
9          VDD                       sg13g2_IOPadVdd
10         VSS                       sg13g2_IOPadVss
11         test_mode                 sg13g2_IOPadIn
12         scan_en                   sg13g2_IOPadIn
13         VDD                       sg13g2_IOPadVdd
14         VSS                       sg13g2_IOPadVss
15         mbist_start               sg13g2_IOPadIn
16         mbist_done                sg13g2_IOPadOut16mA
17         mbist_fail                sg13g2_IOPadOut16mA
18         IOVDD                     sg13g2_IOPadIOVdd
19         IOVSS                     sg13g2_IOPadIOVss
=========  ========================  ====================

The south edge carries the APB.

=========  ========================  ====================
Position   Pad                       Cell
=========  ========================  ====================
1          IOVSS                     sg13g2_IOPadIOVss
2          IOVDD                     sg13g2_IOPadIOVdd
3..10      apb_paddr[0..7]           sg13g2_IOPadIn
11         apb_psel                  sg13g2_IOPadIn
12         apb_penable               sg13g2_IOPadIn
13         apb_pwrite                sg13g2_IOPadIn
14..21     apb_pwdata[0..7]          sg13g2_IOPadIn
22         apb_pready                sg13g2_IOPadOut16mA
23         apb_pslverr               sg13g2_IOPadOut16mA
24..31     apb_prdata[0..7]          sg13g2_IOPadOut16mA
32         irq                       sg13g2_IOPadOut16mA
=========  ========================  ====================

The east edge carries the result port.

=========  ========================  ====================
Position   Pad                       Cell
=========  ========================  ====================
1          IOVSS                     sg13g2_IOPadIOVss
2          IOVDD                     sg13g2_IOPadIOVdd
3..6       res_data[0..3]            sg13g2_IOPadOut16mA
7          res_sof                   sg13g2_IOPadOut16mA
8          res_clk                   sg13g2_IOPadOut16mA
9          res_valid                 sg13g2_IOPadOut16mA
10..13     res_data[4..7]            sg13g2_IOPadOut16mA
=========  ========================  ====================

===========
Sensor link
===========

Event word
----------

The sensor sends one event per ``sns_clk`` cycle at most, qualified by ``sns_valid``. The fields of ``sns_data`` are
given below.

=======  =====  ====================================================
Bits     Field  Meaning
=======  =====  ====================================================
5:0      pixel  Pixel 0..63
17:6     time   Arrival time in the code period, valid 0..4,031
19:18    tag    0 photon, 1 frame marker, 2 and 3 reserved
=======  =====  ====================================================

A photon with a time of 4,032 or more is counted as malformed. A frame marker ends the frame during ACQUIRE. Reserved
tags are counted and dropped in every phase.

Link timing
-----------

The link is source-synchronous. The chip samples ``sns_valid`` and ``sns_data`` on the rising edge of ``sns_clk``. At
the pins, the inputs change no earlier than 0 ns and settle no later than 4.5 ns after a rising edge of ``sns_clk``,
which is 100 MHz (10 ns) at most and asynchronous to every other clock. An event that arrives while the chip's 8-entry
event FIFO is full is lost without a count. At the rates above the FIFO does not fill while the core runs.

===========
Result port
===========

Records
-------

The chip sends one 8-byte record per fine result and per coarse candidate. Byte 0 goes first with ``res_sof`` high, and
``res_valid`` is high with every byte. The bytes of one record go out on consecutive ``res_clk`` cycles, and
``res_valid`` is low for at least one cycle between records. Fine records come first, in pixel order and slot 0 before
slot 1, during FINE. Coarse records follow in pixel order, candidate 0 before candidate 1, during COARSE. Inside the core
a record is a 64-bit word with byte 0 in [63:56].

The fine record is laid out as follows.

====  ====================================  =====================================================================
Byte  Bits 7..0                             Meaning
====  ====================================  =====================================================================
0     2'b01, pixel[5:0]                     Fine record of this pixel
1     slot, no_peak, gate[5:0]              Slot 0 or 1, no-peak flag, gate number
2     4'b0000, depth[19:16]                 Depth in time units, 12 integer and 8 fraction bits
3     depth[15:8]
4     depth[7:0]
5     amplitude[23:16]                      C(k) at the peak, 24-bit two's complement
6     amplitude[15:8]
7     amplitude[7:0]
====  ====================================  =====================================================================

A fine record with no_peak = 1 has depth 0 and amplitude 0. The depth is taken modulo 4,032 units.

The coarse record is laid out as follows.

====  ====================================  =====================================================================
Byte  Bits 7..0                             Meaning
====  ====================================  =====================================================================
0     2'b10, pixel[5:0]                     Coarse record of this pixel
1     candidate, 1'b0, lag[5:0]             Candidate 0 or 1, coarse lag 0..62
2     2'b00, strength[21:16]                Strength C(lag), 22 bits unsigned
3     strength[15:8]
4     strength[7:0]
5     4'b0000, start[11:8]                  Window start (64 x lag - 64) mod 4,032 of the gate that this
                                            candidate would receive
6     start[7:0]
7     8'h00
====  ====================================  =====================================================================

A frame yields at most one fine record per valid slot of the gate map and at most two coarse records per pixel.

Result timing
-------------

``res_data``, ``res_sof`` and ``res_valid`` change on the rising edge of clk_res, and ``res_clk`` is clk_res forwarded
with the same phase, 17.02 ns (clk_core divided by two). The receiver samples on the next rising edge of ``res_clk``.
The outputs are timed with an output delay of 7.5 ns before, and 0 ns after, that edge at the pins, into 10 pF. The
port has no back-pressure, so the receiver must take every byte. ``res_clk`` stops low while the core is in reset.

===
APB
===

Transfers
---------

The register interface is APB3 with 8-bit addresses and 8-bit data, on ``apb_pclk`` (25 MHz, 40 ns), asynchronous to
the core. Every access crosses to the core through a request and acknowledge handshake, so every transfer has wait
states and the master must wait for ``apb_pready``. ``apb_prdata`` is valid with ``apb_pready`` on a read.
``apb_pslverr`` is raised only in the cases listed under `Indirect memory access`_ and `Behaviour in reset`_.
Unlisted addresses read 0, ignore writes and give no error. Writes to read-only registers are ignored without error.

APB timing
----------

The APB is system-synchronous at the board. Its timing at the pins is given below.

=========================================================  ====================================================
Signal                                                     Timing against the rising edge of ``apb_pclk``
=========================================================  ====================================================
apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata   Valid no later than 18 ns after the edge, held at
                                                           least 2 ns after the next edge
apb_prdata, apb_pready, apb_pslverr, irq                   Valid no later than 12 ns after the edge, into 10 pF
=========================================================  ====================================================

Behaviour in reset
------------------

While ``apb_presetn`` is asserted the slave completes no transfer, and ``apb_pready``, ``apb_pslverr``, ``apb_prdata``
and ``irq`` are 0. The APB side sees the core reset two ``apb_pclk`` cycles after ``rst_n`` falls. An access that
starts before then ends with PSLVERR after at most three wait states, and from then on every access ends at once with
PSLVERR while the core is in reset. The APB side sees the core leave reset two to three ``apb_pclk`` cycles after
``rst_n`` is released, and accesses that start before then also end with PSLVERR. The minimum reset lengths and their derivation are given in the Alabama-LDP specification, section Resets.

============
Register map
============

Summary
-------

The registers are listed below. Multi-byte values are little-endian, the lowest address holding bits [7:0]. Bits not
listed read 0 and ignore writes.

============  ================  ===========  ======  ================================================================
Address       Name              Access       Reset   Fields
============  ================  ===========  ======  ================================================================
0x00          ID                RO           0xA5    Chip identifier
0x01          CTRL              RW           0x00    [0] ACQ_EN
0x02          CMD               WO, reads 0  none    [0] FRAME_END, [1] MBIST_START, [2] FILL_START,
                                                     [3] CLEAR_COUNTERS
0x03          STATUS            RO           0x00    [2:0] PHASE, [3] MBIST_BUSY, [4] MBIST_DONE, [5] MBIST_FAIL
0x04          IRQ_STATUS        RW1C         0x00    [0] FRAME_DONE, [1] MBIST_DONE, [2] FILL_DONE
0x05          IRQ_ENABLE        RW           0x00    [2:0], one enable per IRQ_STATUS bit
0x06          FRAME_COUNT       RO           0x00    Frames read out, wraps at 256
0x08..0x0A    COARSE_THRESHOLD  RW           0       22 bits, 0x0A holds [21:16] in its bits [5:0]
0x0C..0x0D    MBIST_FAIL_MAP    RO           0       Macros 0..7 in 0x0C, macros 8..12 in 0x0D[4:0]
0x10..0x17    SHORT_CODE        RW           0       Chip i in bit i, 0x10 holds chips 7..0, bit 63 reads 0
0x18..0x27    LONG_CODE         RW           0       Chip i in bit i, 0x18 holds chips 7..0, bit 127 reads 0
0x30          MEM_SEL           RW           0x00    [3:0] macro number 0..12
0x31..0x32    MEM_ADDR          RW           0       9-bit word address, 0x32[0] is bit 8
0x33          MEM_CMD           WO, reads 0  none    [0] READ, [1] WRITE
0x38..0x3F    MEM_DATA          RW           0       64-bit data buffer
0x40..0x42    HIST_COUNT        RO           0       24-bit saturating count, latched by a read of 0x40
0x44..0x46    DROP_COUNT        RO           0       As HIST_COUNT
0x48..0x4A    MALFORMED_COUNT   RO           0       As HIST_COUNT
0x4C..0x4E    RESERVED_COUNT    RO           0       As HIST_COUNT
0x50..0x51    READOUT_CYCLES    RO           0       16-bit saturating, latched by a read of 0x50
============  ================  ===========  ======  ================================================================

Control and commands
--------------------

CTRL.ACQ_EN starts acquisition from IDLE, or directly after INIT, when it is 1. A clear during a frame takes effect at
that frame's end, after which the chip stops in IDLE.

A write to CMD completes without error in any phase. Several bits can be set in one write, and they then act as the
table of `Concurrent requests`_ gives. The commands are given below.

==============  ====================================================================================================
Command         Action
==============  ====================================================================================================
FRAME_END       In ACQUIRE, ends the frame. In IDLE, reads out the histograms as they stand. Ignored in other phases.
MBIST_START     Requests a BIST run, held pending until the phase is IDLE or a frame's ALLOCATE ends. Ignored while
                a BIST run is in progress.
FILL_START      In IDLE, fills the 12 banks with the alternating pattern and returns to IDLE. Ignored in other phases.
CLEAR_COUNTERS  Clears HIST_COUNT, DROP_COUNT, MALFORMED_COUNT and RESERVED_COUNT.
==============  ====================================================================================================

Status and interrupts
---------------------

STATUS.PHASE gives the phase code: 0 INIT, 1 IDLE, 2 ACQUIRE, 3 DRAIN, 4 FINE, 5 COARSE, 6 ALLOCATE, 7 TEST.
MBIST_BUSY is 1 while a BIST run or a fill is running or pending. MBIST_DONE and MBIST_FAIL have the values of the
``mbist_done`` and ``mbist_fail`` pins.

The interrupt sources are given below. A bit of IRQ_STATUS is set by its event and cleared by writing 1 to it.

==========  ===========================================================================
Bit         Set when
==========  ===========================================================================
FRAME_DONE  A frame's ALLOCATE ends
MBIST_DONE  A BIST run ends, before the INIT clear that follows it
FILL_DONE   The fill ends and the chip is back in IDLE
==========  ===========================================================================

``irq`` is high when any bit of IRQ_STATUS is set together with its enable. The level is computed on clk_core, passed
through a two-stage synchronizer into ``apb_pclk`` and registered there. It follows a change of IRQ_STATUS or IRQ_ENABLE within three ``apb_pclk`` cycles, so it can still
be high for up to three cycles after the write that clears its source.

Counters
--------

HIST_COUNT, DROP_COUNT, MALFORMED_COUNT and RESERVED_COUNT count the event classes of the Alabama-LDP specification,
section Event processing, and stop at 0xFFFFFF. A read of the low byte returns bits [7:0] and copies bits [23:8] into a
snapshot that the two higher addresses return. READOUT_CYCLES works the same way with 0x50 and 0x51. It holds the core
cycles from the frame end to the end of ALLOCATE of the last frame and stops at 0xFFFF. The snapshots are 0 after reset
and change only on a read of the low byte, except that CLEAR_COUNTERS also clears the snapshots of the four event
counters.

BIST results
------------

MBIST_FAIL_MAP holds one bit per macro for the last BIST run. It is cleared when a run begins. The macro numbers are
0..3 for coarse_bank[0..3], 4..11 for fine_bank[0..7] and 12 for the gate map.

======================
Indirect memory access
======================

MEM_CMD reads any of the 13 macros and writes the gate map. READ copies word MEM_ADDR of macro MEM_SEL into MEM_DATA. A
bank word goes to [31:0] with [63:32] set to 0. WRITE writes MEM_DATA to word MEM_ADDR of the gate map. The transfer that
writes MEM_CMD completes, with wait states, only when the memory access has completed.

A MEM_CMD write ends with PSLVERR and does nothing in the cases below. MEM_DATA is then unchanged.

* The phase is not IDLE.
* WRITE is set and MEM_SEL selects a bank (0..11).
* MEM_SEL is above 12.
* MEM_SEL is 12 and MEM_ADDR is above 63.

A MEM_CMD write with both bits set is taken as a WRITE. A write with neither bit set does nothing, and ends with
PSLVERR only in the cases above. The gate map word formats are given in the Alabama-LDP specification, section
Memories. A host-written map must use window starts of 0..4,031 and at most 64 valid slots.

===========
Memory BIST
===========

``mbist_start`` is synchronized into clk_core, and its rising edge starts a run in the same way as CMD.MBIST_START. It
must stay high, and then low, for at least two clk_core periods (17.02 ns) each. A pin that is high when ``rst_n`` is
released counts as a rising edge. ``mbist_done`` and ``mbist_fail`` are registered on clk_core, change only at the start
and the end of a run, and are read as static levels. ``mbist_done`` is high from the end of a run until the next run
begins, and ``mbist_fail`` is high with it when any macro failed. A run takes about 30,760 clk_core cycles. It ends
before the INIT clear that follows it (1,536 cycles), so MBIST_BUSY is 0 during that INIT and a start then is held as
in any INIT.

===================
Concurrent requests
===================

The table below lists every place where two requests can meet on one address or resource, with the outcome.

+----------------------------------------------+------------------------------------------------------------------------------+
| Requests                                     | Outcome                                                                      |
+==============================================+==============================================================================+
| Back-to-back hits on one bank word, one, two | Every hit sees the result of the earlier ones through the forwarding         |
| or three cycles apart, either half           | registers. No increment is lost and each bin saturates at 65,535.            |
+----------------------------------------------+------------------------------------------------------------------------------+
| Coarse and fine request of one event         | Always in different banks, so they never meet.                               |
+----------------------------------------------+------------------------------------------------------------------------------+
| Both slots of one pixel hit (host map with   | Only slot 0's gate is incremented.                                           |
| overlapping windows)                         |                                                                              |
+----------------------------------------------+------------------------------------------------------------------------------+
| One gate named in two slots (host map)       | Both slots count into the gate. The first slot in the FINE walk reads and    |
|                                              | clears it, and the second reports no peak.                                   |
+----------------------------------------------+------------------------------------------------------------------------------+
| APB memory access against the engine         | MEM_CMD is refused with PSLVERR outside IDLE, and the engine makes no memory |
|                                              | access in IDLE. An accepted command holds the phase in IDLE until it         |
|                                              | completes, and a BIST start arriving meanwhile stays pending.                |
+----------------------------------------------+------------------------------------------------------------------------------+
| Frame marker and CMD.FRAME_END in one cycle  | One frame end.                                                               |
+----------------------------------------------+------------------------------------------------------------------------------+
| Frame marker outside ACQUIRE                 | Dropped and counted in DROP_COUNT.                                           |
+----------------------------------------------+------------------------------------------------------------------------------+
| ``mbist_start`` edge and CMD.MBIST_START in  | One BIST run.                                                                |
| one cycle                                    |                                                                              |
+----------------------------------------------+------------------------------------------------------------------------------+
| BIST start during a frame                    | Held pending (MBIST_BUSY = 1) until the frame's ALLOCATE ends. The chip then |
|                                              | enters TEST instead of ACQUIRE.                                              |
+----------------------------------------------+------------------------------------------------------------------------------+
| BIST start during INIT or a fill             | Held pending until the phase is IDLE, then run, or, when INIT goes on to     |
|                                              | ACQUIRE, until that frame's ALLOCATE ends.                                   |
+----------------------------------------------+------------------------------------------------------------------------------+
| BIST start during a BIST run                 | Ignored.                                                                     |
+----------------------------------------------+------------------------------------------------------------------------------+
| MBIST_START and FILL_START in one write, or  | The BIST runs and the fill is ignored.                                       |
| a pin start and FILL_START together          |                                                                              |
+----------------------------------------------+------------------------------------------------------------------------------+
| Several starts meeting in IDLE in one cycle  | They are taken in the order listed, and only the first acts. A FILL_START or |
| (a BIST start, FILL_START, FRAME_END, ACQ_EN | FRAME_END that loses is ignored. ACQ_EN stays set and starts acquisition     |
| set)                                         | when the started sequence has ended.                                         |
+----------------------------------------------+------------------------------------------------------------------------------+
| CLEAR_COUNTERS and a count in one cycle      | The clear wins and that count is lost.                                       |
+----------------------------------------------+------------------------------------------------------------------------------+
| IRQ_STATUS set and a write of 1 to clear it  | The bit stays set.                                                           |
| in one cycle                                 |                                                                              |
+----------------------------------------------+------------------------------------------------------------------------------+
| Clear of CTRL.ACQ_EN during ACQUIRE          | The frame runs to its normal end, then the chip stops in IDLE.               |
+----------------------------------------------+------------------------------------------------------------------------------+
| Code or threshold write during FINE, COARSE  | The new value may apply to part of the frame's records, and the order is not |
| or ALLOCATE                                  | defined. Codes and threshold are written in IDLE or ACQUIRE.                 |
+----------------------------------------------+------------------------------------------------------------------------------+
| Access in flight when ``rst_n`` asserts      | Completes with its own address and data or ends with PSLVERR. It never       |
|                                              | reaches another register.                                                    |
+----------------------------------------------+------------------------------------------------------------------------------+
| Access in flight when ``apb_presetn``        | The core either carries it out with its own address and data or never sees   |
| asserts                                      | it. The master sees no completion. It never reaches another register.        |
+----------------------------------------------+------------------------------------------------------------------------------+
| Access starting in the first cycle after     | Ends with PSLVERR while the APB side has not yet seen the core leave reset.  |
| ``rst_n`` is released                        |                                                                              |
+----------------------------------------------+------------------------------------------------------------------------------+
| Access starting in the first cycle after     | Held with wait states until the APB side leaves reset, then completes        |
| ``apb_presetn`` is released                  | normally.                                                                    |
+----------------------------------------------+------------------------------------------------------------------------------+
| Reads of a multi-byte counter                | The low byte latches the others, so the low byte followed by the higher      |
|                                              | bytes gives one consistent value. The order of counting against reading is   |
|                                              | free.                                                                        |
+----------------------------------------------+------------------------------------------------------------------------------+
| Reads of MBIST_FAIL_MAP or of multi-byte     | No snapshot. These change only at the end of a BIST run or through APB       |
| registers written by the host                | writes, so the host reads them when no run is in progress.                   |
+----------------------------------------------+------------------------------------------------------------------------------+

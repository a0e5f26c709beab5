Closures x and y: a buffer at the clk_core pad and antenna buffers, with two ways of setting the SRAM lead
==========================================================================================================

Run closure_x builds the chip with ``make signoff`` (``THREADS=7``; the backend stages at eight threads, as the
Makefile pins them) in a clean clone whose build folder was a copy of run closure_w's: the stamps of synthesis to
scan stitching matched, so the build started at the clock tree stage with run w's stitched database. Its flow is
commit 335b27c of branch rc-x, which is not in the repository and holds main's flow at 9741486 with the pending file
emptied:

- Clock tree stage: a sg13g2_buf_16 beside the clk_core pad takes the pad's loads (commit ef2ec0d). The pad's input
  cell had driven the SRAM branch root 1,340 um away at 1.03 ns of slew (run w). With the buffer in place, the tap
  rounds moved the branch onto the register tree (clk_core_core_regs, estimated lead 0.618 ns).
- ECO route: a buffer in front of each gate pin that the antenna round leaves over the ratio (commit 9741486, see
  Antenna below).

Run closure_y is run x's build from its detailed route on, with one more ECO change: a routed SRAM lead short of its
target by more than 0.12 ns moves the branch root onto the pad buffer's net before the delay cells set it. It was
built from branch rc-y, whose commits 4ce0d58 and 97f6ff3 add the change to 335b27c. Neither commit is in the
repository. They hold main's 75b7a51 and ef7629b in turn, each with the pending file emptied, and main took the
change out again with b8cc629 (it is kept on branch eco-root-move). Its first start stopped in round 1 when the
parasitic estimator crashed (signal 11) on a net estimated before any resizer change in the session. The second
commit (ef7629b on main) inserts the drive buffer first, and the second start ran.

Run eco_x (round 1 of the ECO alone, on run w's detailed route) tried a Metal1 adjustment of the ECO's incremental
global route (commit ef2ec0d, taken out by 6a81922), and then served as the test bed of the antenna buffers.

Verdicts
--------

Both end SIGNOFF FAIL. signoff_x, as printed::

    FAIL  electrical   19 of 22 items passed, 206 s
            fail slew/func/slow_1p08V_125C: 12 pins over; worst place21768/A 1.07 ns (at most 1), ANTENNA_179/A 1.069 ns (at most 1)
    FAIL  slack        42 of 47 items passed, 212 s
            fail setup/func/slow_1p08V_125C: -0.003627 ns (at least 0), u_core/fine_bank[7].u_hist_bank/modify_addr[2]_reg/Q to u_core/fine_bank[7].u_hist_bank/u_sram/u_macro/B_DIN[17]; 1 of 16239 endpoints miss, by 0.003627 ns in all
            fail hold/func/fast_1p32V_m40C: -0.017781 ns (at least 0), u_core/u_event_router/access_word[3]_reg/Q to u_core/fine_bank[6].u_hist_bank/test_wr_reg/SCD; 6 of 16203 endpoints miss, by 0.0519 ns in all

(the same slew line for mbist and shift, the same setup line for mbist and the same hold line for mbist and shift).
Antenna passes, and no slew miss is a clock pin.

signoff_y, as printed::

    FAIL  electrical   18 of 22 items passed, 274 s
            fail slew/func/slow_1p08V_125C: 15 pins over; worst clk_macro_root/A 1.216 ns (at most 1), wire25589/A 1.153 ns (at most 1)
            fail slew/func/typ_1p20V_25C: 2 pins over; worst clk_macro_root/A 1.067 ns (at most 1), wire25589/A 1.01 ns (at most 1)
    FAIL  slack        45 of 47 items passed, 305 s
            fail setup/func/slow_1p08V_125C: -0.078539 ns (at least 0), u_core/fine_bank[7].u_hist_bank/modify_addr[2]_reg/Q to u_core/fine_bank[7].u_hist_bank/u_sram/u_macro/B_DIN[13]; 2 of 16239 endpoints miss, by 0.08727 ns in all

Both print ``27 passed; failed: slack, electrical; not applicable: frozen, rebuilt, levels, faults, record``. Every
other check of signoff_x passes: lock, design, size, structure, bench, placement, antenna, crossings, parasitics,
equiv, corners, grid, coverage, clocks, constrained, exceptions, sdc, gatesim, macros, power (78.11 mW), routing, ir,
mutants (the survivors 29, 96, 102, 107 and 108, as on run w), rtl, lvs, drc and goals. signoff_y passes the same
checks, antenna included.

Causes and findings
-------------------

SRAM branch root's input (fixed on run x)
  With the buffer beside the pad, the pad's net has one load, and sign-off reads no slew miss on a clock pin of run
  x. The clock tree stage's own estimate of the branch's lead (0.618 ns on the chosen tap) read 0.467 ns after the
  detailed route, where the ECO's delay cells can only lower it: hold repair at the SRAM input pins took 749 buffers
  in round 1 (352 on run y, whose root moved), and round 2 read a lead of 0.648 ns.

Moving the root onto the pad buffer's net (run y, not merged)
  Round 1 moved the root (lead 0.467 to 0.762 ns, then 0.604 ns with one sg13g2_buf_2 ahead of the drive buffer), and
  hold repair took 352 buffers. But the ECO's route of the pad buffer's net, which it changed, took 3,298 um of wire
  for 1,112 um of pins around the gate map, and sign-off read 1.216 ns at the root's input and 1.153 ns at the
  register tree's first buffer. The move is taken out of main (b8cc629); it needs the net routed straight, or a
  buffer on the way.

Antenna (fixed on run x and run y)
  The nets over the ratio after the antenna rounds of runs w and eco_w2 were the same ones in every round
  (apb_psel_core at hold27525/A, net22838 at detour_34527015/A). In the routed DEF of run w, their diodes sat in the
  next cell column or row and joined the gate's Metal2 through a Metal3 jog, so they did not count for the Metal2
  ratio; the wire itself ran 175 and 272 um along Metal1 under a Metal2 run. A Metal1 adjustment of the ECO's
  incremental global route (0.9, run eco_x) left 68 antenna nets after round 1's route against 64 on run w and 4
  after the antenna round against 5, the same two nets among them, so it was taken out: those runs come from the
  main route. The fix is a sg13g2_buf_8 in front of each pin that the antenna round leaves over the ratio, whose
  input gate (0.7254 um2) takes the net's wire: on run eco_x's round 1 it took the 4 pins left to none (3 router
  markers against 6, 14 minutes). The report parser was seen to stop on a report that counts a violation but names no
  violated pin. On run x round 1 put 2 buffers in (72 nets after the route, 2 after the antenna round, 0 after the
  buffers; 18 markers), and round 2's antenna round ended at none; on run y neither round needed them.

Slews at the slow corner (run x)
  The 12 pins over 1.0 ns (1.006 to 1.07 ns) are the outputs and loads of two nets, net28332 and net28333 in
  final.odb, each driven by a sg13g2_buf_1 that ECO round 2's repair of long wires put in (wire28333, wire28334; in
  eco2.v, not in eco1.v), and each carrying two antenna diodes (ANTENNA_183/185, ANTENNA_178/179). The weak repeaters
  are where the slew goes over; whether the diodes came before or after the ECO round's slew repair is not traced yet.

clk_core skew (own clock report, both runs)
  Run x reads 1.898 ns against 1.5 ns: latest 3.855 ns (the gate allocator's registers behind the peak picker's
  clock gate, as on run w), earliest the SRAM pins at 1.957 ns; insertion fell by about 0.3 ns with the pad's buffer.
  The cause is now traced on run w's routed database: in the allocator's branch of the picker's gated tree, net
  clknet_5_1_0 (356 um between its pins) took 1,899 um of route, west along Metal3 at the die's north edge past its
  load and back through the gate map's channel, and reached the next buffer with 0.575 ns of slew; its stage and
  the next cost about 0.8 ns. A second net of that branch (clknet_5_0_0) took 1,893 um for 365 um. The channel
  between the fine banks' top edge and the gate map (82 um) is full on Metal3 for clock routes: the ECO's
  incremental global route, given those two nets alone with their wires taken off, gave them guides of 2,196 and
  2,138 um again. The final routes of runs x and y have two such nets in that tree as well (clknet_5_0_0, 2,072 um
  for 365 um on run x; clknet_5_2_0, 1,954 um for 384 um), and three leaves of the register tree take 1,943 to 2,197
  um for about 500 um.

Figures
-------

All at the slow corner unless named; sign-off figures from signoff_w, signoff_x and signoff_y, clock figures from
flow/clock_report.tcl.

==============================================  ======================  ======================  ======================
Figure                                          closure_w               closure_x               closure_y
==============================================  ======================  ======================  ======================
Global route setup after repair (ns)            -1.90                   -1.18                   as x
Detailed route: markers, antenna nets           -                       11, 49                  as x
SRAM lead, ECO round 1 start (ns)               0.884                   0.467 (no step)         0.467, moved: 0.762
SRAM lead, ECO round 2 start (ns)               0.697                   0.648                   0.738
Hold buffers of ECO round 1                     -                       749                     352
Antenna nets after each round's route           9 and 2 (round 2)       72, 2, 0; 4, 0          79, 0; 8, 0
Setup, sign-off (ns)                            +0.153                  -0.004                  -0.079
Hold at fast, sign-off (ns)                     +0.045                  -0.018                  met
Slew misses slow / typical / fast               1 / 0 / 0               12 / 0 / 0              15 / 2 / 0
Antenna nets, sign-off                          2                       0                       0
clk_core insertion and skew (ns)                4.178, 1.897            3.855, 1.898            not run
Hold buffers, share of cell area                2.96%                   3.01%                   not run
Utilization, final                              59.2%                   59.2%                   not run
IR drop VDD / VSS at the virus power            0.218% / 0.197%         0.224% / 0.201%         pass
Power, virus (mW)                               78.03                   78.11                   -
==============================================  ======================  ======================  ======================

The antenna row of run x gives round 1's route, its antenna round and its buffers, then round 2's route and its
antenna round. Run y's hold at fast is met in its slack check, which lists only setup among its failures; its own
scripts were not read for this record.

Worst setup and hold path of each mode in signoff_x (slack check's reports)::

    setup func  slow  -0.004 ns  fine_bank[7] modify_addr[2]_reg to fine_bank[7]'s SRAM B_DIN[17]
    hold  func  fast  -0.018 ns  u_event_router access_word[3]_reg to fine_bank[6] test_wr_reg (SCD)
    hold  func  slow  +0.121 ns
    setup mbist slow  -0.004 ns  as func
    hold  mbist fast  -0.018 ns  as func
    setup shift slow  +1.868 ns  rst_n to u_read_mux out_word[28]_reg
    hold  shift fast  -0.018 ns  as func

The project's own scripts of ``make signoff`` on run x: route-opens (0 of 51,849 signal nets without wires),
scan-sim (SCAN PASS, 1,033 shift cycles, eight chains of 969 flops), bist-sim (BIST PASS, mbist_fail 0, fail map
0x0000), hold-share (3.01%, HOLD SHARE PASS), utilization (53.0%, 56.8%, 59.2%, UTILIZATION PASS), clock-report
(MISS clk_core skew 1.898 ns over 1.500 ns at slow; typical and fast met, worst clock pin slew 0.131 ns at typical;
clk_apb 1.48 ns and 0.005 ns, clk_res 4.78 ns and 0.173 ns, clk_sns 1.00 ns and 0.022 ns), ir-map (VDD 2.69 mV,
0.224%, 0.280% at 1.25 times; VSS 2.41 mV, 0.201%, 0.251%; WNS setup -0.004 ns, hold -0.018 ns), four-state
(FOURSTATE PASS) and the floorplan check (FLOORPLAN CHECK PASSED).

The flow's own routed report (flow/final_timing.tcl, 5% OCV) reads setup -0.278 ns (TNS -1.618 ns) in func and
mbist on run x and hold -0.052 ns at fast.

Next
----

- The slew misses of run x: keep sg13g2_buf_1 out of the ECO's wire repeaters, or size the repeaters up after the
  last antenna round.
- The SRAM lead: the tap that the clock tree stage picks on estimates reads 0.15 ns less after routing; either pick
  the tap with that allowance, or move the root in the ECO with a buffer on the pad buffer's net so that the
  rerouted net cannot run 3,300 um unbuffered.
- clk_core skew: the picker's gated tree crosses the gate map's channel, whose Metal3 is full for clock routes. A
  clock-net route ahead of the signal nets there, or a channel sized for it, is the fix; neither is built.

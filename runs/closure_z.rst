Closure z: a final ECO round on the extraction of round 2's route
==================================================================

Run closure_z builds the chip with ``make signoff`` (``THREADS=7``; OpenROAD started at eight threads by the Makefile
and set to seven by the configuration) in a clean clone of branch rc-z: commit 5b3c599, which is main's flow at
e9ea312 with the pending file emptied. That commit and its branch are not in the repository: main's e9ea312 holds the
same flow, and main's 0adff43 empties the pending file in the same way. Its build folder started as a copy of run
closure_x's, whose stamps matched up to ECO round 2, so make rebuilt from the extraction of round 2's route on:

- Final ECO round (flow/eco_final.tcl, commit e9ea312): on the extraction of eco2.odb, slews, setup (to 0.05 ns on
  the flow's own timing) and hold are repaired twice over, without sg13g2_buf_1, and the changed nets are routed by
  the same script as the rounds before (flow/eco_route.tcl). The final fixes then start from its database
  (eco3.odb).

Cause of the misses of run x
----------------------------

The two rounds of the ECO estimate every net that they change from its Steiner tree, and the route then makes more of
some of them. Round 2 of run x ended with hold met at its 0.08 ns margin and setup at +0.17 ns on those estimates; the
extraction of its route, read in the final round's session, gave -0.05 ns of hold at fast and -0.28 ns of setup. A
session set up the same way on run x's final database read -0.052 ns on u_event_router access_word[3] to fine_bank[6]
test_wr_reg's scan input (its capture clock passes the clock leaf buffer that round 2 added ahead of that bank's clock
gate) and -0.279 ns on fine_bank[7]'s SRAM write data, where sign-off read -0.018 and -0.004 ns: the flow's own timing
is the more pessimistic of the two, by about 0.27 ns on that setup path. The 12 slew pins were the nets of round 2's
wire repeaters wire28333 and wire28334, both sg13g2_buf_1.

The final round changes few nets, so its estimates stand close to what the route makes of them. On run z it read
(flow's own timing, extraction of eco2.odb): setup -0.28 ns, hold -0.05 ns, TNS -1.56 ns, 7 slew violations within the
10% margin. It resized 2 cells (wire28333 and wire28334 to sg13g2_buf_2), inserted 31 hold buffers for 32 endpoints,
moved 9 of them among their loads, and ended at +0.05 ns setup and +0.08 ns hold on its estimates; 253 cells were new
or changed, and 93 nets were routed again (87 changed, 6 of router markers). Its route: 6 markers and 1 antenna net,
then 12 markers (the shorts on the grid's via stacks that the final fixes take out, as on run x) and no antenna net
after the antenna round. The round took 129 s and its route 1,479 s.

Verdict
-------

signoff_z (the Makefile's ``--record`` run) prints::

    SIGNOFF PASS alabama_ldp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every check passes: lock, design, size, structure, bench, placement, antenna, coverage, grid, crossings, equiv,
parasitics, electrical (no pin over a limit in any mode or corner), slack, corners, macros, power (78.12 mW),
constrained, clocks, exceptions, sdc, gatesim, ir, routing, rtl, mutants (the survivors 29, 96, 102, 107 and 108, as
on runs w and x), lvs, drc and goals.

Figures
-------

All at the slow corner unless named; sign-off figures from signoff_x and signoff_z.

==============================================  ======================  ======================
Figure                                          closure_x               closure_z
==============================================  ======================  ======================
Setup, sign-off (ns)                            -0.004                  +0.131
Hold at fast, sign-off (ns)                     -0.018                  +0.093
Hold at slow, sign-off (ns)                     +0.121                  +0.302
Slew misses slow / typical / fast               12 / 0 / 0              0 / 0 / 0
Antenna nets, sign-off                          0                       0
IR drop VDD / VSS at the virus power            0.224% / 0.201%         0.224% / 0.201%
Power, virus (mW)                               78.11                   78.12
Cell area, sign-off (um2)                       956,746                 957,279
==============================================  ======================  ======================

Worst setup and hold path of each mode in signoff_z (slack check)::

    setup func  slow  +0.131 ns  fine_bank[7] modify_addr[2]_reg to fine_bank[7]'s SRAM B_DIN[13]
    hold  func  fast  +0.093 ns  sns_data[17] to u_sensor_link data_q[17]_reg
    hold  func  slow  +0.302 ns  u_event_router chan_bank[3]_reg to fine_bank[4] dout_q[12]_reg (SCD)
    setup mbist slow  +0.131 ns  as func
    hold  mbist fast  +0.093 ns  as func
    setup shift slow  +5.021 ns  rst_n to ANTENNA_47/A
    hold  shift fast  +0.093 ns  as func

The project's own scripts of ``make signoff`` on run z, as printed: route-opens (51,880 signal nets, 0 without wires),
scan-sim (SCAN PASS, 1,033 shift cycles, 8 chains of 969 flops), bist-sim (BIST PASS, 30,758 core cycles, mbist_fail
0, fail map 0x0000), hold-share (HOLD SHARE PASS, 3.06% against 10%), utilization (53.0% floorplan, 56.8% placed,
59.2% final), ir-map (VDD 0.224%, VSS 0.201% at the virus power; 0.280% and 0.251% at 1.25 times it, against 2%),
fourstate (FOURSTATE PASS) and floorplan-check (FLOORPLAN CHECK PASSED) pass. clock-report fails at the slow corner on
the specification's clk_core skew::

    clk_core  all                  7520     1.960     2.851     3.855     1.896     0.163
    MISS  clk_core skew 1.896 ns over 1.500 ns

so ``make signoff`` exits 2 after every check has run. The typical and fast corners meet their clock targets (worst
clock pin slew 0.131 ns at typical against 150 ps).

clk_core skew: a fourth attempt (branch cts-alloc-path, not merged)
-------------------------------------------------------------------

The final round moves no clock buffer, so run z keeps run x's clock trees: latest the gate allocator's registers
behind the peak picker's clock gate (3.855 ns), earliest an SRAM pin (1.960 ns). Leaving the allocator out, the latest
clk_core pin of run x is a bank register at 3.259 ns (fine_bank[6] forward1_word[1]), 1.30 ns after the earliest SRAM
pin, so the skew target falls to that branch alone.

The global routes of run x (clock nets, sum of guide lengths against the pins' half perimeter) show why: the
allocator's branch of the gated tree runs along the gate map's channel, and two of its two-pin nets take 2,081 um for
368 um (clknet_5_0_0) and 2,023 um for 387 um (clknet_5_2_0). The guides of clknet_5_0_0 leave the channel at x 1,469
um, run west on Metal3 north of the core edge (y 2,369 um) past the gate map SRAM to the west strip, and come back
east through the channel: the channel's horizontal tracks under the gate map were taken. Four leaves of the register
tree (clknet_6_22 to 6_26) take 1,735 to 2,225 um for about 500 um, because Metal2 and Metal4 are blocked over the
macros and clock routes cannot cross a macro column vertically; they go round through the west strip.

The trial cuts the allocator's leaves from the picker's tree after the tree builder and feeds them from the gate
through buffers of their own, along the gate's channel south of the top macro row and round through the west strip
(flow/cts.tcl of branch cts-alloc-path, commit 1b66be1). At global route (run cts_alloc: the clock tree and global
route stages alone on run x's stitched database) the largest excess of guide length over twice the half perimeter on
the picker's tree was 59 um (clk_alloc_path_net_1, 1,073 um for 507 um, round the top macro row through the west
strip), against 1,344 um on run x. Run closure_alloc, ``make signoff`` in a clone of that commit, was stopped in ECO
round 1: on the extraction of its detailed route (slow corner, a session set up as the clock report's) the allocator's
latest pin read 4.024 ns against 3.830 ns on run x's detailed route, since the stage that splits fanout had put one
leaf 620 um from its buffer (0.72 ns of slew): it cuts loads into columns by x with no limit on their width. The
branch's second commit (f5f124e) moves only the leaves west of the gate and groups them by x under buffers of their
own (at most 8 leaves, at most 200 um wide). Run alloc_route (the clock tree, global route and detailed route stages
of that commit in the same clone, on run x's stitched database) reads, on the extraction of its detailed route and in
the same kind of session: the allocator's latest pin 3.335 ns, the picker's 3.243 ns, the other registers counted
1.766 to 3.146 ns (the session leaves out the sensor link, event FIFO, APB slave, reset synchronizers, clock divider
and result port) and the SRAM pins 1.976 to 2.560 ns, so 1.569 ns from the earliest to the latest pin, against 2.096
ns on run x's detailed route (3.830 and 1.734 ns). On run x, the ECO and final stages moved the extremes to 3.855 and
1.957 ns. The branch's commit 77fda0a (f5f124e with the pending file emptied), which is not in the repository and
has the build content of main's merge b34daea, was started as run closure_alloc2 from that detailed route. It is not
judged in this record.

Release run
-----------

release_z is ``signoff run signoff/alabama_ldp.toml --release -D build=build/alabama_ldp -j 6 --out build/release_z``
on the same build and checkout, after signoff_z (``--release`` and ``--record`` are refused together). It prints::

    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS alabama_ldp: 30 passed; not applicable: frozen, rebuilt, levels, faults

with ``release`` true in its report. The record check compares the sign-off figures with runs/signoff.csv as
signoff_z wrote it. The kit's extra DRC rules were not run (the command's note: a release of over 10,000 cells).
Commit 5b3c599 (branch rc-z) is release 1.0. It is not in the repository; its flow is that of main's e9ea312.

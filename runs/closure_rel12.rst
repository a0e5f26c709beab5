Closure rel12: the clk_core trunk with an SRAM tap of its own and a 0.5 ns clock-path limit
==========================================================================================

Run closure_rel12 builds release 1.2 with ``make signoff THREADS=7 SIGNOFF_OUT=build/signoff_rel12`` from an empty
build folder in a clean clone of main at cba6a7c, started at 10:35 UTC. During ECO round 1 (12:26 UTC) the clone was
fast-forwarded to d6c835e, whose only change to the build is flow/eco_final.tcl, read first by the final ECO round.
No stage before that round reads the file, so every stamp up to ECO round 2 is the same at both commits and the build
is the one that d6c835e makes from an empty folder. A run of d6c835e itself from an empty folder was not made.

A trial of the same flow ran 7 to 18 minutes ahead of it in a second checkout, from a copy of run closure_empty's
synthesis, with every stage from placement on run afresh (the clock-path limit in the SDC changes the placement's
inputs). Its databases are byte for byte those of closure_rel12 from placement to final.odb (cmp), so its readings
on the intermediate databases hold for this run. It found the one change that the final ECO round needed (see below).

Clock structure
---------------

flow/clock_trunk.tcl builds the spine down the column gap, the ribs and 29 taps, and the tree builder works below
them. The register taps are levelled with 57 delay cells. The SRAM branch hangs on a tap of its own on the spine
buffer of the fine 4 to 7 channel, with four channel buffers and seven column-side buffers above its 13 leaves, and
one delay cell between the tap and the root. The clk_core and apb_pclk pads feed buffers past the gate map's east end.
From the clock tree stage's log::

    cts: trunk of 29 taps for 1609 sinks, 2 unloaded rib buffers removed
    cts: feed buffer clk_core_feed25615 at 1430.96 2352.5 um drives 1 loads
    cts: APB feed buffer at 1430.96 2352.5 um drives 1 loads
    cts: trunk taps from 1.760 to 3.054 ns, target 3.054 ns
    cts: 57 delay cells put ahead of trunk taps
    cts: SRAM branch on the trunk: 4 channels, 11 channel and side buffers
    cts: SRAM tap step 0, SRAM pins 2.107 ns, bank registers 3.051 ns, lead 0.944 ns against 0.600 ns
    cts: SRAM tap step 1, SRAM pins 2.434 ns, bank registers 3.051 ns, lead 0.617 ns against 0.600 ns

Judged at the clock tree stage and at global route before the detailed route. On placement estimates at the slow
corner every clock network pin is under 0.5 ns (0.351 ns worst, at the register tree's first buffer and at the bypass
mux), the lead reads 0.601 ns and clk_core's skew 0.902 ns. The global route has no overflow and -0.15 ns of setup
after its repair (-1.61 ns before it, and -0.78 ns after it on run clock_trunk_a).

The specification's clock distribution section now states this plan and derives each target from the budget that
it serves. The history of the fixes tried on the tree builder's own top levels, which that section used to tell, is
in the records of runs closure_s, closure_t, closure_w, closure_x, closure_z and closure_ae.

Two causes found on the way
---------------------------

- On run clock_trunk_a's final database the new clock report read 11 pins over 0.5 ns at the slow corner. Among them
  were the clk_core and apb_pclk pads' own outputs (0.607 and 0.781 ns). Both pads lie above the gate map SRAM, and
  the routes to their loads went round its west end (1,500 um of wire and 0.17 pF on the clk_core pad's net). The
  feed buffers now sit past the SRAM's east end, and the pads' outputs read 0.280 ns on the routed chip. The first
  placement of the APB feed ahead of the tree builder stopped the builder on that net (CTS-0105, "already has clock
  buffer"), so the feed goes in after the tree, as the clk_core feed does.
- The trial's detailed route took the gate map channel's spine net (clk_trunk_c3_net, five rib buffers over 940 um)
  over 2,304 um of wire, and its two eastern rib buffers read 0.877 and 0.854 ns. The final ECO round's split
  (second buffer beside the driver for the loads over 0.45 ns) serves it, and the trial's final layout reads 0.364
  ns at worst. d6c835e adds a guard for a driver whose input net is at the fanout limit (the split then hangs the
  second buffer on the driver's own net) and keeps the trunk's delay cells out of the hold-buffer ladder, which had
  tried two of them on the trial's route. The guard did not act on this build: the spine net below had a load to
  spare.

Figures
-------

flow/clock_report.tcl at the slow corner in mode func, and the flow's own timing (both corners in one session up to
ECO round 2, so hold at the start of each round includes the result port's artifact of about -6 ns that the rounds
leave out; flow/final_timing.tcl one mode and corner a session on the final database).

=============================================  ====================  ====================  ====================
Figure (slow corner unless named)              Detailed route        After ECO round 1     Final database
=============================================  ====================  ====================  ====================
clk_core pins, earliest to latest (ns)         2.821 to 4.201        not read              2.824 to 3.874
clk_core skew (ns)                             1.380                 not read              1.050
SRAM clock lead (ns)                           0.588                 0.591                 0.591
Worst clock network pin (ns)                   0.877                 not read              0.364
Pins over 0.5 ns                               2                     not read              0
Setup, flow's timing, func (ns)                -1.36                 -0.32                 +0.089
Hold at fast, flow's timing (ns)               -                     -                     +0.080
=============================================  ====================  ====================  ====================

The route and final columns are the trial's clock report on its route.odb and final.odb, which are byte for byte
this run's. ECO round 1 read the lead at 0.588 ns, within the tolerance, and left the branch root where it was::

    eco: SRAM clock lead 0.588 ns before, 0.588 ns after; branch root on clk_trunk_sram_delay_net_025713 before,
    clk_trunk_sram_delay_net_025713 after; 0 SRAM tap delay cells removed

The move itself was run on run clock_trunk_a's detailed route, whose lead was 0.442 ns: the root went from the
west rib's net to the gap's, then to the west column's, and the lead came to 0.532 to 0.728 ns over three passes
(a test session, not a build). The version on main ends on whichever net read the lead nearest its target. The
final ECO round split one clock net::

    eco final: clock net clk_trunk_c3_net: 2 of 5 loads over the slew figure moved to clk_far_1 (sg13g2_buf_16,
    beside sg13g2_buf_16): {clk_trunk_c3_x2365_mid/A 0.981} {clk_trunk_c3_x1704_mid/A 0.957}

Clock report of the final database, mode func at the slow corner::

    Clock     Group                Pins    Min ns   Mean ns    Max ns   Skew ns   Slew ns
    clk_core  all                  7520     2.824     3.536     3.874     1.050     0.124
    clk_core  SRAM clock pins        25     2.824     2.879     2.946     0.122     0.047
    clk_core  bank registers       3168     3.238     3.470     3.603     0.365     0.107
    clk_res   all                    18     5.464     5.491     5.633     0.170     0.065
    clk_sns   all                   198     0.988     1.002     1.010     0.022     0.038
    clk_apb   all                    41     1.758     1.760     1.764     0.006     0.037

    Kind              Pins   Slew ns  Worst pin
    buffer            3238     0.364  wire25594/A
    clock gate          38     0.243  u_core/u_clock_gate_pick/u_cell/GCLK
    mux                  3     0.328  u_core/u_clk_div2/u_bypass/u_cell/X
    pad core side        4     0.280  u_pad_clk_core/p2c
    register          7769     0.124  u_core/u_gate_alloc/map_wr_reg/CLK
    pad outside          1     3.748  u_pad_res_clk/pad (board load, excepted)
    SRAM clock lead 0.591 ns (bank registers' mean less the SRAM clock pins'), target 0.600 +- 0.120 ns

The clock report failed once on a bad input, as it must: on run clock_trunk_a's final database it stopped with
``2 targets missed in func at slow: 11 clock network pins over the clock-path limit of 0.500 ns, worst 0.861 ns at
clk_macro_leaf_12/A; SRAM clock lead 0.447 ns outside 0.600 +- 0.120 ns``.

Against release 1.1 (run closure_empty, the tree builder's own top levels): clk_core skew 1.445 to 1.050 ns,
latest pin 3.351 to 3.874 ns, SRAM branch leaf slew at slow 0.956 to 0.047 ns, hold buffers 3.04% to 2.74% of the
cell area (flow/hold_share.py), utilization 59.2% in both.

Sign-off
--------

signoff_rel12 is the sign-off run of ``make signoff`` with ``--record``, which ended at 15:24 UTC. It prints::

    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS alabama_ldp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures: setup +0.307 ns (fine_bank[2]'s modify_addr[0] to its SRAM's B_DIN[6], func at slow), hold +0.089 ns
(sns_data[8] to the sensor link's data_q[8], at fast in every mode), clock pin slew 79.9 ps at typical, 77.59 mW on
virus_events, VDD 0.240% and VSS 0.184% of static drop, 955,581 um2 of cells, 0 router and DRC markers. runs/
signoff_rel12_paths.rst holds the worst setup and hold path of each mode, stage by stage. make then ran every own
script on the same build and exited 0 at 15:43 UTC (5.1 hours from the empty folder)::

    route_opens: 51729 signal nets, 0 without wires
    SCAN PASS: 1033 shift cycles
    BIST PASS
    HOLD SHARE PASS
    UTILIZATION PASS
    FOURSTATE PASS
    FLOORPLAN CHECK PASSED

The clock report met every target in each of its nine sessions (func, mbist and shift at the slow, typical and fast
corners). Its worst clock network pin is wire25594/A, the first repeater of the register tree below the clk_core
feed, at 0.364 ns at the slow corner in every mode.

ir_before is ``signoff run --only power,ir,slack`` on the build's fixed.odb (the database ahead of flow/ir_eco.tcl),
read by ``make ir-maps``: VDD 0.311% and VSS 0.199% at the virus power, setup +0.311 ns at slow and hold +0.089 ns at
fast. The IR ECO therefore takes VDD's worst drop from 3.73 to 2.88 mV and costs 4 ps of setup.

=====================================  ===============  ===============  ==========
Figure                                 Before IR ECO    Final            Bar
=====================================  ===============  ===============  ==========
VDD, virus power                       0.311%           0.240%           1.6%
VSS, virus power                       0.199%           0.184%           1.6%
VDD, 1.25 times the virus power        0.388%           0.300%           2%
VSS, 1.25 times the virus power        0.248%           0.231%           2%
Setup WNS at slow (ns)                 +0.311           +0.307           0
Hold WNS at fast (ns)                  +0.089           +0.089           0
=====================================  ===============  ===============  ==========

Release run
-----------

release_rel12 is ``signoff run signoff/alabama_ldp.toml --release -D build=build/alabama_ldp -j 6 --out
build/release_rel12`` on the same build, started once signoff_rel12 had written runs/signoff.csv (15:24 to 16:08
UTC). Its record check compares the figures with that file. It prints::

    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS alabama_ldp: 30 passed; not applicable: frozen, rebuilt, levels, faults

with ``release`` true in its report. The kit's extra DRC rules were not run (sign-off leaves them out of a release of
over 10,000 cells). Release 1.2 is commit d6c835e.

Not run or not checked
----------------------

- A run of d6c835e from an empty build folder (see the first paragraph).
- The routed move of the SRAM branch root on a build (the lead was within its tolerance), and the guard for a full
  input net in the final ECO round's split (it did not act).
- The kit's extra DRC rules, which sign-off leaves out at this size.

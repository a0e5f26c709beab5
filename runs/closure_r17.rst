Closure r17: release 1.4 on the mended pad ring
===============================================

Run closure_r17 builds 2794bce from an empty build folder (``make gds clock-report`` at 22:04 UTC, front end at 4
threads and every stage from the clock tree on at the flow's fixed 8). It carries the three mends aimed at
closure_r15's misses, all at the stage that made them: synchronizer first stages placed on their second stages
(clk_apb skew), weak-driver buffers in the final ECO round (setup), antenna buffers in the marker stage (antenna),
and the clock trunk's new tap for every clock gate that the tree builder moved, which closure_r16's clk_core skew
of 1.546 ns called for. ``make signoff`` followed on the same build at f6efb3a, whose flow inputs are those of
2794bce, with the sign-off run signoff_r17 recorded. The release run release_r17 ran on the same build at 4b667b6,
the commit that holds the record.

Stage times (s): synthesis 87, placement 114 and 53, clock tree 87, global route 439, detailed route 2,097, ECO
round 1 103 and 1,182, round 2 81 and 1,267, final round 93 and 356, marker route 410 and 383, final fixes 70, IR
ECO 71.

What the stages did
-------------------

Placement moved the same two synchronizer first stages as on closure_r16::

    place: u_core/u_apb_slave/u_sync_alive/stage1_reg moved 645 um onto its second stage
    place: u_core/u_apb_slave/u_sync_apb/stage1[1]_reg moved 32 um onto its second stage

The clock tree stage gave six clock gates that the builder had moved the tap nearest their new place, the peak
picker's among them::

    cts: clock gate u_core/u_clock_gate_pick/u_cell moved by the builder to 1516 1994 um, from tap
    clk_trunk_c3_x486_gate to clk_trunk_c2_x1341_gate
    cts: 2 clock gates moved off a macro, 6 given the tap nearest where the builder left them
    cts: 1066 hold buffers, 17407 um2 of 934157 um2 cell area (1.9%)

Global route ended with 22 gcells of overflow and -2.46 ns after its setup repair, and the detailed route with one
marker and 44 antenna violations. ECO round 1 began at -1.88 ns on the route's extraction and round 2 at -0.77 ns.
Round 1 read the SRAM clock lead at 0.540 ns, tried the two neighbouring trunk nets (0.666 and 0.557 ns after
repair) and kept its root. Each ECO route's antenna round ended with no violation (6 buffers in round 1, 1 in round
2). The final round split no clock net and buffered 13 weak drivers::

    eco final: weak driver _60517_/Y (sg13g2_nand3_1) 0.543 ns on a path at 0.020 ns buffered
    eco final: weak driver _60518_/Y (sg13g2_nor4_2) 0.749 ns on a path at 0.020 ns buffered
    eco final: 6 endpoints short of 0.15 ns, 13 weak drivers buffered

The two cells are closure_r15's slow stages on the register file's read mux path. The marker stage split 11 nets
over 0.9 ns in its first pass and 2 in its second, and each pass ended with one marker and no antenna violation.
The final fixes removed one via stack that shorted to VSS. The flow's routed timing of the final database reads
+0.183 ns for setup and +0.195 ns for hold in func at slow.

Results
-------

signoff_r17 (``make signoff SIGNOFF_OUT=build/signoff_r17 THREADS=8``, with ``--record``) ends::

    SIGNOFF PASS alabama_ldp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its report gives the worst setup path, now a bank's forwarding flag into the read mux, and the worst hold path::

    pass setup/func/slow_1p08V_125C: 0.44995 ns (at least 0), u_core/fine_bank[2].u_hist_bank/forward1_valid_reg/Q
    to u_core/u_read_mux/chan_word[0][8]_reg/D
    pass hold/func/fast_1p32V_m40C: 0.10652 ns (at least 0), sns_data[8] to u_core/u_sensor_link/data_q[8]_reg/D

The clock report (flow/clock_report.tcl) meets every clock target in every mode and corner::

    clk_core  all                  7520     2.600     3.225     3.523     0.923     0.156
    clk_apb   all                    41     1.941     1.947     1.954     0.013     0.038
    SRAM clock lead 0.538 ns (bank registers' mean less the SRAM clock pins'), target 0.600 +- 0.120 ns

The table compares the final databases of the three builds on the mended pad ring.

==========================================  ====================  ====================  ====================
Figure                                      closure_r15           closure_r16           closure_r17
==========================================  ====================  ====================  ====================
Setup, func and mbist at slow (sign-off)    -0.126 ns             not known             +0.450 ns
Hold, every mode and corner (sign-off)      +0.106 ns             not known             +0.107 ns
Antenna (sign-off)                          1 net, ratio 236.29   not known             none
clk_core skew and insertion, slow           1.299 and 3.921 ns    1.546 ns              0.923 and 3.523 ns
clk_apb skew, slow (target 0.600 ns)        0.611 ns              0.013 ns              0.013 ns
SRAM clock lead (0.600 +- 0.120 ns)         0.605 ns              0.593 ns              0.538 ns
Worst clock network pin (limit 0.500 ns)    0.436 ns              0.499 ns              0.443 ns
IR drop at the virus power, VDD and VSS     0.232 and 0.194%      not known             0.231 and 0.193%
Power at the virus (virus_events)           78.16 mW              not known             77.88 mW
Sign-off verdict                            FAIL                  not run to its end    PASS
==========================================  ====================  ====================  ====================

The own scripts of ``make signoff`` all passed on the same build, and ``make`` exited without an error::

    route_opens: 51621 signal nets, 0 without wires
    SCAN PASS: 1033 shift cycles
    BIST PASS
    share                 2.45 %  limit 10 %
    HOLD SHARE PASS
    final.odb         51291 cells      955683 um2  macros    1858291 um2  core     4754642 um2  utilization  59.2 %
    UTILIZATION PASS
    FOURSTATE PASS
    FLOORPLAN CHECK PASSED
    pad_ring_drc: main     0 faults
    pad_ring_drc: maximal  0 faults

The scan simulation shifted through each of the eight chains of 969 flops on the final netlist, and
the BIST run took 30,758 core cycles with mbist_fail low and a fail map of zero. The IR map script drew both rails
(VDD 0.231 %, VSS 0.193 % at the virus power, 0.289 % and 0.241 % at 1.25 times it).

Release run
-----------

release_r17 is ``signoff run signoff/alabama_ldp.toml -D build=build/alabama_ldp -j 7 --release --out
build/release_r17`` on the same build, in a worktree of 4b667b6, the commit that holds signoff_r17's record (01:11 to
01:52 UTC). It ends::

    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS alabama_ldp: 30 passed; not applicable: frozen, rebuilt, levels, faults

with ``release`` true in its report. The kit's extra rules were not run, as sign-off decides for a release of over
10,000 cells, and its drc check notes that nothing fails under the pad ring's 'tool:' row, which stays since
sign-off still reads no cut inside a pad. Release 1.4 is commit 4b667b6.

IR maps
-------

``make ir-maps SIGNOFF_OUT=build/signoff_r17`` ran ``signoff run --only power,ir,slack`` on fixed.odb, the database
ahead of the IR ECO (ir_before), and drew runs/ir_hotspot.png from it and runs/ir_map.png from signoff_r17::

    ir_before        VDD   194458 pins    3.68 mV   0.307 % of 1.20 V  x1.25  0.383 % (limit 2.00 %)  at clk_trunk_c0 (1347.1, 698.8)
    ir_before        WNS setup +0.454 ns at slow, hold +0.107 ns at fast
    signoff_r17      VDD   194458 pins    2.77 mV   0.231 % of 1.20 V  x1.25  0.289 % (limit 2.00 %)  at clk_trunk_c0 (1347.1, 698.8)
    signoff_r17      WNS setup +0.450 ns at slow, hold +0.107 ns at fast

VSS reads 0.208% before the IR ECO and 0.193% after it. runs/signoff_r17_paths.rst holds the worst setup and hold
path of each mode (``make worst-paths``).

Hand-off views
--------------

``make views pads`` built the hand-off views of this database (LEF, netlists, SPEF and Liberty at three
corners, SDC of each mode, GDS, chains) without an error, and the pad list it wrote equals doc/pads.rst.

Not done
--------

The kit's maximal deck ran on the pad ring alone (``make pad-drc``), not on the core. Global route still ends with 22
gcells of overflow, which the detailed route clears. A first start of signoff_r17, made before the setup, antenna
and record rows of the pending list were removed, was stopped after its first checks, where slack and antenna failed
only on those rows (``nothing fails under the pending row``).

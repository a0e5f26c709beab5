Closure floorplan: die, rows, grid vias, gate map channel, ties and clock layers
=================================================================================

Runs closure_floorplan_h and closure_rtl_k hold the floorplan-level fixes that
the first full sign-off (signoff_full.rst) asked for. Run h starts from the
synthesis of the frozen RTL as before. Run k adds the synthesis that keeps
the flip-flop names of small register arrays (the rtl check) and the clock
trees on Metal4 and Metal5. Both were judged at placement and at global
route before detailed routing, against run route_clock_scan_g of the old
floorplan.

Changes
-------

- Seal offset 48 um. The kit's seal ring has corner chamfers that reach
  44 um in from the die edge, and LVS read them as shorts into the corner
  pad cells at 41 um. The die grows from 3,010 x 2,690 um to
  3,020 x 2,700 um (8.15 mm2, within the outline goal of 8.21 mm2), and the
  frozen core rectangle is kept and centred.
- Rows stop 1 um short of every macro's top and bottom edge (row_halo). A
  row that ends on a macro edge ran its Metal1 rail 0.22 um into the macro,
  0.07 um from the macro's own Metal1 (M1.b 1,572, M1.e 780, and the seven
  LVS contacts at SRAM edges), with its N-well at the macro corners (NW.b,
  NW.b1). check_floorplan.py holds the halo; on the placed database of the
  old floorplan it failed as it should:

  .. code-block:: text

     FAIL  row halo               ROW_20 at y 408.24, ROW_118 at y 778.68, ROW_182 at y 1020.60, ROW_280 at y 1391.04

- TopVia2 cuts of the pad straps keep 1.6 um from the grid's own TopVia2
  arrays. pdn.tcl drew its strap cuts on a 1.96 um pitch from the strap
  edge, over arrays that pdngen had already placed where its TopMetal1
  stripes meet the ring, so cuts merged and stood too close (TV2.a 520,
  TV2.b 1,570, for example eight strap cuts inside the 20 x 20 um array
  at the north-east ring corner, (2708.4, 2388.7)). The new pdn database has
  no strap cut within 1 um of an array.
- Gate map channel 82.6 um instead of 64 um, from 15 um back gaps and a
  smaller south strip. On the global routes of run g, 210 to 230 nets crossed
  the channel horizontally against about 235 tracks after the routing
  margins (specification, Floorplan, Regions).
- The register file is held in the south strip (a region below the lowest
  macro row). Placement had drawn it into the gate map channel.
- Tie cells are shared by up to eight pins within 30 um, in a placement
  session of its own (place_repair.tcl): repair_design crashed (SIGSEGV in
  RepairDesign::repairDriver) when the ties were merged in the session of
  the timing-driven global placement.
- Macro straps on Metal5 at a 30 um pitch instead of 20 um, which frees
  Metal5 over the banks for signals; the grid had 0.48% of drop against
  1.6%.
- Run k only: synthesis maps memories to flip-flops right after the read
  (rtl check), and the clock trees route on Metal4 and Metal5 with a buffer
  every 600 um, built for those layers' resistance.

Figures
-------

==========================================  ==============  ==============  ==============
Figure                                      g (old plan)    h               k
==========================================  ==============  ==============  ==============
Die (um)                                    3,010 x 2,690   3,020 x 2,700   3,020 x 2,700
Tie cells after placement                   9,678           2,385           2,349
Utilization after placement                 58.0%           56.8%           57%
Hold buffers after the tree (% of area)     3.2             3.7             1.8
Nets buffered around a macro                271             345             363
Global route overflow (CUGR)                302             220             158
Setup WNS at global route, before repair    -4.85           -4.88           -2.82
Setup WNS at global route, after repair     -1.52           -0.44           -0.26
==========================================  ==============  ==============  ==============

Nets crossing the gate map channel horizontally on the global routes, at
cut lines across the channel (x in um):

==========  ==========================  ============================
x           g: Metal3 / Metal5 (64 um)  k: Metal3 / Metal5 (82.6 um)
==========  ==========================  ============================
700         114 / 103                   132 / 124
1100        116 / 99                    156 / 109
1300        127 / 94                    159 / 116
1500        106 / 84                    141 / 100
==========  ==========================  ============================

The wider channel draws more routes through it, so the use per track fell
less than its height grew, and Metal3 there still stands at its routing
margin. Overflow is not zero in either run: detailed routing was started
at 220 and 158, since a further floorplan run did not fit this session.

No congestion picture of the global route was made. CUGR fills neither
OpenROAD's routing congestion heat map nor a congestion report
(-congestion_report_file wrote nothing), and a map drawn from the route
guides read most channel bins over capacity where the router counted 158
overflow, because each guide stands for whole gcells. The cut-line counts
above come from the same guides, one net counted once per layer and cut.

Clock layers
------------

A copy of run h's stitched database was taken through the tree and global
route with the clock on Metal4 and Metal5, a buffer every 600 um and the
tree built for those layers, and compared with run h's tree on the same
global router (clock arrivals in ns at the register clock pins, slow corner,
parasitics from the global routes):

===================================  ===================  ===================
Figure                               h (stock layers)     Metal4 and Metal5
===================================  ===================  ===================
clk_core insertion min, mean, max    4.49 / 5.44 / 7.39   2.56 / 3.30 / 4.53
clk_core spread                      2.91                 1.97
clk_apb insertion mean, spread       4.23, 0.89           2.17, 0.28
Hold buffers after the tree          2,208 (3.7%)         1,081 (1.9%)
Global route overflow                220                  233
===================================  ===================  ===================

Run k takes these settings. A buffered trunk along the channels and the
column gap, as the closure issue plans it, has not been built.

Detailed route, ECO and sign-off of run k
-----------------------------------------

Run h was stopped in its antenna round after its 12 passes (293 markers,
then 547 to 554 in the round) once run k had overtaken it. Run k's router
went from 31,988 markers to 184 in 12 passes, against 293 for run h and 415
for run g at its pass 10. Its antenna round was stopped as well, and the
ECO took the routed database as it stood.

The ECO repaired both corners in one session (setup -0.77 to +0.01 ns and
hold -5.68 to +0.08 ns on its own estimates, 1,349 hold buffers and two
delay cells ahead of the SRAM branch). Two versions of its route failed
and are not in the flow: a fast-corner session for the result clocks
repaired none of its 7 endpoints (-0.19 ns), and after it and a diode pass
the router stood at 142,838, 140,834 and 140,861 markers in its first three
passes. From the main session's database the route went from 8,249 to 165
markers in 10 passes.

Sign-off of the final database (signoff_k_final, an --only run) and of the
routed database before the ECO with its GDS (signoff_k_route, a full run):

==========================================  =======================  =======================
Figure                                      signoff_full_b (old)     run k
==========================================  =======================  =======================
Setup WNS, slow corner                      -3.06 ns                 -1.60 ns (81 endpoints)
Hold WNS, func slow / fast                  -1.62 / -0.69 ns         -0.20 / -0.10 ns
Hold WNS, shift                             -6.76 ns                 -0.20 ns
Slew / capacitance misses, slow corner      524 / 31                 226 / 21
Clock pin slew, typical                     153 ps                   512 ps (20 pins)
Shorts in sign-off's trace                  241                      104 (before the ECO)
DRC markers (without density)               about 4,500              20
Density rules                               Activ, GatPoly, Metal2   all met
LVS                                         9 shorts, seal ring,     5 shorts
                                            7 SRAM-edge contacts
rtl check                                   4,661 registers differ   pass
Antenna nets                                0                        112
==========================================  =======================  =======================

The setup miss runs from the gate map's mem_ack to the register file's
mem_data, which the south-strip region put 2 mm apart; the clock pin slew
comes from leaves on the 600 um wires that repair_clock_nets now allows;
the slew and capacitance misses sit on the ECO's hold buffers, which no
electrical repair follows. These are the next fixes, together with a
diode pass that does not disturb the route.

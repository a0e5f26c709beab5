Closure route: routed timing, ECO estimates, clock leaves and macro blockages
=============================================================================

Run closure_route_n keeps the synthesis, floorplan and placement of run closure_rtl_k (its placement reran to the
same figures) and changes what follows: the pad straps, the routing blockages over the macros, and the ECO on the
routed database. Run closure_clock_m tried a shorter clock wire limit and was stopped in detailed routing. Run
closure_fastroute_p changes the global router after the router markers of run n were traced to it. The ECO was
developed on the routed database of run k before run n reached it (runs ecom to ecom5, not recorded as chips).

Causes and fixes
----------------

Routed reports without wire parasitics
  flow/final_timing.tcl and flow/clock_report.tcl ran extract_parasitics and then timed the design. In this OpenROAD
  the extraction does not reach the timer, so every net counted as its pin load: final timing read +0.39 ns of setup
  slack on run k where sign-off read -1.60 ns, and the clock report found no slew over 150 ps where sign-off found
  20 pins. The extraction stage now writes one SPEF per corner, with the capacitance unit scaled 1.12 at the slow
  corner and 0.88 at the fast (the scale that sign-off's own SPEF files carry), and the reports read it. A check
  counts the drivers that are left without parasitics; it fails on run k's final database read with the SPEF of the
  routed database before the ECO (1,374 drivers of the ECO's cells). On run k's final database the reports now read
  setup -1.73 ns and hold -0.26 ns at slow (sign-off: -1.60 and -0.20) and 513 ps of clock pin slew at typical
  (sign-off: 512 ps).

ECO nets counted as bare pin loads
  A net that the ECO changes loses its extracted parasitics, and the resizer had no other source, so hold buffers
  and the SRAM branch's delay cells were timed without wires. On run k the hold buffers drove routed loads of up to
  487 fF and setup missed by 1.60 ns through them. At coarse bank 2 the SRAM clock pin came 0.46 ns after its
  registers' clock, where the ECO had counted a mean lead of 0.40 ns over all banks. Each changed net is now estimated from its Steiner tree after every step. Two other
  sources failed: global routes of the routed database left pins unreached (RSZ-0074, GRT-0703), and with placement
  as the resizer's source every visited net was estimated afresh, so 153 slew misses on detoured nets went unseen.

Hold buffers at the driver
  repair_timing puts a hold buffer at the driver, where it drives the whole routed wire. With the estimates above,
  sign-off still found hold buffers driving 389 to 536 fF and setup -2.72 ns through one on the ECO of run k's
  routes. Each hold buffer now moves among the pins that it delays (383 of 1,019 on run k, 393 on run n), and the
  driver keeps the wire that it drove before.

Clock leaves around the macros
  A leaf net of the APB reset synchronizer, 411 um across, took 2,180 um of wire around the macros and reached its
  clock pins with 512 ps of slew at the typical corner. Run m repeated clock wires every 300 um instead of 600 um:
  297 repeaters instead of 83, 0.9 ns more insertion at the bank registers, hold -0.47 ns after the tree with 2.7%
  hold buffers, and setup -1.22 ns at global route against -0.26 ns. It was stopped. The ECO instead buffers each
  leaf whose pins see more than 0.16 ns at the slow corner (11 leaves on runs k and n); sign-off's clocks check then
  passed on the ECO of run k's routes.

Output hold of the result port
  At the board load an output pad falls about 0.5 ns sooner than it rises, so falling result data passed the rising
  forwarded clock by up to 0.18 ns at the fast corner. Two delay cells ahead of each result pad remove the miss.

Pad straps beside grid stripes
  The VSS straps on TopMetal1 stood 1.48 um from a grid stripe of the same net (TM1.b, 1.64 um). pdn.tcl widens a
  strap to meet a stripe that is closer than the layer's spacing.

Router markers inside the macros
  On run k, 162 of the 184 markers after detailed routing lay inside macro outlines, most of them Metal4 shorts with
  the SRAMs' supply pins. Metal2 and Metal4 are now blocked over every macro. The global route of run n was
  unchanged (overflow 158, identical slack), and 209 of its 219 markers were still inside macros, 150 of them
  Metal4 shorts with the new blockages: CUGR does not read the blockages, and its guides dropped to Metal4 inside
  the macros at 40 places beside their pin edges. FastRoute on the same database ended with no overflow and no
  Metal4 guide inside a macro in 2.5 minutes. Run p routes with it from run n's clock tree. Its first global route
  left 47 gcells of overflow before the repairs on the routes (the incremental routes after them ended with
  congestion reported, not counted), no Metal4 guide lies inside a macro, and the detailed router ended at 4 markers
  after 12 passes in 66 minutes, against 219 markers in about 1.7 hours on run n. The four are Metal3 shorts with
  the supply rails, for example VSS and net _07443_ at (1361.3, 2249.1) um.

Antennas
  One diode round follows the ECO's route. On the ECO of run k's routes it took the antenna nets from 107 to 4 and
  the router markers from 143 to 271.

Figures
-------

The table compares run k's final database (signoff_k_full) with those of runs n and p (signoff_n_part and
signoff_p_part, --only runs of the timing, routing, antenna and layout checks).

==========================================  ==============  ==============  ==============
Figure                                      k               n               p
==========================================  ==============  ==============  ==============
Global route overflow (gcells)              158             158             47
Router markers after detailed routing       184             219             4
Antenna nets after detailed routing         68              70              60
SRAM branch delay cells (ECO)               2               1               0
Hold buffers inserted by the ECO            1,349           366             179
Router markers after the ECO's route        165             184             6
Router markers after the diode round        (no round)      349             6
Antenna nets, sign-off                      112             4               2
Setup WNS, slow corner                      -1.60 ns        -4.14 ns        -0.73 ns
Hold WNS, slow / fast                       -0.20 / -0.10   -0.03 / -0.15   met / -0.11
Output hold, fast corner                    -0.18 ns        met             met
Slew / capacitance misses, slow corner      226 / 21        164 / 19        114 / 8
Clock pin slew, typical corner              512 ps          met             met
Signal nets without wires                   0               0               0
==========================================  ==============  ==============  ==============

The ECO's own figures at its end were setup -0.37 ns and hold +0.08 ns on run n, against -4.14 and -0.15 from
sign-off after the route. The routed timing report (flow/final_timing.tcl) read -4.25 ns, so the gap lies in the
ECO's estimates, not in the reports. The worst path runs from alloc_start_reg through two hold buffers that drive
435 to 491 fF in the gate map channel:

.. code-block:: text

     1    0.435    2.744    1.994    5.897 ^ u_core/u_frame_ctrl/alloc_start_reg/Q (sg13g2_sdfrbpq_1)
     1    0.003    0.059    1.718    7.615 ^ hold27928/X (sg13g2_dlygate4sd3_1)
     2    0.491    3.092    2.555   10.171 ^ hold27587/X (sg13g2_dlygate4sd3_1)
     ...
                                   -4.251   slack (VIOLATED)

Not run or not checked
----------------------

- Run n has no GDS, so drc, lvs, power and ir were not run on it; the memory BIST simulation was not rerun on its
  netlist (the scan shift simulation passed, 1,033 cycles).
- The first ECO attempt on run n started the incremental global route after the repairs and left 392 nets without
  guides or wires; that database was set aside, and the flow now counts such nets (flow/route_opens.py).
- Sign-off's routing check on run p found 4 shorts: three router shorts on Metal3 against the supply rails, and VDD
  to VSS on TopMetal1 at (515.7, 283.9) um, where the VSS strap of pad apb_paddr_1 (515 to 535 um) overlaps a VDD
  grid stripe (506.48 to 516.48 um). pdn.tcl places the straps without regard to the other net's stripes; run k's
  power grid has the same overlap. Run p's setup miss (-0.73 ns) runs from the gate map's map_word registers, which drive up to
  579 fF after the route, to the event router.
- The congestion picture (runs/groute_congestion_p.png) is drawn from a global route made again in the picture's
  own session. The macros show as full there because no layer below Metal5 has capacity over them.

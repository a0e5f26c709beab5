ECO r15: the final round and marker stage again on closure_r15
================================================================

Run eco_r15 takes closure_r15's database after ECO round 2 (eco2.odb and its extraction) through the final ECO round,
the marker stage's two passes, the final fixes, the IR ECO and the GDS again, with flow/eco_final.tcl,
flow/eco_markers.tcl, flow/antenna_buffers.tcl and flow/config.tcl of e954b28 in a worktree of ee3e5d7. It tests two
of the three mends of e954b28 on a layout whose misses are known, while the full build closure_r16 runs. The third
mend, the placement of synchronizer first stages, needs a new placement and is not in this run. A sign-off run
(signoff_r15b, without ``--record``) followed on its final database.

Setup
-----

On closure_r15 the final round left the register file's read mux path at -0.12 ns on its estimates and sign-off read
-0.126 ns. Its slowest stages were gates that sizing cannot help: sg13g2_nand3_1 and sg13g2_nand4_1 have no larger
cell, and sg13g2_nor4_2 is slow to rise into 0.047 pF of wire. The round now buffers such gates between its two
passes. Each logic gate on the worst 50 endpoints short of 0.15 ns whose stage takes over 0.40 ns gets an
sg13g2_buf_4 beside it for its whole net::

    eco final: weak driver _60517_/Y (sg13g2_nand3_1) 0.548 ns on a path at -0.655 ns buffered
    eco final: weak driver _60518_/Y (sg13g2_nor4_2) 0.776 ns on a path at -0.655 ns buffered
    eco final: weak driver _60522_/Y (sg13g2_nand4_1) 0.877 ns on a path at -0.655 ns buffered
    eco final: 9 endpoints short of 0.15 ns, 15 weak drivers buffered

The round's estimates then read +0.13 ns where they had read -0.12 ns, and the flow's routed timing of the final
database reads +0.112 ns at slow in func (-0.237 ns on closure_r15).

Antenna
-------

The marker stage had no antenna repair, so a violation on a net that it split and routed again stayed to sign-off.
It now puts the ECO rounds' antenna buffers in front of each violated pin and routes again::

    eco markers: 25 nets routed again, 1 DRC markers, 2 antenna violations
    antenna: buffer in front of _30603_/B
    antenna: buffer in front of fanout24428/A
    eco markers: 2 antenna buffers, 2 DRC markers, 0 antenna violations

fanout24428/A is the pin that sign-off failed on closure_r15. The second pass ended with one marker and no antenna
violation.

Results
-------

The table compares the sign-off runs of the two final databases.

==========================================  ======================  ======================
Figure                                      signoff_r15             signoff_r15b
==========================================  ======================  ======================
Setup, func and mbist at slow               -0.126 ns               +0.291 ns
Hold, every mode and corner                 +0.106 ns               +0.106 ns
Antenna                                     1 net, ratio 236.29     none
IR drop at the virus power, VDD             0.232%                  0.232%
Power at the virus                          78.16 mW                78.17 mW
clk_apb skew, slow (clock report)           0.611 ns                0.611 ns
SRAM clock lead (clock report)              0.605 ns                0.613 ns
==========================================  ======================  ======================

signoff_r15b ended SIGNOFF FAIL with 27 checks passed, DRC, LVS, gatesim and mutants among them. Antenna and slack
failed only on their pending rows (``nothing fails under the pending row ... remove the row``), and the record check
was open, since the run was not recorded. Stage times (s): final round 106 and 635, marker passes 908 and 393, final
fixes 72, IR ECO 79.

Not done
--------

clk_apb's skew is unchanged, as expected, since the placement is closure_r15's. The own scripts other than the clock
report, and ``make pad-drc``, were not run on this database. It is not a release candidate.

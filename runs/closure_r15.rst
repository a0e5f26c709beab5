Closure r15: the chip on the mended pad ring
============================================

Run closure_r15 builds main at 48fca4f from an empty build folder: the pad ring with a 1 um I/O filler beside every
supply pad, and no strap cuts over a core VDD pad's own (runs/pad_ring_drc.rst). The RTL and every other flow input
are those of release 1.3. The die is 10 um taller (3,020 x 2,710 um) and the frozen core sits one row higher, so
every stage from the floorplan on ran on new positions. It started as ``make gds`` at 14:44 UTC (front end at 4
threads, every stage from the clock tree on at the flow's fixed 8), and ``make route clock-report``, ``make
pad-drc``, the own scripts and a sign-off run (signoff_r15, without ``--record``) followed on its final database.

Stage times (s): placement 137 and 58, clock tree 84, global route 459, detailed route 2,440, ECO round 1 117 and
1,512, round 2 118 and 909, final round 111 and 566, marker route 464 and 424, final fixes 80, IR ECO 92.

What the stages did
-------------------

Global route ended with 22 gcells of overflow (14 on Metal1) where closure_rel13 had none, and the detailed route
began on it, since no second run would have fitted the session. The detailed router cleared it and ended at one
marker (six on closure_rel13).

ECO round 1 read the SRAM clock lead at 0.554 ns and moved the branch root for the first time on a build::

    eco: SRAM clock lead 0.554 ns before, 0.630 ns after; branch root on clk_trunk_sram_delay_net_025692 before,
    clk_trunk_c1_x486_mid_net after; 1 SRAM tap delay cells removed

The ECO routes ended with 3, 2 and 1 markers, against 193, 96 and 92 on closure_rel13, and no shorts over the gate
map SRAM. The marker stage split 12 nets over 0.9 ns in its first pass and none in its second, and left one
antenna violation in each pass. The final round split one clock net, a leaf net of fine_bank[2]'s gated clock
(0.452 ns), instead of the gate map channel's spine net.

Results
-------

The table gives the final database's figures beside release 1.3's.

==========================================  ==========================  ==========================
Figure                                      closure_rel13 (783100a)     closure_r15 (48fca4f)
==========================================  ==========================  ==========================
Die                                         3,020 x 2,700 um            3,020 x 2,710 um
Pad ring, kit's main and maximal decks      not run (2,112 at pdn)      0 and 0
Setup, func and mbist at slow (sign-off)    +0.204 ns                   -0.126 ns
Antenna (sign-off)                          none                        1 net, ratio 236.29
clk_core skew and insertion, slow           1.010 and 3.715 ns          1.299 and 3.921 ns
clk_apb skew, slow (target 0.600 ns)        0.180 ns                    0.611 ns
SRAM clock lead (0.600 +- 0.120 ns)         0.525 ns                    0.605 ns
Worst clock network pin (limit 0.500 ns)    0.369 ns                    0.436 ns
Hold, every mode and corner (sign-off)      +0.099 ns                   +0.106 ns
IR drop at the virus power, VDD and VSS     0.229 and 0.183%            0.232 and 0.194%
Hold buffers (under 10%)                    2.74%                       2.61%
Utilization: floorplan, placed, final       53.0, 56.8, 59.3%           53.0, 56.8, 59.2%
Signal nets without wires                   0 of 51,839                 0 of 51,710
==========================================  ==========================  ==========================

signoff_r15 ended SIGNOFF FAIL with 27 checks passed, DRC and LVS among them, and antenna, slack and record failed.
Hold is +0.106 ns, power 78.16 mW, and the static drop at the virus power VDD 0.232% and VSS 0.194%. The record
check compares the run with runs/signoff.csv, which still holds release 1.3's sign-off (setup +0.204 ns, 3,540
excepted endpoints against 3,532 here), since this run was made without ``--record``.

Sign-off's slack check::

    fail setup/func/slow_1p08V_125C: -0.12619 ns (at least 0), u_core/u_apb_slave/reg_addr[5]_reg/Q to
    u_core/u_reg_file/reg_rdata[7]_reg/D; 1 of 16241 endpoints miss, by 0.1262 ns in all

This is the register file's read mux, the worst path of release 1.3 too (+0.204 ns there). The flow's own routed
timing reads -0.237 ns on it. The path runs from the APB slave in the south strip through ten buffers of placement,
detours and long nets to the register file, and its slowest stages are weak gates at the end: _60522_
(sg13g2_nand4_1, 1.161 ns at 0.768 ns of slew behind a buf_8 on 0.349 pF), _60518_ (sg13g2_nor4_2, 0.672 ns) and
_60517_ (sg13g2_nand3_1, 0.551 ns). No ECO round upsized them.

Sign-off's antenna check::

    fail nets: 1 nets break an antenna rule: marker_split_net_28077 on Metal4 at fanout24428/A (ratio 236.29, at
    most 200.00)

The net is one that the marker stage made when it split a net, and its route's antenna round left the violation.

clk_apb's skew comes from one clk_apb register away from the APB slave's 33 port registers (2.713 ns against
2.102 to 2.149 ns). The clock report fails on it::

    MISS  clk_apb skew 0.611 ns over 0.600 ns

Not done
--------

No ECO round was run for the three misses, so main is not signed off. They stand in signoff/pending with these
figures, and so does the record check. ``make pad-drc`` ran both decks on the final GDS's pad ring, and neither found a marker. The scan and
BIST simulations of the final netlist were not run on this build.

Closure ae: the allocator's clock path through the final ECO round
===================================================================

Four runs of ``make signoff`` (``THREADS=7``; OpenROAD started at eight threads by the Makefile and set to seven by
the configuration) take branch cts-alloc-path's clock tree (the gate allocator's leaves behind the peak picker's clock
gate fed from the gate by a buffered path of their own, f5f124e; see the record of run z) through the ECO, the final
fixes, the GDS, sign-off and the project's own scripts. Each started in a clean clone of its commit.

===============  ========  ===========================================================================================
Run              Commit    Start
===============  ========  ===========================================================================================
closure_alloc2   77fda0a   run alloc_route's detailed route (branch cts-alloc-path with the pending file emptied)
closure_ae       d382fa4   closure_alloc2's build folder, whose stamps matched up to ECO round 2 (branch alloc-eco)
closure_ae2      ae03c8d   the same; stopped after the final timing stage
closure_ae3      058b344   the same
===============  ========  ===========================================================================================

Commit 77fda0a of branch cts-alloc-path is not in the repository. It holds f5f124e with the pending file emptied as on
main after run z. Main's merge b34daea has the same build content.

So runs ae, ae2 and ae3 share closure_alloc2's clock tree, detailed route and ECO rounds 1 and 2, and differ only in
the final ECO round (flow/eco_final.tcl and the configuration's Final ECO section).

Run closure_alloc2
------------------

The session stopped during its sign-off run (build/signoff_alloc2): lock, design, size, structure, bench, placement,
antenna, coverage, equiv, parasitics, crossings, corners, grid, exceptions, clocks, constrained, sdc, macros, routing,
power, gatesim, ir, mutants and rtl had passed, drc and lvs had not finished, the own scripts had not started, and two
checks had failed::

    FAIL  electrical   19 of 22 items passed, 277 s
            fail slew/func/slow_1p08V_125C: 1 pins over; worst clk_macro_leaf_12/A 1.022 ns (at most 1)
    FAIL  slack        45 of 47 items passed, 284 s
            fail setup/func/slow_1p08V_125C: -0.032411 ns (at least 0), u_core/fine_bank[7].u_hist_bank/modify_addr[2]_reg/Q
            to u_core/fine_bank[7].u_hist_bank/u_sram/u_macro/B_DIN[13]; 1 of 16238 endpoints miss

(the slew item failed in func, mbist and shift, the setup item in func and mbist). flow/clock_report.tcl, run by hand at
the slow corner on its final database outside make, read clk_core skew 1.368 ns with every target of the corner met
(latest 3.350 ns, an allocator register; earliest 1.982 ns, fine_bank[7]'s SRAM).

Causes, read on its final database and the extraction of ECO round 2 (sessions set up as the final ECO round's):

- Setup. The path ends in hold25936 (sg13g2_dlygate4sd3_1, 0.648 ns at the slow corner), a hold buffer of ECO round
  1, while the hold slack at that pin is 0.732 ns at the fast corner in func, mbist and shift alike: the buffer is not
  needed. The final round did not touch it because its estimates read the path met: in its second pass seven pin
  swaps took its worst setup from -0.134 to +0.054 ns, since every swapped net loses its extraction and is estimated
  from its Steiner tree, and the extraction of its route then read -0.308 ns on the flow's own timing (sign-off
  -0.032 ns).
- Slew. The SRAM branch's split buffer clk_split_325658 (sg13g2_buf_8, at 986, 1372 um) drives seven leaf buffers in the
  west column, spread over 1,650 um (y 635 to 2,283 um), with 0.66 pF of routed wire at the slow corner. Its three northern leaves read 0.964
  (clk_macro_leaf_4 and 5) and 1.026 ns (clk_macro_leaf_12, the gate map SRAM's, 910 um away). On run z's final database
  the same net read 0.866 and 0.931 ns at those leaves (flow's own extraction, same session). No round repairs clock
  nets: repair_design leaves them alone.

Final ECO round, changes
------------------------

- d382fa4 (run ae): the setup repair runs without pin swaps; hold buffers whose output reads setup slack under the
  round's margin step down a ladder (sg13g2_dlygate4sd3_1, sd2, sd1, sg13g2_buf_2) as long as their hold slack, over
  all corners and every path through them, stays at the hold margin (0.08 ns); a clock buffer whose net reads a load
  slew over 0.9 ns takes the next larger clock buffer.
- ae03c8d (run ae2): instead of the larger driver, the loads over 0.9 ns move to a second buffer of the same cell
  beside the driver; the hold buffer step runs on the extraction, before the repairs, as well as after them.
- 058b344 (run ae3): that second buffer is the next larger clock buffer (sg13g2_buf_16).

Run closure_ae
--------------

The round upsized clk_split_325658 to sg13g2_buf_16 (clk_macro_leaf_12/A 1.026 to 0.853 ns on the extraction), then
resized 36 cells in its first setup repair and 2 in its second, put in 28 hold buffers and found no hold buffer short
of the setup margin (it ran after the repairs, whose estimates read every path met); 285 cells were legalized and 145
nets routed again (0 markers, 0 antenna nets after the route). The flow's own final timing at slow: setup +0.020 ns,
hold +0.272 ns. Its sign-off run (signoff_ae) prints::

    SIGNOFF PASS alabama_ldp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with setup +0.212 ns (u_apb_slave reg_addr[2] to u_reg_file reg_rdata[4]), hold +0.093 ns at fast (sns_data[17] to
u_sensor_link data_q[17]) and 78.09 mW. But the larger driver brought the SRAMs of its net earlier (fine_bank[4]'s from
2.025 to 1.820 ns), and the project's clock report fails::

    clk_core  all                  7520     1.820     2.880     3.350     1.530     0.146
    MISS  clk_core skew 1.530 ns over 1.500 ns

Run closure_ae2
---------------

The round moved clk_macro_leaf_4, 5 and 12 to clk_far_1 (sg13g2_buf_8) beside clk_split_325658 and stepped 12 of 15
hold buffers down (hold25936 to sg13g2_dlygate4sd2_1: setup -0.242 to +0.081 ns, hold 0.734 to 0.608 ns on the
extraction). The flow's own final timing at slow: setup +0.043 ns, hold +0.272 ns. The clock report, run by hand at
the slow corner on its final database: clk_core skew 1.453 ns, every target of the corner met (earliest fine_bank[4]'s
SRAM at 1.898 ns). But clk_far_1's routed net left clk_macro_leaf_12/A at 1.072 ns of slew (leaves 4 and 5 at 0.883
and 0.865 ns), so sign-off's electrical check would fail again; the run was stopped there.

Run closure_ae3
---------------

The round (185 s) moved the same three leaves to clk_far_1, a sg13g2_buf_16 beside clk_split_325658; stepped 11 of 14
hold buffers down on the extraction (hold25936 to sg13g2_dlygate4sd2_1: setup -0.239 to +0.084 ns, hold 0.732 to
0.606 ns; hold28044 and hold27908 to sg13g2_buf_2), none after the repairs; then resized 26 cells in its first
setup repair and 5 in its second, and put in 28 hold buffers. 290 cells were legalized and 157 nets routed again
(1,554 s: 38 markers in one pass, 0 after the route, 0 antenna nets). On the extraction of its final database, the
flow's own timing at slow reads setup +0.032 ns and hold +0.272 ns, and the leaf inputs of the SRAM branch's western
split read 0.222 to 0.419 ns on the near net and 0.745, 0.763 and 0.956 ns (clk_macro_leaf_12) on clk_far_1's.

signoff_ae3 (the Makefile's ``--record`` run) prints::

    SIGNOFF PASS alabama_ldp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every check passes: lock, design, size, structure, bench, antenna, placement, crossings, equiv, grid, parasitics,
electrical (no pin over a limit in any mode or corner), slack, corners, coverage, macros, constrained, clocks, sdc,
exceptions, power (78.11 mW), gatesim, routing, ir, mutants, rtl, lvs, drc and goals.

Worst setup and hold path of each mode in signoff_ae3 (slack check)::

    setup func  slow  +0.209 ns  u_apb_slave reg_addr[2]_reg to u_reg_file reg_rdata[4]_reg
    hold  func  fast  +0.057 ns  u_gate_map test_data[1]_reg to the gate map SRAM
    hold  func  slow  +0.312 ns  fine_bank[2] request_op[0]_reg to u_mbist_ctrl bist_data[30]_reg
    setup mbist slow  +0.209 ns  as func
    hold  mbist fast  +0.057 ns  as func
    setup shift slow  +1.830 ns  rst_n to u_read_mux out_word[0]_reg
    hold  shift fast  +0.057 ns  as func

The project's own scripts of ``make signoff`` on run ae3, as printed, all pass, and ``make signoff`` exits 0:
route-opens (51,852 signal nets, 0 without wires), scan-sim (SCAN PASS, 1,033 shift cycles, 8 chains of 969 flops),
bist-sim (BIST PASS, 30,758 core cycles, mbist_fail 0, fail map 0x0000), hold-share (HOLD SHARE PASS, 1,799 hold
buffers, 3.04% against 10%), utilization (53.0% floorplan, 56.8% placed, 59.2% final), clock-report (every clock
target met at slow, typical and fast), ir-map (VDD 0.223%, VSS 0.209% at the virus power; 0.279% and 0.261% at 1.25
times it, against 2%), fourstate (FOURSTATE PASS) and floorplan-check (FLOORPLAN CHECK PASSED). The clock report at
the slow corner::

    clk_core  all                  7520     1.907     2.877     3.351     1.445     0.146
    clk_res   all                    18     4.617     4.643     4.785     0.168     0.067
    clk_sns   all                   198     0.982     0.994     1.002     0.020     0.038
    clk_apb   all                    41     1.479     1.481     1.484     0.006     0.035
    Every clock target of this corner met

(clk_core's earliest pin is fine_bank[4]'s SRAM at 1.907 ns; worst clock pin slew 0.118 ns at typical against
150 ps).

Figures
-------

All at the slow corner unless named; sign-off figures from the sign-off runs named.

==============================================  ==============  ==============  ==============  ==============
Figure                                          closure_z       closure_alloc2  closure_ae      closure_ae3
==============================================  ==============  ==============  ==============  ==============
Setup, sign-off (ns)                            +0.131          -0.032          +0.212          +0.209
Hold at fast, sign-off (ns)                     +0.093          (passed)        +0.093          +0.057
Slew misses, sign-off                           0               1 pin, 3 modes  0               0
Setup, flow's own final timing (ns)             -0.134          -0.308          +0.020          +0.032
clk_core skew, clock report (ns)                1.896           1.368 (hand)    1.530           1.445
clk_core latest / earliest pin (ns)             3.855 / 1.960   3.350 / 1.982   3.350 / 1.820   3.351 / 1.907
Power, virus (mW)                               78.12           -               78.09           78.11
Cell area, sign-off (um2)                       957,279         -               957,060         957,027
==============================================  ==============  ==============  ==============  ==============

Release run
-----------

release_ae3 is ``signoff run signoff/alabama_ldp.toml --release -D build=build/alabama_ldp -j 6 --out
build/release_ae3`` on the same build and checkout, after signoff_ae3 (``--release`` and ``--record`` are refused
together). It prints::

    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS alabama_ldp: 30 passed; not applicable: frozen, rebuilt, levels, faults

with ``release`` true in its report. The record check compares the sign-off figures with runs/signoff.csv as
signoff_ae3 wrote it. The kit's extra DRC rules were not run (the command's note: a release of over 10,000 cells).
Commit 058b344 is release 1.1.

Closure s: clock routes on Metal3, SRAM limits seen by the flow, and clk_core balanced on the routed chip
========================================================================================================

Run closure_s builds the chip from an empty build folder in a clean clone of the repository with ``make signoff``
(``THREADS=7``). Synthesis to detailed route ran with the flow of commit 3b14168. The ECO rounds ran with later
commits, pulled into the clone before each round started: round 1 with 4a25ebf, round 2 and the stages after it
with 1faaca5, and sign-off with the pending rows of 691d6fc. make rebuilds a stage only when the content of its
inputs changes, and those commits change only the ECO's scripts, the configuration's Routed ECO section and the
pending file; each round's stamp records its inputs. The Makefile that make had read at its start names
flow/clock_balance.tcl in no stamp (later commits add it to the ECO's).

Run closure_r is the flow of commit f86aacb (clock routes on Metal4 and Metal5 alone, the SRAM views as the kit
gives them) built the same way beside it. Its ECO round 1 ran with de956e1. Its round 2 stopped three times on faults
of flow/clock_balance.tcl (see below), and the make of its commit would then rebuild everything after the later
commits, so round 2 (with 1faaca5), the final fixes, the IR ECO, the extraction, the clock report and sign-off's
structure, parasitics, slack, electrical and clocks checks (signoff_r_part) ran by hand, with make's commands.

Causes and fixes
----------------

Clock leaves routed over the SRAMs
  The clk_core skew of run closure_eco_q was 2.29 ns: the gate map's and register file's registers came 1.2 ns
  after the banks, and the gate allocator's 1 ns after the rest of the peak picker's gated tree. Their clock nets
  were 5 to 7 times longer than their pins' span: clknet_6_40 (the gate map's) had 2,002 um of wire for 292 um of
  pins, going west on Metal5 over the gate map SRAM to its end and back, since clock nets routed on Metal4 and
  Metal5 only and Metal4 in the gate map's channel was full. With Metal3 as well (config clock_route_layers), the
  global route of run q's placement takes that net in 396 um and the picker's in 389 um (2,088 before), all clock
  nets in 3% less wire, and the first global route ends with no overflow (47 gcells before). The specification's
  clock distribution and design review row 19 say so.

SRAM limits the flow did not see
  The SRAM Liberty views give their input pins' max_transition as a quoted number ("0.5952"), which OpenSTA does
  not read, so every repair of the flow took those pins at the design's 1.0 ns and sign-off found 0.70 ns on write
  data pins. Each stage now reads a copy of the SRAM views with the numbers unquoted, written into the build
  folder by config.tcl (sram_view); on run q's final database 13 SRAM pins then became violators. The ECO also gives
  the long-net buffer to SRAM pins within 15% of their slew or capacitance limit (78 pins on run q's route), and its
  sta_pin escapes brackets in instance names only, since an SRAM bus pin is not found with its index escaped.

SRAM clock lead
  The lead of the SRAM branch over the bank registers was set in 0.64 ns steps (sg13g2_dlygate4sd3_1, which gives
  0.84 ns there), and run q kept 0.879 ns against the specification's 0.6 ns, so the SRAM pins set the low end of
  the skew. Each step now keeps whichever of three delay cells or sg13g2_buf_2 lands nearest 0.6 ns (0.879 to
  0.650 ns on run q's route, 0.894 to 0.642 ns on run s's).

Setup lost after the ECO's own estimates
  Sign-off read 0.118 ns less than round 2's estimates on run q and 0.160 ns less on run p's round-2 test, since the
  nets a round changes are estimated and routed after it. Setup is now repaired to a margin of 0.15 ns in the ECO.

Register groups outside the skew window
  flow/clock_balance.tcl runs in each ECO round after repair_design, on the extraction: the window runs from the
  earliest SRAM clock pin to that plus 1.3 ns (the 1.5 ns target less 0.2 ns). The highest subtree whose
  registers reach outside it and whose spread fits it moves to another net of its own tree within 300 um whose
  arrival brings it inside; one behind a clock gate that finds none gets a copy of its gate beside it (same enable
  and test enable) on an ungated net nearby. The trunk, the SRAM branch and nets with the tree builder's
  non-default rule neither lose nor gain a load. Faults met on the way: a gate was looked up by its plain name (odb
  escapes the brackets of fine_bank[7]'s), and round 2 of run r stopped OpenROAD in computeAverageCutResistance
  while estimating a moved net. The first stop was on a net with a non-default rule, and the guard above was added;
  the second was on a plain net, and a short session on run r's eco1.odb showed the cause: an estimate before any
  resizer command has run (insert_buffer or estimate_parasitics ahead of it avoided the stop). The balance now runs
  after repair_design. Whether nets with a non-default rule can be estimated was not tried again; the guard stays.

Figures
-------

All figures at the slow corner unless named. closure_r and closure_s share synthesis, floorplan, placement and
clock tree (their clock tree logs differ only in run times: 1,007 hold buffers, 1.8% of cell area).

==============================================  ======================  ======================
Stage and figure                                closure_r (Metal4-5)    closure_s (Metal3-5)
==============================================  ======================  ======================
Global route overflow (gcells)                  47                      0
Setup after the repair on global routes (ns)    -0.88                   -0.25
Detailed route: time, markers                   69 min, 4               82 min, 4
clk_core skew on the route's extraction (ns)    2.278 (1.953 to 4.231)  1.936 (1.822 to 3.758)
ECO round 1: lead on estimates, moves           0.879 to 0.650, 1       0.894 to 0.642, 16 (4 cloned gates)
clk_core skew on round 1's extraction (ns)      2.151 (2.250 to 4.401)  1.618 (2.307 to 3.926)
ECO round 2: moves (cloned gates)               30 (21)                 6 (4)
Router markers after round 2                    8                       4 (4 shorts to a supply; 2 via stacks
                                                                        removed by final_fixes.tcl)
clk_core skew, final database (ns)              2.130 (2.256 to 4.386)  1.639 (2.303 to 3.943)
SRAM clock lead, final database (ns)            0.883                   1.003
Setup, sign-off (ns)                            -0.017 (1 endpoint)     -0.310 (1 endpoint)
Hold at fast, sign-off (ns)                     -0.081 (3 endpoints,    +0.033
                                                gate allocator)
Slew misses slow / typical / fast               6 / 1 / 1               24 / 6 / 3
Capacitance misses                              0                       0
==============================================  ======================  ======================

The final skews come from flow/clock_report.tcl at the slow corner on each final database (make's clock report for
run s, by hand for run r); the sign-off figures from signoff_r_part and signoff_s_part (structure, parasitics, slack
and electrical; clocks too for run r, which passed). Run q, for comparison: skew 2.289 ns, setup -0.108 ns, hold
+0.036 ns, 32 slew and 2 capacitance misses.

Reading
-------

- Metal3 for the clock routes is the gain that holds: no global-route overflow, setup at global route 0.63 ns
  better, and the latest clock pins 0.47 ns earlier on the detailed route (3.758 against 4.231 ns).
- The lead step raised the earliest SRAM pin by 0.30 ns (run r) and 0.48 ns (run s), which is most of the skew
  gained after the route. Round 2 read the lead back at 0.85 to 1.0 ns on the routed trees, since only round 1
  sets it.
- The routed balance did not lower the latest pin: it rose from route to final by 0.155 ns on run r and 0.185 ns
  on run s. The moves were judged on estimates of the moved nets, and the routes of the tap nets that took new
  loads came out longer; the peak picker's gated tree on run r took 21 cloned gates in round 2 and still ended at
  4.386 ns. The clones put new loads on the enable and scan-enable nets, which now miss their slew limit (fine_bank[6]
  GATE 1.27 ns, a scan_en buffer 1.08 ns), and on run r three hold misses inside the gate allocator.
- The SRAM limits are now seen, but fine_bank[2]'s write data still miss: the ECO's long-net buffers stand at the
  drivers in the channel north of the macro, and the routes go around the macro to its south pin edge (B_DIN[8]:
  3,035 um of route, 1.70 ns of slew, the one setup miss of run s). A buffer at the driver cannot help such a net;
  the write pipeline must stand at the pin edge, as the closure issue asks.
- The clock pad's net now misses its 1.0 ns slew limit at wire25584/A (1.23 ns on run s, 1.12 ns on run r). On run
  q the SRAM branch's root (sg13g2_buf_16) hung on that net; now the lead step's delay cell (sg13g2_buf_2 on run s)
  does, with three antenna diodes that the ECO's route added beside it.

Sign-off of run s
-----------------

signoff_s is the full sign-off run that ``make signoff`` started on closure_s's final database and GDS (``-j 7``,
``--record``; runs/signoff.csv holds its figures). Its verdict line, as printed::

    SIGNOFF OPEN alabama_ldp (not signed off): 26 passed; open: slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

Lines of the open checks, cut at the first two pins::

    OPEN  electrical   15 of 22 items passed, 271 s
            fail slew/func/slow_1p08V_125C: 24 pins over; worst u_core/fine_bank[2].u_hist_bank/u_sram/u_macro/B_DIN[8] 1.7 ns (at most 0.5952), u_core/fine_bank[2].u_hist_bank/u_sram/u_macro/B_DIN[1] 1.386 ns (at most 0.5952)
            fail slew/func/typ_1p20V_25C: 6 pins over; worst u_core/fine_bank[2].u_hist_bank/u_sram/u_macro/B_DIN[8] 1.457 ns (at most 0.476)
            fail slew/func/fast_1p32V_m40C: 3 pins over; worst u_core/fine_bank[2].u_hist_bank/u_sram/u_macro/B_DIN[8] 1.248 ns (at most 0.38)
    OPEN  slack        45 of 47 items passed, 274 s
            fail setup/func/slow_1p08V_125C: -0.30979 ns (at least 0), u_core/fine_bank[2].u_hist_bank/modify_addr[0]_reg/Q to u_core/fine_bank[2].u_hist_bank/u_sram/u_macro/B_DIN[8]; 1 of 16246 endpoints miss, by 0.3098 ns in all

Worst setup and hold path of each mode, from the slack check's items (slack, start and end)::

    setup func  slow  -0.310 ns  fine_bank[2] modify_addr[0]_reg/Q to fine_bank[2] u_sram/u_macro/B_DIN[8]
    hold  func  fast  +0.033 ns  u_event_router chan_addr[11]_reg/Q to fine_bank[6] request_addr[2]_reg/D
    hold  func  slow  +0.183 ns  u_gate_map check1_data[3]_reg/Q to check2_data[3]_reg/SCD
    setup mbist slow  -0.310 ns  as func
    hold  mbist fast  +0.033 ns  as func
    setup shift slow  +4.833 ns  rst_n to ANTENNA_60/A
    hold  shift fast  +0.033 ns  as func

The other slow-corner slew misses, from the check's max_slew report: B_DIN[1] and B_DIN[5] of fine_bank[2]; the
clk_core pad's net (wire25584/A 1.23 ns, the lead's delay cell clk_macro_delay_r1_027289/A and three diodes beside
it, 1.23 to 1.27 ns, against 1.0 ns); the enable pins of fine_bank[6]'s clock gate and of its clone (1.27 ns) and
_37913_/Y; and a scan_en buffer (fanout24810) with the SCE pins it drives in coarse_bank[2], its gate and two clones
(1.08 ns); the pad pins are listed and not judged.

lock is N/A there because the clone stood outside the project's folder, with no lock beside it; CI runs it.
Passed, among others: hold in every mode and corner (+0.033 ns at fast), clocks (126 ps worst clock pin slew at
typical), routing (no open, short or rule violation), antenna, drc (591 rules and density), lvs, rtl and equiv (the
cloned clock gates included; rtl notes 4 of 27,582 compare points resting on random cycles), gatesim, crossings, ir
(VDD 0.226%, VSS 0.207% at the virus power), power (78.3 mW), mutants (survivors 29, 96, 102, 107, 108, as listed in
tests/cases/README.rst) and the bench (28,812 readout cycles, no lost event).

The project's own scripts: ``make signoff`` ran route-opens (0 of 51,854 signal nets without wires), scan-sim (SCAN
PASS, 1,033 shift cycles, eight chains of 969 flops), bist-sim (BIST PASS, mbist_fail 0, fail map 0x0000),
hold-share (3.07%, HOLD SHARE PASS) and utilization (53.0%, 56.8%, 59.2%, UTILIZATION PASS). For the clock report
its sub-make read the stamps of the route stages again, found eco1.stamp's inputs changed by the commits pulled in
after round 1 had run (1faaca5 moved the balance in eco.tcl), and began round 1 again; it was stopped four minutes
in, before it wrote any database (eco1.stamp now holds 1faaca5's hash; eco1.odb, eco2.odb and final.odb are those
signed off). The remaining scripts then ran by hand with make's commands on the same build folder:

- flow/clock_report.tcl, each corner: MISS clk_core skew 1.639 ns over 1.500 ns, MISS clk_apb skew 0.722 ns over
  0.600 ns; worst clock pin slew 0.156 ns slow, 0.130 ns typical, 0.116 ns fast. clk_apb's latest pins are
  u_rst_apb's stage1 and stage2 at 2.404 ns, behind a 600 um hop north in the macro column gap (max_length25659 at
  1.732 ns to wire25657 at 2.369 ns); the other 39 come by 1.834 ns. Run r, routed on Metal4 and Metal5: 0.289 ns.
- flow/ir_map.py on signoff_s: VDD 2.71 mV (0.226%, 0.283% at 1.25 times), VSS 2.48 mV (0.206%, 0.258%), WNS setup
  -0.310 ns, hold +0.033 ns.
- four-state simulation: FOURSTATE PASS; floorplan check: FLOORPLAN CHECK PASSED.

Next
----

- Move fine_bank[2]'s write pipeline (and every bank's) to its macro's pin edge in placement, rather than driving
  the SRAM inputs across the macro.
- Set the SRAM lead again in round 2 on the routed trees with the finer cells, or hang the lead's delay cells
  below the branch root, off the pad's net.
- Measure the balance's moves on routed nets before keeping them, or take flow/clock_balance.tcl out: on both runs
  it gained nothing on the routed chip and its clones cost slew on enable nets.


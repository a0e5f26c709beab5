Closures v and w: the ECO of 3fd44f3 on two placements, one with the APB reset synchronizer at the APB slave
============================================================================================================

Runs closure_v and closure_w each build the chip from an empty build folder in a clean clone with ``make signoff``
(``THREADS=7``; the backend stages at eight threads, as the Makefile pins them), side by side on one machine.

- closure_v: the flow of main at aa59993 (ECO of 3fd44f3: antenna diodes left out of the one-load count of the
  SRAM-pin buffer, slews repaired with a 10% margin), with an empty pending file. It was built from commit a551abe of
  branch rc-v, which is not in the repository and holds main's aa59993 with the pending file's electrical row taken
  out. Its stages up to the detailed route have the inputs of run closure_t and gave its figures.
- closure_w: the same, with the APB reset synchronizer moved to the APB slave's centre after global placement. It was
  built from commit 6ee615b of branch rc-w, whose parent dab6f46 holds the move. Neither commit is in the repository.
  Main's 9f9eca5 holds the same move, and 6ee615b is 9f9eca5 with the pending file's electrical row taken out.

Both ran with ``SIGNOFF_FLAGS="--record --release"``, which the sign-off command refuses (``SIGNOFF ERROR: CI and
releases compare figures with the record; write it in a run of your own``). The sign-off runs were therefore started
by hand on the same builds with the Makefile's flags (``make signoff-run``, ``--record``): signoff_w and
signoff_vr. The project's own scripts ran in ``make signoff``; ir-map, which reads the sign-off run's folder, was run
again after signoff_w.

Verdicts
--------

Both end SIGNOFF FAIL. signoff_w, as printed::

    SIGNOFF FAIL alabama_ldp (not signed off): 27 passed; failed: antenna, electrical; not applicable: frozen, rebuilt, levels, faults, record
    FAIL  antenna      0 of 1 items passed, 170 s
            fail nets: 2 nets break an antenna rule: apb_psel_core on Metal2 at hold27525/A (ratio 213.43, at most 200.00), net22838 on Metal2 at detour_34527015/A (ratio 234.39, at most 200.00)
    FAIL  electrical   19 of 22 items passed, 296 s
            fail slew/func/slow_1p08V_125C: 1 pins over; worst clk_macro_root/A 1.03 ns (at most 1)

(the same slew line for mbist and shift). signoff_vr failed antenna (1 net, net23891 on Metal4, ratio 284.15),
electrical (7 pins over at slow, worst place24095/A 1.083 ns; fine_bank[2]'s B_DIN[2] 0.3825 ns against 0.38 ns at
fast) and slack (hold -0.018 ns at fast, fine_bank[5] dout_q[31] to fine_bank[7] read_op[0] SCD, 4 endpoints).

Every other check of signoff_w passes: lock, design, size, structure, bench, placement, equiv, crossings, grid,
coverage (99.2% lines, 98.4% branches), parasitics, slack (47 of 47), corners, macros, exceptions, clocks,
constrained, sdc, power (78.03 mW, virus_events), routing, gatesim, ir, mutants (29 of 30, 16 of 20), rtl, lvs,
drc and goals.

Causes
------

Antenna
  ECO round 2 left 9 antenna nets after its route; its one antenna round put diodes on them and routed again, and
  the new diodes' routes left 2 nets over the ratio (eco2_route log: ``antenna round 0, 6 DRC markers, 2 antenna
  violations``). Run t's single round had ended at none.

SRAM branch root's input
  The clock tree stage found no tap for the SRAM branch on run w, so clk_macro_root hangs on the clk_core pad's net:
  from the pad's core pin at (1076, 2472) um to the root at (1317, 1372) um, about 1,340 um, beside the register
  tree's first buffer. The ECO read 1.04 ns there in round 2 (its report lists it) but repair_design does not touch
  a clock net, and the lead steps add cells behind the root, not ahead of it.

clk_core skew (own clock report)
  The latest pins of run w are the gate allocator's registers behind the peak picker's clock gate (4.178 ns; run t
  3.679 ns, the same registers), the earliest the SRAM pins (2.280 ns): skew 1.897 ns against 1.5 ns. That gate's
  944 loads are the peak picker (767, x 1,790 to 2,596 um) and the gate allocator (174, x 401 to 1,759 um along the
  north strip), 2,200 um end to end. The clock tree builder moves each clock gate to its loads (the gate stood at
  (709, 2268) um after placement and at (1506, 1981) um after the clock tree stage, on runs t and w alike), so the
  gated tree runs 1,100 um west to the allocator's far registers. A change that moved every clock gate to its loads'
  centre after global placement (run gate_place, not committed) was tried up to the clock tree stage on run w's
  inputs and dropped: the builder put the gates back where it puts them, and the clock arrivals at that stage did
  not change (latest 3.166 ns, earliest 1.752 ns, estimated).

Run v, whose placement is run t's, reads clk_core skew 1.543 ns and clk_apb 0.682 ns: the ECO's changes moved the
latest pins by 0.1 ns from run t's, within the spread of the picker's tree.

Figures
-------

All at the slow corner unless named; sign-off figures from signoff_t, signoff_vr and signoff_w, clock figures from
flow/clock_report.tcl in ``make signoff``.

==============================================  ======================  ======================  ======================
Figure                                          closure_t               closure_v               closure_w
==============================================  ======================  ======================  ======================
Global route setup after repair (ns)            -0.25                   -0.25                   -1.90
Setup, sign-off (ns)                            +0.229                  +0.017                  +0.153
Hold at fast, sign-off (ns)                     +0.044                  -0.018                  +0.045
Slew misses slow / typical / fast               3 / 1 / 1               7 / - / 1               1 / 0 / 0
Antenna nets                                    0                       1                       2
clk_core skew (ns)                              1.439                   1.543                   1.897
clk_apb skew (ns)                               0.689                   0.682                   0.006
SRAM clock lead, round 2 (ns)                   0.528                   0.683                   0.697 (no step)
Hold buffers, share of cell area                3.42%                   3.03%                   2.96%
Utilization, final                              59.3%                   59.2%                   59.2%
IR drop VDD / VSS at the virus power            0.225% / 0.207%         pass (not mapped)       0.218% / 0.197%
Power, virus (mW)                               78.3                    -                       78.03
==============================================  ======================  ======================  ======================

Worst setup and hold path of each mode in signoff_w (slack check's reports; the asynchronous group's recovery paths
have more slack)::

    setup func  slow  +0.153 ns  fine_bank[7] modify_addr[2]_reg to fine_bank[7]'s SRAM
    hold  func  fast  +0.045 ns  u_event_router access_word[24]_reg to fine_bank[7] forward1_word[10]_reg
    hold  func  slow  +0.204 ns  fine_bank[4] test_sel_reg to fine_bank[4]'s SRAM
    setup mbist slow  +0.153 ns  as func
    hold  mbist fast  +0.045 ns  as func
    setup shift slow  +1.726 ns  rst_n to u_read_mux out_word[28]_reg
    hold  shift fast  +0.045 ns  as func

The project's own scripts of ``make signoff`` on run w: route-opens (0 of 51,761 signal nets without wires),
scan-sim (SCAN PASS, 1,033 shift cycles, eight chains of 969 flops), bist-sim (BIST PASS, mbist_fail 0, fail map
0x0000), hold-share (2.96%, HOLD SHARE PASS), utilization (53.0%, 56.8%, 59.2%, UTILIZATION PASS), clock-report
(MISS clk_core skew 1.897 ns over 1.500 ns; the typical and fast corners met, worst clock pin slew 0.112 ns at
typical), ir-map (VDD 2.62 mV, 0.218%, 0.273% at 1.25 times; VSS 2.36 mV, 0.197%, 0.246%; WNS setup +0.153 ns,
hold +0.045 ns), four-state (FOURSTATE PASS) and the floorplan check (FLOORPLAN CHECK PASSED).

The flow's own routed report (flow/final_timing.tcl, 5% OCV) reads setup -0.115 ns (TNS -0.272 ns) in func and
mbist on run w and -0.250 ns on run v, and hold -0.049 ns at fast on run v; sign-off's slack check reads the
figures above.

Next
----

- Run eco_w2 tried two ECO changes on run w's round 1 database (branch eco-root, round 2, final fixes and the IR ECO,
  then sign-off's antenna, electrical and slack checks alone): a buffer of the root's size in front of the SRAM branch
  root when its input sees over 0.9 ns, and up to three antenna rounds after the ECO's route (set in that test's
  configuration only). The root's input met its limit, but the buffer took the lead from 0.697 to 0.566 ns, and hold
  then failed at the SRAM address pins (-0.112 ns at fast, 249 endpoints; -0.140 ns at slow); the clk_core pad's net
  still reached 1.006 ns at the register tree's first buffer, and fine_bank[2]'s B_DIN[0] came to 1.223 ns. The
  antenna rounds did not converge: rounds 2 and 3 kept the one net left (net22838, ratio 234) and raised the router
  markers from 6 to 12 shorts (repair_antennas warns that it should run one iteration on a detailed route). Neither
  change is merged. The pad's net is at its limit with either load on it: the SRAM branch wants its own tap off the
  register tree, or a buffer at the pad that drives both.
- The picker's clock gate: one gate for loads 2,200 um apart. A clone of the gate for the gate allocator's 174
  registers, made before the clock tree builder and placed at their centre (run cts_clone: flow/cts.tcl of branch
  gate-clone on run w's stitched database, judged at the clock tree stage), made it worse: the picker's own
  registers under the first gate then came latest, at 3.882 ns against 3.166 ns without the clone (estimated
  arrivals; earliest 1.752 ns in both), though setup at the end of the stage read -0.49 ns against -0.85 ns. It is
  not merged. The cause of the picker tree's lateness is not found yet: the builder's insertion below a gate is not
  balanced against the ungated registers.

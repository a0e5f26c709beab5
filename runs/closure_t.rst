Closure t: SRAM clock lead behind the branch root, no routed balance, buffers in front of the SRAM pins
======================================================================================================

Run closure_t builds the chip from an empty build folder in a clean clone of the repository with ``make signoff``
(``THREADS=7``). Synthesis to detailed route ran with the flow of commit f097447, whose stages up to the detailed
route have the same inputs as run closure_s's, and they gave the same figures (global route setup -1.23 ns before
its repair and -0.25 ns after, no overflow). Commit 45be7f6 was pulled into the clone while the detailed route ran,
before ECO round 1 started; it changes only flow/eco.tcl, so make's stamps of the earlier stages held, and its
sub-make of the checks rebuilt nothing.

Causes and fixes
----------------

The clk_core pad's net
  On run s the lead's delay cell stood ahead of the SRAM branch root, on the clk_core pad's net, which then missed
  its 1.0 ns slew limit (1.23 ns). The delay cells now stand between the branch root and a second sg13g2_buf_16
  that takes the root's loads, so the pad's net is as the tree builder left it.

SRAM lead set in every round
  Round 1 sets the lead on estimates, and run s read it back at 0.95 to 1.0 ns on the routed trees. Each round now
  sets it on its own extraction. Round 1 took it from 0.894 to 0.642 ns (the drive buffer and an sg13g2_buf_2),
  round 2 from 0.796 to 0.528 ns (sg13g2_dlygate4sd1_1; sg13g2_buf_2 would have left 0.695 ns).

Routed balance taken out
  flow/clock_balance.tcl lowered no latest pin on runs r and s, and its cloned clock gates broke the slew limit of
  the enable and scan-enable nets. It is removed.

Buffers in front of the SRAM pins
  The long-net buffer of a net to one SRAM pin now stands in front of the pin, a row past the pin keep-out, since a
  buffer at the driver cannot mend a net routed round the macro. fine_bank[2]'s B_DIN[8], 1.70 ns on run s, is no
  longer a miss. B_DIN[5] still is (0.779 ns): an antenna diode that the detailed route put beside the pin counted
  as a second load, so its buffer stayed at the driver north of the macro. Commit 3fd44f3 leaves diodes out of
  that count, after this run.

Figures
-------

All figures at the slow corner unless named, from signoff_t (sign-off) and flow/clock_report.tcl (skews).

==============================================  ======================  ======================
Figure                                          closure_s               closure_t
==============================================  ======================  ======================
Setup, sign-off (ns)                            -0.310 (1 endpoint)     +0.229
Hold at fast, sign-off (ns)                     +0.033                  +0.044
Slew misses slow / typical / fast               24 / 6 / 3              3 / 1 / 1
Capacitance misses                              0                       0
clk_core skew (ns)                              1.639 (2.303 to 3.943)  1.439 (2.240 to 3.679)
clk_core SRAM pins, mean (ns)                   2.543                   2.612
clk_core bank registers, max (ns)               3.926                   3.471
clk_apb skew (ns)                               0.722                   0.689
Worst clock pin slew, typical (ns)              0.130                   0.116
Hold buffers, share of cell area                3.07%                   3.42%
Utilization, final                              59.2%                   59.3%
IR drop VDD / VSS at the virus power            0.226% / 0.207%         0.225% / 0.207%
Power, virus (mW)                               78.3                    78.3
==============================================  ======================  ======================

Without the balance the latest pins came 0.26 ns earlier, and the bank registers (to 3.471 ns) are no longer the
latest; the earliest pin is now a register of the other group (2.240 ns), and the SRAM pins moved 0.07 ns later on
average with round 2's step.

Sign-off of run t
-----------------

signoff_t is the full sign-off run that ``make signoff`` started on closure_t's final database and GDS (``-j 7``,
``--record``; runs/signoff.csv holds its figures). Its verdict line, as printed::

    SIGNOFF FAIL alabama_ldp (not signed off): 26 passed; failed: slack; open: electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

The slack check failed only on its pending row, since nothing failed under it::

    FAIL  slack        47 of 48 items passed, 325 s
            fail pending/*: nothing fails under the pending row alabama_ldp:slack: remove the row

The row is removed. A sign-off run of slack and electrical alone on the same build with the new pending file
(signoff_t_pending) then read ``PASS  slack        47 of 47 items passed``. The electrical lines of signoff_t, cut
to the slow corner::

    OPEN  electrical   15 of 22 items passed, 303 s
            fail slew/func/slow_1p08V_125C: 3 pins over; worst u_core/fine_bank[2].u_hist_bank/u_sram/u_macro/B_DIN[5] 0.7793 ns (at most 0.5952), _56486_/A 1.041 ns (at most 1)

The third pin is _56485_/Y, the driver of _56486_/A (1.040 ns), a 445 um net that round 2's estimates held within
1.0 ns. Commit 3fd44f3 repairs slews in the ECO with a 10% margin, after this run.

Worst setup and hold path of each mode, from the slack check's reports (slack, start and end)::

    setup func  slow  +0.229 ns  u_apb_slave reg_addr[5]_reg to u_reg_file reg_rdata[2]_reg
    hold  func  fast  +0.044 ns  u_event_router access_word[1]_reg to fine_bank[7] forward1_word[15]_reg
    hold  func  slow  +0.184 ns  u_gate_map access_wdata[63]_reg to the gate map SRAM
    setup mbist slow  +0.229 ns  as func
    hold  mbist fast  +0.044 ns  as func
    setup shift slow  +1.878 ns  rst_n to u_read_mux out_word[10]_reg
    hold  shift fast  +0.044 ns  as func

Passed, among others: clocks, routing, antenna, drc, lvs, rtl, equiv, gatesim, crossings, ir, power, mutants
(96.7% and 80%) and the bench (28,812 readout cycles, no lost event). lock is N/A because the clone stood outside
the project's folder; CI runs it.

The project's own scripts, all run by ``make signoff`` on the same build: route-opens (0 of 52,068 signal nets
without wires), scan-sim (SCAN PASS, 1,033 shift cycles, eight chains of 969 flops), bist-sim (BIST PASS, mbist_fail
0, fail map 0x0000), hold-share (3.42%, HOLD SHARE PASS), utilization (53.0%, 56.8%, 59.3%, UTILIZATION PASS),
clock-report (MISS clk_apb skew 0.689 ns over 0.600 ns; every target of the typical and fast corners met), ir-map
(VDD 2.70 mV, 0.225%, 0.282% at 1.25 times; VSS 2.48 mV, 0.207%, 0.259%; WNS setup +0.229 ns, hold +0.044 ns),
four-state (FOURSTATE PASS) and the floorplan check (FLOORPLAN CHECK PASSED).

The flow's own routed report (flow/final_timing.tcl, 5% OCV) reads setup -0.036 ns at the slow corner in func and
mbist, on one endpoint in the correlator (fine_mode_reg to gen_group[3] term_sum_negated[15], whose capture clock
comes 0.8 ns before the launch clock), where sign-off's slack check passes.

Next
----

- The two electrical misses are mended by commit 3fd44f3 in a new build, not yet run.
- clk_apb: the APB reset synchronizer's registers still come last (2.388 ns against 1.836 ns for the slave's). The
  branch closure-u places them at the APB slave (run closure_u, with the SRAM-pin drivers moved as well). On
  closure_u's final database, read by hand with flow/clock_report.tcl at the slow corner while its GDS and
  sign-off were still running, clk_apb's skew is 0.007 ns, but clk_core's is 1.778 ns (other registers to
  4.160 ns), and flow/final_timing.tcl reads setup 0.000 ns at slow and hold -0.050 ns at fast (TNS -0.687 ns).

##########################
Alabama-LDP design review
##########################

.. sectnum::

========
Findings
========

The architecture was reviewed before any design work by working concrete cases through it and recomputing its budgets,
and the later changes to the architecture were reviewed in the same way. Every fault that could be shown with a failing
case was fixed in the architecture. The table gives each finding with its severity, the fix and the testbench run
(``+test=NAME``) or check that covers it. Rows 12 and 13 come from the second review, rows 15 to 19 from the first full
sign-off, row 20 from run s, row 21 from run t, rows 22 and 23 from runs w and x, and rows 26 to 28 from the review of
the clock trunk plan of release 1.2.

===  ==========================================  ========  ========================================  ======================
No.  Failing case                                Severity  Fix                                       Covered by
===  ==========================================  ========  ========================================  ======================
1    Windows and depths were taken modulo 4,096  serious   The code period is 4,032 units. Times     review_wrap
     although the coarse code repeats every                run 0..4,031, coarse bin 63 stays empty
     63 x 64 = 4,032 units. A target at time               and times of 4,032 or more are counted
     4,025 peaks at lag 0, whose window start              as malformed. Window start, offset and
     64 x 0 - 64 wrapped to 4,032, a time never            depth are all taken modulo 4,032.
     sent. Its events at 3,968..4,031 gave
     offsets of 4,032..4,095 and were lost, and
     depths read 64 units high.
2    Above 32 lanes the shadows of a coarse      serious   A pass lasts at least LANES cycles, so    review_wrap (coarse
     pass could not drain during the next                  a coarse pass is stretched above 32       targets at lags
     32-cycle pass. At 35 or 36 lanes, where               lanes. The readout table was restated     31..35), workload
     the sizing rule lands, lags 32..35 were               for every lane count.                     (readout_cycles)
     overwritten and a target there never
     became a candidate.
3    A reset of one side alone changed the held  serious   Four-phase level handshake with request   reset_core, reset_apb,
     APB address, data or read data during a               and acknowledge each reset in its own     reset_both
     transfer. An apb_presetn at 15 ns cleared             domain. The holding registers have no
     the held address and data before the core             reset. An access in flight at either
     sampled them at 20 ns, so register 0x00               reset completes with its own address
     was written with 0x00. An rst_n cleared               and data or ends with PSLVERR.
     the held read data and the read ended
     with 0 and no error. A toggle handshake
     also loses its parity on a one-sided
     reset.
4    A gate whose window held no return has no   serious   No-peak record with depth 0 and           review_peaks
     local maximum (all C(k) equal, or flat                amplitude 0, and the divider is not
     after saturation), yet a record was                   started. Equal local maxima go to the
     promised, and a picker starting at lag 0              lower lag.
     divided by zero.
5    Giving gates in pixel order to every        serious   Count the candidates strictly above T in  review_peaks
     candidate at or above the 64th strength T             one more scan. All of them get gates,
     starved stronger ones. 60 candidates of               and the rest go to candidates equal to
     strength 5 in pixels 0..29 and 40 of                  T in pixel and slot order.
     strength 100 in pixels 30..49 gave gates
     to 60 weak candidates and only 4 strong
     ones.
6    The code ring rotates two chips per cycle,  minor     A pass-base register steps by LANES at    workload
     so reaching the next pass base took 15 to             each pass end and loads the ring in one   (readout_cycles)
     111 idle cycles, about 20,000 cycles per              cycle.
     frame, and the readout missed the
     flyback.
7    Allocation was budgeted at 1,200 cycles,    minor     Strength is 22 bits (63 x 65,535 is       workload
     but a 24-bit threshold search alone takes             below 2^22). Allocation takes 1,784      (readout_cycles)
     1,536.                                                cycles and the readout table was
                                                           restated.
8    The interrupt was set from core status      minor     A level from the register file,           apb_regs (irq after
     but registered on clk_apb without a                   synchronized into clk_apb and             each source), sign-off
     synchronizer.                                         registered, listed among the crossings.   crossings check
9    A 2.65 mm die left 25 um at each end of     minor     Die about 3.02 mm x 2.71 mm, derived      Floorplan check in CI,
     the west pad row, but the seal ring needs             from the pad rows and the seal ring.      sign-off DRC
     about 41 um.
10   BIST on all 13 macros at once draws about   minor     BIST and fill work one channel row of     mbist, compared with
     60 mW of macro power against about 16 mW              four banks at a time, the gate map with   virus_events and
     for the event virus, so the grid sized to             row 0.                                    virus_readout in the
     the virus would exceed its bar in mbist.                                                        power record
11   Depth start + k at the wrap (start 4,032 -  minor     Covered by the fix of row 1 (modulo       review_wrap
     64, k = 100) overflowed 12 bits.                      4,032, 12.8 format).
12   The place of the long code in the period    serious   The waveform is specified: two            review_wrap, workload
     of 4,032 units was not stated. A long code            back-to-back long codes meeting at the
     repeating from each period start breaks               period start, with short-code chips 61,
     there (4,032 = 31 x 127 + 95), and an echo            62, 0 and 1 lit. The testbench draws its
     at window start + 90 then peaks at fine               photons from the delayed waveform, and
     lag 122, 32 units too far.                            fine lag 0 is read as 127.
13   The INIT clear wrote all 12 banks at once,  minor     INIT clears one channel row of four       INIT clear 62.0 mW on
     about 55 mW of macro power (3.4 times the             banks at a time (1,536 cycles), as the    the final netlist of
     event virus), in a phase that no IR run               fill does.                                closure_eco_q
     covers.                                                                                         (signoff_q_init)
                                                                                                     against 78.1 mW and
                                                                                                     73.1 mW for the two
                                                                                                     viruses (signoff_q,
                                                                                                     signoff_q_readout);
                                                                                                     INIT length checked in
                                                                                                     every run
14   The 75 um bank channel offers 41,000 um2    serious   The channels are 150 um wide. The bank    Placement count of
     per column half against about 49,000 um2              regions meant to hold each bank's cells   nets across a macro
     of pipeline for its two banks, so part of             in its channel have no effect (row 20).   (flow/macro_crossings
     each pipeline is placed across a macro                The south strip shrinks to about 80 um.   .py), global route
     (524 nets cross one) and global routing                                                         overflow
     ends with 1,594 overflow.
15   The gate map channel of 64 um carried 210   serious   The map channel is 82.6 um, from 15 um    closure_floorplan_h,
     to 230 horizontal nets against about 235              back gaps and a smaller south strip. The  closure_rtl_k (global
     tracks, and placement had put the register            register file's region in the south       route overflow 302 to
     file there too. Most router markers and               strip has no effect (row 20).             158)
     241 trace shorts of the first routed chip
     lay there.
16   Rows ended on the macros' top and bottom    serious   Rows stop 1 um short of every macro edge  Floorplan check (row
     edges, so their Metal1 rails ran 0.22 um              (row_halo), held by the floorplan check.  halo), sign-off DRC and
     into each macro (M1.b 1,572, M1.e 780,                                                          LVS of closure_rtl_k
     seven LVS contacts, NW.b at the corners).
17   The seal ring's corner chamfers reach 44    serious   Pad ring 48 um from the die edge, die     Seal ring check of make
     um in from the die edge, into the corner              3,020 x 2,710 um with the frozen core.    gds, sign-off LVS of
     pad cells at 41 um (LVS shorts).                                                                closure_rtl_k
18   One tie cell per tied pin gave 9,678 tie    minor     Ties are shared by up to eight pins       closure_floorplan_h
     cells, a quarter of the instance count.               within 30 um (2,349 ties).                (place_repair log)
19   Clock trees reached 4.5 to 7.4 ns of        serious   Clock nets route on Metal4 and Metal5     Clock report at the
     insertion at the slow corner with 2.9 ns              with a buffer every 600 um (2.6 to 4.5    slow corner, make
     of spread, routed around the macros on the            ns at global route, 2.0 ns spread).       signoff;
     resistive lower layers with a repeater                Metal3 was added after run                closure_rtl_k; global
     every 200 um.                                         closure_eco_q, whose leaves in the        routes of
                                                           channels went over the SRAMs (skew 2.29   closure_eco_q's tree
                                                           ns). The ECO sets the SRAM lead in every  (see the
                                                           round. A buffered trunk down the column   specification's clock
                                                           gap and along the channels, with taps     distribution);
                                                           per region (branch clock-trunk), met      closure_s (skew 1.64
                                                           every clock target on its routed chip     ns), closure_t (skew
                                                           (skew 1.22 ns) and passed every sign-off  1.44 ns,
                                                           check but the record's; not merged.       runs/closure_t.rst);
                                                                                                     clock_trunk_a
                                                                                                     (runs/clock_trunk.rst)
20   Neither placer honours a region whose       serious   Partly open. The ECO's long-net buffer    place_pins_a (no SRAM
     cells are not in a group, so the bank and             of a net to one SRAM pin stands in front  input driver over 150
     register file regions of rows 14 and 15               of the pin. As groups the regions         um away, 395 before),
     hold nothing. On run s only 26% to 42% of             stopped global placement, and with their  place_banks_b,
     each channel held bank cells, and                     cells moved in, setup failed at           closure_t
     fine_bank[2]'s write data was driven from             placement. Branch closure-u drops the
     the far side of its macro (B_DIN[8]: 3,035            regions and moves each driver of one
     um of route, 1.70 ns of slew against 0.595            SRAM pin in front of it.
     ns).
21   The APB reset synchronizer was placed near  minor     After global placement the synchronizer   closure_w (clk_apb
     the reset pad on the north edge, 600 um               is moved to the APB slave's centre.       skew 0.006 ns,
     from the APB slave that it resets, and its                                                      flow/clock_report.tcl)
     registers came 0.55 ns after the slave's
     (clk_apb skew 0.689 ns against 0.6 ns on
     run closure_t).
22   The clk_core pad's input cell drove the     serious   A sg13g2_buf_16 beside the pad takes the  closure_x (no clock
     SRAM branch root 1,340 um away and the                pad's loads at the clock tree stage,      pin over the slew
     register tree's first buffer, and the                 whose tap rounds then put the branch on   limit)
     root's input reached 1.03 ns of slew at               the register tree. Open: that tap's
     the slow corner against 1.0 ns (run                   routed lead (0.467 ns on run closure_x)
     closure_w).                                           is short of 0.6 ns.
23   Diodes that the antenna rounds placed       serious   A sg13g2_buf_8 goes in front of each      eco_x, closure_x
     beside a gate pin joined it through a                 gate pin that the ECO route's antenna     (antenna check passes)
     Metal3 jog, so they did not count for its             round leaves over the ratio; its larger
     Metal2 ratio, and the same nets stayed                input gate takes the net's wire.
     over the ratio through every round (runs
     closure_w and eco_w2).
24   The ECO rounds estimate the nets that       serious   A final ECO round repairs slews, setup    closure_z (SIGNOFF
     they change from Steiner trees: round 2               and hold on the extraction of round 2's   PASS: setup +0.131
     of run closure_x ended at +0.08 ns of                 route, without sg13g2_buf_1, and routes   ns, hold +0.093 ns,
     hold and +0.17 ns of setup on them, sign-             the few nets it changes                   no slew miss)
     off read -0.018 and -0.004 ns, and two                (flow/eco_final.tcl).
     of its sg13g2_buf_1 repeaters put 12
     pins over 1.0 ns of slew.
25   The gate allocator's registers behind the   serious   After the tree builder the allocator's    closure_ae3 (clk_core
     peak picker's clock gate were the latest              leaves west of the gate get a buffered    skew 1.445 ns, make
     clk_core pins (3.855 ns, skew 1.896 ns on             path of their own from the gate, grouped  signoff exits 0;
     run closure_z): the tree builder ran that             by x (flow/cts.tcl). The final ECO round  SIGNOFF PASS in
     gate's tree along the gate map's channel,             splits a clock net's loads over 0.9 ns    signoff_ae3),
     and two of its nets left the channel north            of slew onto a larger second buffer and   runs/closure_ae.rst
     of the core edge and came back (2.0 mm for            steps hold buffers down where their hold
     about 370 um).                                        slack allows.
26   The SRAM branch lead was set once at the    serious   The SRAM branch has a trunk tap of its    closure_rel12 (clock
     clock tree stage on placement estimates,              own with delay cells, and the first       report and ECO round
     and routed leads have read 0.467 ns (run              routed ECO round moves the branch root's  1's lead line)
     closure_x), 0.45 ns (run clock_trunk_a)               input to the trunk net whose arrival
     and 0.884 ns (run closure_w) against 0.6              brings the lead nearest its target,
     ns. On the trunk a lead of 0.884 ns takes             earlier or later (flow/eco.tcl). The
     clk_core's skew to about 1.66 ns, and one             clock report fails where the lead is
     of 0.45 ns adds about 0.15 ns of hold                 outside 0.6 +- 0.12 ns.
     padding on some 700 SRAM inputs.
27   A clock-path slew limit of 0.5 ns had no    serious   The SRAM branch is built with a buffer    closure_rel12 (clock
     routed repair: on run closure_alloc2 a                per channel and per column side, so that  report of every mode
     split buffer of the SRAM branch read 0.745            no branch net but the root's leaves its   and corner, split
     to 0.956 ns at its far leaves (0.66 pF of             channel. The last ECO round splits a      count)
     routed wire), and clock nets beside the               clock net's loads over 0.45 ns to a
     gate map routed 1,943 to 2,246 um for 292             second buffer beside the driver and
     to 500 um of pins.                                    never uses a larger driver
                                                           (flow/eco_final.tcl).
28   A clock-path limit for every clock covers   serious   The limit holds from the clock pads'      closure_rel12 (clock
     the res_clk output pad, which drives the              core-side outputs to every clock pin and  report names the pad
     10 pF board load with 3.748 ns of slew at             to the res_clk pad's core-side input.     pins), signoff_rel12
     the slow corner. No output pad of the kit             The pad's outside pin keeps the board-    electrical
     reaches 0.5 ns at that load.                          load exception of the other output pads,
                                                           with its slew at 10 pF as the written
                                                           reason.
===  ==========================================  ========  ========================================  ======================

===================
Recomputed as sound
===================

The review also recomputed the following and found them sound: pad counts and edge lengths, the bank address maps and
word packing, the 25-bit accumulator, the pass counts up to 32 lanes, two forwarding registers against the macro's lack
of read-during-write handling, non-overlapping windows across the period start, the 8-entry event FIFO and the 16-byte
result FIFO, the SRAM read and hold margins with the early macro clock, the hold-buffer estimate, the long-wire delays,
the port budgets through the pads, the clock tree depth, the scan shift time and the 1.6% IR bar.

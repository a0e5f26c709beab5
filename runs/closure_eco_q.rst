Closure ECO q: two ECO rounds, final fixes and the top-metal IR ECO
===================================================================

Run closure_eco_q rebuilds the chip from an empty build folder with the flow of commit 234c00e. It keeps the
synthesis, floorplan, placement, clock tree and routes of run closure_fastroute_p (every figure up to the detailed
route is the same: 47 gcells of global-route overflow, 4 router markers, setup -1.40 ns on the route's extraction)
and changes the pad straps of the grid, the ECO on the routed database and the stages after it. The ECO changes were
tried first on run p's final database (tests ecor2, ecor3 and smoke2, not recorded as chips).

Causes and fixes
----------------

VDD to VSS at a pad strap
  pdn.tcl placed each north and south pad's VSS strap on TopMetal1 without regard to the VDD grid stripes, and the
  strap of pad apb_paddr_1 lay on one (515 to 535 um against 506.48 to 516.48 um). A strap that would come within
  the layer's spacing of the other net is now moved along its pad to the nearest free place. 17 of 49 VSS straps
  moved, by 3.5 to 17.5 um. Sign-off's routing check finds no supply short on run q.

ECO estimates against the ECO's own routes
  The ECO estimates the nets that it changes from Steiner trees. Around the gate map its routes came out far longer:
  net19207 of run p measured 99 fF before the ECO and 512 fF after it, on a net 270 um across. The ECO now runs in
  two rounds, the second on the extraction of the first's route, and the SRAM clock lead is set in round 1 only
  (a delay cell added in round 2 on run p took the lead from 1.01 to 0.17 ns and opened 637 hold misses).

Hold buffers on setup paths
  repair_timing -hold gives one buffer to all the loads that it delays. On run p one of them put 1.8 ns into a gate
  map register's path to the event router, the worst setup path at -0.90 ns. A load that misses setup behind a hold
  buffer, and keeps its hold margin without the buffer's fast-corner delay, now goes back to the buffer's input
  (-0.90 to -0.48 ns on that path in a test). On run q no load qualified in either round.

Nets that repair_design cannot buffer
  repair_design failed to buffer some detoured nets (RSZ-0075 on gate map registers). A net still over its slew or
  capacitance limit then gets a strong buffer at its driver: 17 nets in round 1 and 9 in round 2 on run q.

Router shorts at the grid's via stacks
  Three signal wires on Metal3 crossed the Metal2 and Metal3 pads of 10 um via stacks from the rails to TopMetal1,
  and stayed shorted to VDD or VSS through every pass of the detailed route. Routing the three nets again on their
  old guides in each ECO round left the same shorts a few microns away. flow/final_fixes.tcl takes out the stack
  under each short; the rail keeps the stacks at the net's other stripes 100 um away, and check_power_grid finds
  both nets connected.

Cell names equal to net names
  insert_buffer numbers cell and net from one counter, and the long-net buffers took one prefix for both, so 24
  cells of run q carried another net's name. Sign-off's netlist reader stopped on them and its SPEF left those nets
  without parasitics (seen on the test smoke2). flow/final_fixes.tcl renames such a cell. The cause in eco.tcl (one
  prefix) was fixed after run q.

IR drop
  The IR ECO of runs/ir_hotspot.rst (TopMetal2 stripes widened to 25 um and carried on to the ring) is the last
  stage.

Figures
-------

The table compares run p's final database (signoff_p_part) with run q's (signoff_q, a full run with --record on
the final database and GDS).

==========================================  ==============  ==============
Figure                                      p               q
==========================================  ==============  ==============
Global route overflow (gcells)              47              47
Router markers after detailed routing       4               4
Hold buffers inserted by the ECO            179             175 + 4, 48
Nets routed again by the ECO                (one round)     1,213 and 274
Antenna nets after the last diode round     (not counted)   3 and 0
Setup WNS, slow corner                      -0.73 ns        -0.108 ns
Hold WNS, typical / fast                    -0.07 / -0.11   met / +0.036
Slew / capacitance misses, slow corner      114 / 8         32 / 2
Shorts in sign-off's routing check          4               0
Antenna nets, sign-off                      2               0
Clock pin slew, typical corner              met             105 ps
clk_core insertion / skew, slow corner      -               4.26 / 2.29 ns
Hold buffer share of cell area              2.48%           2.62%
Utilization, final                          59.1%           59.1%
IR drop VDD / VSS at the virus power        -               0.222% / 0.205%
DRC, LVS                                    (no GDS)        clean
==========================================  ==============  ==============

The ECO's own figures at the end of round 2 were setup +0.01 ns and hold +0.08 ns, and the routed timing report
(flow/final_timing.tcl) on the final database read setup -0.276 ns at the slow corner and hold +0.001 ns at the fast
corner in func.

Sign-off's verdict on run q is FAIL. Slack and electrical stay open, and routing, antenna, drc and lvs failed only
on pending rows left from run p, under which nothing failed. Every other check passed, among them rtl, mutants
(29 of 30 and 16 of 20, with the stuck cell of the bank model), gatesim, equiv, crossings, clocks, power and ir. The
project's own scripts on the same database gave SCAN PASS (1,033 shift cycles), BIST PASS, FOURSTATE PASS, no net
without wires, a hold buffer share of 2.62% and the floorplan check passed. The clock report missed one target
(clk_core skew 2.289 ns over 1.5 ns, insertion 4.26 ns). The worst paths of each mode, from sign-off's reports, are
listed below (slack in ns).

.. code-block:: text

   func  slow setup  -0.108  u_core/u_apb_slave/reg_addr[5]_reg -> u_core/u_reg_file/reg_rdata[2]_reg
   func  fast hold   +0.036  u_core/u_event_router/access_word[26]_reg -> u_core/fine_bank[6].u_hist_bank/dout_q[13]_reg
   mbist slow setup  -0.108  u_core/u_apb_slave/reg_addr[5]_reg -> u_core/u_reg_file/reg_rdata[2]_reg
   mbist fast hold   +0.036  u_core/u_event_router/access_word[26]_reg -> u_core/fine_bank[6].u_hist_bank/dout_q[13]_reg
   shift slow setup  +1.734  rst_n -> u_core/u_reg_file/mem_data[40]_reg
   shift fast hold   +0.036  u_core/u_event_router/access_word[26]_reg -> u_core/fine_bank[6].u_hist_bank/dout_q[13]_reg

The worst setup path crosses the chip from the APB slave to the register file through eleven buffers, four of them
driving more than 150 fF of routed wire:

.. code-block:: text

     3   21.0520    0.1576    0.4067    3.3683 ^ u_core/u_apb_slave/reg_addr[5]_reg/Q (sg13g2_sdfrbpq_1)
     2  311.8012    0.1687    0.1903    7.8906 v long_net_r1_27443_cell/X (sg13g2_buf_8)
     1  438.5645    0.6867    0.5197    8.8158 ^ place20230/X (sg13g2_buf_4)
     1  155.8188    0.1753    0.7034    9.5192 ^ wire27202/X (sg13g2_buf_8)
                                      -0.1084   slack (VIOLATED)

Both open classes come from nets that the ECO's routes took around the gate map. A third ECO round was tried on
run p's round-2 database with the long-net buffers placed ahead of repair_design and kept from later repairs by
dont_touch (test ecor3): 36 nets got the buffer, and hold repair then stopped on RSZ-3009 (insert_buffer found no
load it could move behind a dont_touch buffer). The flow after run q places the buffers ahead of repair_design and
runs setup repair with -skip_buffer_removal instead. On the same test database all 37 buffers stayed to the end of
the ECO session, map_word[46] drives only its buffer, and the ECO's own figures were setup +0.01 ns and hold
+0.08 ns. Routed, with final_fixes.tcl and without the IR ECO, sign-off's --only run on it (signoff_ecor3) read 22
slew and 1 capacitance misses at slow, the worst 0.705 ns at an SRAM B_DIN pin against 0.595 ns, where the same
test with the earlier eco.tcl (signoff_smoke3) read 32 and 2 with 3.575 ns at a gate map load. Setup was -0.150 ns
against -0.152 ns and hold at fast -0.078 ns in both; these start from run p's round 1, not run q's. A full run with
this version has not been made.

Not run or not checked
----------------------

- `make signoff` was not run in one piece: its parts ran side by side on run q (the routed reports, the GDS, the
  clock report, the scan shift, BIST and four-state simulations, the hold share, utilization, open-net and floorplan
  scripts, then `signoff run` and the IR map), each by its own make target.
- The pending rows of routing, antenna, drc and lvs were removed after the run. `signoff run --only antenna,slack`
  was run again on the database with the new pending file (signoff_q_pending); routing, drc and lvs were not.
- The IR map of run q (runs/ir_map.png, since replaced by run closure_rel12's) was the "after" map on the final
  database. The "before" and "after" maps of the IR ECO alone were made on run p's database (runs/ir_hotspot.rst).
- Round 2 wrote its database as final.odb under the rule of commit e8b270a, and it was renamed eco2.odb when the
  final fixes and the IR ECO were added behind it (commits 9826b7a to 234c00e); the stamps of every earlier stage
  were checked to be unchanged.
- The clock trunk was not built; clk_core's skew stays over the specification's 1.5 ns.

Closure rel13: indirect access against a BIST start, core-alive synchronizer, marker route
========================================================================================

Run closure_rel13 builds the chip with the two RTL mends of commit c09ec81: frame_ctrl stays in IDLE while the
register file accepts or holds an indirect memory access, and the APB side's core-alive flag takes ``rst_n`` as the
data of its synchronizer. The flow's inputs up to the final ECO round are those of release 1.2 (d6c835e).

It started as ``make signoff THREADS=10`` from an empty build folder in a clean clone of main at c09ec81 at 23:00
UTC. The front end ran at 10 threads and every stage from the clock tree on at the flow's fixed 8. During the
detailed route the clone was fast-forwarded to e2f18a0, which changes only documents, run records and the testbench,
so that the sign-off bench would run the new test. The run stopped at the final fixes (01:26 UTC), and the stage
that followed was written on its databases (below). Its last pass ran in a second clone at 783100a with a copy of
the first clone's build folder. No flow input of a stage up to eco3.odb differs between c09ec81 and 783100a (only
flow/eco_markers.tcl and the Makefile's rules after eco3.odb were added), so every stamp up to eco3.odb is the same,
but no run of 783100a from an empty build folder was made.

Stage times (s): synthesis 28, placement 105 and 58, clock tree 90, global route 266, detailed route 2,832, ECO
round 1 147 and 2,490, round 2 140 and 1,178, final round 130 and 1,175, marker route 748 and 541 in its two
passes. make exited 0 at 04:50 UTC.

What the route stages did
-------------------------

ECO round 1 read the SRAM clock lead at 0.559 ns, inside its tolerance, and left the branch root where the clock tree
stage had put it. It gave 177 nets over their slew or capacitance limit a long-net buffer (sg13g2_buf_8) at their
driver. The final round split one clock net, the gate map channel's spine net, as on release 1.2::

    eco final: clock net clk_trunk_c3_net: 2 of 5 loads over the slew figure moved to clk_far_1 (sg13g2_buf_16,
    beside sg13g2_buf_16): {clk_trunk_c3_x2365_mid/A 0.700} {clk_trunk_c3_x1704_mid/A 0.680}

The router's markers after each route: detailed route 6, ECO round 1 193, round 2 96, final round 92. Each ECO route
ended below 50 markers and its antenna round doubled them. 82 of the final round's 92 markers were shorts over the
gate map SRAM at x 1,140 to 1,250 um, on Metal4 against the SRAM's obstruction and its supply pins, on six channel nets
of round 1's long-net buffers (long_net_r1_27539, 27557, 27582, 27583, 27601 and 27609). The other ten were shorts to
grid via stacks elsewhere, of the kind that the final fixes clear. The six nets' drivers lie east of the SRAM and their
loads in the channel below it. Their routes went along the SRAM's north edge on Metal5 and came down across it with
Metal4 jogs, where the SRAM blocks Metal4. The incremental global route of each round may overflow, and in the
stage's first trial below the guide of long_net_r1_27539 ran Metal4 from 2,282 to 2,362 um over the SRAM at x 1,152
um. The final fixes, which remove a supply via stack under a router short, then stopped::

    Error: final_fixes.tcl, 70 final fixes: no via stack of VSS under the short at (1139.9000, 2330.4350)

flow/eco_markers.tcl, a stage of its own between the final ECO round and the final fixes, routes the nets of the
markers again. Three trials on the same eco3.odb:

==========================================================================  ========================================
Trial                                                                       Markers after the stage's route
==========================================================================  ========================================
Incremental global route, SRAM and the strip north of it at no capacity     47 (same nets, same place)
Incremental global route, SRAM alone at no capacity                         47, pass for pass as the first
Full global route with the global route stage's settings                    4, all shorts to a supply via stack
==========================================================================  ========================================

The region adjustment does not reach the incremental global route. The full global route took the 11 nets without
wires (6,775 um, one gcell of overflow) and the detailed router ended at four shorts to grid via stacks, which the
final fixes clear (five stacks removed). It changed the wires of 61 nets, clock nets and neighbours among them.

Sign-off of that first final database (signoff_rel13a, ``--record`` in the first clone) passed 28 checks and failed
electrical on six pins over the 1.0 ns slew limit, 1.03 ns at worst (_60136_/A), all loads of long_net_r1_27560, a
long-net buffer driving six loads over 1,925 um. No ECO round splits a net that a long-net buffer already drives.
make's own scripts passed on it (clock report: lead 0.524 ns, clk_core skew 1.007 ns, worst clock network pin 0.370
ns; scan, BIST, hold share, utilization, four-state, floorplan). The stage then also split each such net over 0.9 ns
on eco3's extraction. The second final database split two (long_net_r1_27560 and long_net_r1_27537) and failed
electrical on net20308, a buf_2 over 1,572 um, at 1.147 ns (_54625_/A): the stage's router had moved its wires. The
stage now splits every signal net that a standard cell drives, with no pad on it, over 0.9 ns, and runs twice, the
second pass on the first one's database and extraction. On this build the first pass split ten nets and routed 31
again (3 markers left), and the second split net20308 (1.11 ns on the flow's reading of eco4) and the net of
fine_bank[2]'s dout_q[16]. An extraction inside the stage had rewritten the wires it read, and the router stopped on
non-orthogonal wires of unrelated nets (DRT-1010), so the extraction comes from a session of its own.

Figures
-------

flow/clock_report.tcl read the final database in all nine sessions (func, mbist and shift at the slow, typical and
fast corners) and met every target. Mode func at the slow corner::

    Clock     Group                Pins    Min ns   Mean ns    Max ns   Skew ns   Slew ns
    clk_core  all                  7520     2.705     3.343     3.715     1.010     0.125
    clk_core  SRAM clock pins        25     2.705     2.756     2.834     0.129     0.046
    clk_core  bank registers       3168     3.020     3.282     3.502     0.482     0.098
    clk_res   all                    18     5.014     5.019     5.025     0.010     0.044
    clk_sns   all                   198     0.875     0.999     1.011     0.136     0.052
    clk_apb   all                    41     1.832     1.872     2.011     0.180     0.156

    Kind              Pins   Slew ns  Worst pin
    buffer            3328     0.369  clkbuf_leaf_38_u_core/fine_bank[2].u_hist_bank/gclk/A
    clock gate          38     0.255  u_core/u_clock_gate_pick/u_cell/GCLK
    mux                  3     0.357  u_core/u_clk_div2/u_bypass/u_cell/X
    pad core side        4     0.291  u_pad_clk_core/p2c
    register          7769     0.156  u_core/u_apb_slave/held_addr[1]_reg/CLK
    pad outside          1     3.748  u_pad_res_clk/pad (board load, excepted)
    SRAM clock lead 0.525 ns (bank registers' mean less the SRAM clock pins'), target 0.600 +- 0.120 ns

signoff_rel13 is the ``--record`` run of ``make signoff`` on the build in the second clone (03:53 to 04:34 UTC)::

    PASS  electrical   22 of 22 items passed, 151 s
    PASS  crossings    12 of 12 items passed, 191 s
    PASS  routing      6 of 6 items passed, 666 s
    PASS  lvs          24 of 24 items passed, 2506 s
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS alabama_ldp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

make then ran every own script on the same build and exited 0::

    route_opens: 51839 signal nets, 0 without wires
    SCAN PASS: 1033 shift cycles
    BIST PASS
    HOLD SHARE PASS            (2.74 %, 1,638 cells)
    UTILIZATION PASS           (53.0 % floorplan, 56.8 % placed, 59.3 % final)
    FOURSTATE PASS
    FLOORPLAN CHECK PASSED

ir_before_rel13 is ``signoff run --only power,ir,slack`` on the build's fixed.odb, the database ahead of the IR ECO,
drawn in runs/ir_hotspot.png; runs/ir_map.png is drawn from signoff_rel13 (both since replaced by closure_r17's maps). runs/signoff_rel13_paths.rst holds the
worst setup and hold path of each mode.

=====================================  ===============  ===============  ===============  ==========
Figure                                 Release 1.2      Before IR ECO    Final            Bar
=====================================  ===============  ===============  ===============  ==========
Setup WNS at slow (ns)                 +0.307           +0.208           +0.204           0
Hold WNS at fast (ns)                  +0.089           +0.099           +0.099           0
VDD, virus power                       0.240%           0.299%           0.229%           1.6%
VSS, virus power                       0.184%           0.200%           0.183%           1.6%
Power, virus_events (mW)               77.59            78.33            78.34            -
clk_core skew, slow (ns)               1.050            -                1.010            1.5
SRAM clock lead, slow (ns)             0.591            -                0.525            0.6 +- 0.12
Worst clock network pin, slow (ns)     0.364            -                0.369            0.5
Cell area (um2)                        955,581          -                960,988          -
Hold buffers, share of cell area       2.74%            -                2.74%            10%
=====================================  ===============  ===============  ===============  ==========

The worst setup path is now the register file's read multiplexer (the APB slave's reg_addr[1] to reg_file's
reg_rdata[7], func at slow), and the worst hold path the sensor input, as on release 1.2.


Release run
-----------

release_rel13 is ``signoff run signoff/alabama_ldp.toml --release -D build=build/alabama_ldp -j 8 --out
build/release_rel13`` on the same build, started once signoff_rel13 had written runs/signoff.csv (04:34 to 05:19
UTC). Its record check compares the figures with that file. It prints::

    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS alabama_ldp: 30 passed; not applicable: frozen, rebuilt, levels, faults

with ``release`` true in its report. Release 1.3 is commit 783100a.

Checks of the mends
-------------------

- The bench's mbist run sweeps an mbist_start pulse across a MEM_CMD gate map READ, gate map WRITE and bank READ
  (tb/alabama_ldp_tb.sv). On the RTL of 2028dd2 it fails: the transfer hangs at offsets of +45 to +52 ns for all three
  kinds and a gate map READ completes with a wrong word at +53 to +60 ns. On c09ec81 it passes, 20 commands completed
  and 9 refused in each kind.
- The crossings check with the narrowed reset entry flags the core-alive synchronizer of 2028dd2 and passes c09ec81
  (runs/crossings_core_alive.rst); the sign-off run below passed it on the final database.
- The floorplan check holds 53% within one point again and fails a floorplan at 49.9% (runs/floorplan_check.rst).

Not run or not checked
----------------------

- A run of 783100a from an empty build folder (see the first paragraphs).
- A simulation of ``rst_n`` falling inside an apb_pclk edge's aperture; the crossings check judges the structure.
- The bench's sweep starts every offset from one clk_core phase, and a gate map WRITE that completes cannot be read
  back, since the BIST and its INIT clear overwrite the map. Only the runs at the last offset of each kind go to the
  end of the BIST.
- gatesim run by hand on the placed, unstitched database fails apb_regs from the all-ones start at both 2028dd2 and
  c09ec81 (a STATUS read ends with PSLVERR at 508 us). A trace of the APB slave showed its state at APB_DONE with the
  request high for 2 us before that read, with no transfer in progress. The run's scan shift comes just before it,
  and the unstitched database leaves the scan inputs open. The cause was not traced further. The final netlists pass
  every run.
- The kit's extra DRC rules, which sign-off leaves out at this size.

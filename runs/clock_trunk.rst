Clock trunk: a buffered clk_core trunk with taps per region (branch clock-trunk)
================================================================================

Run clock_trunk_a builds the buffered clk_core trunk that the closure issue's clock-structure section asks for, on
branch clock-trunk (commit 038ff19, flow/clock_trunk.tcl, sourced by flow/cts.tcl when the configuration's
``clock_trunk`` is 1), and compares it with the tree builder's own top levels on the same stitched database (the
build of run closure_ae3, whose stages up to stitching are those of main). It ran ``make`` from the clock tree
stage to the final database, the clock report and the routed timing of mode func (``make -k clock-report
build/alabama_ldp/final_timing_func_slow.rpt build/alabama_ldp/final_timing_func_fast.rpt``) in a clone of the
branch whose build folder held copies of closure_ae3's stages up to stitching; from the global route on it ran at
a lower CPU priority beside run closure_empty.

Structure
---------

- Spine: one sg13g2_buf_16 in each channel between macro rows where it crosses the column gap (x 1,341 um; y 699,
  1,307, 1,916 and 2,252 um), since the gap itself has no rows. The pad's feed buffer drives the buffer in the fine
  0 and 1 channel (1,916 um, 660 um from the pad), which drives the channels above and below in turn.
- Ribs: from each spine buffer, a buffer halfway along the channel to each of five tap points: the west strip (x 486
  um), over the west column (980), the gap (1,341), over the east column (1,704) and the east region (2,365).
- Taps: every register clock pin and clock gate on clk_core goes to the nearest tap of its kind; register and gate
  taps are separate, and a gate tap within 600 um of the spine hangs on the spine buffer itself (where the fanout
  limit of 8 leaves a load), since a gate's registers come a gate and a tree later than the registers beside it.
  29 taps took the 1,609 sinks. The tree builder then builds a tree below each tap and behind each gate
  (``clock_tree_synthesis -clk_nets``, 51 nets).
- Balance: on placement estimates, each tap whose registers come earlier on average than the latest tap's gets delay
  cells at its input (at most four, each the one of four cells that leaves its mean nearest the target): 58 cells.
  The latest taps are the peak picker's gate (941 registers, 2.898 ns) and the correlator's gates (1,606
  registers, 2.842 ns); plain register taps came at 1.60 to 2.12 ns before the delay cells.

Earlier versions in the same session, read at the clock tree stage only: a trunk centred at y 1,612 um (the gap
between the fine bank rows has no rows, so the centre buffer was legalized 236 um away into a channel and the
paths built from it through the macro columns went with it); gate taps on direct buffered paths across the macro
columns (legalized into the channels likewise); and a spine fed from its top (the coarse channel four buffers
down). They are not in the branch.

Figures
-------

flow/clock_report.tcl at the slow corner (registers and SRAM clock pins of clk_core), and the routed timing of mode
func one corner a session (flow/final_timing.tcl read on the stage's database and extraction, run by hand). The base
is run closure_ae3's build (the tree builder's own top levels; main), whose databases run closure_empty reproduced
byte for byte.

===============================================  ==================  ==================
Figure (slow corner unless named)                main (closure_ae3)  clock_trunk_a
===============================================  ==================  ==================
Clock tree stage, placement estimates:
  registers, earliest to latest (ns)             1.763 to 2.745      2.618 to 3.169
  clk_core skew (ns)                             1.084               1.033
Global route: setup after its repair (ns)        -0.01               -0.78
Detailed route, extracted:
  registers, earliest to latest (ns)             1.974 to 3.335      3.226 to 4.096
  bank registers' spread (ns)                    0.369               0.410
  clk_core skew, SRAM pins included (ns)         1.361               1.210
  worst clock pin slew (ns)                      0.311               0.133
  clk_apb insertion (ns)                         1.48                1.92
  setup func (ns)                                -1.910              -2.683
  hold func at fast (ns)                         -0.227              -0.319
After ECO round 1, extracted:
  clk_core skew (ns)                             1.370               1.221
  SRAM lead over the bank registers' mean (ns)   0.690               0.450
  setup func (ns)                                -0.486              -0.822
  hold func at fast (ns)                         -0.162              +0.060
Final database (make's own scripts):
  registers, earliest to latest (ns)             1.986 to 3.351      3.230 to 4.110
  clk_core skew, SRAM pins included (ns)         1.445               1.224
  clk_core skew at typical (ns)                  1.016               0.915
  worst clock pin slew at typical (ns)           0.118               0.090
  setup func, flow's own timing (ns)             +0.032              +0.086
  hold func at fast, flow's own timing (ns)      +0.031              +0.081
  hold buffers, share of cell area               3.04%               3.20%
===============================================  ==================  ==================

Reading
-------

- The trunk narrows the spread of the register clock pins on the routed chip from 1.36 to 0.87 ns and needs no
  clock leaf buffers in the ECO (worst clock pin 0.133 ns against 0.311 ns before the ECO's leaf buffers on main),
  which is what the closure issue asked of it.
- It costs about 0.75 ns of insertion (latest register 4.10 against 3.34 ns; the target is 5.0 ns): the spine and
  ribs put four to five buffers ahead of every tap, and the delay cells bring the register taps up to the latest
  gated tree, the peak picker's gate with 941 registers over 2.2 mm of the north side.
- Setup starts worse: at global route on the result port's crossing into clk_res (u_result_port res_data[6],
  repaired only to -0.33 ns), on the routed chip on the APB slave to register file paths (-2.68 against -1.91 ns)
  and after ECO round 1 on fine_bank[3]'s SRAM write address (-0.82 ns). The SRAM lead reads 0.45 ns after round 1,
  short of its 0.6 ns, and the ECO's delay cells can only lower it.
- The three ECO rounds close it: on the final database every clock target of the specification is met at the slow,
  typical and fast corners (clk_core skew 1.224 ns against 1.5 ns), and the flow's own routed timing of mode func
  reads setup +0.086 ns (u_apb_slave reg_addr[0] to u_reg_file reg_rdata[4]) and hold +0.081 ns at fast, both
  above main's closure_ae3 (+0.032 and +0.031 ns). The ECO set no SRAM delay cell: the lead stayed at 0.44 to 0.45
  ns, under its 0.6 ns.
- Not merged: main's signed-off build stays the one of runs closure_ae3 and closure_empty. Merging it means `make
  signoff` of the merged commit from an empty build folder.

Sign-off
--------

signoff_trunk is ``make gds`` and then ``make signoff-run SIGNOFF_OUT=build/signoff_trunk SIGNOFF_FLAGS=`` (no
``--record``, so that runs/signoff.csv keeps main's figures) on the branch's build, at a lower CPU priority. It
prints::

    FAIL  record       22 of 23 items passed, 0 s
    SIGNOFF FAIL alabama_ldp (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Every check but the record check passes, drc, lvs, slack, electrical and clocks among them: setup +0.210 ns, hold
+0.089 ns, 77.50 mW at the virus power, 959,242 um2 of cells, worst clock pin slew 89.6 ps at typical
(u_gate_alloc map_wr_reg). The record check compares with runs/signoff.csv, which holds main's build: its one
miss is the count of excepted endpoints, 3,544 against the 3,530 recorded. The project's own scripts other than the
clock report and the hold share were not run on this build.

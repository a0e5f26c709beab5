# Alabama-LDP

Alabama-LDP is a range-gated code accumulator for long-range coded SPAD lidar. It sits beside the SPAD sensor die,
histograms the photon events of each scan line into twelve 512x32 banks, and during the scanner flyback correlates every
histogram with the transmitted code, picks and interpolates the peaks, sends depths on an 8-bit result port and hands the
64 fine gates of the next frame to the strongest coarse candidates. It is a full chip in IHP SG13G2: a 92-pad ring, a
117.5 MHz core, 13 SRAM macros and about 38,600 instances (26 correlator lanes).

![Routed chip](runs/final_chip.png)

The picture is the final database of run closure_z, built with `make signoff` in a clean clone of commit 5b3c599
(branch rc-z): the flow of main at e9ea312 (a final ECO round on the extraction of round 2's route) with an empty
pending file, started from a copy of run closure_x's build folder whose stamps matched up to ECO round 2 (see
runs/closure_z.rst). Main carries the same flow and the same empty pending file from this record on.

## Targets and results

The chip is **signed off**: signoff_z, the full sign-off run of closure_z's final database and GDS (recorded in
runs/signoff.csv), ends SIGNOFF PASS with every check passed, and release_z, `signoff run --release` on the same
build, ends SIGNOFF PASS (30 passed, the record check among them). This is **release 1.0**: commit 5b3c599 (branch
rc-z). `make signoff` ran all its own scripts on the same build; they pass except the clock report, which misses the
specification's clk_core skew (1.896 ns against 1.5 ns, flow/clock_report.tcl), so `make signoff` exits 2 after the
last check. The table gives each target with its measured figure and the run that made it; run closure_x (signoff_x,
runs/closure_x.rst) is the one before.

| Target | Bar | Measured | Run |
|---|---|---|---|
| Setup, slow corner, func and mbist | WNS >= 0 | +0.131 ns (fine_bank[7] modify_addr[2] to its SRAM's B_DIN[13]); shift +5.021 ns; run x -0.004 ns | signoff_z |
| Hold, every mode and corner | >= 0 | +0.093 ns at fast in every mode (sns_data[17] to u_sensor_link data_q[17]); +0.302 ns at slow; run x -0.018 ns | signoff_z |
| Recovery and removal | >= 0 | met (removal +0.249 ns at fast) | signoff_z |
| Clock pin slew, typical corner; port-register skew | <= 150 ps; sign-off's bars | met: every item of the clocks check passes (131 ps worst at typical) | signoff_z |
| Clock insertion and skew, slow corner (specification's targets) | clk_core 5.0 and 1.5 ns, clk_apb 4.0 and 0.6 ns | clk_core 3.86 ns and **1.896 ns** (the gate allocator's registers behind the peak picker's clock gate, 3.855 ns, against an SRAM pin's 1.960 ns; without the allocator's branch the latest pin is a bank register at 3.259 ns, run x); clk_apb 1.48 ns and 0.005 ns, met; clk_res and clk_sns met | closure_z (flow/clock_report.tcl) |
| Flyback readout | <= 30,000 cycles | 28,812 cycles | signoff_z bench |
| Lost events at full link rate | 0 | 0 | signoff_z bench |
| Static IR drop per rail at the virus power | <= 1.6% | VDD 0.224% (2.69 mV), VSS 0.201% (2.41 mV) at virus_events (78.12 mW), after the TopMetal2 ECO; 0.280% and 0.251% at 1.25 times the virus power against 2%; on run p's database the ECO took VDD from 0.296% to 0.214% | signoff_z, runs/ir_hotspot.rst |
| Slew, capacitance, fanout | none over the limits | none in any mode or corner (run x: 12 slew pins at slow behind two sg13g2_buf_1 repeaters) | signoff_z |
| Antenna | none | met | signoff_z |
| Hold buffers | < 10% of cell area | 3.06% | closure_z final (flow/hold_share.py) |
| Core utilization | 53% at the floorplan | 53.0% floorplan, 56.8% placed, 59.2% final | closure_z (flow/utilization.py) |
| Instances | about 31,000 | 38,601 at synthesis (38,496 standard cells without buffers and ties, 13 macros, 92 pads) | closure_rtl_k |
| Die | at most 8,211,300 um2 | 3,020 x 2,700 um = 8,154,000 um2 | signoff_z |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 16 of 20, 3 more proved equivalent (survivors 29, 96, 102, 107, 108 in tests/cases/README.rst) | signoff_z |
| Coverage | 90% lines and branches | 99.2% lines (1,309 of 1,320), 98.4% branches (569 of 578) | signoff_z |
| Router markers, shorts | none | 0 shorts, 0 rule violations, 0 of 51,952 signal nets open in sign-off's routing check | signoff_z |
| Signal nets without wires | none | 0 of 51,880 (flow/route_opens.py) | closure_z |
| Global route overflow | 0 | 0 gcells | closure_x (the same global route) |
| DRC | clean | clean, density included (the kit's extra rules not run, as sign-off decides at this size) | signoff_z |
| RTL against the final netlist, equivalence, LVS | pass, pass, clean | pass, pass, clean (194,827 instances, 52,340 nets, 72 ports compared) | signoff_z |
| Scan shift, memory BIST on the final netlist | pass | SCAN PASS (1,033 shift cycles), BIST PASS (all 13 macros), FOURSTATE PASS | closure_z |

Core rectangle (fixed at the RTL freeze): 2,346.72 um x 2,026.08 um, lower left at (336.48, 336.42) um. Die:
3,020 um x 2,700 um.

## Test command

    make ci

This runs the sign-off checks of the sources (`signoff run signoff/alabama_ldp.toml --only lock,design,bench,coverage,mutants`),
the flow through placement, `signoff run --early` on the placed database, the floorplan and chain checks, and the
four-state simulation, and ends with a line `N passed, M failed`. CI calls it from `.ci/run`, which first installs the
Debian packages it needs.

## Tools

The project needs the machine's `signoff` command, which is the project's sign-off (only SIGNOFF PASS is signed off),
together with Yosys (with read_slang), OpenROAD, Verilator, Icarus Verilog, KLayout, rumur (for `make model` only) and
the IHP SG13G2 PDK in `$PDK_ROOT`.

## Building

| Target | Result |
|---|---|
| `make synth` | `build/alabama_ldp/synth.v` and the cell count per unit |
| `make floorplan`, `make scan`, `make pdn` | die, pad ring, macros, scan flops, power grid |
| `make place` | `build/alabama_ldp/placed.odb`, placed timing reports, picture |
| `make stitch` | eight scan chains, `stitch.odb`, `chains.rpt` |
| `make cts` | clock trees with the early SRAM branch, hold repair |
| `make groute` | macro detours, global route, setup repair on the routes, antenna diodes, fill |
| `make route` | detailed route (`route.odb`), two ECO rounds on the extracted routes (`eco1.odb`, `eco2.odb`), a final ECO round on round 2's extraction for what still misses (`eco3.odb`, flow/eco_final.tcl), final fixes and the top-metal IR ECO (`final.odb`), routed timing reports |
| `make gds`, `make signoff` | GDS with seal ring (held to the die by `flow/seal_check.py`), the kit's metal fill and own Activ, GatPoly and metal fill (`flow/fill_feol.py`); the sign-off run (recorded in runs/signoff.csv) and the project's own scripts, clock targets included |
| `make views`, `make pads` | hand-off views of the final database in `build/alabama_ldp/views`; the pad list doc/pads.rst |
| `make floorplan-check`, `make stitch-check` | floorplan, pin-side, macro and chain targets |
| `make fourstate`, `make scan-sim`, `make bist-sim` | four-state reset simulation, scan shift, memory BIST on a netlist |
| `make model` | Murphi models of the bank pipeline and the phase handoff (outside CI) |

`openroad -python -exit flow/macro_crossings.py DATABASE` counts the nets that must pass a macro.
`signoff run signoff/alabama_ldp.toml -D build=FOLDER` runs sign-off on another build folder, and `-D virus=virus_readout`
measures the other power virus.

Each stage saves a database under `build/alabama_ldp/` and reruns only when the content of its inputs changes.

## Status

RTL freeze: the RTL of commit 4fd9946 (rtl/ unchanged since) is frozen, with the core rectangle and die above. Later RTL
changes need a reason from a report, a review or a failing test.

Closed: specification and interface (doc/), reference model and cases, protocol models, the whole RTL at full size,
the testbench with twelve runs (reset runs from a random start, a check on records that wait on rec_ready), constraints
by mode, the whole flow to GDS with the ECO as a scripted stage, scan stitching, coverage and mutants in CI, the
hand-off views (`make views`, doc/pads.rst, doc/integration.rst), and these classes of the earlier sign-offs: the rtl
check, the seal ring clear of the corner pads, the Metal1 and N-well spacing along the macro edges, the TopVia2 arrays
of the grid, every density rule, the shift-mode hold at the chain heads and the port-register skew, routed reports on
the extracted parasitics per corner, clock pin slew, the result port's output hold and the global route by FastRoute
over blocked macros. Run closure_eco_q (signoff_q) added, all passing in sign-off: hold in every mode and corner, no
short (pad straps clear of the other net's stripes, via stacks under router shorts removed), no antenna net, drc and
lvs clean on the new GDS, ir after the TopMetal2 ECO, mutants at 29 of 30 with a stuck cell planted in the bank
model, and the scan shift and BIST simulations on the final netlist. Run closure_s (signoff_s) added clock routes on Metal3 to Metal5 (no global-route overflow) and the SRAM
views read with their pin limits. Run closure_t (signoff_t) keeps all of these and adds: `make signoff` from an empty
build folder in a clean clone with every own script run by make; setup met in every mode and corner (+0.229 ns);
the clk_core skew target met (1.439 ns against 1.5 ns) with the SRAM lead set in every ECO round behind the branch
root and the routed balance taken out; the clk_core pad's net and the enable nets within their slew limits.
Run closure_w (signoff_w) adds the clk_apb skew target (0.006 ns, the APB reset synchronizer placed at the APB
slave), the SRAM input slews (fine_bank[2]'s B_DIN no longer a miss) and hold at +0.045 ns, with setup at +0.153 ns.
Run closure_x (signoff_x) adds, both passing in sign-off: the antenna check (a buffer in front of each gate pin that
the ECO route's antenna round leaves over the ratio) and no clock pin over its slew limit (a buffer beside the
clk_core pad drives the pad's loads). Run closure_z (signoff_z) adds the last two: slack (setup +0.131 ns, hold
+0.093 ns at fast) and electrical (no pin over a limit), from a final ECO round on the extraction of round 2's
route (flow/eco_final.tcl), and signs the chip off; its release run passes (release 1.0).

Open (signoff/pending has no row; runs/closure_z.rst):

- clk_core's skew is 1.896 ns against the specification's 1.5 ns on run z (1.898 ns on x, 1.439 ns on t), so the
  clock report fails in `make signoff`: the latest pins are the gate allocator's registers behind the peak picker's
  clock gate (3.855 ns); without them the latest pin is a bank register at 3.259 ns, 1.30 ns after the earliest SRAM
  pin. Cause: that gated tree runs along the gate map's channel, and two of its nets take about 2.0 mm of route for
  about 370 um, out of the channel north of the core edge and back, as the channel's horizontal tracks under the
  gate map are taken. Tried: moving clock gates at placement (no effect), a clone of the gate for the allocator
  (the picker's registers came later), an incremental global route of the two nets (same guides), and a buffered
  path of the allocator's own from the gate after the tree builder (branch cts-alloc-path). Its global route clears
  the detours; its first version put one leaf 620 um from its fanout buffer (4.024 ns after the detailed route); the
  second (f5f124e) groups the leaves by x, and its detailed route reads the allocator's latest pin at 3.335 ns and
  1.569 ns from the earliest to the latest pin, against 3.830 and 2.096 ns on run x's detailed route (run
  alloc_route, runs/closure_z.rst). It is not merged: it needs the ECO, sign-off and own scripts of a full run
  (closure_alloc2, started, not recorded).
- Clock routes cannot cross a macro column vertically (Metal2 and Metal4 are blocked over the macros, and clocks
  route on Metal3 to Metal5): four leaves of the register tree take about 2 mm round the west strip for about
  500 um. Not changed.
- Tried on run x's route and not merged (run closure_y, branch eco-root-move): moving the SRAM branch root onto
  the pad buffer's net in the ECO when the routed lead is short; the ECO's route of that net took 3,298 um for
  1,112 um of pins, and the root's input read 1.216 ns.
- The bank and register file regions of placement have no effect, since neither placer honours a region whose
  cells are not in a group (design review row 20, runs/place_pins.rst). fine_bank[2]'s write data logic stays north
  of its macro.
- The buffered clock trunk of the closure issue has not been built.
- `signoff run --release` cannot be combined with `--record` in one run, so the release run follows the recorded
  sign-off run on the same build.
- About 38,600 instances against the planned 31,000, with LANES at the floor of 26 (specification, Readout time and
  lanes).

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench |
| `model/` | bit-exact reference model, case generator, Murphi models |
| `tests/` | generated cases, four-state, scan and CI scripts |
| `constraints/` | SDC by mode, clock and interface |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and analysis scripts |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `doc/` | specification, interface, integration notes, design review, model check |
| `runs/` | run table, run records and pictures |

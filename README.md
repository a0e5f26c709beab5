# Alabama-LDP

Alabama-LDP is a range-gated code accumulator for long-range coded SPAD lidar. It sits beside the SPAD sensor die,
histograms the photon events of each scan line into twelve 512x32 banks, and during the scanner flyback correlates every
histogram with the transmitted code, picks and interpolates the peaks, sends depths on an 8-bit result port and hands the
64 fine gates of the next frame to the strongest coarse candidates. It is a full chip in IHP SG13G2: a 92-pad ring, a
117.5 MHz core, 13 SRAM macros and about 38,600 instances (26 correlator lanes).

![Routed chip](runs/final_chip.png)

The picture is the final database of run closure_empty: `make signoff` from an empty build folder in a clean clone of
commit 6a517b8 (main), which rebuilt the chip from synthesis to GDS, ran sign-off and every own script in one go. Its
databases are byte for byte those of run closure_ae3 (commit 058b344, release 1.1; the commits between change records
only), from the clock tree to the final database, so the figures below hold for both (see runs/closure_empty.rst).

## Targets and results

The chip is **signed off**: signoff_empty, the full sign-off run of run closure_empty (`make signoff` in a clean clone
of 6a517b8 with an empty build folder; recorded in runs/signoff.csv, which it rewrote unchanged), ends SIGNOFF PASS with
every check passed, and `make signoff` ran all the project's own scripts on the same build and **exits 0**: the clock
report meets every clock target of the specification, clk_core's skew included (1.445 ns against 1.5 ns). signoff_ae3
(run closure_ae3, 058b344, from a seeded build folder) read the same figures, and its release run release_ae3 ends
SIGNOFF PASS (30 passed, the record check among them): this is **release 1.1**, commit 058b344 (tag release-1.1). The
table gives each target with its measured figure and the run that made it; run closure_z (release 1.0, 5b3c599,
runs/closure_z.rst) is the one before.

| Target | Bar | Measured | Run |
|---|---|---|---|
| Setup, slow corner, func and mbist | WNS >= 0 | +0.209 ns (u_apb_slave reg_addr[2] to u_reg_file reg_rdata[4]); shift +1.830 ns; run z +0.131 ns | signoff_empty |
| Hold, every mode and corner | >= 0 | +0.057 ns at fast in every mode (u_gate_map test_data[1] to the gate map SRAM); +0.312 ns at slow; run z +0.093 ns | signoff_empty |
| Recovery and removal | >= 0 | met (removal +0.172 ns at fast) | signoff_empty |
| Clock pin slew, typical corner; port-register skew | <= 150 ps; sign-off's bars | met: every item of the clocks check passes (114.8 ps worst at typical) | signoff_empty |
| Clock insertion and skew, slow corner (specification's targets) | clk_core 5.0 and 1.5 ns, clk_res 7.0 and 0.3 ns, clk_sns 2.0 and 0.3 ns, clk_apb 4.0 and 0.6 ns | met: clk_core 3.35 ns and 1.445 ns (earliest pin fine_bank[4]'s SRAM at 1.907 ns; run z 1.896 ns); clk_res 4.79 and 0.168 ns; clk_sns 1.00 and 0.020 ns; clk_apb 1.48 and 0.006 ns | closure_empty (flow/clock_report.tcl) |
| Flyback readout | <= 30,000 cycles | 28,812 cycles | signoff_empty bench |
| Lost events at full link rate | 0 | 0 | signoff_empty bench |
| Static IR drop per rail at the virus power | <= 1.6% | VDD 0.223% (2.67 mV), VSS 0.209% (2.51 mV) at virus_events (78.11 mW), after the TopMetal2 ECO; 0.279% and 0.261% at 1.25 times the virus power against 2%; on run p's database the ECO took VDD from 0.296% to 0.214% | signoff_empty, runs/ir_hotspot.rst |
| Slew, capacitance, fanout | none over the limits | none in any mode or corner (run closure_alloc2: the SRAM branch leaf clk_macro_leaf_12/A at 1.022 ns) | signoff_empty |
| Antenna | none | met | signoff_empty |
| Hold buffers | < 10% of cell area | 3.04% (1,799 buffers) | closure_empty final (flow/hold_share.py) |
| Core utilization | 53% at the floorplan | 53.0% floorplan, 56.8% placed, 59.2% final | closure_empty (flow/utilization.py) |
| Instances | about 31,000 | 38,601 at synthesis (38,496 standard cells without buffers and ties, 13 macros, 92 pads) | closure_rtl_k |
| Die | at most 8,211,300 um2 | 3,020 x 2,700 um = 8,154,000 um2 | signoff_empty |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 16 of 20, 3 more proved equivalent (survivors 29, 96, 102, 107, 108 in tests/cases/README.rst) | signoff_empty |
| Coverage | 90% lines and branches | 99.2% lines (1,309 of 1,320), 98.4% branches (569 of 578) | signoff_empty |
| Router markers, shorts | none | 0 shorts, 0 rule violations, 0 of 51,924 signal nets open in sign-off's routing check | signoff_empty |
| Signal nets without wires | none | 0 of 51,852 (flow/route_opens.py) | closure_empty |
| Global route overflow | 0 | 0 gcells | closure_empty (the global route of alloc_route, closure_alloc2 and closure_ae3) |
| DRC | clean | clean, density included (the kit's extra rules not run, as sign-off decides at this size) | signoff_empty |
| RTL against the final netlist, equivalence, LVS | pass, pass, clean | pass, pass, clean (194,815 instances, 52,312 nets, 72 ports compared) | signoff_empty |
| Scan shift, memory BIST on the final netlist | pass | SCAN PASS (1,033 shift cycles), BIST PASS (all 13 macros), FOURSTATE PASS | closure_empty |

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
route (flow/eco_final.tcl), and signs the chip off; its release run passes (release 1.0). Run closure_ae3 (signoff_ae3)
adds the last own target, clk_core's skew (1.445 ns against 1.5 ns): the gate allocator's leaves behind the peak
picker's clock gate get a buffered path of their own from the gate after the tree builder (flow/cts.tcl), and the
final ECO round gives a clock net's loads over 0.9 ns of slew a larger second buffer and steps hold buffers down
where their hold slack allows (flow/eco_final.tcl); `make signoff` exits 0. Run closure_empty rebuilt that chip with `make signoff` from an
empty build folder in one go (4.8 hours: 3.8 of stages, 45 minutes of sign-off, 15 of own scripts) and
signed it off again with the same figures.

Open (signoff/pending has no row; runs/closure_ae.rst):

- The gate map SRAM's clock leaf (clk_macro_leaf_12) reads 0.956 ns of input slew at the slow corner on the flow's
  extraction against the 1.0 ns limit, behind the final round's second buffer: the SRAM branch's split nets are
  built from placement estimates, and the western one carried 0.66 pF of routed wire on run closure_alloc2. Hold at
  fast is +0.057 ns, on that SRAM's test data input.
- Clock routes cannot cross a macro column vertically (Metal2 and Metal4 are blocked over the macros, and clocks
  route on Metal3 to Metal5): four leaves of the register tree take about 2 mm round the west strip for about
  500 um. Not changed.
- Tried on run x's route and not merged (run closure_y, branch eco-root-move): moving the SRAM branch root onto
  the pad buffer's net in the ECO when the routed lead is short; the ECO's route of that net took 3,298 um for
  1,112 um of pins, and the root's input read 1.216 ns.
- The bank and register file regions of placement have no effect, since neither placer honours a region whose
  cells are not in a group (design review row 20, runs/place_pins.rst). fine_bank[2]'s write data logic stays north
  of its macro.
- The buffered clock trunk of the closure issue is built on branch clock-trunk (flow/clock_trunk.tcl: a spine down
  the column gap with a buffer in each channel, ribs to 29 taps, the tree builder below them and delay cells that
  level the taps) and not merged. Run clock_trunk_a took it from the clock tree to the final database: every clock
  target met, clk_core skew 1.224 ns, clock pin slew 0.090 ns at typical, setup +0.086 ns and hold +0.081 ns in the
  flow's own routed timing of mode func, at 0.76 ns more insertion (runs/clock_trunk.rst). Its sign-off run
  (signoff_trunk, without --record) passes every check except the record check, whose figures are main's build's
  (excepted endpoints 3,544 against 3,530): setup +0.210 ns, hold +0.089 ns. Not merged, so not signed off on main.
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

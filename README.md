# Alabama-LDP

Alabama-LDP is a range-gated code accumulator for long-range coded SPAD lidar. It sits beside the SPAD sensor die,
histograms the photon events of each scan line into twelve 512x32 banks, and during the scanner flyback correlates every
histogram with the transmitted code, picks and interpolates the peaks, sends depths on an 8-bit result port and hands the
64 fine gates of the next frame to the strongest coarse candidates. It is a full chip in IHP SG13G2: a 92-pad ring, a
117.5 MHz core, 13 SRAM macros and about 38,600 instances (26 correlator lanes).

![Routed chip](runs/final_chip.png)

The picture is the final database of run closure_eco_q (the flow of commit 234c00e, built from an empty build folder):
the placement and routes of run p, the pad straps clear of the other net, two ECO rounds on extracted routes, the via
stacks under three router shorts removed and the TopMetal2 grid stripes widened for IR drop. Its run record is
runs/closure_eco_q.rst; the IR ECO's record is runs/ir_hotspot.rst.

## Targets and results

The chip is **not signed off**. signoff_q is the full sign-off run of closure_eco_q's final database and GDS
(recorded in runs/signoff.csv). It passes every check except slack and electrical, which stay open; routing, antenna,
drc and lvs failed in that run only on pending rows left from run p, under which nothing failed (those rows are
removed). The table gives each target with its measured figure and the run that made it.

| Target | Bar | Measured | Run |
|---|---|---|---|
| Setup, slow corner, OCV 5%, func and mbist | WNS >= 0 | -0.108 ns, 2 endpoints (APB slave to register file through ECO buffers on detoured wire); shift +1.73 ns | signoff_q |
| Hold, every mode and corner | >= 0 | met: +0.036 ns at fast, +0.31 ns at slow; output hold met | signoff_q |
| Recovery and removal | >= 0 | met | signoff_q |
| Clock pin slew, typical corner; port-register skew | <= 150 ps; sign-off's bars | met: every item of the clocks check passes (105 ps worst at typical) | signoff_q, flow/clock_report.tcl |
| Clock insertion and skew, slow corner (specification's targets) | clk_core 5.0 and 1.5 ns, clk_apb 4.0 and 0.6 ns | clk_core 4.26 ns and **2.29 ns** (SRAM pins 1.97 ns to gate allocator registers 4.26 ns), clk_apb 2.31 and 0.28 ns; clk_res and clk_sns met | closure_eco_q (flow/clock_report.tcl) |
| Flyback readout | <= 30,000 cycles | 28,812 cycles | signoff_q bench |
| Lost events at full link rate | 0 | 0 | signoff_q bench |
| Static IR drop per rail at the virus power | <= 1.6% | VDD 0.222% (2.67 mV), VSS 0.205% (2.46 mV) at virus_events (78.1 mW), after the TopMetal2 ECO; on run p's database the ECO took VDD from 0.296% to 0.214% | signoff_q, runs/ir_hotspot.rst |
| Slew, capacitance, fanout | none over the limits | 32 slew and 2 capacitance misses at slow (gate map register map_word[46] drives 548 fF of detoured wire) | signoff_q |
| Hold buffers | < 10% of cell area | 2.62% | closure_eco_q final (flow/hold_share.py) |
| Core utilization | 53% at the floorplan | 53.0% floorplan, 56.8% placed, 59.1% final | closure_eco_q (flow/utilization.py) |
| Instances | about 31,000 | 38,601 at synthesis (38,496 standard cells without buffers and ties, 13 macros, 92 pads); 51,321 standard cells and macros in the final database, fill and pads left out | closure_rtl_k, closure_eco_q |
| Die | at most 8,211,300 um2 | 3,020 x 2,700 um = 8,154,000 um2 | signoff_q |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 16 of 20 (the bank model's stuck cell catches mutants 9, 26 and 27) | signoff_q |
| Coverage | 90% lines and branches | pass | signoff_q |
| Router markers, shorts | none | no short in sign-off's trace; the router's 3 Metal3 shorts to the grid's via stacks are cleared by removing those stacks | signoff_q |
| Antenna | none | none | signoff_q |
| Signal nets without wires | none | 0 of 51,552 (flow/route_opens.py) | closure_eco_q |
| DRC | clean | clean, density included (the kit's extra rules not run, as sign-off decides at this size) | signoff_q |
| RTL against the final netlist, LVS | pass, clean | pass, clean | signoff_q |
| Scan shift, memory BIST on the final netlist | pass | SCAN PASS (1,033 shift cycles), BIST PASS (all 13 macros), FOURSTATE PASS | closure_eco_q |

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
| `make place` | `build/alabama_ldp/placed.odb` with the bank regions, placed timing reports, picture |
| `make stitch` | eight scan chains, `stitch.odb`, `chains.rpt` |
| `make cts` | clock trees with the early SRAM branch, hold repair |
| `make groute` | macro detours, global route, setup repair on the routes, antenna diodes, fill |
| `make route` | detailed route (`route.odb`), two ECO rounds on the extracted routes (`eco1.odb`, `eco2.odb`), final fixes and the top-metal IR ECO (`final.odb`), routed timing reports |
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
over blocked macros. Run closure_eco_q (signoff_q) adds, all passing in sign-off: hold in every mode and corner, no
short (pad straps clear of the other net's stripes, via stacks under router shorts removed), no antenna net, drc and
lvs clean on the new GDS, ir after the TopMetal2 ECO (VDD 0.222%), mutants at 29 of 30 with a stuck cell planted in
the bank model, and the scan shift and BIST simulations on the final netlist.

Open (each sign-off item stands in signoff/pending with its figure):

- Setup -0.108 ns at the slow corner (2 endpoints) and 32 slew and 2 capacitance misses, all on nets that the ECO's
  routes took around the gate map. The long-net buffers come after repair_design, which has by then counted such a
  net at its Steiner length (map_word[46] drives 548 fF). After run q the flow places them ahead of repair_design and
  setup repair removes no buffer (commit after 359a3eb). On run p's round-2 test database (ecor3) 36 nets then got the
  buffer, all 37 stayed to the end and map_word[46] drives only its buffer, with the ECO's own figures at setup
  +0.01 ns and hold +0.08 ns. Routed and checked by sign-off's --only run (signoff_ecor3), its slew misses at slow
  fell from 32 to 22 against the same test with the earlier eco.tcl, the worst from 3.575 ns to 0.705 ns at an SRAM
  input; no full run has used it yet. Keeping the buffers by dont_touch instead stopped hold repair (RSZ-3009).
- The specification's clk_core skew target (1.5 ns) is missed at 2.29 ns, from the SRAM clock pins (1.97 ns, on
  their planned early branch) to the gate allocator's registers (4.26 ns), and `make signoff` fails on it through
  flow/clock_report.tcl. The buffered clock trunk has not been built.
- Global route overflow is 47 gcells after the first global route (not zero).
- `make signoff` was not run in one piece on a clean checkout: its parts ran side by side on run q by their own make
  targets. The cause of run q's cell and net name clash (one prefix for both in eco.tcl) is fixed after the run and not
  yet run in a full flow; flow/final_fixes.tcl still renames any such cell.
- Release 1.0 is not made, since the chip is not signed off.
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

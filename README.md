# Alabama-LDP

Alabama-LDP is a range-gated code accumulator for long-range coded SPAD lidar. It sits beside the SPAD sensor die,
histograms the photon events of each scan line into twelve 512x32 banks, and during the scanner flyback correlates every
histogram with the transmitted code, picks and interpolates the peaks, sends depths on an 8-bit result port and hands the
64 fine gates of the next frame to the strongest coarse candidates. It is a full chip in IHP SG13G2: a 92-pad ring, a
117.5 MHz core, 13 SRAM macros and about 38,600 instances (26 correlator lanes).

![Routed chip](runs/final_chip.png)

The picture is the final database of run closure_rtl_k (flow of commit dde3bd7 to the route, ECO of commit 2d35103):
the floorplan for closure (die 3,020 x 2,700 um), 12 router passes, the ECO and its route, 165 router markers left.
Its run record is runs/closure_floorplan.rst.

## Targets and results

The chip is **not signed off**. The table gives each target of the specification with the latest measured figure and
the run that made it. Sign-off figures are from run signoff_k_full, a full run with --record on the final database and
GDS of closure_rtl_k (runs/signoff.csv): 21 checks pass; open or failed are routing, antenna, drc, lvs, slack, clocks
and electrical, and ir failed only on a pending row that this commit removes. signoff_k_route and signoff_k_final are
earlier runs on the routed database before the ECO and an --only run on the final one.

| Target | Bar | Measured | Run |
|---|---|---|---|
| Setup, slow corner, OCV 5%, func and mbist | WNS >= 0 | -1.60 ns, 81 endpoints (gate map to register file) | signoff_k_full |
| Hold, every mode and corner | >= 0 | -0.20 ns slow, -0.10 ns fast at SRAM pins; shift -0.20 ns; output hold -0.18 ns fast | signoff_k_full |
| Shift-mode port-register skew | <= 1.2 ns | met | signoff_k_full |
| Clock pin slew, typical corner | <= 150 ps | 512 ps on 20 pins | signoff_k_full |
| Flyback readout | <= 30,000 cycles | 28,812 cycles | signoff_k_full bench |
| Lost events at full link rate | 0 | 0 | signoff_k_full bench |
| Static IR drop per rail at the virus power | <= 1.6% | VDD 0.30% (3.56 mV), VSS 0.22% (2.61 mV) at virus_events (78.7 mW), feed points from flow/power_sources.py | signoff_k_full |
| Hold buffers | < 10% of cell area | 3.92% | closure_rtl_k final (flow/hold_share.py) |
| Core utilization | 53% at the floorplan | 53.0% floorplan, 56.8% placed, 59.3% final | closure_rtl_k (flow/utilization.py) |
| Instances | about 31,000 | 38,601 at synthesis (38,496 standard cells without buffers and ties, 13 macros, 92 pads); 2,349 shared ties after placement | closure_rtl_k |
| Die | at most 8,211,300 um2 | 3,020 x 2,700 um = 8,154,000 um2 | closure_rtl_k |
| Mutants caught | 26 of 30, 14 of 20 | 26 of 30, 16 of 20 | signoff_k_full |
| Coverage | 90% lines and branches | 99.2% lines, 98.4% branches | CI bench run |
| Routing markers, antennas | none | 165 router markers after the ECO; 104 shorts in sign-off's trace before it; 112 antenna nets | closure_rtl_k, signoff_k_route, signoff_k_final |
| DRC | clean | M2.b 10, TM1.b 6; every density rule met | signoff_k_full |
| RTL against the final netlist | pass | pass (4 of 27,582 points on random runs) | signoff_k_full |
| LVS | clean | 5 shorts, all router shorts | signoff_k_full |
| Scan shift, memory BIST on the final netlist | pass | SCAN PASS (1,033 cycles), BIST PASS (all 13 macros, 30,758 cycles) | closure_rtl_k final |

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
| `make route` | detailed route (`route.odb`), ECO on the extracted routes and its route (`final.odb`), routed timing reports |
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
hand-off views (`make views`, doc/pads.rst, doc/integration.rst), and these classes of the first full sign-off:
the rtl check (flip-flop names kept through synthesis), the seal ring clear of the corner pads (die 3,020 x 2,700 um),
the Metal1 and N-well spacing along the macro edges (rows stop 1 um short of every macro), the TopVia2 arrays of the
grid, every density rule (own Activ, GatPoly and metal fill), the shift-mode hold at the chain heads and the
port-register skew (clock trees on Metal4 and Metal5, chains from the sensor domain).

Open (each stands in signoff/pending with its figure):

- `make signoff` on a clean checkout has not been run in one piece; signoff_k_full ran on the database that the flow
  of this commit builds, with the stamps re-dated by hand after edits that did not change it (runs/closure_floorplan.rst).
- Setup -1.60 ns from the gate map to the register file, which the south-strip region put 2 mm apart; hold -0.20 ns
  at SRAM pins; slew and capacitance on the ECO's hold buffers (no electrical repair follows the hold repair).
- Clock pin slew 512 ps at the typical corner on 20 leaves of 600 um wires (repair_clock_nets -max_wire_length 600).
- Router shorts at the pin edges of the bank macros and the gate map (global route overflow 158), 112 antenna nets
  (no diode round after the detailed route), TopMetal1 spacing at six pad straps on the south side.
- The IR maps before and after hot-spot fixes, and release 1.0, follow the closure (the drop on the new grid is
  0.30% for VDD against 1.6%).
- The buffered clock trunk along the channels and the column gap has not been built; the trees route on Metal4 and
  Metal5 instead.
- The project's clock report (flow/clock_report.tcl) reads 1.2 to 2.0 ns of clk_core insertion at the slow corner
  and no SRAM clock pins behind the ECO's delay cells, and it finds no slew over 150 ps where sign-off finds 20 pins;
  its walk of the trees and its extraction disagree with sign-off and are not yet trusted.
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

# Alabama-LDP

Alabama-LDP is a range-gated code accumulator for long-range coded SPAD lidar. It sits beside the SPAD sensor die,
histograms the photon events of each scan line into twelve 512x32 banks, and during the scanner flyback correlates every
histogram with the transmitted code, picks and interpolates the peaks, sends depths on an 8-bit result port and hands the
64 fine gates of the next frame to the strongest coarse candidates. It is a full chip in IHP SG13G2: a 92-pad ring, a
117.5 MHz core, 13 SRAM macros and about 38,600 instances (26 correlator lanes).

![Routed chip](runs/final_chip.png)

The picture is the final database of run closure_fastroute_p (the flow of commit ecb5e6c): run k's placement, Metal2
and Metal4 blocked over the macros, the global route by FastRoute, the reworked ECO, its route and one antenna round,
6 router markers left. Its run record is runs/closure_route_n.rst, which covers runs closure_clock_m, closure_route_n
and closure_fastroute_p.

## Targets and results

The chip is **not signed off**. The table gives each target of the specification with the latest measured figure and
the run that made it. signoff_k_full is the last full sign-off run (recorded in runs/signoff.csv), on the final
database and GDS of closure_rtl_k. signoff_p_part is an --only run (slack, clocks, electrical, antenna, routing,
parasitics, placement, structure) on the final database of closure_fastroute_p; GDS, drc, lvs, power and ir were not
run on it.

| Target | Bar | Measured | Run |
|---|---|---|---|
| Setup, slow corner, OCV 5%, func and mbist | WNS >= 0 | -0.73 ns, 31 endpoints (gate map registers driving up to 579 fF of routed wire) | signoff_p_part |
| Hold, every mode and corner | >= 0 | met at slow; -0.07 ns typical, -0.11 ns fast (23 endpoints at bank inputs); no output hold miss | signoff_p_part |
| Recovery and removal | >= 0 | met | signoff_p_part |
| Clock pin slew, typical corner; port-register skew | <= 150 ps; sign-off's bars | met: every item of the clocks check passes | signoff_p_part |
| Clock insertion and skew, slow corner (specification's targets) | clk_core 5.0 and 1.5 ns, clk_apb 4.0 and 0.6 ns | on run n: clk_core 5.11 ns and 2.21 ns, clk_apb 2.99 ns and 1.13 ns; clk_res and clk_sns met (not measured on run p) | closure_route_n (flow/clock_report.tcl) |
| Flyback readout | <= 30,000 cycles | 28,812 cycles | signoff_k_full bench |
| Lost events at full link rate | 0 | 0 | signoff_k_full bench |
| Static IR drop per rail at the virus power | <= 1.6% | VDD 0.30% (3.56 mV), VSS 0.22% (2.61 mV) at virus_events (78.7 mW), feed points from flow/power_sources.py | signoff_k_full |
| Hold buffers | < 10% of cell area | 2.48% | closure_fastroute_p final (flow/hold_share.py) |
| Core utilization | 53% at the floorplan | 53.0% floorplan, 56.8% placed, 59.1% final | closure_fastroute_p (flow/utilization.py) |
| Instances | about 31,000 | 38,601 at synthesis (38,496 standard cells without buffers and ties, 13 macros, 92 pads); 2,349 shared ties after placement | closure_rtl_k |
| Die | at most 8,211,300 um2 | 3,020 x 2,700 um = 8,154,000 um2 | closure_rtl_k |
| Mutants caught | 26 of 30, 14 of 20 | 26 of 30, 16 of 20 | signoff_k_full |
| Coverage | 90% lines and branches | 99.2% lines, 98.4% branches | CI bench run |
| Router markers, shorts | none | 6 router markers after the ECO's route and its antenna round (4 after detailed routing; 349 on run n with CUGR); 4 shorts in sign-off's trace, one of them a pad strap over a grid stripe | closure_fastroute_p, signoff_p_part |
| Antenna | none | 2 nets (ratios 202 and 204 against 200) | signoff_p_part |
| Signal nets without wires | none | 0 of 51,433 (flow/route_opens.py) | closure_fastroute_p |
| DRC | clean | M2.b 10, TM1.b 6 on run k; the TM1.b straps are widened since (runs n and p have no GDS) | signoff_k_full |
| RTL against the final netlist | pass | pass | signoff_k_full |
| LVS | clean | 5 router shorts on run k (runs n and p have no GDS) | signoff_k_full |
| Scan shift, memory BIST on the final netlist | pass | SCAN PASS (1,033 cycles) on run n; BIST PASS (all 13 macros) on run k; neither rerun on run p | closure_route_n, closure_rtl_k |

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
hand-off views (`make views`, doc/pads.rst, doc/integration.rst), and these classes of the earlier sign-offs: the rtl
check, the seal ring clear of the corner pads, the Metal1 and N-well spacing along the macro edges, the TopVia2 arrays
of the grid, every density rule, the shift-mode hold at the chain heads and the port-register skew. This commit adds:
routed timing and clock reports that read the extracted parasitics per corner and agree with sign-off (final timing
-4.25 ns against sign-off's -4.14 ns on run n), the clock pin slew (clock leaves buffered on the routed layout), the
output hold of the result port (two delay cells ahead of each result pad), antenna nets from 112 to 4 (a diode round
after the ECO's route), no signal net without wires (flow/route_opens.py in `make signoff`), and the global route by
FastRoute over blocked macros (4 markers after detailed routing on run p).

Open (each stands in signoff/pending with its figure):

- Setup -0.73 ns (31 endpoints), 114 slew and 8 capacitance misses at the slow corner, hold -0.11 ns at the fast
  corner on run p: the ECO estimates the nets it changes from Steiner trees, and around the gate map the routes came
  out far longer (gate map registers drive up to 579 fF). The ECO needs a second round on the extraction of its own
  route, or estimates that allow for the detours. On run n, routed with CUGR, the same gap reached -4.14 ns.
- 4 shorts in sign-off's routing check on run p: three router shorts on Metal3 and one VDD to VSS on TopMetal1 where
  the VSS strap of pad apb_paddr_1 overlaps a VDD grid stripe (pdn.tcl places the straps without regard to the other
  net's stripes; run k has the same overlap). 2 antenna nets.
  `make signoff` on a clean checkout has not been run in one piece, and runs n and p have no GDS, so drc and lvs
  figures are run k's.
- The specification's clock targets are missed at clk_core (5.11 ns insertion, 2.21 ns skew) and clk_apb (1.13 ns
  skew), now that the clock report reads the extraction; the buffered clock trunk has not been built.
- The IR maps before and after hot-spot fixes, and release 1.0, follow the closure (the drop on the grid is 0.30%
  for VDD against 1.6% on run k).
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

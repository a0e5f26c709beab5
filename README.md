# Alabama-LDP

Alabama-LDP is a range-gated code accumulator for long-range coded SPAD lidar. It sits beside the SPAD sensor die,
histograms the photon events of each scan line into twelve 512x32 banks, and during the scanner flyback correlates every
histogram with the transmitted code, picks and interpolates the peaks, sends depths on an 8-bit result port and hands the
64 fine gates of the next frame to the strongest coarse candidates. It is a full chip in IHP SG13G2: a 92-pad ring, a
117.5 MHz core, 13 SRAM macros and 38,601 instances at the synthesis of run closure_rel12 (26 correlator lanes).

![Routed chip](runs/final_chip.png)

The picture is the final database of run closure_rel12, the build of **release 1.2** (commit d6c835e): `make signoff`
from an empty build folder in a clean clone of main at cba6a7c, fast-forwarded to d6c835e during ECO round 1. The only
build change between the two commits is flow/eco_final.tcl, which the final ECO round reads first, so every earlier
stage has the same inputs at both (runs/closure_rel12.rst). clk_core reaches its registers through a buffered trunk
down the column gap with 29 taps, and its 25 SRAM clock pins through a branch on a trunk tap of its own.

## Targets and results

The chip is **signed off**: signoff_rel12, the sign-off run of closure_rel12's build (recorded in runs/signoff.csv),
ends SIGNOFF PASS with every check passed, `make signoff` ran every own script on the same build and exits 0, and the
release run release_rel12 on that build ends SIGNOFF PASS. The table gives each target with its figure and run, all
at commit d6c835e. Release 1.1 (commit 058b344, runs closure_ae3 and closure_empty) had the tree builder's own top
levels, with clk_core's skew at 1.445 ns.

| Target | Bar | Measured | Run |
|---|---|---|---|
| Setup, slow corner | WNS >= 0 | +0.307 ns in func and mbist (fine_bank[2]'s modify_addr[0] to its SRAM's B_DIN[6]); shift +1.933 ns; release 1.1 +0.209 ns | signoff_rel12 |
| Hold, every mode and corner | >= 0 | +0.089 ns at fast in every mode (sns_data[8] to the sensor link's data_q[8]); +0.246 ns at slow; release 1.1 +0.057 ns | signoff_rel12 |
| Recovery and removal | >= 0 | met (recovery +1.933 ns, removal +0.280 ns at fast) | signoff_rel12 |
| Clock pin slew, typical corner; port-register skew | <= 150 ps; sign-off's bars | met: every item of the clocks check passes (79.9 ps worst at typical) | signoff_rel12 |
| Clock insertion and skew, slow corner (specification's targets) | clk_core 5.0 and 1.5 ns, clk_res 7.0 and 0.3 ns, clk_sns 2.0 and 0.3 ns, clk_apb 4.0 and 0.6 ns | met: clk_core 3.874 and 1.050 ns; clk_res 5.633 and 0.170 ns; clk_sns 1.010 and 0.022 ns; clk_apb 1.764 and 0.006 ns | closure_rel12 (flow/clock_report.tcl) |
| SRAM clock lead, slow corner | 0.6 +- 0.12 ns | 0.591 ns | closure_rel12 (flow/clock_report.tcl) |
| Clock-path slew, every pin of the clock network, every mode and corner | <= 0.5 ns | 0.364 ns worst (wire25594/A at slow); the res_clk pad's outside pin drives the board load (3.748 ns) and is excepted | closure_rel12 (flow/clock_report.tcl) |
| Flyback readout | <= 30,000 cycles | 28,812 cycles | signoff_rel12 bench |
| Lost events at full link rate | 0 | 0 | signoff_rel12 bench |
| Static IR drop per rail at the virus power | <= 1.6% | VDD 0.240% (2.88 mV), VSS 0.184% (2.21 mV) at virus_events (77.59 mW), after the TopMetal2 ECO; 0.300% and 0.231% at 1.25 times the virus power against 2%; before the ECO VDD 0.311% and VSS 0.199% (runs/ir_hotspot.png, runs/ir_map.png) | signoff_rel12, ir_before |
| Slew, capacitance, fanout | none over the limits | none in any mode or corner | signoff_rel12 |
| Antenna | none | met | signoff_rel12 |
| Hold buffers | < 10% of cell area | 2.74% (1,619 cells, trunk delay cells included) | closure_rel12 final (flow/hold_share.py) |
| Core utilization | 53% at the floorplan | 53.0% floorplan, 56.8% placed, 59.2% final | closure_rel12 (flow/utilization.py) |
| Instances | about 31,000 | 38,601 at synthesis (38,496 standard cells without buffers and ties, 13 macros, 92 pads) | closure_rel12 |
| Die | at most 8,211,300 um2 | 3,020 x 2,700 um = 8,154,000 um2 | signoff_rel12 |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 16 of 20, 3 more proved equivalent (survivors 29, 96, 102, 107, 108 in tests/cases/README.rst) | signoff_rel12 |
| Coverage | 90% lines and branches | 99.2% lines, 98.4% branches | signoff_rel12 |
| Router markers, shorts | none | 0 shorts, 0 rule violations, 0 of 51,801 signal nets open in sign-off's routing check | signoff_rel12 |
| Signal nets without wires | none | 0 of 51,729 (flow/route_opens.py) | closure_rel12 |
| Global route overflow | 0 | 0 gcells | closure_rel12 |
| DRC | clean | clean, density included (the kit's extra rules not run, as sign-off decides at this size) | signoff_rel12 |
| RTL against the final netlist, equivalence, LVS | pass, pass, clean | pass, pass (7,752 registers), clean | signoff_rel12 |
| Scan shift, memory BIST on the final netlist | pass | SCAN PASS (1,033 shift cycles), BIST PASS (all 13 macros), FOURSTATE PASS | closure_rel12 |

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
| `make cts` | clk_core trunk with its taps and the SRAM branch on a tap of its own, the other clock trees, hold repair |
| `make groute` | macro detours, global route, setup repair on the routes, antenna diodes, fill |
| `make route` | detailed route (`route.odb`), two ECO rounds on the extracted routes (`eco1.odb`, `eco2.odb`), a final ECO round on round 2's extraction for what still misses (`eco3.odb`, flow/eco_final.tcl), final fixes and the top-metal IR ECO (`final.odb`), routed timing reports |
| `make gds`, `make signoff` | GDS with seal ring (held to the die by `flow/seal_check.py`), the kit's metal fill and own Activ, GatPoly and metal fill (`flow/fill_feol.py`); the sign-off run (recorded in runs/signoff.csv) and the project's own scripts, clock targets included |
| `make views`, `make pads` | hand-off views of the final database in `build/alabama_ldp/views`; the pad list doc/pads.rst |
| `make floorplan-check`, `make stitch-check` | floorplan, pin-side, macro and chain targets |
| `make fourstate`, `make scan-sim`, `make bist-sim` | four-state reset simulation, scan shift, memory BIST on a netlist |
| `make model` | Murphi models of the bank pipeline and the phase handoff (outside CI) |
| `make ir-maps`, `make worst-paths` | IR maps before and after the IR ECO (runs/ir_hotspot.png, runs/ir_map.png) and the worst sign-off paths of each mode (runs/), after `make signoff` |

`openroad -python -exit flow/macro_crossings.py DATABASE` counts the nets that must pass a macro.
`signoff run signoff/alabama_ldp.toml -D build=FOLDER` runs sign-off on another build folder, and `-D virus=virus_readout`
measures the other power virus.

Each stage saves a database under `build/alabama_ldp/` and reruns only when the content of its inputs changes.

## Status

RTL freeze: the RTL of commit 4fd9946 (rtl/ unchanged since) is frozen, with the core rectangle and die above. Later RTL
changes need a reason from a report, a review or a failing test.

Closed: the specification and interface (doc/), the reference model and cases, the protocol models, the whole RTL at
full size, the testbench with its twelve runs, constraints by mode, the flow from synthesis to GDS with the routed ECO
as scripted stages, scan stitching, coverage and mutants in CI, the hand-off views (`make views`, doc/pads.rst,
doc/integration.rst), and every target in the table. Release 1.2 (d6c835e) closes the clock trunk: clk_core's buffered
trunk is main's clock distribution, the SRAM clock pins have a trunk tap of their own whose lead the first routed ECO
round can move earlier or later, the SDC limits every clock path to 0.5 ns and flow/clock_report.tcl holds the final
layout to that limit at every pin of the clock network in every mode and corner, and to the lead's tolerance. The run
records in runs/ tell how each class of the earlier sign-offs was closed.

Open (signoff/pending has no row):

- The release build started from an empty folder at cba6a7c and was fast-forwarded to d6c835e during ECO round 1
  (runs/closure_rel12.rst). The stamps of every stage before the final ECO round are the same at both commits, but no
  run of d6c835e from an empty build folder was made.
- The routed lead (0.588 ns after the detailed route) was within its tolerance, so ECO round 1 left the SRAM branch
  root where the clock tree stage had put it. The move itself was run only in a test session on run clock_trunk_a's
  detailed route.
- The detailed route took the gate map channel's spine net over 2,304 um of wire for a span of 940 um, and its two
  eastern rib buffers read 0.88 ns. The final ECO round's split of its far loads brings them under the limit (0.364
  ns is the worst clock network pin of the final layout), so the build needed one split. The spine net of each channel
  still drives all five ribs.
- Sign-off's electrical check does not judge the SDC's clock-path limit: it passed on run clock_trunk_a's final
  database, where flow/clock_report.tcl found 11 pins over 0.5 ns. The own clock report is the check of that limit.
- Clock routes cannot cross a macro column vertically (Metal2 and Metal4 are blocked over the macros, and clocks
  route on Metal3 to Metal5), so the trunk's vertical runs are in the column gap and the strips.
- The bank and register file regions of placement have no effect, since neither placer honours a region whose
  cells are not in a group (design review row 20, runs/place_pins.rst).
- `signoff run --release` cannot be combined with `--record` in one run, so the release run follows the recorded
  sign-off run on the same build.
- 38,601 instances against the planned 31,000, with LANES at the floor of 26 (specification, Readout time and lanes).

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

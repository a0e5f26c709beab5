# Alabama-LDP

Alabama-LDP is a range-gated code accumulator for long-range coded SPAD lidar. It sits beside the SPAD sensor die,
histograms the photon events of each scan line into twelve 512x32 banks, and during the scanner flyback correlates every
histogram with the transmitted code, picks and interpolates the peaks, sends depths on an 8-bit result port and hands the
64 fine gates of the next frame to the strongest coarse candidates. It is a full chip in IHP SG13G2: a 92-pad ring, a
117.5 MHz core, 13 SRAM macros and about 38,600 instances (26 correlator lanes).

![Routed chip](runs/final_chip.png)

The picture is the final database of run closure_s, built with `make signoff` from an empty build folder in a clean
clone: synthesis to detailed route with the flow of commit 3b14168, ECO round 1 with 4a25ebf, round 2 and the later
stages with 1faaca5 (each pulled into the clone before its round began; see runs/closure_s.rst). Its clock routes
use Metal3 to Metal5, the flow reads the SRAM views with their pin limits, and the ECO sets the SRAM clock lead in
finer steps and balances clk_core on the routed trees.

## Targets and results

The chip is **not signed off**. signoff_s, the full sign-off run of closure_s's final database and GDS (recorded in
runs/signoff.csv), ends SIGNOFF OPEN: every check passes except slack and electrical, which stand in signoff/pending.
`make signoff` also misses the specification's clk_core and clk_apb skews (flow/clock_report.tcl). Its own scripts
after the utilization ran by hand on the same build: the sub-make of the checks read the ECO stamps anew, found
round 1's inputs changed by the commits pulled in after it, and began that round again, and was stopped before it
wrote anything but the stamp (runs/closure_s.rst). The table gives each
target with its measured figure and the run that made it; run closure_eco_q (signoff_q, the flow of 234c00e) is the
one before.

| Target | Bar | Measured | Run |
|---|---|---|---|
| Setup, slow corner, OCV 5%, func and mbist | WNS >= 0 | **-0.310 ns**, 1 endpoint (fine_bank[2] modify_addr[0] to the SRAM's B_DIN[8], behind its 1.70 ns slew); run q: -0.108 ns, 2 endpoints | signoff_s |
| Hold, every mode and corner | >= 0 | met: +0.033 ns at fast | signoff_s |
| Recovery and removal | >= 0 | met | signoff_s |
| Clock pin slew, typical corner; port-register skew | <= 150 ps; sign-off's bars | met: every item of the clocks check passes (126 ps worst at typical) | signoff_s |
| Clock insertion and skew, slow corner (specification's targets) | clk_core 5.0 and 1.5 ns, clk_apb 4.0 and 0.6 ns | clk_core 3.94 ns and **1.639 ns** (SRAM pins 2.303 ns to bank registers 3.926 ns and others 3.943 ns; run q 2.289 ns); clk_apb 2.40 ns and **0.722 ns** (the APB reset synchronizer's two registers, run q 0.28 ns); clk_res and clk_sns met | closure_s (flow/clock_report.tcl) |
| Flyback readout | <= 30,000 cycles | 28,812 cycles | signoff_s bench |
| Lost events at full link rate | 0 | 0 | signoff_s bench |
| Static IR drop per rail at the virus power | <= 1.6% | VDD 0.226% (2.71 mV), VSS 0.207% (2.48 mV) at virus_events (78.3 mW), after the TopMetal2 ECO; on run p's database the ECO took VDD from 0.296% to 0.214% | signoff_s, runs/ir_hotspot.rst |
| Slew, capacitance, fanout | none over the limits | **24 slew misses** at slow (6 typical, 3 fast): fine_bank[2]'s write data pins (B_DIN[8] 1.70 ns against 0.595 ns), the clk_core pad's net (1.23 ns against 1.0 ns) and enable and scan-enable nets loaded by the ECO's cloned clock gates; no capacitance miss; run q: 32 slew, 2 capacitance | signoff_s |
| Hold buffers | < 10% of cell area | 3.07% | closure_s final (flow/hold_share.py) |
| Core utilization | 53% at the floorplan | 53.0% floorplan, 56.8% placed, 59.2% final | closure_s (flow/utilization.py) |
| Instances | about 31,000 | 38,601 at synthesis (38,496 standard cells without buffers and ties, 13 macros, 92 pads) | closure_rtl_k |
| Die | at most 8,211,300 um2 | 3,020 x 2,700 um = 8,154,000 um2 | signoff_s |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 16 of 20 (survivors 29, 96, 102, 107, 108 in tests/cases/README.rst) | signoff_s |
| Coverage | 90% lines and branches | pass | signoff_s |
| Router markers, shorts | none | no short in sign-off's trace; 4 router shorts to a supply at the grid's via stacks cleared by removing 2 stacks | signoff_s, closure_s final_fixes log |
| Antenna | none | none | signoff_s |
| Signal nets without wires | none | 0 of 51,854 (flow/route_opens.py) | closure_s |
| Global route overflow | 0 | 0 gcells (run q: 47) | closure_s |
| DRC | clean | clean, density included (the kit's extra rules not run, as sign-off decides at this size) | signoff_s |
| RTL against the final netlist, equivalence, LVS | pass, pass, clean | pass (cloned clock gates included), pass, clean | signoff_s |
| Scan shift, memory BIST on the final netlist | pass | SCAN PASS (1,033 shift cycles), BIST PASS (all 13 macros), FOURSTATE PASS | closure_s |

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
over blocked macros. Run closure_eco_q (signoff_q) added, all passing in sign-off: hold in every mode and corner, no
short (pad straps clear of the other net's stripes, via stacks under router shorts removed), no antenna net, drc and
lvs clean on the new GDS, ir after the TopMetal2 ECO, mutants at 29 of 30 with a stuck cell planted in the bank
model, and the scan shift and BIST simulations on the final netlist. Run closure_s (signoff_s) keeps all of these and
adds: `make signoff` from an empty build folder in a clean clone (with the ECO's commits pulled in before each of
its rounds, and the last four own scripts run by hand, as above); clock routes on Metal3 to Metal5,
with no global-route overflow (47 gcells before) and setup at global route 0.63 ns better; the SRAM views read with
their pin limits; no capacitance miss; the SRAM clock lead set in finer steps.

Open (each sign-off item stands in signoff/pending with its figure):

- Setup -0.310 ns (1 endpoint) and 24 slew misses at the slow corner (runs/closure_s.rst). fine_bank[2]'s write data
  pins are driven from the channel north of the macro around it to its south pin edge (B_DIN[8]: 3,035 um of route,
  1.70 ns of slew), which a buffer at the driver cannot mend: the bank's write pipeline must stand at the pin edge.
  The clk_core pad's net now carries the SRAM lead's delay cell (sg13g2_buf_2) and three diodes instead of the
  branch's sg13g2_buf_16 root, and misses its 1.0 ns limit (1.23 ns at wire25584/A). The ECO's cloned clock gates load
  enable and scan-enable nets over their limit (fine_bank[6] GATE 1.27 ns).
- The specification's clk_core skew target (1.5 ns) is missed at 1.639 ns (run q 2.289 ns), and `make signoff` fails
  on it through flow/clock_report.tcl. Three attempts: the SRAM branch with its planned lead (earlier runs); Metal3
  for the clock routes with the lead set in finer steps (the route's skew 2.278 to 1.936 ns, the earliest SRAM pin
  0.48 ns later after the ECO); and the routed balance of flow/clock_balance.tcl with cloned clock gates, which did
  not lower the latest pin on either run (it rose 0.185 ns from route to final on run s, 0.155 ns on run r, where 21
  clones also left 3 hold misses in the gate allocator). The latest pins are now bank registers (to 3.926 ns) and the
  lead reads 1.0 ns on the routed trees against the 0.6 ns that round 1 set on estimates. The buffered clock trunk
  has not been built.
- clk_apb's skew is 0.722 ns against 0.6 ns on run s (0.289 ns on run r): the APB reset synchronizer's two
  registers come at 2.404 ns through a 600 um hop north in the macro column gap (wire25657, 0.64 ns), the rest by
  1.834 ns. Not yet traced to a cause.
- flow/clock_balance.tcl stays in the flow as run s used it, though it gained nothing on the routed chip; its clones
  cause the enable-net slew misses above.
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

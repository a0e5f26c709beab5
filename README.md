# Alabama-LDP

Alabama-LDP is a range-gated code accumulator for long-range coded SPAD lidar. It sits beside the SPAD sensor die,
histograms the photon events of each scan line into twelve 512x32 banks, and during the scanner flyback correlates every
histogram with the transmitted code, picks and interpolates the peaks, sends depths on an 8-bit result port and hands the
64 fine gates of the next frame to the strongest coarse candidates. It is a full chip in IHP SG13G2: a 92-pad ring, a
117.5 MHz core, 13 SRAM macros and 38,608 instances at the synthesis of run closure_r17 (26 correlator lanes).

![Routed chip](runs/final_chip.png)

The picture is the final database of run closure_r17, the build of **release 1.4** (commit 4b667b6): `make gds` from an
empty build folder at 2794bce, whose flow inputs are those of 4b667b6, then `make signoff` on that build
(runs/closure_r17.rst). clk_core reaches its registers through a buffered trunk down the column gap, and its 25 SRAM
clock pins through a branch on a trunk tap of its own.

## Targets and results

Release 1.4 is signed off. signoff_r17, the recorded sign-off run of closure_r17 (runs/signoff.csv), ends SIGNOFF
PASS, `make signoff` ran every own script on the same build and exits 0, the kit's main and maximal decks find no
marker in its pad ring (`make pad-drc`), and the release run release_r17 on that build ends SIGNOFF PASS. The table
gives each target with its figure and run, all at commit 4b667b6.

| Target | Bar | Measured | Run |
|---|---|---|---|
| Setup, slow corner | WNS >= 0 | +0.450 ns in func and mbist (fine_bank[2]'s forward1_valid to the read mux's chan_word[0][8]); shift +1.565 ns | signoff_r17 |
| Hold, every mode and corner | >= 0 | +0.107 ns at fast (sns_data[8] to the sensor link's data_q[8]) | signoff_r17 |
| Recovery and removal | >= 0 | met | signoff_r17 |
| Clock pin slew, typical corner; port-register skew | <= 150 ps; sign-off's bars | met: every item of the clocks check passes | signoff_r17 |
| Clock insertion and skew, slow corner (specification's targets) | clk_core 5.0 and 1.5 ns, clk_res 7.0 and 0.3 ns, clk_sns 2.0 and 0.3 ns, clk_apb 4.0 and 0.6 ns | met: clk_core 3.523 and 0.923 ns; clk_res 5.062 and 0.011 ns; clk_sns 1.011 and 0.018 ns; clk_apb 1.954 and 0.013 ns | closure_r17 (flow/clock_report.tcl) |
| SRAM clock lead, slow corner | 0.6 +- 0.12 ns | 0.538 ns | closure_r17 (flow/clock_report.tcl) |
| Clock-path slew, every pin of the clock network, every mode and corner | <= 0.5 ns | 0.443 ns worst (clkbuf_leaf_36 of fine_bank[2]'s gated clock, at slow); the res_clk pad's outside pin drives the board load (3.748 ns) and is excepted | closure_r17 (flow/clock_report.tcl) |
| Flyback readout | <= 30,000 cycles | 28,812 cycles | signoff_r17 bench |
| Lost events at full link rate | 0 | 0 | signoff_r17 bench |
| Static IR drop per rail at the virus power | <= 1.6% | VDD 0.231% (2.77 mV), VSS 0.193% (2.31 mV) at virus_events (77.88 mW), after the TopMetal2 ECO; 0.289% and 0.241% at 1.25 times the virus power against 2%; before the ECO VDD 0.307% and VSS 0.208%, setup +0.454 ns (runs/ir_hotspot.png, runs/ir_map.png) | signoff_r17, ir_before of closure_r17 |
| Slew, capacitance, fanout | none over the limits | none in any mode or corner | signoff_r17 |
| Antenna | none | met | signoff_r17 |
| Hold buffers | < 10% of cell area | 2.45% (1,455 cells, trunk delay cells included) | closure_r17 final (flow/hold_share.py) |
| Core utilization | 53% at the floorplan | 53.0% floorplan, 56.8% placed, 59.2% final | closure_r17 (flow/utilization.py) |
| Instances | about 31,000 | 38,608 at synthesis (standard cells without buffers and ties, 13 macros, 92 pads) | closure_r17 |
| Die | at most 8,211,300 um2 | 3,020 x 2,710 um = 8,184,200 um2 | signoff_r17 |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 16 of 20, 3 more proved equivalent (survivors 29, 96, 102, 107, 108 in tests/cases/README.rst) | signoff_r17 |
| Coverage | 90% lines and branches | 99.2% lines, 98.4% branches | signoff_r17 |
| Router markers, shorts | none | 0 shorts, 0 rule violations, 0 of 51,693 signal nets open in sign-off's routing check | signoff_r17 |
| Signal nets without wires | none | 0 of 51,621 (flow/route_opens.py) | closure_r17 |
| Global route overflow | 0 (the flow's aim, not a specification target) | 22 gcells, cleared by the detailed route (Open, below) | closure_r17 |
| DRC | clean | sign-off's deck clean, density included (the kit's extra rules not run, as sign-off decides at this size); the kit's main and maximal decks clean on the pad ring cut from the final GDS, which sign-off does not read inside the pads | signoff_r17; closure_r17 (`make pad-drc`) |
| RTL against the final netlist, equivalence, crossings, LVS | pass, pass, pass, clean | pass, pass (7,752 registers), pass (12 items), clean | signoff_r17 |
| Scan shift, memory BIST on the final netlist | pass | SCAN PASS (8 chains of 969 flops, 1,033 shift cycles), BIST PASS (all 13 macros, 30,758 core cycles), FOURSTATE PASS | closure_r17 |

Core rectangle (fixed at the RTL freeze): 2,346.72 um x 2,026.08 um, with its lower left corner at (336.48, 340.20) um
in a die of 3,020 um x 2,710 um.

## Test command

    make ci

This runs the sign-off checks of the sources (`signoff run signoff/alabama_ldp.toml --only lock,design,bench,coverage,mutants`),
the flow through placement, `signoff run --early` on the placed database, the floorplan and chain checks, the
four-state simulation and the kit's DRC decks on the pad ring of the power grid stage (`make pad-drc-pdn`), and ends
with a line `N passed, M failed`. CI calls it from `.ci/run`, which first installs the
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
| `make place` | `build/alabama_ldp/placed.odb` with every synchronizer's first stage beside its second, placed timing reports, picture |
| `make stitch` | eight scan chains, `stitch.odb`, `chains.rpt` |
| `make cts` | clk_core trunk with its taps and the SRAM branch on a tap of its own, each clock gate on the gate tap nearest where the tree builder leaves it, the other clock trees, hold repair |
| `make groute` | macro detours, global route, setup repair on the routes, antenna diodes, fill |
| `make route` | detailed route (`route.odb`), two ECO rounds on the extracted routes (`eco1.odb`, `eco2.odb`), a final ECO round on round 2's extraction for what still misses, weak logic drivers on short paths buffered and slow clock nets split or repeated (`eco3.odb`, flow/eco_final.tcl), two passes that route the nets of router markers again, split nets near the slew limit and buffer antenna violations (`eco4.odb`, `eco5.odb`, flow/eco_markers.tcl), final fixes and the top-metal IR ECO (`final.odb`), routed timing reports |
| `make gds`, `make signoff` | GDS with seal ring (held to the die by `flow/seal_check.py`), the kit's metal fill and own Activ, GatPoly and metal fill (`flow/fill_feol.py`); the sign-off run (recorded in runs/signoff.csv) and the project's own scripts, clock targets included |
| `make views`, `make pads` | hand-off views of the final database in `build/alabama_ldp/views`; the pad list doc/pads.rst |
| `make floorplan-check`, `make stitch-check` | floorplan, pin-side, macro and chain targets |
| `make pad-drc`, `make pad-drc-pdn` | the kit's main and maximal DRC decks on the pad ring cut from the final GDS, or from the power grid stage's (flow/pad_ring_drc.py), where sign-off reads no cut inside a pad |
| `make fourstate`, `make scan-sim`, `make bist-sim` | four-state reset simulation, scan shift, memory BIST on a netlist |
| `make model` | Murphi models of the bank pipeline and the phase handoff (outside CI) |
| `make ir-maps`, `make worst-paths` | IR maps before and after the IR ECO (runs/ir_hotspot.png, runs/ir_map.png) and the worst sign-off paths of each mode (runs/), after `make signoff` |

`openroad -python -exit flow/macro_crossings.py DATABASE` counts the nets that must pass a macro.
`signoff run signoff/alabama_ldp.toml -D build=FOLDER` runs sign-off on another build folder, and `-D virus=virus_readout`
measures the other power virus.

Each stage saves a database under `build/alabama_ldp/` and reruns only when the content of its inputs changes.

## Status

RTL freeze: the RTL of commit 4fd9946 was frozen with the core rectangle and die above. Commit c09ec81 changed it for
two faults that a bench run and the crossings check showed, and rtl/ is unchanged since. Later RTL changes need a
reason from a report, a review or a failing test.

Closed: the specification and interface (doc/), the reference model and cases, the protocol models, the whole RTL at
full size, the testbench with its twelve runs, constraints by mode, the flow from synthesis to GDS with the routed ECO
as scripted stages, scan stitching, coverage and mutants in CI, the hand-off views (`make views`, doc/pads.rst,
doc/integration.rst), and every target in the table. Release 1.4 (4b667b6, run closure_r17) is the layout on the pad ring
that the kit's decks find clean: an I/O filler beside every supply pad, and no strap cuts where a core VDD pad's own
TopMetal2 covers its rail (runs/pad_ring_drc.rst, runs/closure_r17.rst).

Open (signoff/pending lists the pad ring's DRC as a 'tool:' row):

- Sign-off's DRC takes the kit's pads as black boxes and reads no cut inside them, so `make pad-drc` (part of `make
  signoff`) runs the kit's main and maximal decks on the pad ring cut from the final GDS, and `make pad-drc-pdn` (in
  CI) on the power grid stage's. The maximal deck has not been run on the core.
- Global route ends with about 22 gcells of overflow (15 on Metal1 in closure_r17), and its setup repair works on those
  routes. The detailed route clears them.
- The tree builder moves clock gates after the trunk has given them their taps, by up to about 1,000 um. The clock
  tree stage then joins each gate to the gate tap nearest where it was left, so a gate's feed follows the builder's
  placement, not the trunk's.
- The marker stage splits about a dozen nets over 0.9 ns of slew on each build, which the ECO rounds leave.
- Sign-off's electrical check does not judge the SDC's clock-path limit (it passed a database with 11 clock pins over
  0.5 ns), so the own clock report is the check of that limit.
- Clock routes cannot cross a macro column vertically (Metal2 and Metal4 are blocked over the macros, and clocks
  route on Metal3 to Metal5), so the trunk's vertical runs are in the column gap and the strips.
- The bank and register file regions of placement have no effect, since neither placer honours a region whose
  cells are not in a group (design review row 20, runs/place_pins.rst).
- `signoff run --release` cannot be combined with `--record` in one run, so the release run follows the recorded
  sign-off run on the same build.
- gatesim run by hand on the placed, unstitched database fails the apb_regs run from the all-ones start; the final
  netlists pass. The cause was not traced to its end (runs/closure_rel13.rst).
- 38,608 instances against the planned 31,000, with LANES at the floor of 26 (specification, Readout time and lanes).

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

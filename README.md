# Alabama-LDP

Alabama-LDP is a range-gated code accumulator for long-range coded SPAD lidar. It sits beside the SPAD sensor die,
histograms the photon events of each scan line into twelve 512x32 banks, and during the scanner flyback correlates every
histogram with the transmitted code, picks and interpolates the peaks, sends depths on an 8-bit result port and hands the
64 fine gates of the next frame to the strongest coarse candidates. It is a full chip in IHP SG13G2: a 92-pad ring, a
117.5 MHz core, 13 SRAM macros and 38,608 instances at the synthesis of run closure_rel13 (26 correlator lanes).

![Routed chip](runs/final_chip.png)

The picture is the final database of run closure_rel13, the build of **release 1.3** (commit 783100a): `make signoff`
from an empty build folder in a clean clone of main at c09ec81 up to the final ECO round, whose flow inputs are those
of 783100a, and the new marker route stage in two passes on that build (runs/closure_rel13.rst). clk_core reaches its
registers through a buffered trunk down the column gap with 29 taps, and its 25 SRAM clock pins through a branch on a
trunk tap of its own.

## Targets and results

Release 1.3 is **not clean**: its GDS breaks the kit's rules in the pad ring (Cnt.b where an I/O supply pad abuts
a signal pad, TV2.a and TV2.b where the ring's straps put TopVia2 cuts over a core VDD pad's own), which sign-off's
DRC does not read, since it takes the kit's pads as black boxes (runs/pad_ring_drc.rst). signoff_rel13, the sign-off
run of closure_rel13's build (recorded in runs/signoff.csv), ends SIGNOFF PASS with every check passed, `make signoff`
ran every own script on the same build and exits 0, and the release run release_rel13 on that build ends SIGNOFF
PASS. The floorplan and power grid scripts on main mend the pad ring. Main's build, closure_r15, has a clean pad ring
but misses setup by 0.126 ns and two other targets, so main is not signed off (Open, below). The table gives each target with its figure and run, all
at commit 783100a. Release 1.2 (commit d6c835e, runs closure_rel12 and release_rel12) had setup +0.307 ns and hold
+0.089 ns.

| Target | Bar | Measured | Run |
|---|---|---|---|
| Setup, slow corner | WNS >= 0 | +0.204 ns in func and mbist (the APB slave's reg_addr[1] to the register file's reg_rdata[7]); shift +1.728 ns | signoff_rel13 |
| Hold, every mode and corner | >= 0 | +0.099 ns at fast (sns_data[17] to the sensor link's data_q[17]) | signoff_rel13 |
| Recovery and removal | >= 0 | met | signoff_rel13 |
| Clock pin slew, typical corner; port-register skew | <= 150 ps; sign-off's bars | met: every item of the clocks check passes | signoff_rel13 |
| Clock insertion and skew, slow corner (specification's targets) | clk_core 5.0 and 1.5 ns, clk_res 7.0 and 0.3 ns, clk_sns 2.0 and 0.3 ns, clk_apb 4.0 and 0.6 ns | met: clk_core 3.715 and 1.010 ns; clk_res 5.025 and 0.010 ns; clk_sns 1.011 and 0.136 ns; clk_apb 2.011 and 0.180 ns | closure_rel13 (flow/clock_report.tcl) |
| SRAM clock lead, slow corner | 0.6 +- 0.12 ns | 0.525 ns | closure_rel13 (flow/clock_report.tcl) |
| Clock-path slew, every pin of the clock network, every mode and corner | <= 0.5 ns | 0.369 ns worst (clkbuf_leaf_38 of fine_bank[2]'s gated clock, at slow); the res_clk pad's outside pin drives the board load (3.748 ns) and is excepted | closure_rel13 (flow/clock_report.tcl) |
| Flyback readout | <= 30,000 cycles | 28,812 cycles | signoff_rel13 bench |
| Lost events at full link rate | 0 | 0 | signoff_rel13 bench |
| Static IR drop per rail at the virus power | <= 1.6% | VDD 0.229% (2.75 mV), VSS 0.183% (2.20 mV) at virus_events (78.34 mW), after the TopMetal2 ECO; 0.286% and 0.229% at 1.25 times the virus power against 2%; before the ECO VDD 0.299% and VSS 0.200% (runs/ir_hotspot.png, runs/ir_map.png) | signoff_rel13, ir_before_rel13 |
| Slew, capacitance, fanout | none over the limits | none in any mode or corner | signoff_rel13 |
| Antenna | none | met | signoff_rel13 |
| Hold buffers | < 10% of cell area | 2.74% (1,638 cells, trunk delay cells included) | closure_rel13 final (flow/hold_share.py) |
| Core utilization | 53% at the floorplan | 53.0% floorplan, 56.8% placed, 59.3% final | closure_rel13 (flow/utilization.py) |
| Instances | about 31,000 | 38,608 at synthesis (standard cells without buffers and ties, 13 macros, 92 pads) | closure_rel13 |
| Die | at most 8,211,300 um2 | 3,020 x 2,700 um = 8,154,000 um2; on main's floorplan 3,020 x 2,710 um = 8,184,200 um2 | signoff_rel13; closure_r15 floorplan |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 16 of 20, 3 more proved equivalent (survivors 29, 96, 102, 107, 108 in tests/cases/README.rst) | signoff_rel13 |
| Coverage | 90% lines and branches | 99.2% lines, 98.4% branches | signoff_rel13 |
| Router markers, shorts | none | 0 shorts, 0 rule violations, 0 of 51,911 signal nets open in sign-off's routing check | signoff_rel13 |
| Signal nets without wires | none | 0 of 51,839 (flow/route_opens.py) | closure_rel13 |
| Global route overflow | 0 | 0 gcells | closure_rel13 |
| DRC | clean | sign-off's deck clean, density included (the kit's extra rules not run, as sign-off decides at this size); not clean in the pad ring, which sign-off does not read: 2,112 markers of the kit's main deck in the pad ring of release 1.3's power grid stage, none on main's, at the power grid stage (`make pad-drc-pdn`) and in closure_r15's final GDS (`make pad-drc`, both decks) | signoff_rel13; pad_ring_rel13, pad_ring_r15, closure_r15 |
| RTL against the final netlist, equivalence, crossings, LVS | pass, pass, pass, clean | pass, pass (7,752 registers), pass (12 items, the narrowed reset entry included), clean | signoff_rel13 |
| Scan shift, memory BIST on the final netlist | pass | SCAN PASS (1,033 shift cycles), BIST PASS (all 13 macros), FOURSTATE PASS | closure_rel13 |

Core rectangle (fixed at the RTL freeze): 2,346.72 um x 2,026.08 um. On main's floorplan its lower left corner is at
(336.48, 340.20) um in a die of 3,020 um x 2,710 um (release 1.3: (336.48, 336.42) um in 3,020 um x 2,700 um).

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
| `make place` | `build/alabama_ldp/placed.odb`, placed timing reports, picture |
| `make stitch` | eight scan chains, `stitch.odb`, `chains.rpt` |
| `make cts` | clk_core trunk with its taps and the SRAM branch on a tap of its own, the other clock trees, hold repair |
| `make groute` | macro detours, global route, setup repair on the routes, antenna diodes, fill |
| `make route` | detailed route (`route.odb`), two ECO rounds on the extracted routes (`eco1.odb`, `eco2.odb`), a final ECO round on round 2's extraction for what still misses (`eco3.odb`, flow/eco_final.tcl), two passes that route the nets of router markers again and split nets near the slew limit (`eco4.odb`, `eco5.odb`, flow/eco_markers.tcl), final fixes and the top-metal IR ECO (`final.odb`), routed timing reports |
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
two faults that a bench run and the crossings check show (below), and rtl/ is unchanged since. Later RTL changes need
a reason from a report, a review or a failing test.

Closed: the specification and interface (doc/), the reference model and cases, the protocol models, the whole RTL at
full size, the testbench with its twelve runs, constraints by mode, the flow from synthesis to GDS with the routed ECO
as scripted stages, scan stitching, coverage and mutants in CI, the hand-off views (`make views`, doc/pads.rst,
doc/integration.rst), and every target in the table. Release 1.2 (d6c835e) closed the clock trunk (clk_core's buffered
trunk, the SRAM branch on a trunk tap of its own, the 0.5 ns clock-path limit held by flow/clock_report.tcl). Release
1.3 (783100a, run closure_rel13) closes:

- An indirect memory access against a BIST start: frame_ctrl stays in IDLE while the register file accepts or holds a
  MEM_CMD access, so the access completes with its own word and the BIST starts after it. Before, a start from
  mbist_start in the accepting cycle hung the APB bus or returned BIST data. The bench's mbist run sweeps the pin edge
  across the transfer (fails at 2028dd2, passes since c09ec81).
- The core-alive flag: the APB side's synchronizer takes rst_n as its data and has no clear, so the transfer state
  machine sees both edges of the core reset through two apb_pclk flops. The reset crossing entry now covers the four
  reset synchronizers alone, and the crossings check flags 2028dd2 and passes since c09ec81
  (runs/crossings_core_alive.rst). An access starting in the two apb_pclk cycles before the APB side sees rst_n fall
  ends with PSLVERR after at most three wait states (specification, Resets).
- CI's floorplan check holds the starting utilization to 53% within one point, as `make signoff` does
  (runs/floorplan_check.rst).
- Documents: the allocation takes 1,784 cycles and the readout table follows from it, READOUT_CYCLES is about 28,810
  at 26 lanes, mbist_done and mbist_fail are static levels, and six rules that were open are stated (MEM_CMD with
  neither bit, the INIT after a BIST run, a pin high at reset release, acquisition after a fill, at most 64 valid
  slots, a BIST start during an INIT that goes on to ACQUIRE).
- A route stage of its own, flow/eco_markers.tcl in two passes after the final ECO round, routes the nets of router
  markers again on a full global route and splits nets whose extraction reads over 0.9 ns. This build needed it for 92
  shorts over the gate map SRAM and three nets over the 1.0 ns slew limit (runs/closure_rel13.rst).

Open (signoff/pending lists the pad ring's DRC as a 'tool:' row and closure_r15's misses):

- Release 1.3's GDS breaks Cnt.b, TV2.a and TV2.b in the pad ring (above). Main puts a 1 um I/O filler between
  every supply pad and its neighbours, which makes the die 10 um taller, and lets the VDD strap land on a core VDD
  pad's own TopMetal2 without cuts. Run closure_r15 built main (48fca4f) from an empty folder to GDS: the kit's main
  and maximal decks find no marker in its pad ring (`make pad-drc`), but its sign-off run signoff_r15 (27 checks
  passed, DRC and LVS among them, hold +0.106 ns, VDD drop 0.232%) fails setup by 0.126 ns in func and mbist (the
  register file's read mux) and antenna on one net of the marker stage (ratio 236 against 200), and the clock
  report misses clk_apb's skew (0.611 ns against 0.600 ns). Its record check fails too, since runs/signoff.csv still
  holds release 1.3's sign-off. No ECO round was run for
  them, so main is not signed off, and the four stand in signoff/pending (runs/closure_r15.rst,
  runs/closure_r15_chip.png).
- Sign-off's DRC takes the kit's pads as black boxes and reads no cut inside them, so `make pad-drc` (part of `make
  signoff`) runs the kit's main and maximal decks on the pad ring instead. The maximal deck has not been run on the
  core of any build.

- No run of 783100a from an empty build folder. closure_rel13's stages up to the final ECO round ran from an empty
  folder at c09ec81, whose flow inputs for them are those of 783100a, and the marker stage's passes ran on that
  build at 9c49e66 and 783100a (runs/closure_rel13.rst).
- The incremental global route of the ECO rounds can overflow over the gate map SRAM, and each ECO route's antenna
  round doubled its markers on this build (49 to 96, 46 to 92). The marker stage mends the result, not the cause, and
  ECO round 1's long-net buffers still sit at their drivers.
- The routed lead (0.559 ns at ECO round 1) was within its tolerance, so the round's move of the SRAM branch root did
  not act on a build. The move was run only in a test session on run clock_trunk_a's detailed route.
- The gate map channel's spine net still drives all five ribs of its channel, and the final ECO round splits its far
  loads on every build so far (0.700 and 0.680 ns before the split on this one).
- Sign-off's electrical check does not judge the SDC's clock-path limit (it passed a database with 11 clock pins over
  0.5 ns), so the own clock report is the check of that limit.
- Clock routes cannot cross a macro column vertically (Metal2 and Metal4 are blocked over the macros, and clocks
  route on Metal3 to Metal5), so the trunk's vertical runs are in the column gap and the strips.
- The bank and register file regions of placement have no effect, since neither placer honours a region whose
  cells are not in a group (design review row 20, runs/place_pins.rst).
- `signoff run --release` cannot be combined with `--record` in one run, so the release run follows the recorded
  sign-off run on the same build.
- gatesim run by hand on the placed, unstitched database fails the apb_regs run from the all-ones start, at 2028dd2
  as at c09ec81; the final netlists pass. The cause was not traced to its end (runs/closure_rel13.rst).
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

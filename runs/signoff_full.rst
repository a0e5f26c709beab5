First full sign-off on a routed GDS
===================================

Both runs read the routed database of run route_bank_regions_e (flow of
commit ff4ef6e: six router passes, two antenna rounds, no ECO), copied to
final.odb, with the GDS streamed by ``make gds`` and the synthesised netlist
of the same RTL.

- signoff_full_a: ``signoff run signoff/alabama_ldp.toml -D build=build/dirty
  -j 4 --record``, on a GDS whose seal ring was drawn 2,690 um wide and
  3,010 um tall. It ran the kit's extra rules too, and was stopped after
  about 2.3 hours in drc, with every other check done. Nothing of it was
  recorded.
- signoff_full_b: ``signoff run signoff/alabama_ldp.toml -D build=build/dirty2
  -j 5 --out build/signoff_dirty2 --record``, on a GDS streamed again with
  the seal ring fixed, without the extra rules. It completed in about 50 minutes
  and is recorded in runs/signoff.csv.
- signoff_events: ``signoff run ... -D build=build/dirty2 -D virus=virus_events
  --only power,ir``, the other power virus.

Verdict of run b:

.. code-block:: text

   SIGNOFF FAIL alabama_ldp (not signed off): 15 passed; failed: gatesim, equiv,
   structure, crossings, grid, power, ir, rebuilt, record; open: rtl, routing,
   drc, lvs, slack, clocks, electrical

The nine checks under "failed" failed only because their rows in
signoff/pending named misses that no longer exist (the pending rows were
written before any full run); each of them passed on its own items, and the
rows are now removed. The open checks are the misses below, each now a row
in signoff/pending with its figure.

Checks
------

===========  =======  ==========================================================================
Check        Result   Figure
===========  =======  ==========================================================================
bench        PASS     17 of 17 on RTL; readout 28,812 cycles, 0 lost events
coverage     PASS     lines and branches over 90%
mutants      PASS     2 of 2 (survivors listed in the run's notes)
gatesim      pass     every bench run on the final netlist
equiv        pass     final netlist against synthesis, scan held off
structure    pass     with the 3 lockup latches under [[allow]]
crossings    pass     every listed scheme found
grid         pass     with IOVDD and IOVSS fed at their pads
power        pass     virus_readout 77.3 mW (cells 61.6, macros 6.7, pads 9.0 by instance);
                      virus_events 82.3 mW (macros 20.9, clock 27.9), the worse one
ir           pass     VDD 5.54 mV (0.46%), VSS 3.39 mV (0.28%) at virus_readout; VDD 5.78 mV
                      (0.48%), VSS 3.14 mV (0.26%) at virus_events; bar 1.6%
placement,   PASS     placed cells 60,024, utilization 60.8% of the core
macros,
antenna,
corners,
parasitics,
sdc, ...
rtl          OPEN     4,661 of 7,813 registers differ from the RTL; 96 RTL and 24 netlist
                      registers have no partner
routing      OPEN     523 router markers, 241 shorts in the trace, 72 ports on TopMetal2
drc          OPEN     density (Activ 31.2%, GatPoly 12.1%, Metal2 31.1%), M1.b 1,572, M1.e 780,
                      TV2.a 520, TV2.b 1,570, NW.b 6, NW.b1 4 and router shorts
lvs          OPEN     9 shorts, seal ring corners over the corner pads, 7 contacts at SRAM
                      edges (row rails, as M1.b)
slack        OPEN     setup -3.06 ns; hold -1.62 ns slow, -0.69 ns fast; shift hold -6.76 ns
clocks       OPEN     slew 153 ps at typical on one pin; shift port skew 2.30 ns
electrical   OPEN     524 slew, 31 capacitance, 6 fanout misses
===========  =======  ==========================================================================

Own scripts on the same final netlist and database: SCAN PASS (1,033 shift
cycles), BIST PASS (30,758 core cycles, all 13 macros), hold buffers 4.33%
of cell area (HOLD SHARE PASS), utilization 60.8% of the core
(UTILIZATION PASS).

Findings and what followed
--------------------------

- Seal ring. The kit's sealring.py took the die's width as its y extent.
  Sign-off's LVS of run a read the ring's metal inside the east pads and
  the core ring as wires touching the pads' Metal1, and its diffusion over
  pad cells. make gds now passes the height as width, and flow/seal_check.py
  holds the ring to the DEF's die (it fails on run a's GDS and passes on
  run b's). Writing that check showed that KLayout's Python ends with
  code 0 on sys.exit, so gds.py never failed either: both scripts now
  leave by os._exit(1).
- Seal ring corners. Even drawn right, the ring's chamfer reaches 44 um
  into each corner along the diagonal, and the corner pad cells start at
  41 um (seal_offset). LVS counts the ring's diffusion over those cells.
  A seal_offset of about 48 um clears it; that moves the pad ring, grows
  the die to about 3,030 x 2,710 um on the 10 um die grid, and waits for
  the next floorplan run.
- Ports. The signal ports sat on TopMetal2, the pad pins' top layer, above
  the routing limit of Metal5. flow/port_layer.tcl moves them to the same
  rectangle of the pad pin on Metal5, in the floorplan stage and in the ECO.
- Density. The kit's fill without its Activ and GatPoly step leaves both
  under their global minimums. That step was left out of make gds for its
  run time on a die of this size (not measured here); an own fill of those
  layers, outside the cells, is open.
- TopVia2 (TV2.a, TV2.b) in the grid's via arrays (rows of markers at
  y about 250 um along the south pad straps, and along the core ring's
  north side) and NW.b and NW.b1 at macro corners: read from the reports'
  places, not yet traced to the grid script and the macro halos.
- M1.b and M1.e along the top and bottom edges of every bank macro (about
  47 a 100 um of edge): at (693.08, 1024.63) um the Metal1 rail of the row
  below fine bank 5 (y 1,024.16 to 1,024.60 um) runs along the macro's
  edge at 1,024.38 um, 0.07 um from the macro's own Metal1. Rows that stop
  a row short of each macro edge would clear it; that is a floorplan
  change for the next run.
- The rtl check's unmatched registers: synthesis renames or merges them;
  keeping flip-flop names (splitnets, rename before dfflibmap) is the next
  step. equiv and gatesim pass on the same netlist.
- Power: virus_events (82.3 mW) is the worse virus, and is now the [power]
  workload. runs/ir_map.png was its VDD map (since replaced by run closure_rel12's).

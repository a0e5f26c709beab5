IR hot spot: top-metal grid widened on the routed database
===========================================================

The core grid is a mesh of 10 um stripes at a pitch of 100 um per net,
vertical on TopMetal1 and horizontal on TopMetal2, joined to a core ring on
both layers. Metal1 rails reach TopMetal1 through a via stack wherever a
TopMetal1 stripe of their net crosses them. The supply enters at six pad
straps per net, four on the north edge and two on the west edge, as
[power.sources] of the sign-off configuration lists them. Run k passes the
static IR check with a wide margin (VDD 0.297%, VSS 0.218%, bar 1.6%), and
this record finds its hot spot, names the cause and fixes it with an ECO
on run p's routed database.

1. Hot spot on run k
--------------------

Sign-off's ir check on run k (signoff_k_ir, 78.7 mW on virus_events)
reports the worst drop of both rails at the same cell in the channel
between fine banks 4 and 5:

.. code-block:: text

   drop/VSS  0.21758 % (at most 1.6), 2.61 mV at clk_split_125666 (989.717, 1372.44)
   drop/VDD  0.297 % (at most 1.6), 3.56 mV at clk_split_125666 (989.717, 1375.47)

The map is a broad gradient rather than a peak. The mean drop over all
194,871 VDD pins is 2.42 mV (median 2.57 mV), and a second spot of 3.54 mV
lies 900 um away in the channel of coarse bank 2 at (1752, 688) um. The
channel rows are 0.1 to 0.7 mV worse than the macro pins beside them.

Node voltages on every layer were rebuilt from the check's own files: the
pin voltages (ir/VDD.voltage.csv) fix the Metal1 nodes, the sources fix
the pad straps, and the resistor network that OpenROAD writes for the grid
(write_pg_spice, with sign-off's layer resistances) gives the rest by
Kirchhoff's current law. The rebuilt voltages reproduce the check's segment
currents (ir/VDD.current.csv) to 0.2% (median over segments above 10 uA).
The table splits the worst VDD drop along its path.

==============================================  ========  =======
Part of the path                                Drop      Share
==============================================  ========  =======
Pad straps, ring and mesh to TopMetal1 at       2.81 mV   79%
(1011.5, 1375.9) um, above the nearest stack
Via stack to Metal1 (4 x 24 cuts and 11         0.41 mV   12%
TopVia1 cuts, 0.10 mA)
Metal1 rail, 22 um to the pin                   0.34 mV   9%
Total at clk_split_125666                       3.56 mV   100%
==============================================  ========  =======

The cell's own current (sg13g2_buf_8, 0.121 mW, about 0.1 mA) causes most
of the local 0.75 mV, which places the worst point on this row. The other
2.81 mV is already on the top metals.

2. Cause
--------

The drop is the far end of the gradient across the TopMetal1 and TopMetal2
mesh. The TopMetal1 stripe at x = 1011.5 um falls steadily from the north
ring towards the south, with no step at the spot.

=================  ========================
TopMetal1 node     Drop
=================  ========================
(1011.5, 2418)     0.54 mV, at the north ring
(1011.5, 2013)     1.77 mV
(1011.5, 1644)     2.44 mV
(1011.5, 1376)     2.81 mV, above the spot
(1011.5, 733)      3.08 mV
=================  ========================

Most of the current comes from the north. The four north pads deliver
5.5, 10.4, 10.8 and 15.2 mA and the two west pads 12.4 and 5.2 mA (59.5 mA
in all). The west pads reach the mesh poorly, because pdngen ends 19 of
the 20 VDD TopMetal2 stripes at the first TopMetal1 stripe (x = 406.5 um)
instead of the ring. On the east side 17 end at the last one (x = 2616.5
um). At y = 1307 um
the west ring stands at 1.13 mV and the first TopMetal1 stripe beside it at
2.51 mV. For VSS, 10 of 21 stripes reach the west ring.

A stripe of 10 um on a pitch of 100 um gives each layer a sheet resistance
of 0.21 ohm/sq (TopMetal1) and 0.145 ohm/sq (TopMetal2) per net, and about
2.3 mV of the drop builds up over the 1,000 um from the north ring to the
macro field. The cause is therefore global, and a fix on the top metals
can reach most of it. The local 0.75 mV in the stack and the rail lies
below TopMetal1 and stays (see section 5).

3. ECO on the routed database
-----------------------------

flow/ir_eco.tcl reads a routed database and adds shapes on TopMetal1 and
TopMetal2 only, since signals use Metal1 to Metal5. Its steps are listed
below.

- Every grid stripe of VDD and VSS on a layer whose ECO width
  (tm1_eco_width, tm2_eco_width) exceeds the grid's gets a copy of that
  width over its own length, centred on it.
- A TopMetal2 stripe that ends before the ring is carried on to the ring
  at its own width.
- A new shape keeps 1.64 um (TopMetal1) or 5.0 um (TopMetal2) from the
  other net, from the pads, and from shapes of its own net that it does
  not touch, since such a gap is a notch. A copy is cut short where needed
  and a link is left out. Inside the core only the grid uses the top
  metals, and the script stops if a copy is cut short there.
- TopVia2 cuts fill each overlap of a new shape with a same-net shape on
  the other layer, on the grid's pitch of 1.96 um and 0.95 um inside both
  metals, and 1.6 um clear of every array already there (as pdn.tcl keeps
  them). No TopVia1 is added.
- check_power_grid runs on both nets before the database, DEF and netlist
  are written.

Two settings were tried on run p's final database. In the first both top
layers are widened to 25 um, which leaves 25 um between the nets. In the
second only TopMetal2 is widened, because TopMetal1 lies closer to the
Metal5 signal wires. The script's report for the second is given below.

.. code-block:: text

   ir_eco: VDD TopMetal2: 20 stripes widened from 10.0 to 25.0 um, 1 of them cut short outside the core to keep the spacing
   ir_eco: VSS TopMetal2: 21 stripes widened from 10.0 to 25.0 um, 5 of them cut short outside the core to keep the spacing
   ir_eco: VDD TopMetal2: 9 stripes carried on to the west ring, 10 left short to keep the spacing
   ir_eco: VDD TopMetal2: 6 stripes carried on to the east ring, 11 left short to keep the spacing
   ir_eco: VSS TopMetal2: 6 stripes carried on to the west ring, 5 left short to keep the spacing
   ir_eco: VSS TopMetal2: 11 stripes carried on to the east ring, 3 left short to keep the spacing
   ir_eco: VDD: 12090 TopVia2 cuts in 473 arrays
   ir_eco: VSS: 13590 TopVia2 cuts in 528 arrays
   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

The spacing to the own net's shapes came in after the kit's DRC deck ran
on the first TopMetal2 database (so_drc_p_eco_b, stopped in the density
rules once its other rules had finished) and found two notches at the
east ring, where pad straps land:

.. code-block:: text

   TM2.b  (2737.607,1816.42;2758.2,1816.42)|(2758.793,1818.33;2738.2,1818.33)
   TM2.b  (2713.2,1948.32;2735.108,1948.32)|(2733.2,1948.92;2711.292,1948.92)

The first is a VDD link 1.9 um below a VDD pad strap, the second a
widened VSS stripe 0.6 um above a VSS pad strap. The routing check had
passed both, since it leaves the spacing between supply wires to the
deck. With the rule, one VDD link and eight VSS links are left out and six
copies stop short of a strap. Both settings in section 4 were measured
before that change, and the second was measured again after it.

With both layers widened (before the change), 16 of the 23 VDD TopMetal1
copies stop short of VSS pad straps between the core and the north or
south ring, and 44,588 VDD and 50,748 VSS cuts are added. The stripes then
cover 50% of the core on each top layer, against 20% before. The kit's
limit of 70% applies to the whole die with its fill. The script takes
under 3 minutes on one thread.

4. Results on run p
-------------------

Run p was measured before and after the ECO with sign-off's ir check on
the same workload, and the changed databases with the routing, grid, slack
and DRC checks. The timing before is run p's own sign-off (signoff_p_part).
Drops are at the virus power (70.7 mW of cells and macros on VDD), with
the share at 1.25 times it in parentheses, and the mean is taken over
every supply pin. The sign-off runs behind each column are listed below.

- Run p: so_ir_p_base, signoff_p_part.
- TopMetal2 alone: so_ir_p_eco_b2 and so_grid_p_eco_b2 on the final
  script, so_drc_p_eco_b2 for the deck, and for timing and routing
  so_ir_p_eco_b and so_route_p_eco_b on the database before the spacing
  change (its drops were 2.57 and 2.45 mV).
- Both layers: so_ir_p_eco and so_route_p_eco, before the spacing change.

The table compares the three databases.

=======================  ========================  ========================  ========================
Figure                   Run p                     ECO, TopMetal2 alone      ECO, both layers
=======================  ========================  ========================  ========================
VDD worst drop           3.55 mV, 0.296% (0.370%)  2.57 mV, 0.214% (0.268%)  2.03 mV, 0.170% (0.212%)
VDD worst pin            clk_leaf_027360           clk_leaf_027360           clk_split_125666
VDD mean drop            2.40 mV                   1.70 mV                   1.32 mV
VSS worst drop           2.45 mV, 0.204% (0.255%)  2.47 mV, 0.205% (0.257%)  2.13 mV, 0.177% (0.222%)
VSS worst pin            wire27170                 wire27170                 wire27170
VSS mean drop            1.51 mV                   1.44 mV                   1.17 mV
Worse rail               VDD                       VDD                       VSS
Setup WNS, slow          -0.726 ns (31 endpoints)  -0.730 ns (31 endpoints)  -0.756 ns (34 endpoints)
Hold WNS, fast           -0.107 ns (23 endpoints)  -0.107 ns (23 endpoints)  -0.110 ns (23 endpoints)
Hold WNS, typical        -0.071 ns                 -0.071 ns                 -0.075 ns
Router markers, shorts   3, 4                      3, 4                      3, 4
grid check               not run                   11 of 11 passed           11 of 11 passed
DRC deck, but density    no GDS                    clean (2 TM2.b before)    not run
=======================  ========================  ========================  ========================

The worst pins lie at (1655.5, 764.0) um (clk_leaf_027360), (989.7,
1368.8) um (clk_split_125666) and (990.7, 1372.4) um (wire27170). The
routing check finds the same three router shorts on Metal3 and the same
VDD to VSS overlap of a pad strap on TopMetal1 as on run p, and no marker
or short on the new shapes and cuts.

Widening TopMetal2 and carrying its stripes on to the ring lets the west
pads feed the mesh, and VDD falls by 28% at no cost in timing. VSS does
not move (within 0.02 mV), since its north feed runs down the TopMetal1
stripes. Widening TopMetal1 as well takes the north-to-south gradient
down, and VDD falls by 43% and VSS by 13%. VSS gains less because its
worst pin carries more local drop. Rebuilt as in section 1, TopMetal1
above the nearest VSS stacks of wire27170 falls from 1.68 to 1.31 mV,
while the 0.8 mV in the stacks and the Metal1 rail stays. At the new VDD
worst pin the top metals hold 1.43 mV and the stack and rail 0.60 mV.

The wider TopMetal1 costs 30 ps of setup. The routed nets are unchanged,
but the copies cover more Metal5 wire, and the extracted loads grow by up
to 2.4% (the clock net of clkbuf_3_6_0_clk_core_core_regs from 272.8 to
279.5 fF). TopMetal2 alone moves setup by 4 ps. Setup and hold were not
met on run p before the ECO either, and the misses are the ones in
signoff/pending. While setup is open, the ECO widens TopMetal2 alone, and
the TopMetal1 copies wait for setup margin.

runs/ir_hotspot.png shows the worse rail before and after the TopMetal2
ECO on one colour scale. It was drawn by flow/ir_map.py:

.. code-block:: text

   python3 flow/ir_map.py so_ir_p_eco_b2 runs/ir_hotspot.png --timing so_ir_p_eco_b/report.json \
     --before so_ir_p_base --before-timing signoff_p_part/report.json

That picture, and run q's runs/ir_map.png, have since been replaced by the
maps of release 1.4's build (run closure_r17, ``make ir-maps``):
runs/ir_hotspot.png is the database ahead of flow/ir_eco.tcl (fixed.odb,
VDD 0.307% and VSS 0.208%, setup +0.454 ns at slow and hold +0.107 ns at
fast in its own sign-off run ir_before) and runs/ir_map.png is final.odb
(VDD 0.231% and VSS 0.193%, setup +0.450 ns and hold +0.107 ns in
signoff_r17), each with both rails and their figures at 1.25 times the
virus power.

5. Not checked and open
-----------------------

- The density rules of the deck. On the final TopMetal2 database
  (so_drc_p_eco_b2, GDS streamed, sealed and filled by the recipe of make
  gds) every other rule has finished without a marker, and the density
  rules were still running when this record was written. The global
  densities (TM1.c, TM1.d, TM2.c and TM2.d) have not been read on any of
  the databases.
- The setting with both layers was not measured again after the spacing
  change, and has not been through the deck. Its TopMetal1 copies meet
  VSS pad straps on TopMetal1 between the core and the ring, where the
  change applies too.
- Slack and routing on the final TopMetal2 database, LVS, antenna and the
  electrical check on any of the changed databases.
- No TopVia1 was added. The widened TopMetal1 crosses more of the macros'
  Metal5 straps, where cuts would shorten the path to the SRAM pins, but
  no macro pin is among the worst points.
- The local part (0.6 to 0.8 mV at the worst pins) lies in the Metal1
  rails and the via stacks, so only a full run can reduce it. A TopMetal1
  pitch of 50 um per net halves the rail length and the current per stack,
  at the cost of twice the Metal2 to Metal4 stacks in the channels.
- The ECO was tried on run p, whose pad straps predate the grid change
  that moves them clear of the other net. The feed points of
  [power.sources] are unchanged by it.

Pad ring DRC: supply pad abutment and strap cuts over the core VDD pads
=======================================================================

The GDS of release 1.3 (783100a) breaks three of the kit's rules inside the pad ring. Sign-off's DRC passed it,
because it takes the kit's pads as black boxes and reads no cut inside them. The faults were reported at these
places of build/alabama_ldp/final.gds, among others::

    Cnt.b: Min. Cont space: 0.18 um. At (135.600, 551.003); (144.780, 551.003); (390.002, 140.020) um
    TV2.a: Min. and max. TopVia2 width: 0.9 um. At (307.435, 2496.955); (836.395, 2504.875); (1367.335, 2500.915) um
    TV2.b: Min. TopVia2 space: 1.06 um. At (312.395, 2509.815); (838.375, 2499.915); (1369.315, 2499.915) um

Cause
-----

Two faults, one in each script.

Cnt.b lies on the edge between an I/O supply pad and the signal pad that abuts it: y = 551 um is the edge between
u_pad_w_iovdd_0 and u_pad_sns_data_0 on the west edge, and x = 390 um that between the south row's IOVDD pad and
apb_paddr[0]. The floorplan put a 1 um I/O filler only between two supply pads. A test layout of every ordered pair
of the six pad cells in use, abutting, through the kit's main deck, gave Cnt.b wherever sg13g2_IOPadIOVdd stands
on the left (against IOVdd, IOVss, Vdd, Vss and In), Cnt.b between two core VDD pads, and TV2.b between any two
of the core and I/O VDD pads. The same pairs 1 um apart, with an sg13g2_Filler200 between, gave no marker in
either deck.

TV2.a and TV2.b lie inside the north edge's core VDD pads (x 307, 836 and 1,367 um are pads 1, 5 and 9 of that
edge). pdn.tcl joins every north and south pad to the ring with a TopMetal2 VDD strap and a TopVia2 array onto the
pad's vdd rail. sg13g2_IOPadVdd already covers that rail with its own TopMetal2 and 443 TopVia2 cuts, and the new
cuts overlapped the pad's, which makes cut shapes of the wrong size and spacing.

Fix
---

* flow/floorplan.tcl puts the 1 um gap (supply_pad_gap) between each supply pad and each neighbour, supply or
  signal. The west edge then needs 2,606 um, and the die grows from 2,700 to 2,710 um in height. The core keeps its
  frozen size and is centred again, one row higher (lower left corner at (336.48, 340.20) um).
* flow/pdn.tcl draws no TopVia2 array onto a pad rail that the pad's own vdd pin covers with TopMetal2. There the
  VDD strap joins the pad through that metal (four north pads on this floorplan)::

    pdn: 49 north and south pads joined to the ring, 17 with straps moved, 4 on the pad's own TopMetal2

* flow/pad_ring_drc.py cuts the pad ring out of a GDS (every pad, corner, I/O filler and seal ring instance, and
  every shape, via and fill tile of the top cell that touches a pad cell within 5 um, whole and unclipped) and runs
  the kit's ihp-sg13g2.drc and sg13g2_maximal.drc on it. It fails on any marker, on a missing report, on a deck
  that did not complete, and on a pad count other than 92. ``make pad-drc`` runs it on the final GDS as part of
  ``make signoff``, and ``make pad-drc-pdn`` on a GDS streamed from the power grid stage, in CI.

Runs
----

Both runs below stream pdn.odb with flow/gds.py and cut its pad ring. The first is the power grid stage of
release 1.3's scripts (d372b45, in a second checkout), the second that of the scripts with the fix.

================================  ====================================  =======================  ============
Power grid stage                  Ring instances, other instances       Main deck                Maximal deck
================================  ====================================  =======================  ============
Release 1.3's scripts (d372b45)   201 (92 pads), 4,510                  Cnt.b 164, TV2.a 448,    0
                                                                        TV2.b 1,500
With the fix                      218 (92 pads), 4,150                  0                        0
================================  ====================================  =======================  ============

The check's lines on the first::

    pad_ring_drc: main     Cnt.b               164
    pad_ring_drc: main     TV2.a               448
    pad_ring_drc: main     TV2.b              1500
    pad_ring_drc: main     2112 faults
    pad_ring_drc: maximal  0 faults
    pad_ring_drc: 2112 faults in the pad ring

Its first run in the build folder stopped with a deck that wrote no report, since the decks resolve a relative
report path from the input's folder: the script failed on the missing report, and it now passes absolute paths.

Not run
-------

The final GDS of a build with the fix has not been checked with ``make pad-drc``: run closure_r15 (main, from an
empty build folder) was in its detailed route when this record was written. The maximal deck has been run only on
pad ring cuts, never on the core. The pair layout tested each pad pair at R0 only; the ring's real orientations and
corners were checked by the two runs above.

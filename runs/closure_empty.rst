Run closure_empty: make signoff from an empty build folder
===========================================================

``make signoff THREADS=7 SIGNOFF_OUT=build/signoff_empty`` in a clean clone of commit 6a517b8 (main) with an empty
build folder and the locked limits of signoff/ as committed. It started at 01:15 and ended at 06:04 UTC on
2026-12-27 (one session, OpenROAD at seven threads as the configuration sets; run clock_trunk_a ran beside it from
its global route on, at a lower CPU priority). Commit 6a517b8 differs from 058b344 (release 1.1, run closure_ae3)
in records only.

Stage times (seconds, from build/alabama_ldp/logs/*.seconds): detailed route 4,353; ECO round 1 route 2,845, round
2 route 1,746, final round route 1,614; global route 649; fill 484; placement 223; the final round 208; ECO round 1
176; FEOL fill 153; round 2 140; clock tree 136; final fixes 121; placement repair 120; synthesis, floorplan, scan,
grid, stitching, extractions, IR ECO, GDS and reports the rest: 3.76 hours together. Sign-off (signoff_empty) took
2,701 s.

Result
------

signoff_empty prints::

    SIGNOFF PASS alabama_ldp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and rewrote runs/signoff.csv without a change. Its report agrees with signoff_ae3's in every item text and figure
except the folder names in three texts, the RTL simulation time (30.4 against 26.3 s) and the hash of final.gds.

The project's own scripts of ``make signoff`` all pass, and ``make signoff`` exits 0 (06:04): route-opens (51,852
signal nets, 0 without wires), scan-sim (SCAN PASS, 1,033 shift cycles, 8 chains of 969 flops), bist-sim (BIST PASS),
hold-share (HOLD SHARE PASS, 3.04% against 10%), utilization (53.0% floorplan, 56.8% placed, 59.2% final),
clock-report (every clock target met at the slow, typical and fast corners; the report equals closure_ae3's line for
line: clk_core 1.907 to 3.351 ns, skew 1.445 ns), ir-map (VDD 0.223%, VSS 0.209% at the virus power; 0.279% and
0.261% at 1.25 times it, against 2%), fourstate (FOURSTATE PASS) and floorplan-check (FLOORPLAN CHECK PASSED). The
final picture that ``make gds`` wrote equals runs/final_chip.png as committed.

Reproduction
------------

The databases of the clock tree, global route, detailed route, ECO rounds 1 and 2, the final round's repair and the
final database, and the final netlist, are byte for byte those of run closure_ae3's build (compared with cmp), whose
stages up to ECO round 2 came from runs closure_x, alloc_route and closure_alloc2. final.gds has the same size; its
records differ only in the 398 library and structure header records that hold dates (a record-by-record comparison
of the two files), so DRC and LVS ran on the same layout.

So the figures of README's targets table and of runs/closure_ae.rst (run closure_ae3) are those of this run.

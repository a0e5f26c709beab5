Floorplan check on the placed chip and on a turned macro
=========================================================

``make floorplan-check`` runs flow/check_floorplan.py on the floorplan and
placed databases. It holds them to the floorplan and scan targets and to the
flow's own settings, and exits with 1 when any check fails.

The checker was run on a copy of the placed database in which the upper bank
of the first facing pair (fine bank 0) was turned from R0 to MX, so that its
pins face the gate map instead of the bank channel:

.. code-block:: text

   FAIL  macro orientation      u_core\/fine_bank\[0\].u_hist_bank\/u_sram\/u_macro is MX, wants R0;
                                gap -144.7 um above u_core\/fine_bank\[1\].u_hist_bank\/u_sram\/u_macro, wants 75
   FAIL  macro keep-outs        _33069_ in macro side, _33072_ in macro side, _33078_ in macro side, ...
   FLOORPLAN CHECK FAILED: 2 checks

The turned macro flips about its origin, so it also overlaps its partner and
lands on cells beside it, which the keep-out check reports. The other twelve
checks passed, and the exit status was 1.

An earlier version of the placement script gave a real failure on the same
check. Buffers and tie cells added during placement had no supply
connection, because global_connect ran only in the grid stage:

.. code-block:: text

   FAIL  supply pins            _32926__7426/VDD, _32926__7426/VSS, fanout28795/VDD, fanout28795/VSS

place.tcl now runs global_connect after legalization. The same run also
showed a fault of the checker itself. Once repair_design had buffered the
scan enable, the scan-enable check compared each SCE pin's own net with the
pad's net and failed on every buffered flop. It now follows buffers back to
their source.

The table lists what each check holds, with its result on the placed chip.

===================  ====================================================  ======
Check                Target                                                Placed
===================  ====================================================  ======
utilization start    cells and macros over the core at the floorplan,      pass
                     start_utilization (53%) within
                     start_utilization_tolerance (one point)
utilization placed   after repair, at most placed_utilization_limit (60%)  pass
core centred         equal margins to the die within one site and one row  pass
pad sides and order  each pad on its edge, in the inherited ring order     pass
pad facing           bond pin on the outer end of every pad                pass
port pins            every chip port placed on its pad                     pass
macro orientation    R0 over MX in each facing pair, 75 um channels,       pass
                     20 um back gaps, rows fine 0-3, fine 4-7, coarse 0-3,
                     gate map R0 on the north core edge
macro keep-outs      no cell in a pin keep-out, back gap, column gap or    pass
                     other placement blockage
routing layers       signal layers Metal1 to Metal5 in the settings        pass
tracks               0.48 um x 0.42 um on Metal1 to Metal5, no signal      pass
                     wire above Metal5
supply pins          every supply pin on a supply net                      pass
scan flops           every flop sg13g2_sdfrbpq_1, SCE on the scan enable   pass
scan chains          unstitched before stitching; once stitched, eight     pass
                     chains from sns_data[i] to u_scan_out_mux_<i>/A1
                     covering every flop
===================  ====================================================  ======

The stitched form of the chain check runs as ``make stitch-check`` on the
database of the stitching stage, where it found eight chains of 1,006 and
1,007 flops covering all 8,049 flops. On a copy with the SCD pin of
``u_core/coarse_bank[2].u_hist_bank/modify_addr[0]_reg`` disconnected it
failed with exit status 1:

.. code-block:: text

   FAIL  scan chains            chain 3 forks or breaks after 738 cells; 268 flops on no chain
   FLOORPLAN CHECK FAILED: 1 checks

The message now counts flops, which is what the number was.

Starting utilization
--------------------

From commit d98f21f the utilization start check compared the floorplan's
utilization with placed_utilization_limit (60%), so CI passed any start up
to 60% and only flow/utilization.py, run by ``make signoff`` alone, held the
53% target. Both scripts now read start_utilization and
start_utilization_tolerance from flow/config.tcl, 53% within one point.

A copy of the floorplan database of commit c09ec81 (build of the main
checkout) with the macro of coarse bank 0 removed was checked against the
placed database of the same build. The check at 2028dd2 passed it:

.. code-block:: text

   PASS  utilization start      49.9% of the core at the floorplan
   FLOORPLAN CHECK PASSED

The check at c09ec81 fails it with exit status 1, and passes the real
floorplan (53.0%):

.. code-block:: text

   FAIL  utilization start      49.9% of the core at the floorplan, target 53% within 1 point
   FLOORPLAN CHECK FAILED: 1 checks

The copy was made with a few lines of odb Python (read the database,
dbInst.destroy on the first macro whose name holds coarse_bank, write it
out), run by hand and not kept in the tree.

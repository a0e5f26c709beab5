Sign-off scripts: hold share, utilization, IR map and memory BIST
==================================================================

``make signoff`` runs four scripts of the project beside the sign-off
command. They were developed on copies of the stitched database and
netlist (55,296 standard cells) and on the clock-tree database (58,759
cells), because no routed database existed yet. Each was then run once on
a bad input and seen to fail.

1. Scripts
----------

The table lists each script with its make rule and its pass rule.

=========================  ===========  ==================================================
Script                     Rule         Passes when
=========================  ===========  ==================================================
flow/hold_share.py         hold-share   cells named ``hold*`` (hold repair) or of master
                                        ``sg13g2_dlygate4sd*`` hold at most 10% of the
                                        standard-cell area, fill and decap left out
flow/utilization.py        utilization  cells and macros over the core rectangle are
                                        53% within 1 point at the floorplan; later
                                        databases are reported only
flow/ir_map.py             ir-map       a sign-off run has an ir check, voltage files and
                                        setup and hold slack; each rail's map is drawn,
                                        or with --before one picture of the worse rail
                                        before and after the fixes
tests/bist/run_bist.sh     bist-sim     the BIST started from ``mbist_start`` ends with
                                        ``mbist_done``, ``mbist_fail`` low and a fail map
                                        of zero over APB
=========================  ===========  ==================================================

The results on the development databases are given below.

==========================  ==============================================================
Run                         Result
==========================  ==============================================================
hold_share, stitch.odb      0 hold buffers, 0.00%
hold_share, cts.odb         1,800 hold buffers, 29,553 of 981,275 um2 (3.01%), the same
                            count and area as the clock-tree stage's own report
utilization                 53.0% at the floorplan (663,513 um2 of cells and 1,858,291 um2
                            of macros in 4,754,642 um2), 58.2% on the stitched database
bist-sim, stitch.v          BIST PASS, 261,754 ns (30,758 core cycles), fail map 0x0000
==========================  ==============================================================

2. Memory BIST on the netlist
-----------------------------

The first runs of the BIST test on stitch.v used the kit's cell models with
the same ``$recrem`` change as the scan test. Two builds of the same netlist
gave two different failures. In the first, the BIST ran for the expected
time and the chip went through INIT to IDLE, yet ``mbist_done`` never rose.
In the second, which differed only by monitors added in the testbench,
every bank failed and the gate map passed.

.. code-block:: text

   BIST ERROR: mbist_done does not rise within 2000000 ns
   ...
   BIST ERROR: macro 0 (coarse_bank[0]) failed
   BIST ERROR: macro 11 (fine_bank[7]) failed
   BIST FAIL: 14 errors

The netlist has no delays. The BIST controller and every bank sit behind
their own clock gates, the SRAM clock pins hang on the ungated clk_core,
and the kit's flop models are UDPs whose outputs change in the same step
as the clock edge. Verilator then orders the gated and ungated edges of one
cycle freely, so a flop can take data launched on the same edge. The banks
register the BIST controls once before the SRAM pins and compare the read
data two cycles later, so the twelve banks fail together while the gate map
passes.

run_bist.sh now gives every flop output of its model copy a delay of 100 ps
(``assign #0.1 Q``), so that all clock edges of a cycle, gated or not, come
before any data change. The clock-gate latch is left as it is, because a
delay there would move the gated clock edges. The table compares the runs.

==========================  ===================  ===================
Item                        Kit models           Flop outputs 100 ps
==========================  ===================  ===================
mbist_done                  low, or high         high after
                            (build dependent)    261,754 ns
Fail map                    0x0FFF or not read   0x0000
Verdict                     BIST FAIL            BIST PASS
Simulation speed            about 10 us/s        about 2 us/s
==========================  ===================  ===================

The BIST run takes 261,754 ns on the netlist against 261,669 ns in the
RTL testbench, which differ only in where the start falls in the
synchronizer's cycle.

3. Failures on bad inputs
-------------------------

**BIST.** In a copy of stitch.v the net of bit 31 of ``A_DOUT`` of
``u_core/fine_bank[5].u_hist_bank/u_sram/u_macro`` (macro 9) was replaced
by an unconnected net, so that bit of the read register has no driver. The
test found exactly that macro and exited with status 1.

.. code-block:: text

   mbist_fail 1, STATUS 0x30, fail map 0x0200
   BIST ERROR: macro 9 (fine_bank[5]) failed
   BIST ERROR: mbist_fail is 1
   BIST FAIL: 3 errors
   run_bist: FAILED

**Hold share.** In a copy of stitch.v every placement buffer (``place*``,
``fanout*``, ``wire*``) was made an ``sg13g2_dlygate4sd3_1`` named
``hold*``, as if hold repair had inserted 7,091 delay cells.

.. code-block:: text

   hold buffers          7091        115793 um2
   share                12.02 %  limit 10 %
   HOLD SHARE FAIL

**Utilization.** The stitched database was given in place of the floorplan
database.

.. code-block:: text

   UTILIZATION FAIL: the floorplan starts at 58.2 %, outside 52 to 54 %

**IR map.** The script stops on a run folder without an ir check, on a
report without setup slack, and on a drop in the voltage file that differs
from the report's by more than 1%.

.. code-block:: text

   ir_map: build/signoff_early/report.json has no ir check
   ir_map: build/signoff_dev/power_virus_events/report.json holds no setup_slack_ns

All four exited with status 1, also when run through ``openroad -python``.

4. Not checked
--------------

The BIST test was not run with another seed, and the scan test still uses
the kit models without the flop delay. The IR map was drawn from a scratch
static analysis of the stitched database until a routed database existed.

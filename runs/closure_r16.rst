Closure r16: the mends of e954b28 from an empty build folder
=============================================================

Run closure_r16 builds e954b28 from an empty build folder: the synchronizer first stages placed on their second
stages, the final ECO round's weak-driver buffers, and the marker stage's antenna buffers, on the mended pad ring of
closure_r15. The final ECO round and every stage after it ran again at ffc4a1b, which adds the clock repeater of the
final round. Every stage from the clock tree on ran at the flow's fixed 8 threads.

Stage times (s): placement 140 and 77, clock tree 130, global route 461, detailed route 2,556, ECO round 1 156 and
1,452, round 2 122 and 1,030, final round 99 and 456, marker route 486 and 476, final fixes 84, IR ECO 80.

What the stages did
-------------------

Placement moved two synchronizer first stages onto their second stages, u_sync_alive/stage1_reg by 645 um and
u_sync_apb/stage1[1]_reg by 32 um. The first of them is the clk_apb register whose late clock had put closure_r15's
clk_apb skew at 0.611 ns.

Global route ended with 23 gcells of overflow (16 on Metal1) and -2.14 ns after its setup repair. The detailed route
ended with 2 markers and 43 antenna violations. ECO round 1 began at -1.24 ns with the SRAM clock lead at 0.591 ns,
and its antenna rounds went from 67 violations to 4 and then to none with 4 buffers. Round 2 began at -0.79 ns and the
final round at -0.44 ns. The final round buffered 21 weak drivers, which its estimates put at +0.08 ns, and gave the
peak picker's clock gate feed (net25592) a repeater, clk_mid_1, since its round-2 extraction read 0.808 ns of slew
on every load.

The marker stage routed the nets of 9 markers again and ended with no antenna violation in either pass (2 markers
after the second).

Results
-------

The clock report of the final database passed clk_apb and failed clk_core:

==========================================  ==========================  ==========================
Figure (flow/clock_report.tcl, slow)        closure_r15 (48fca4f)       closure_r16 (ffc4a1b)
==========================================  ==========================  ==========================
clk_apb skew (target 0.600 ns)              0.611 ns                    0.013 ns
clk_core skew (target 1.500 ns)             1.299 ns                    1.546 ns
SRAM clock lead (0.600 +- 0.120 ns)         0.605 ns                    0.593 ns
Worst clock network pin (limit 0.500 ns)    0.436 ns                    0.499 ns
==========================================  ==========================  ==========================

::

    MISS  clk_core skew 1.546 ns over 1.500 ns

The late pins are the peak picker's and the gate allocator's registers at 4.11 to 4.13 ns. Their clock gate sat at
(1510, 2035) um, 1,063 um from (634.6, 2222.6) where the trunk had given it its tap, because the tree builder moves
every clock gate after the trunk has assigned taps. The gate's feed then ran from the c3_x486 tap around the top
macro row. The worst clock network pin, 0.499 ns at clkbuf_leaf_36 of fine_bank[2], is within its limit by 1 ps.

Fix
---

Commit 2794bce adds a step to the clock trunk after the tree builder. A clock gate left over a macro goes to the
macro's edge on its loads' side, every gate is joined to the gate tap nearest where the builder left it, and buffers
left without loads are removed. On this placement it moved 2 gates off a macro and gave 6 a new tap, among them the
peak picker's gate (now on c2_x1341_gate) and fine_bank[2]'s (c3_x1704_gate). Run closure_r17 builds it.

Not done
--------

The sign-off run of this database (without ``--record``) was cut off by a stop of the machine before it ended, and
its build folder did not survive, so sign-off's setup, hold, antenna and IR figures of closure_r16 are not known. The
own scripts other than the clock report, and ``make pad-drc``, were not run on it.

Placement runs place_pins_a and place_banks_b: the bank regions, and drivers in front of the SRAM pins
=====================================================================================================

Run closure_s missed setup at one endpoint, fine_bank[2]'s B_DIN[8], behind 1.70 ns of slew against the SRAM's
0.595 ns. The pin's net was driven from the strip north of the macro and routed 3,035 um round it to the pin on its
south edge, although placement was meant to hold every cell that serves one bank alone in the channel half of its
pair. Both runs here started from closure_s's power grid database (the flow of 3b14168 to that stage) in a build
folder of their own, and ran placement with ``make place`` at four threads. place_pins_a then ran the clock tree and
global route with ``make groute``.

Cause
-----

The regions never held anything. place.tcl added the held cells to a dbRegion, and neither global placement nor
legalization looks at a region unless its cells are in a dbGroup. On closure_s's global placement, 10,113 of the
17,273 held cells lay outside their region boxes, and only 26% to 42% of each channel's area held bank cells. The
log showed it too, since global placement initialised one region alone::

    [INFO GPL-0032] ---- Initialize Region: Top-level

Attempts
--------

Groups
  With each region's cells in a dbGroup, global placement initialised each region, reported a negative utilization
  for it (the pair's two macros counted as its fixed area, 304,714 um2 in a region of 92,918 um2) and stopped::

      [INFO GPL-0019] Utilization:                   -23.032 %
      [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

Every held cell moved into its region
  After global placement, each held cell outside its region was moved in (x clamped, y spread over the half of the
  channel at its macro's pin edge; the register file's cells into the south strip). 10,379 cells moved. After
  repair_design the register file's read data missed setup by 6.1 ns (reg_rdata, 507 endpoints), and after
  legalization repair_timing made no progress at -6.09 ns; the run was stopped.

place_banks_b: bank cells alone, with the APB reset synchronizer beside the APB slave
  7,749 of 15,007 bank cells moved into the full height of their channels, the synchronizer's three cells to the APB
  slave's centre, and drivers of one SRAM pin in front of it (below). Legalization piled the cells that had been
  clamped at the channel ends, where the density map turned red, and placed setup came out at -2.60 ns (TNS -245.9
  ns) against +0.23 ns. This variant was not kept.

place_pins_a: drivers in front of the SRAM pins
  After global placement, a cell that drives one SRAM pin alone and lies more than 100 um from it is moved in front
  of the pin, 2 um past the pin keep-out. This is flow/place.tcl of commit bcffd9c on branch closure-u, which also
  drops the bank regions. That commit is not in the repository, and no commit on main holds its placement::

      place: 449 SRAM input drivers moved to their pins, 324 um away on average

Results
-------

The table compares place_pins_a with closure_s's own stages (the same inputs but for place.tcl).

=====================================  ============  ============
Figure                                 closure_s     place_pins_a
=====================================  ============  ============
SRAM input nets, driver over 150 um    395           0
Placed setup WNS (slow)                +0.23 ns      +0.23 ns
Global route overflow                  0             0
Global route usage                     11.32%        11.54%
Setup WNS at global route              -0.25 ns      -1.29 ns
Setup TNS at global route              -0.57 ns      -2.02 ns
=====================================  ============  ============

The move takes the long wire off the SRAM pin but not out of the path: on place_pins_a's global route the worst
fine_bank[2] path still runs from modify_addr[0] through the write data logic north of the macro, and a 0.261 pF net
ahead of the moved buffer costs 2.3 ns. The worst path at global route is the register file's read data
(reg_addr[5] in the APB slave to reg_rdata[5], -2.61 ns on a separate global route), as on earlier runs.

Not done
--------

The write data logic of fine_bank[2] stays north of its macro in every variant that kept placed setup. The routed
ECO's long-net buffer of a net to one SRAM pin now stands in front of the pin (commit 45be7f6, run closure_t).
Branch closure-u carries the placement move to a full build (run closure_u), which had not reached its ECO when this
record was written.

Global route overflow at the die centre
=======================================

With the grid of *Power grid against the static IR check*, the flow's global route ended with eight
gcell edges over capacity by one track (three on M2, five on M4), all at x = 74 to 77 um and y = 60
to 92 um. The cause is wiring across the die centre, and the fix is one setting of global placement
in ``flow/place.tcl``. Every run below is ``make BUILD_DIR=build/gr_fix final`` at 8 threads from
synthesis stamp ``c750b2606c10`` (run gr_fix), and the figures are the flow's own reports.

Results
-------

The kept run places with a routability target of 0.9, against the tool's default of 1.0.

====================================== ============================ ============================
Item                                   before (target 1.0)          after (target 0.9)
====================================== ============================ ============================
first global route, edges over         19                           0
spreading rounds run                   4                            0
global route at the end, edges over    8                            0
tightest area at the end               107 %, (75.2, 87.8) um       101 %, (44.5, 30.8) um
share of the die over 100 %            0.6 %                        0.0 %
global route wirelength                705,466 um                   699,241 um
detailed route violations              0                            0
setup, func, SS, final                 +52.5 ps                     +60.3 ps
hold, func, worst of SS and FF, final  +13.4 ps                     +12.9 ps
setup and hold, shift, final           +5,308.5 and +8.7 ps         +5,324.0 and +6.2 ps
hold cells, tree and global route      2,353 and 548                2,455 and 972
design area                            8,760 um2                    8,738 um2
====================================== ============================ ============================

The tightest area after the change lies at the pin edge of ``u_bank1.u_ram0``, away from the old
spot. The hold share check read 3.41 % and the SLVT share check 1.36 % on the new layout, and both
passed.

Cause
-----

The spot is where two groups of wires cross the centre column, one above the other. The router
alone, run on the tree database of the unchanged flow, left 13 edges over (5 in the northern part
and 8 in the southern). The nets through them, read from its congestion report and traced back
through buffers to their first logic driver, were:

=============================================== ============== ==============
Nets, by driver                                 northern part  southern part
=============================================== ============== ==============
dispatch register lanes to the bank write muxes 94             0
write muxes to the macros                       4              0
entry flops (``u_entries``)                     3              58
register port (``u_regs``)                      0              48
grant registers and select (``u_select0-3``)    2              26
mispredict mask (``u_control``)                 0              13
other control, ports and clock                  11             21
all                                             114            166
=============================================== ============== ==============

In the northern part each bank's write data comes from a 4:1 lane mux (an OA332 and an OAI21 a bit,
368 cells a bank), and each lane bit feeds the muxes of all four banks. The dispatch register stays
under its pins along the north edge, lanes 0 to 3 from west to east, and the banks' macros lie west
to east along the south. The placer drew the 1,472 muxes into one knot, with the banks' medians at
72 to 85 um in x and 90 to 92 um in y, and the lane nets crossed the centre column in the few rows
between the knot and the register.

In the southern part the register port's entry select is decoded at the centre, and its select
lines, buffered there (rebuffer cells at x = 79 to 87 um, y = 59 to 66 um), reach read mux cells
beside entries over the whole width. The entries' tag and ready nets, the grant tag buses and the
mispredict mask cross at the same height.

Every edge over capacity lay in a gcell column that holds an M5 strap (x = 74.52 and 76.68 um),
where the M2 to M5 via stacks take M4 tracks. Across the centre the horizontal layers were close to
full on every column, not only at the spot. At x = 66, 76 and 86 um M6 carried 6 to 7 nets a gcell
row and M4 8 to 9, so lifting the crossing nets to higher layers could not help.

After repair, the spot itself held only 37 % of cells (x = 72 to 80 um, y = 76 to 96 um) against
about 60 % around it, as the placer had already thinned it. Wires through the spot do not depend on
the cells in it, which is why padding in the global route rounds and density limits over the spot
only moved the crowding.

The clock trunk's last leg runs on M6 at y = 69.8 um from x = 54 to 78.7 um and then on M7 down to
the tap, beside the southern part. Routing the same placement with the trunk's rule taken off gave
14 edges against 13, so the trunk is not the cause. The macros' M7 straps lie over the macro row
only.

Fix
---

Global placement swells cells where its routing estimate, taken from global routes, passes a target
ratio of demand to capacity. The default is 1.0, or 0.9 in a block under ``set_signoff_aim``. At 0.9
the cells of both knots swell and spread over a wider area. After repair, cells cover 51 % of x = 64
to 92 um, y = 56 to 96 um (56 % before) and 46 % of x = 72 to 84 um, y = 56 to 68 um (60 % before).
The first global route has no edge over capacity, and the spreading rounds do not run.

Trials
------

Slacks are the final setup, hold in functional mode and hold in shift mode, in ps.

========================================================= ====== ====== ===================== ===============================
Change                                                    First  End    Final slacks          Outcome
========================================================= ====== ====== ===================== ===============================
none (as committed)                                       19     8      +52.5, +13.4, +8.7    centre spot, M2 3 and M4 5
max density 45 % at x = 72 to 80 um, y = 58 to 94 um      25     4      +83.6, +14.1, +14.1   crowding moved to the box's
                                                                                              south-west corner (3) and over
                                                                                              ``u_bank2.u_ram2`` (1 on M5)
``-routability_driven``                                   19     8      +52.5, +13.4, +8.7    same placement
each bank's write muxes in a region over its own quarter  n/a    n/a    n/a                   placement stopped (GPL-0301),
                                                                                              regions act as fences
max density 45 % at x = 60 to 96 um, y = 80 to 104 um     35     39     +78.2, +11.8, +11.8   crowding along the box's edges
write muxes padded by 2 sites each side                   16     4      +63.1, +14.5, +14.5   southern part clear, 4 left in
                                                                                              the northern part
routability target 0.9 (kept)                             0      0      +60.3, +12.9, +6.2    clear
routability target 0.9, seed 2                            3      3      +40.4, +10.3, +10.3   centre clear, 3 at x = 118.6
                                                                                              to 123.1 um, y = 43.9 um
none, seed 2                                              5      3      +41.5, +10.2, +2.9    centre spot
========================================================= ====== ====== ===================== ===============================

The first density limit had to leave out the tap column at x = 77.0 um, since taps under a partial
blockage fail the placement check. The two seed-2 runs only test how firm the result is, and the
flow keeps seed 1.

The router alone was also run on the tree database of the unchanged flow (13 edges over), with a
change to one group of nets each time. Taking the trunk's rule off gave 14 edges. Keeping the lane
and write mux nets on M4 to M7 gave 23, and on M6 to M7 22. Keeping the register port's nets on M4
to M7 gave 16.

Open points
-----------

- Margin is small. With another placement seed the setting cleared the centre, but three edges
  over by one track came up above the bank 3 macros, and a later netlist may bring some back.
  The crossing at the centre follows from the pin order of the lanes and the order of the banks.
- Shift-mode hold is +6.2 ps against +8.7 ps before, and the floor is +5 ps. It read +2.9 ps in the
  unchanged flow with seed 2, so it moves with placement.
- Hold repair added 526 more cells than before.
- The layout of run gr_fix has not been through sign-off.

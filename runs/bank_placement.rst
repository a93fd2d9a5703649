Bank placement and the write crossbar
=====================================

The data of the block flows from the dispatch pins on the north edge through the entry array to the
macro row in the south, and the floorplan intends each bank's entries and select to stand above its
own macros (*Motala-IQ specification*, section "Units and placement"). On the 158.4 x 105.6 um die
the flow's global route again ended with gcell edges over capacity by one track. The runs below (run
bank_place) trace those edges to the placement and try to place the banks as intended. Each takes
the placement, clock tree and global route stages from the scan database of synthesis stamp
``c750b2606c10``, on copies of the three stage scripts at 4 threads, for placement seeds 1 to 3 and
for some also 4 and 5. Figures are the flow's own reports at global route. Setup is the worst slack
at SS, hold read +15.0 ps in every run that finished, and hold cells are those added after the clock
tree and after global route.

No change to placement was kept, and ``flow/place.tcl`` is as it was. Outside placement, dispatch
pins ordered by bit removed the crowding with five seeds, and a lower macro row reduced it. Both are
described under Floorplan and pins. The pin order was then kept in ``flow/floorplan.tcl``, as
described under Kept.

Results
-------

``base`` is the flow as it stands. ``fence`` holds the issue side of each bank in a region under its
macros during global placement. ``mux`` holds each write mux by payload bit during global placement,
as described under Tried.

====== ======= ================== ============ ================== ==================
Seed   Run     Edges over, first  Setup (ps)   Hold cells         Wirelength (um)
               route and end                   (tree + route)
====== ======= ================== ============ ================== ==================
1      base    2, 3               +52.3        2,190 + 1,008      704,698
2      base    1, 1               +28.6        2,308 + 954        711,025
3      base    2, 2               +35.8        2,282 + 1,094      711,839
4      base    8, 5               +8.8         2,510 + 1,456      712,471
5      base    0, 0               +36.8        2,458 + 1,085      700,279
1      fence   0, 0               +21.1        2,262 + 602        661,238
2      fence   14, 8              +19.6        2,671 + 895        684,861
3      fence   7, 9               +29.9        2,259 + 819        666,933
1      mux     18, 3              +25.1        2,326 + 1,225      724,635
2      mux     0, 0               +28.0        2,357 + 522        712,592
3      mux     4, 2               +29.8        2,489 + 1,167      728,609
====== ======= ================== ============ ================== ==================

With seed 1 the flow's own run at 8 threads ended on 3 edges, against 2 and 3 here at 4 threads, so
the thread count moves the placement too.

Cause
-----

The edges over capacity lie in two places, and each has its own cause.

The first is the write crossbar at the die centre. The mux of bank b for payload bit k takes bit k
of lanes 0 to 3, and the lanes' pins run lane by lane along the north edge, so the four inputs of a
bit lie 37 um apart. For every bit the cheapest place lies between the pins of lanes 1 and 2, and
the placer gathers the muxes of all four banks at x = 64 to 101 um, y = 73 to 96 um (10 % to 90 % of
the cells, seeds 1 to 3). At least two lane nets of every bit, and the mux outputs toward the far
banks, cross the centre line there. With seed 4 the five edges left at the end lay at x = 75.8 to
78.7 um, y = 87 to 92 um, and 101 of the 117 nets that the congestion report lists for them, counted
once an edge, run from the lane registers to the write muxes.

The second is the band under the macro row. The row stands 56 rows above the south core edge, which
leaves 2,163 um2 of rows under it. The issue side of the four banks (issue registers, read stage and
parity check, 1,421 cells and 414 um2 at global placement) fills a fifth of that, and the placer
fills the rest with entry logic, 1,720 to 3,196 cells of the entry array, 646 to 1,009 of them entry
flops, for seeds 1 to 3. Between 1,436 and 1,865 nets then cross the macro row, where only M5 and M7
run north to south over the macros, whose obstructions cover M1 to M4. Four of the six edges left at the end of seeds 1 to 3 lay along
the top edge of the row, such as the M7 edge at (137.9, 30.8) um with a capacity of 11 tracks.

The banks' entries overlap because an entry connects to much more than its own bank. Besides its
select and issue side it reaches the six tag buses, the register port's read mux, the head and ready
logic and the mispredict mask, all of which span the die. The entry array is two thirds of the cell
area, so where the entries go decides the rest of the placement.

Tried
-----

The layout tool treats every region that holds cells as a fence closed to all other cells, whatever
its type (``GPL-9040``), and clock and repair buffers join no region. Regions were therefore lifted
after global placement in every trial, so that port buffers, repair and the clock tree were free.
The entry logic of a bank was taken as its entry flops and clock gates and every cell that only that
bank's entries reach within seven levels through nets of at most eight pins, and its source-tag mux
as the bank's own cells that its entries drive, about 5,950 cells and 920 um2 a bank in all.

Trials on one or two seeds, with the edges over capacity after the first route and at the end:

======= =================================================== ================ ==================================
Seeds   Change                                              Edges over       Outcome
======= =================================================== ================ ==================================
1       regions for each bank's entry flops, select and     none             placement stopped (GPL-0301), the
        write mux over its slice, up to the north edge                       other cells lacked 2,115 um2
1       regions for each bank's entry logic, select and     route failed     GRT-0116, 41 % of the die over
        write mux up to y = 88 um, issue side under the                      capacity at the north band
        macros
1       the same up to y = 80 um, write muxes in a strip    206, 532         the other cells at 72 % outside
        at y = 91 to 94 um                                                   the regions
1, 2    regions for entries, select and source-tag mux up   3,435, 2,456     dispatch, register port and
        to y = 76 um, the rest free                         1,177, 1,127     control packed into the north band
1       write muxes in a strip over each slice at y = 91    134, 41          lane nets across the whole width,
        to 94 um, issue side under the macros                                setup -28.1 ps
1       write muxes in a strip over each slice at the       46, 40           lane nets down the whole height
        macro row's top edge
1       the same, issue side under the macros               17, 2            wirelength 738,697 um
1       source-tag muxes in a 3 um strip over each slice    11, 2            wirelength 752,228 um
        above the row
1       issue side under the macros (``fence``), placement  17, 19
        density 0.68 instead of 0.60
1       placement clusters of each bank's entries           route failed     clusters moved as blocks,
                                                                             1,413,361 um after legalizing
1       entries mapped into their slices after a first      8, 4             setup +15.2 ps
        placement, then incremental placement
2, 4    write muxes held by bit, heights falling toward     2, 2             setup +2.4 and +32.9 ps
        the middle bit                                      1, 1
======= =================================================== ================ ==================================

The issue side alone in regions under the macros (``fence``) did what it was meant to. It kept the
entries above the row, cut the nets crossing the row to about 500, the wirelength by 4 to 6 % and
the hold cells after global route by a quarter on average. But the band's unused 1,750 um2 was then
closed to every other cell, the rows above filled to about 63 % against 55 %, and with seeds 2 and 3
the write crossbar at the centre came back over capacity.

Holding the write muxes by payload bit (``mux``) places the mux of bank b for bit k between the pins
of lanes 1 and 2 of that bit, banks in order west to east, at a height that rises linearly with k
from 11 um above the macro row to 8.4 um under the north core edge, fixed through global placement
and free afterwards. The lane nets then turn at 184 heights. In a first form, from 45 to 95 um, five
seeds ended on 0, 1, 1, 2 and 0 edges with setup +64.3, +39.0, +53.7, +77.8 and +20.6 ps. The form
written for the flow moves the heights by a fraction of a row, and its three seeds ended on 3, 0 and
2 edges with setup +25.1, +28.0 and +29.8 ps, worse than the flow with every seed. The lane nets
still crowd the centre column, so the trial's better figures are taken as the draw of the placement
rather than the change.

Floorplan and pins
------------------

Both changes below are outside placement. Each was run on a floorplan built by a copy of the
floorplan script, with the flow's placement and later stages.

====== ============================================ ================ ========================= ====================
Run    Change                                       Edges over at    Setup (ps), seeds 1 to 5  Hold cells, mean of
                                                    the end, seeds                             the seeds (tree +
                                                    1 to 5                                     route)
====== ============================================ ================ ========================= ====================
base   none                                         3, 1, 2, 5, 0    +52.3, +28.6, +35.8,      2,350 + 1,119
                                                                     +8.8, +36.8
row    macro row 32 rows (8.64 um) above the south  1, 0, 0, 5, 0    +53.4, +14.9, +21.9,      2,302 + 1,001
       core edge                                                     +19.2, +4.3
pins   dispatch pins interleaved by bit, lanes 0    0, 0, 0, 0, 0    +21.3, +11.9, +31.5,      2,609 + 916
       to 3 side by side                                             +42.7, +40.3
====== ============================================ ================ ========================= ====================

A lower row leaves 1,165 um2 under it. Only about 200 entry cells went there, and 611 to 678 nets
crossed the row, but the crossbar at the centre stayed over capacity with seed 4. With the issue
side also held under the macros, seed 1 ended on 1 edge with setup +7.3 ps. The specification places
the row about 15 um up, and the floorplan check holds it to 15 +/- 1 um.

With the dispatch pins in the order ``dp0_payload[0]``, ``dp1_payload[0]``, ``dp2_payload[0]``,
``dp3_payload[0]``, ``dp0_payload[1]`` and so on, the four inputs of a bit lie within 0.6 um. With
three of the five seeds the placer put the write muxes along the north edge under their pins, over x
= 29 to 120 um. No edge was over capacity after the first route with any of the five seeds, and the
wirelength was 671,089 to 732,062 um against 700,279 to 712,471 um. The mean setup was 3 ps lower
and the hold cells in all 2 % more, both within the spread between seeds, while the hold cells after
the tree rose from a mean of 2,350 to 2,609. The entries still filled the band under the row (1,223
to 2,249 cells), and the tightest areas moved over the macro row at 97 to 107 %. The pin order is
part of the interface to rename, which abuts the north edge, and *Motala-IQ specification*, section
"Pins", gives it lane by lane.

Open points
-----------

- The crowding is not removed by the placement script. The write crossbar followed from the lane by
  lane pin order, which was changed, and the band under the macro row follows from the row's height,
  which was not.
- Setup at global route moved by up to 44 ps between seeds of the same flow, and the worst endpoint
  moved between ``u_control``, the selects' start masks and the register port. Three seeds do not
  separate changes of 10 ps.
- Detailed routing, the power grid on a lower row and sign-off were not run on any of these
  placements. The RTL changed after the netlist used here, and no run placed the newer netlist.
- With seed 1 the first route's two edges lay over macros with no cell within a gcell of them, and
  the spreading step of the global route stage stopped on an empty list of cells (``STA-0127``). The
  copies used here end the spreading rounds when no cell is found, and so does the flow's stage
  script since.

Kept
----

The dispatch pins by bit went into ``flow/floorplan.tcl``, and the flow's own run at 8 threads and
placement seed 1, on the current netlist, then gave (flow reports):

=================================== ======================= =======================
Figure                              lane by lane (eco2)     by bit
=================================== ======================= =======================
edges over, first route and end     1, 1                    0, 0
global route wirelength             705,131 um (a)          663,036 um
setup at SS, global route           +14.3 ps                +42.9 ps
hold cells after global route       1,058                   974
setup at SS, final                  +47.8 ps                +53.9 ps
hold at FF, final                   +14.6 ps                +14.6 ps
cells added by the ECO stage        706                     910
=================================== ======================= =======================

(a) from the first run on this die, with the same pin order.

The plan's pin order was lane by lane, so the change stands as finding L1 in *Motala-IQ design
review*, and the specification and the integration notes give the new order.


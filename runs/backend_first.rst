First clock tree and route
==========================

The placed design of place-1 was taken through the clock tree, global and detailed routing and the final stage with ``make final``, at 8 threads. The figures below are the flow's own reports on the database of that run. The committed RTL gave the same netlist, and a repeat of the run gave the same figures.

Clock tree
----------

The trunk runs from the north-west pin to the die centre in four BUFx16f buffers on M6 and M7 under a double-width, double-spacing rule. The tree below it is built from the clock, with the 32 macro clock pins disconnected while it is built and joined to the register tree after it.

Three ways of treating the 192 clock gates were tried, and the one kept departs from the plan, which made every gate the last tree stage with its gated net listed to the tree builder:

============================== ================= ========================= ===================
Clock gates                    Free flops (ps)   Gated flops (ps)          Result
============================== ================= ========================= ===================
gated nets listed              about 242         293 to 387, mean 325      about 80 ps of skew
gates moved up the tree        n/a               n/a                       600 ps slew at the tap, dropped
tree built from the clock      264 to 287        264 to 293                kept
============================== ================= ========================= ===================

With the gated nets listed, the builder does not balance gated branches against free ones, so the gated flops arrived about 80 ps late. In the kept tree the builder puts each gate about 95 ps above its flops with buffers below it. The routed clock report then reads, late arrivals with derates from the ``clk`` port::

    corner group    sinks   first ps    last ps  skew ps
    SS     trunk        1      124.4      124.4        -
    SS     free      1447      262.4      291.0     28.6
    SS     gated     5000      256.5      296.6     40.1
    SS     macro       32      260.3      288.7     28.4
    SS     all       6479      256.5      296.6     40.1
    FF     all       6479      152.5      180.5     28.0

Insertion is 297 ps at SS against 350 ps, and skew 40 ps against 80 ps. The trunk takes 124 ps against the plan's 100 ps, which the levels below make up.

Routing
-------

With the platform's 25% reserve on every layer, global route left 53 gcell edges over capacity. A 15% reserve on M4 to M7, which carry no cell pins, and up to four rounds of cell padding in the crowded gcells brought that to one edge on M4 near (80, 94) um, one track over. Detailed routing finished with no violation. The rebuild of this flow for signoff-1 ended global route with no edge over capacity.

=============================== ============ ============ ============
Stage                           Setup WNS    Hold SS      Hold FF
=============================== ============ ============ ============
clock tree and repair           +44.0        +26.8        +15.0
global route and repair         +29.7        +30.8        +15.1
final, extracted, func          +56.7        +36.8        +14.8
final, extracted, shift         +5,300       +34.6        +14.4
=============================== ============ ============ ============

Hold cells took 3.4% of the standard-cell area (3,508 cells) and SLVT cells 0.5% of the cells in this run. On the database of signoff-1, rebuilt from the committed RTL, the project's checks read 3.12% and 0.80%. Every own check passed on this run, and each was seen to fail on its bad input under ``tests/cases``.

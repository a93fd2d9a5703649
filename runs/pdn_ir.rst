Power grid against the static IR check
======================================

The whole sign-off of the first routed layout (run signoff-1, ``build/motala_iq``) failed the static
IR check by far. The grid in ``flow/pdn.tcl`` was redesigned from where the drop arose, the layout
was built again from the same synthesized netlist in ``build/pdn`` (synthesis stamp
``c750b2606c10``, grid stamp ``d8d035f0908a``), and the power and IR checks were run on it alone
(run pdn_ir). The check is fed at the assumed bump sites exactly as before, and
``signoff/power_sources.toml`` was written again by ``scripts/bump_sources.py`` from the new final
DEF.

Results
-------

Both runs read 114 mW at TT on the workload, 95 mW of it in the sixteen macros (4.45 mW from their
Liberty and 1.5 mW added to each).

============================ ================================ ================================
Item                         signoff-1                        pdn_ir
============================ ================================ ================================
VDD, worst                   120.0 mV, 17.15%                 11.4 mV, 1.63%
VDD, worst pin               ``u_bank1.u_ram3.u_macro``       ``u_bank0.u_ram3.u_macro``
VDD, macros                  25.5 to 120.0 mV                 8.2 to 11.4 mV
VDD, cells south of the row  35.4 mV                          9.9 mV
VDD, cells north of the row  18.7 mV                          5.7 mV
VSS, worst                   244.9 mV, 34.98%                 15.7 mV, 2.24%
VSS, worst pin               ``u_bank2.u_ram2.u_macro``       ``u_bank0.u_ram0.u_macro``
VSS, macros                  31.9 to 244.9 mV                 9.7 to 15.7 mV
VSS, cells south of the row  49.3 mV                          9.7 mV
VSS, cells north of the row  39.2 mV                          9.7 mV
feed points, VDD and VSS     10 and 12                        122 and 141
============================ ================================ ================================

The drop maps of run pdn_ir, drawn from its voltage files by ``scripts/drop_map.py`` (``make
ir-pictures IR_DIR=build/signoff/pdn_ir/ir``), run from dark blue at no drop to red at the limit of
21 mV. Each macro shows as a small square at its reported pin.

.. image:: ../doc/images/ir_drop_vdd.png

.. image:: ../doc/images/ir_drop_vss.png

VSS is now worst at the west end of the macro row, 33 um from the nearest VSS bump column, and VDD
between two VDD bumps of the row at y = 33 um. The placement, grid, macros and routing checks also
passed on ``build/pdn`` (router violations 0).

Cause
-----

The macros draw 8.5 mA each from a rail, against 27 mA for all standard cells together. Their M4
pins joined M5 and M6 straps over the macro, but those met the core's M7 only where one of its
straps, 17.28 um apart for each net, happened to cross the macro. Most macros with an M7 strap of
the net overhead dropped 25 to 33 mV on VDD and 32 to 54 mV on VSS. The others drew their current
sideways along 0.288 um M6 straps to the next M7 strap and dropped 69 to 245 mV.
``u_bank2.u_ram2.u_macro`` (97.7 to 103.8 um) has a VDD strap at 101.5 um and no VSS strap between
92.9 and 110.2 um, so it was the best macro on VDD and the worst on VSS.

The cells' drop came mostly from M8 and M9. Their straps, 1.6 um wide and 10.8 um apart for each
net, made a sheet of 2.7 ohms a square for each rail, and a 16 um pad covered one strap of its net
or two. The macro row's current then crossed up to 36 um of that sheet from the bump columns, which
raised the whole south band.

Each layer's share was found by setting its resistance to nearly zero in a quick solve and reading
the worst drop again (in mV).

======================== ============== =========== ============== ===========
Layers set to zero       VDD, all pins  VDD, cells  VSS, all pins  VSS, cells
======================== ============== =========== ============== ===========
old grid, none           119.5          34.2        244.0          47.9
old grid, M8 to M9       94.4           6.5         224.6          28.2
old grid, M5 to V7       11.5           10.0        19.7           18.1
old grid, M1 to V4       107.6          31.4        195.4          32.8
old grid, V4 to V8       108.3          31.7        221.4          44.5
new grid, none           10.5           9.2         14.8           8.9
new grid, M8 to M9       4.9            3.4         4.8            3.2
new grid, M5 to V7       5.0            2.0         5.1            2.4
new grid, M1 to V4       6.9            6.3         9.8            5.2
new grid, V4 to V8       8.3            8.3         12.2           8.6
======================== ============== =========== ============== ===========

A quick solve rebuilt the grid on the placed cells of signoff-1 (or read the new final DEF), set
sign-off's layer and cut resistances and its instance powers, fed each rail at the same bump points
and ran OpenROAD's ``analyze_power_grid``. It reproduced signoff-1 within 1 mV and read the new
layout 1 mV below run pdn_ir, and took one to two and a half minutes.

Fix
---

- M8 and M9 are filled with straps 0.48 um wide and 0.04 um apart, VDD and VSS alternating, so each
  net has a strap every 1.04 um. The technology LEF allows 0.04 um of space only below 0.5 um of
  width (0.5 um of space up to 1 um wide, then 1 um), and M8 may not exceed 2 um, so this leaves
  more metal than any wider strap. A 16 um pad now covers 15 or 16 straps of its net. The cuts
  keep their pitches (0.114 um on V8, 0.078 um on V6).
- Each macro gets M7 straps of its own, 0.288 um wide and two of each net over its 6.08 um width,
  joined to the M6 straps below and to every M8 strap above. Its current now rises straight to M8.
- M5, M6 and M7 over the logic are as before, since the cells' drop is now under 10 mV.

Trials
------

Quick solves on the placed cells of signoff-1, with a 1.6 um square at each feed point (in mV):

========================================================== ========== ==========
Grid                                                       VDD        VSS
========================================================== ========== ==========
old grid                                                   119.5      244.0
M8 and M9 filled, macro M7 0.544 um, two per net           10.2       14.6
M8 and M9 filled, macro M7 0.544 um, one per net           11.8       17.4
M8 and M9 filled, macro M7 0.288 um, two per net (chosen)  10.5       14.8
M8 and M9 filled, macro M7 0.288 um, one per net           12.2       17.7
========================================================== ========== ==========

With a feed square of 0.48 um, the strap's own width, the first grid read 11.8 and 15.5 mV, which
is about where sign-off came out. One macro M7 strap of each net read 2.52% on VSS, which sign-off
would put some 0.1 points higher and over the aim of 2.5%, so two were kept.

The first solve of the new grid read 15.5 and 26.8 mV, because the old M9 pin shapes were still in
the database. The grid generator kept clear of them and laid only one new M9 strap in five.

Routing and timing
------------------

The flow of ``build/pdn`` gave, at the end of each stage:

================================ =============================== ===============================
Item                             build/motala_iq                 build/pdn
================================ =============================== ===============================
first global route, overflow     8,506 tracks                    10,072 tracks
global route after repair        0 gcell edges over              8 gcell edges over by 1 track
detailed route violations        0                               0
setup, func, SS                  +73.3 ps                        +52.5 ps
hold, func, SS and FF            +10.4 ps                        +13.4 ps
setup and hold, shift            +5,331.8 and +11.6 ps           +5,308.5 and +8.7 ps
================================ =============================== ===============================

The eight edges are on M2 (3) and M4 (5), all in one horizontal hot spot at x = 74 to 77 um and
y = 60 to 92 um in the middle of the logic, and the tightest area is (75.2, 87.8) to (77.5, 90.1) um.
The grid there is the same as before, and the spot moved and changed size with every variant
below, so it is not cured by the grid. The macro M7 straps do cost routing over the macro row.
The first global route overflowed by about 8,600 tracks with one or no macro M7 strap of each net
and by 9,700 to 10,100 with two.

=================================================== ==================== ======================
Variant (otherwise as build/pdn)                    first route, tracks  edges over at the end
=================================================== ==================== ======================
build/pdn                                           10,072               8
macro M7 straps shifted by 0.08 um                  9,724                12
one macro M7 strap of each net                      8,662                4
no macro M7 straps (seven threads)                  8,589                3
core M5 straps 8.64 um apart (seven threads)        9,788                6
cells padded within three gcells, not one           same as build/pdn    12
=================================================== ==================== ======================

None reached zero, so the overflow at the end of global route is left open. The detailed router
completes it without a violation. The runs marked seven threads ran the layout tool on seven cores
and are not exactly comparable with the others.

Run times on 8 threads: the flow from the synthesized netlist to the merged GDS took 1 min 39 s,
and the power and IR checks 9 min (373 s and 538 s).

Not done
--------

- The global route overflow above is open.
- The power of 114 mW is about twice the specification's estimate of 40 to 60 mW, because each
  macro draws 6 mW against the 1.5 mW assumed there. The grid was judged at the measured power.
- The drc and lvs checks were not run on ``build/pdn``.

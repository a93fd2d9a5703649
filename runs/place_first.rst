First placement of the full design
==================================

The RTL as of its first compiling versions (128 entries) was synthesized at SS, floorplanned,
given its power grid and scan flops, and placed with ``make place``. The synthesis stamp of the run
that gave the figures below is ``21cedce8c618``. No clock tree was built, so every slack is taken
with an ideal clock and estimated wires, under the SDC of the functional mode with ``scan_en`` free.

Results
-------

==================================== ================================================
Item                                 Result
==================================== ================================================
Cells after synthesis                39,558 standard cells and 16 macros, 6,447 flops
Standard-cell area after synthesis   5,699 um2 (cell outlines)
Core                                 152.87 x 102.06 um, aspect 1.498
Utilization after placement          53.9% of the core (cells, taps and macros)
Cells after placement                47,403, and 1,547 taps and end caps
SLVT share after placement           6.0% of the cells
Setup after global placement         WNS 0, worst slack +50.4 ps
Setup after detailed placement       WNS 0, TNS 0, worst slack +41.9 ps
Hold after detailed placement        worst slack +4.7 ps
Scan chains                          8, of 805 to 806 flops
==================================== ================================================

Cells by unit after synthesis, with the flops among them:

============== ======= ===== ==============
Unit           Cells   Flops Area (um2)
============== ======= ===== ==============
entry array    24,832  3,840 3,527
dispatch       3,022   1,101 566
register port  2,283   125   322
payload banks  4,131   868   716 (and 16 macros)
select         1,286   300   202
control        595     212   105
top level      3,409   1     261
============== ======= ===== ==============

The cells counted at the top level are mostly inverters on flop outputs that synthesis left between
the units.

Paths
-----

The worst paths after detailed placement are the credit count, which starts at the dispatch
valid inputs (500 ps of input delay) and runs through the lane count to ``cr_count``, and the
select tag of bank 2, which starts at the throttle register of the register port::

    41.9 dp3_valid -> u_control.cr_count_q[7]
    52.5 u_regs.allow_q[2] -> u_select2.grant_tag_q[5]
    64.3 dp3_valid -> u_control.cr_count_q[6]
    74.6 u_regs.allow_q[2] -> u_select2.grant_wrap_q
    76.6 u_regs.allow_q[2] -> u_select2.grant_tag_q[2]
    77.5 u_regs.entry_sel_q[0] -> u_regs.rp_rdata[8]

An earlier version of the RTL missed by 43 ps on the protocol error count, whose lane count and
16-bit saturating sum stood in one cycle behind the credit register. That path no longer appears.

A trial global route of the placed design (outside the flow, default layer adjustment) used 42.5%
of the tracks on M2 to M7 and left 17 gcell edges over capacity, all by one track, around the write
data rotation above the middle of the macro row.

Floorplan check
---------------

The check passed on the placed DEF. It was seen to fail on a copy of that DEF in which macro
``u_bank1.u_ram2.u_macro`` was turned from FN to N::

    u_bank1.u_ram2.u_macro is R0, wants MY
    FAIL macro_orientation: even slices FN (MY), odd slices N (R0), pin edges facing
    floorplan check: FAIL, 1 failed

Not run
-------

Clock tree, timing repair after placement, routing and sign-off were not run. Hold is not
meaningful before the clock tree.

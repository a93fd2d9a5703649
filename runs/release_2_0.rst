Release 2.0
===========

Release 2.0 is laid out anew from sources that hold release 1.1's function, with spare clusters and
revision tie pairs added after global placement. The floorplan, grid, macro row, pins and clock plan
are release 1.0's, since no report of the new layout gave a reason to change them. The whole flow
from synthesis to GDS takes about 3 minutes at 8 threads.

Spare plan as placed
--------------------

The spare step (``flow/spares.tcl``) places 42 clusters of 19 cells: a row of 7 in the band south of
the macro row, four rows of 8 in the band north of it, and three at the centres of the register-port,
throttle and pointer flops after global placement (regport at 141.4, 52.5 um, throttle at 146.0,
66.7 um, pointers at 87.6, 48.1 um). The spare check on the routed layout of run release-2.0 reads::

    PASS spare_cells: 798 cells in 42 clusters, 42 full, 1.49% of 53474 placed cells, cells within 3.3 um of their cluster's centre
      nand2 84, nor2 84, inv 126, buf 84, aoi21 42, oai21 42, aoi22 42, oai22 42, xor2 42, xnor2 42, flop 84, tie_hi 42, tie_lo 42
    PASS flop_reach: worst 18.22 um (u_entries.g_bank[1].g_row[2].src0_q[1]$_DFF_P_ to g132) over 6531 flops, limit 20 um
    PASS spare_clock: 84 of 84 spare flops on the clock tree, 7 stages below clk
    PASS spare_scan: 84 of 84 spare flops on chains, flops by chain 0:816, 1:816, 2:817, 3:816, 4:816, 5:817, 6:816, 7:817
    PASS revision: 0x03 read from 8 tie pairs, 0x03 expected, ties of a pair within 0.59 um, bits within 0.71 um of their readers

The worst flop lies 18.2 um from its nearest full cluster against the 20 um limit, close to the
18.3 um that the north band's tiles give at a tile corner. The margin is small, and a layout whose
flops moved to the tile corners would still pass, but one whose clusters were pushed by legalization
more than 1.7 um the wrong way would not.

First layout: a slew on a tie net
---------------------------------

The first layout (run r2-layout-1, whole sign-off with ``--record``) failed one check::

    FAIL  electrical   17 of 19 items passed
        fail slew/func/SS: 1 pins over; worst rebuffer247/Y 0.2832 ns (at most 0.25)

Placement repair had put an RVT ``INVx4`` between a tie cell and 14 write-mask pins of
``u_bank1.u_ram1``, along the macro's 16.8 um pin edge. The layout tool's timer takes the net as a
constant and gives it a slew of 0 (``report_slews`` read 0.00), so no stage of the flow could see or
repair it, while sign-off times it. Release 1.0 has the same structure on that macro with 6 pins and
passed. The placement step now gives each buffer and inverter between a tie cell and macro pins the
LVT x8 size and keeps it under dont_touch (148 cells). The next layout passed electrical, with the
flow's final timing at +47.4 ps setup at SS and +11.3 ps hold at FF, and no global-route overflow.
Everything else of r2-layout-1 had passed, including the faults check (2 of 2) and DRC.

Figures against release 1.1
---------------------------

Run r2-record (``make record`` on the second layout) gave SIGNOFF PASS with 30 checks and wrote the
figures of ``runs/signoff.csv``. Run release-2.0 cloned commit ``a551037`` with an empty
``build/`` and ran ``make release``.

======================================== ===================== =====================
Figure                                   release-1.1           release-2.0
======================================== ===================== =====================
setup WNS, func, SS                      +39.8 ps              +57.6 ps
hold WNS, SS / FF                        +30.0 / +13.8 ps      +28.2 / +11.1 ps
insertion, routed, SS                    313 ps                309 ps
skew, routed, SS / FF                    44 / 28 ps            43 / 27 ps
hold cells, share of cell area           4.25%                 3.81%
SLVT cells                               0.94%                 0.27%
power, TT, workload                      113.9 mW              114.3 mW
IR drop, VDD / VSS                       1.63 / 2.30%          1.64 / 2.31%
cells after synthesis                    40,259 (+8 by ECO)    40,620
placed standard cells                    52,808                53,474
of which spares and revision ties        none                  798 and 16
placed cells without them                52,808                52,660
standard-cell area                       7,269 um2             7,376 um2
signal wire length                       539,288 um            581,714 um
utilization after routing                57.4%                 58.1%
======================================== ===================== =====================

The worst setup path runs from ``u_select0.start_mask_q[1]`` to ``u_control.occupancy_q[7]``, and the
worst hold at FF ends on a scan input. Synthesis of the folded sources gives 361 more cells than
release 1.0's, of which the staggered window and the revision read account for some tens; the rest
is the spread of a new synthesis, with no change of function. The wire length grew by 8%: the 42
spare tie nets, each to some 33 pins, and the new spread of the placement. The 148 upsized tie
buffers add about 35 um2.

Run release-2.0 took 37 minutes. Its DEF equals that of run r2-record byte for byte. Its sign-off
ended in::

    SIGNOFF PASS motala_iq_r2: 31 passed; not applicable: antenna, rebuilt, levels

with frozen ports, pins, pin order and outline unchanged against release 1.0's floorplan (4 of 4),
the record within its bounds, and both faults caught by the bench (the undone stagger at cycle 165
of the directed run, on ``is3_valid``, and the changed revision at cycle 10, reading 0x4d510280). The
own checks (backend-checks, check-floorplan, check-spares) passed, and so did the views, the
abstract comparison, both trial tops and the revision trial.

Views and trial tops
--------------------

``make views-compare`` builds release 1.0's abstract in the kept tree and compares::

    size 158.4 BY 105.6 ;, 1811 pins against 1811
    other lines equal
    PASS abstract: size and pins equal

The abstracts are equal in every line but the tool's header, so no other difference is listed. The
trial top on release 2.0's timing models passed at SS and FF. At SS the register port's setup read
8.1 ps worse through the model and the credits' setup and hold 8.6 and 8.2 ps worse, of which the
check takes off 7.9 ps each, the clock-tree credit beyond the trunk that the model cannot carry; every other
interface lay within 2.8 ps of flat timing. The abstract was routed from outside to all 1,809 signal
pins with no violation.

Revision trial
--------------

``make revision-trial`` copies the routed database, moves the nets of revision bits 0, 1 and 2 to
the other cell of their pairs, and routes those three nets again::

    bit 0: u_regs._0089_ from u_regs.u_revision.tie_hi_0 to u_regs.u_revision.tie_lo_0
    bit 1: u_regs._0090_ from u_regs.u_revision.tie_hi_1 to u_regs.u_revision.tie_lo_1
    bit 2: u_regs._0091_ from u_regs.u_revision.tie_lo_2 to u_regs.u_revision.tie_hi_2
    revision 0x03 -> 0x04, 3 bits rewired
    cells moved or removed: 0, added: 0
    nets rerouted: 3 (u_regs._0089_, u_regs._0090_, u_regs._0091_)

Its configuration, ``signoff/motala_iq_rev4.toml``, takes the sources with ``eco/revision_0x04.patch``
applied to a copy as its design, that copy synthesized as ``files.synth``, and keeps base layers,
ports, pins, pin order, outline, placement and clock tree to release 2.0's routed DEF. ``signoff run
--only logic,routing`` passed size, structure, crossings, equiv, rtl, frozen (7 of 7) and routing,
and the spare check read revision 0x04 from the pairs.

DRC over the die
----------------

The sign-off command's DRC deck checks 36 of the die's 176 windows of about 10 um in a run, and
``--seed N`` draws others. ``make drc-windows`` runs
``signoff run signoff/motala_iq_r2.toml --only drc --seed N -j 3 --out build/signoff/drc_N`` for each
seed of its list, and ``scripts/drc_windows.py`` counts the windows of the draws whose drc check
passed. The draws ran on the working tree's layout, whose DEF equals run release-2.0's byte for byte
(sha256 ``7d637b57``), three to five at a time (run r2-drc-draws).

The first twenty seeds were those that had covered 175 windows on release 1.0's layout. On release
2.0's layout they drew a few windows other than before (seed 1, for example, drew four others), so the
draw follows the layout as well as the seed, and with the default draw of run release-2.0 they
covered 172 windows. Four were left: column 12 of row 2, over bank 3's first payload macro and the
channel east of it, and column 15 of rows 7 to 9, along the east edge beside the register-port pins.
Further seeds were started and each was stopped, before its deck ran, when its windows held none of
the four: 14, 15, 18, 41, 43, 602, 612, 832, 1006, 2000, 2001, 2002, 2004, 2006 and 2007, and 2008 and
2009 when the last window had been found. Seeds 12, 613, 2005 and 2003 drew the four and ran to the
end.

====== ======== ============================== ===============
Seed   Verdict  Markers in stock-block rules   Time of drc (s)
====== ======== ============================== ===============
none   PASS     41,669                         736, in the whole run
1      PASS     40,434                         1,188
2      PASS     43,264                         1,208
7      PASS     40,625                         1,221
8      PASS     43,503                         595
9      PASS     41,960                         586
10     PASS     42,006                         597
11     PASS     41,290                         931
13     PASS     42,143                         901
16     PASS     41,544                         901
19     PASS     43,433                         696
24     PASS     44,772                         757
27     PASS     40,955                         752
34     PASS     43,036                         754
53     PASS     42,798                         741
56     PASS     42,980                         734
58     PASS     42,023                         1,032
60     PASS     42,328                         1,047
73     PASS     42,864                         1,038
806    PASS     42,942                         970
1005   PASS     42,296                         1,001
12     PASS     41,309                         688
613    PASS     39,187                         959
2003   PASS     42,887                         957
2005   PASS     42,065                         942
====== ======== ============================== ===============

Every draw passed, with no marker in a rule that stock blocks keep. Together the default draw and the
24 seeds checked all 176 windows (``distinct windows 176 of 176``). This is the union of separate
draws on one layout, each clean, and not a single run over the whole die.

Left unchecked
--------------

- The trial is not a release: its function, timing, power and DRC checks were not run, and no bench
  ran on the 0x04 sources beyond what the equivalence checks compare.
- No single DRC run covered the whole die; the coverage is the union of 25 draws, each clean.
- The spare cells were not used in any trial fix, so the use that the integration notes describe
  has been shown for the revision pairs alone.
- Power and IR rest on the macros' placeholder power, as in release 1.x.

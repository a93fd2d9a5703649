Release 1.0 from a clean checkout
=================================

Commit ``ac66617`` was cloned afresh with an empty ``build/`` and given ``make release`` at 8 cores:
``make final``, the whole ``signoff run signoff/motala_iq.toml --record``, ``signoff run --release``
on the same build, then ``make views backend-checks trial-top-timing trial-top-abstract``. The run is
release-1.0. It took 39 minutes, and every step passed. Its layout is the 1.5 to 1 die with the
dispatch pins by bit and the ECO stage (``runs/eco_timing.rst``, ``runs/bank_placement.rst``).

A first attempt
---------------

The same steps on commit ``7439c0f`` failed the structure check of the whole sign-off::

    FAIL  structure    6 of 7 items passed, 54 s
            fail undriven: 1 undriven nets and pins not listed under [[allow]] what = "undriven": rebuffer749.A

All 6,447 scan inputs share a tie net until the chains are stitched. With the fanout limit of 64 that
the constraints had gained, repair during timing-driven placement buffered that net, and the stitch
then took the tie cell away and left the buffer tree without a driver. The placement stage now keeps
the tie net from repair until the stitch (``flow/place.tcl``), no buffer on it remains, and the
structure check passed. The attempt was stopped, and its other checks are not recorded.

Sign-off
--------

The whole sign-off ended in SIGNOFF PASS::

    PASS  slack        36 of 36 items passed, 269 s
            note: paths that touch fakeregfile_32x46 are estimates: the timing views are typical only
    PASS  drc          3 of 3 items passed, 484 s
            note: the deck ran on 36 of the die's 176 windows; --seed draws others
    PASS  ir           2 of 2 items passed, 704 s
            note: static, with ideal supplies: VDD at the 124 points of power.sources; VSS at the 138 points of power.sources
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS motala_iq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and the run with ``--release`` on the same build, with the record just written, ended in::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS motala_iq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``runs/signoff.csv`` holds the figures of this run.

================================== ============== ==============
Figure                             release-1      release-1.0
================================== ============== ==============
die                                157.2 x 106.4  158.4 x 105.6
setup slack, func, SS              +75.6 ps       +39.7 ps
hold slack, func, SS               +23.6 ps       +30.0 ps
hold slack, func and shift, FF     +4.9 ps        +13.8 ps
setup slack, shift, SS             +5,328 ps      +5,290 ps
clock latency (mean), SS           261.9 ps       269.8 ps
clock skew                         47.0 ps        44.1 ps
power at TT, workload              113.9 mW       113.9 mW
IR drop, VDD and VSS               1.63%, 2.24%   1.63%, 2.30%
cells after synthesis              39,617         40,259
placed cells                       51,110         52,800
standard-cell area                 7,059 um2      7,268 um2
signal wire length                 570,027 um     539,271 um
global-route overflow              0              0
================================== ============== ==============

Setup fell by 36 ps against release-1 and hold at FF rose by 9 ps. The worst setup path is now
``dp3_valid`` to the credit count. The hold margin of the ECO stage (10 ps) reaches sign-off whole.

Flow against sign-off
---------------------

The flow's final timing (``build/motala_iq/8_final.timing_SS.txt`` and ``_FF.txt``, one session a
corner) and the sign-off command read, in ps:

================= ========== ===========
Check             flow       sign-off
================= ========== ===========
func setup SS     +37.2      +39.7
func hold SS      +30.9      +30.0
func setup FF     +294.3     +294.8
func hold FF      +14.2      +13.8
shift setup SS    +5,287.2   +5,289.7
shift setup FF    +5,588.7   +5,589.3
================= ========== ===========

Every check agrees within 2.5 ps here, the setup at SS on the pessimistic side.

Own checks and views
--------------------

``make views``, ``make backend-checks`` and both trial tops passed on the same build::

    corner group    sinks   first ps    last ps  skew ps
    SS     trunk        1      130.0      130.0        -
    SS     free      1447      289.7      307.4     17.7
    SS     gated     5000      268.5      312.9     44.4
    SS     macro       32      294.0      304.1     10.2
    SS     all       6479      268.5      312.9     44.4
    FF     all       6479      162.7      190.7     27.9
    PASS clock report
    hold cells 4676, 308.6 um2, 4.25 % of the standard-cell area (limit 10 %)
    SLVT 0.94 % of the cells (limit 32 %)
    scan shift: 521 bits checked over 8 chains, 0 errors
    PASS reset X: control outputs known from the fifth cycle of reset to 40 cycles after it
    BENCH PASS
    PASS trial top SS
    PASS trial top FF

At the trial top every interface agreed with flat timing within 0.5 ps, once the credit of the tree
beyond the trunk was taken off. That credit was 11.0 ps on the setup of the register port's outputs
at SS, which the timing model therefore reads 11.1 ps worse than flat timing does. The abstract was
routed to every one of the 1,809 signal pins from outside with no violation.

DRC beyond the sampled windows
------------------------------

The sign-off command's DRC deck checks 36 of the die's 176 windows of 10 um in a run. The same layout
(the DEF equal to the release build's, the GDS equal but for its time stamps) was given ten further
draws, ``signoff run signoff/motala_iq.toml --only drc --seed N -j 3 --out build/signoff/drc_N``,
seeds 1 to 5 as asked and seeds 6 to 10 after them:

====== ======== ============================== =====================
Seed   Verdict  Markers in stock-block rules   Time
====== ======== ============================== =====================
none   PASS     42,263                         484 s (whole run)
1      PASS     37,872                         652 s
2      PASS     41,105                         698 s
3      PASS     40,347                         733 s
4      PASS     40,814                         755 s
5      PASS     41,889                         575 s
6      PASS     42,407                         532 s
7      PASS     37,410                         552 s
8      PASS     42,742                         580 s
9      PASS     40,731                         563 s
10     PASS     41,199                         622 s
====== ======== ============================== =====================

No draw found a marker in a rule that stock blocks keep. The default draw and seeds 1 to 5 covered
119 distinct windows of the 176, and with seeds 6 to 10 the eleven draws covered 144
(``scripts/drc_windows.py`` on the window clips of each run), so 32 windows were never checked.

Further draws on the same layout went on until every window had been checked. The draws are not
uniform: windows over the macro row (row 2, y = 19.2 to 28.8 um) came up in 0 to 6 of the first 86
draws, and most other windows in 5 to 27. So each further seed was started, its window clips were
counted as soon as the command had written them, and the run was stopped before its deck ran if its
windows added none beyond those already checked or being checked (207 of the 232 seeds tried, from 11
to 1252, with no verdict). The draws that added a window ran to the end, and so did five (612, 613,
832, 1005 and 1006) whose drawer had stalled before it counted their clips:

====== ======== ============================== =====================
Seed   Verdict  Markers in stock-block rules   Time
====== ======== ============================== =====================
11     PASS     40,024                         487 s
12     PASS     41,029                         487 s
13     PASS     40,423                         550 s
14     PASS     41,619                         560 s
15     PASS     40,864                         664 s
16     PASS     39,369                         648 s
18     PASS     42,555                         785 s
19     PASS     41,418                         731 s
24     PASS     42,646                         710 s
27     PASS     39,713                         647 s
34     PASS     42,100                         716 s
41     PASS     43,609                         653 s
43     PASS     41,148                         716 s
53     PASS     39,733                         739 s
56     PASS     41,209                         702 s
58     PASS     40,760                         693 s
60     PASS     42,191                         711 s
73     PASS     42,588                         713 s
602    PASS     43,043                         683 s
612    PASS     42,410                         782 s
613    PASS     39,535                         798 s
806    PASS     41,983                         762 s
832    PASS     42,909                         734 s
1005   PASS     40,872                         692 s
1006   PASS     42,225                         707 s
====== ======== ============================== =====================

Two more draws (seeds 95 and 100) stopped when the disk filled, one with ``ERROR drc`` and one
without a report, and neither is counted. No counted draw found a marker in a rule that stock blocks
keep. With them the 36 completed draws covered 175 of the 176 windows (``scripts/drc_windows.py``,
which now counts a run only if its drc check passed). The one never drawn, column 12 of row 2 (x =
118.8 to 128.7 um, y = 19.2 to 28.8 um), lies over bank 3's first payload macro, a black box with no
layout, and the cell-free channel east of it, so it holds only wires and the grid. Two other windows
over macros and channels alone came up once each in the 232 seeds tried, and this one never did, so
it was not checked. No full-die DRC was run, and none is claimed: the coverage is the union of
separate draws, each clean.

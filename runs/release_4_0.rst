Release 4.0
===========

Release 4.0 is the compact derivative of the block: release 3.0's sources as they stand, at 1.25 ns,
laid out anew on a die of 150.27 x 100.18 um (15,054.05 um2, 90% of release 1.0's) with the pins of
release 1.0 on the same edges and in the same order. The configuration is
``signoff/motala_iq_compact.toml`` with the locked limits of the compact grade, and the outline is
derived in *Motala-IQ specification*, section "Outline and utilization of release 4.0".

Trial on the new outline
------------------------

Synthesis at 1.25 ns gave 41,835 cells of 5,911.8 um2 (sign-off counts 41,826 without the macros and
the revision box), and with the 1,634.3 um2 of the macros the netlist fills 54.0% of the core. The
floorplan log reads::

    floorplan: die 150.270 x 100.180 um, cells 5911.8 um2, macros 1634.3 um2 (16), core 145.908 x 95.850 um, 54.0% utilization
    floorplan: macro row at 17.28 um, channels 6.08 um

``make trial`` takes the placed database through the clock tree and one global route with the flow's
reserves, and writes the figures below. Run r4-trial-1 was the first floorplan with the constraints
of release 3.0 at the new period. Run r4-trial-2 differs only in the scan enable's setup multicycle
of the flow's sessions, which had kept release 3.0's 9 cycles (11.25 ns at 1.25 ns) and now follows
the period to the 10 ns of shift, 8 cycles. Synthesis gave the same netlist in both.

=========================================== ===================== =====================
Figure                                      r4-trial-1            r4-trial-2
=========================================== ===================== =====================
placed setup at SS, ideal clocks            +38.1 ps              +132.3 ps
placed hold at SS, ideal clocks             +4.1 ps               n/a
row fill, band south of the macro row       65.0% (15.1 um tall)  63.6%
row fill, band north of the macro row       65.9% (63.9 um tall)  65.2%
cells beside the macros in the row          0                     0
wires through a channel (tracks 385 to 388) 198 to 207, 51 to 54% 198 to 203, 51 to 53%
tie nets at a channel, counted apart        12 to 25              13 to 26
nets across the macro row                   1,852                 1,771
overflow, first global route                2 gcells on M7, row   0
overflow, flow's global route at the end    1 gcell on M7, row    0
worst flop to an unused spare of a type     17.60 um              17.55 um
=========================================== ===================== =====================

Placed timing includes scan flops, clock gates, OCV and uncertainty. Both trials were inside the
gate of -62.5 ps. In r4-trial-1 the classes within 150 ps were led by the mispredict broadcast into
the ready bits (``u_control.mp_passed_q`` to ``u_entries.ready1_q``, 112 endpoints, +38.1 ps, 28
cells over 194 um). In r4-trial-2 only three classes came within 150 ps: the credit return into
``u_control.cr_count_q`` (+132.3 ps), the throttle into the grant tags (+140.4 ps) and the register
port's read (+146.0 ps).

Of the 1,771 nets across the row in r4-trial-2, 1,009 are driven by cells that the layout adds at the
top level (port buffers of the issue outputs and repair buffers), 446 by the entries, 86 by the
register port, 52 by control, 98 by the four select blocks, 78 by the payload banks and 2 by the
dispatch register. The entries and the register port fill part of the south band, as on release
1.0's die.

The channels carry 198 to 207 wires, against 214 in the plan, because some macro pins of a pair share
a net. The tie nets of the write masks and the spare read ports are counted apart, since they end at
the buffer by the channel's mouth. Both bands fill to 64 to 66%, the north band about as the plan
estimated. The spare clusters take their grid from the bands of this floorplan, seven tiles across
the south band and four rows of eight across the north one, with three more clusters at the centres
of the register port, the throttle and the pointer flops, 42 in all.

The congestion of r4-trial-2, from a global route of the placed database with the tree (drawn with
``flow/trial_picture.tcl``):

.. image:: ../doc/images/trial_congestion.png
   :width: 600px

Overflow of r4-trial-1
~~~~~~~~~~~~~~~~~~~~~~

The first global route of r4-trial-1 left two gcells over bank 3's pair 7, at x = 130 um and y = 30.2
to 31.4 um, one wire over capacity on M7 (10 tracks, 11 wires). After the flow's spreading rounds one
gcell stayed, at (132.8, 17.7) um on the row's south edge. The congestion report names the nets:
``dest_q`` flops of entries of banks 1 to 3, placed in the south band under pair 7, and their readers
in the register port's read mux (``u_regs``) and the select logic (``u_selectN``) just north of the
row. Over a macro only M5 and M7 run vertically, between the payload grid's straps, so the nets that
cross the row outside a channel share a few tracks there.

One attempt was aimed at it. The global router's reserve of 15% on M5 to M7 was dropped over the
macro row, where no pin lies (``set_global_routing_region_adjustment`` with an adjustment of 0).
The router then read 1,175 gcells over capacity, 479 on M7, along the row's edges, so the region
adjustment does not do what its help says in this router, and it was taken out.

Layout r4-layout-1 was nonetheless routed from r4-trial-1: detailed routing ended with no violation,
so the single wire over capacity found a track. The gate before detailed routing was not met by that
layout. The corrected multicycle of r4-trial-2 gave another placement whose first global route had
no overflow anywhere, and r4-layout-2 comes from it. The overflow went away with that placement, not
through a change aimed at its cause, and a later placement may bring it back at the same spot.

IR drop at the trial
~~~~~~~~~~~~~~~~~~~~

Sign-off's power check extracts the routed wires and stops on a placed layout::

    ERROR power        0 of 1 items passed
            error run: extraction found no routed net

The IR drop was therefore taken on the first routed layout of the same floorplan, r4-layout-1, in
its whole sign-off (run r4-signoff-1), at TT on the workload with 1.5 mW added to each macro::

    ir drop/VDD pass 1.5373 % (at most 3), 10.8 mV at u_bank1.u_ram3.u_macro (72.052, 25.824)
    ir drop/VSS pass 2.2303 % (at most 3), 15.6 mV at u_bank0.u_ram0.u_macro (5.2, 25.056)
    power total pass 114.6 mW on the run test=workload, mode func, corner TT

Both rails lie more than 0.2% under the 3% limit, so the grid over the macro row was not
strengthened. The row is shorter than on release 1.0's die, but the macros keep their bump columns,
and VSS is again worst at the west end of the row.

Full pass
---------

Both layouts went through the tree, global and detailed routing, the ECO stage and GDS with the flow
of release 3.0 unchanged but for the outline, the period and the multicycle. The flow's own timing,
in ps:

============================ ====================== ======================
Stage                        r4-layout-1            r4-layout-2
============================ ====================== ======================
placement, ideal clocks      +38.1 / +4.0           +132.3 / +4.0
tree, before repair          +1.4 / -54.3           +114.8 / -53.2
tree, after repair           +25.2 / +14.8          +48.1 / +15.0
global route, after repair   +28.0 / +15.0          +24.2 / +15.0
ECO stage, before repair     +30.0 / +12.9          +39.5 / +12.1
final, one corner a session  +30.0 SS, +12.9 FF     +40.1 SS, +14.5 FF
router violations            0                      0
============================ ====================== ======================

Each cell gives setup at SS and then hold, the worst of SS and FF. No endpoint failed after the
tree's repair in either layout, so there was no class of violations to burn down: the tree's own
hold misses before repair (-54 ps) were the padding that its repair is there for. The ECO stage of r4-layout-2 added
941 hold buffers on the extracted wires to bring every endpoint to its 10 ps margin at FF, and routed
them clean in four passes. That of r4-layout-1 added none.

Sign-off
--------

Run r4-signoff-1 was the whole sign-off of r4-layout-1 from a copy of its build folder (the
configuration's ``build`` variable). It passed 29 checks and failed only the record, since
``runs/signoff.csv`` had no row for ``motala_iq_compact`` yet (setup +38.0 ps at SS, hold +11.7 ps
at FF, 114.6 mW).

Run r4-record is the whole sign-off of r4-layout-2 with ``--record``, from a copy of its build
folder, which wrote the rows of ``motala_iq_compact`` into ``runs/signoff.csv``::

    slack setup/func/SS 0.04722 ns (at least 0), mp_entry[0] to u_control.mp_distance_q[5]$_DFF_P_/D
    slack hold/func/SS 0.033109 ns (at least 0), u_dispatch.g_lane[0].g_group[1].stored[34]$_DFF_P_/QN to u_dispatch.g_lane[1].g_group[1].stored[34]$_DFF_P_/SI
    slack hold/func/FF 0.014274 ns (at least 0), u_bank2.g_group[4].stored[119]$_DFF_P_/QN to u_bank2.g_group[4].stored[121]$_DFF_P_/SI
    clocks port_skew/func/SS/clk pass 0.017329 ns (at most 0.0625), u_bank2.g_group[7].stored[185]$_DFF_P_/CLK at 0.2345, mean 0.2519; 0 of 1921 port registers over
    ir drop/VDD pass 1.5361 % (at most 3), 10.8 mV at u_bank1.u_ram3.u_macro (72.052, 25.824)
    ir drop/VSS pass 2.228 % (at most 3), 15.6 mV at u_bank0.u_ram0.u_macro (5.2, 25.056)
    power total pass 114.4 mW on the run test=workload, mode func, corner TT
    goals die_area_um2 pass 15054 (at most 15054)
    goals die_aspect/min pass 1.5 (at least 1.499)
    SIGNOFF PASS motala_iq_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The worst setup path is the mispredict distance from its port, as in release 3.0, with 125 ps more
of period. The own checks passed on that layout (``backend-checks``, ``check-floorplan``,
``check-spares``):

=================================== ===================================================
Check                               r4-layout-2
=================================== ===================================================
insertion at SS, routed             255.3 to 288.8 ps (free flops, gated flops, macros)
skew, routed                        33.5 ps at SS, 20.6 ps at FF
macro clock pins                    267.9 to 280.5 ps at SS, 12.6 ps apart
hold cells                          4,766 cells, 318.0 um2, 4.20% of 7,566.8 um2
SLVT                                873 of 55,493 cells, 1.57%
utilization, routed                 66.1% of the core (band 50 to 70%)
scan chains                         832 or 833 flops each, 6,663 in all
spares                              798 in 42 clusters, 1.44% of the cells, worst flop
                                    17.66 um from an unused spare of a type
revision                            0x04 from eight tie pairs
=================================== ===================================================

No register lies more than 5% of the period (62.5 ps) from the mean arrival.

Views
-----

``make views views-compare views-compare-case trial-top-timing trial-top-abstract`` passed on
r4-layout-2. The abstract is 150.27 x 100.18 um with the 1,811 pins of release 1.0, each on the same
side and layer with the same shape, and in the same order along each side on each layer. The east
edge holds the register port on M4 and the scan pins on M6, which are spread over different heights,
so their order is compared on each layer apart, and how the two interleave differs from release 1.0.
Both bad abstracts of ``views-compare-case`` were refused::

    caught: FAIL abstract: 1 differences in size, pins or pin order: north order on M5 differs at 2 of 854 places, first at place 1: cr_count[0] against clk
    caught: FAIL abstract: 1 differences in size, pins or pin order: size 150.324 x 100.18 um against the outline 150.27 x 100.18 um

At the trial top at 1.25 ns every interface came within 0.5 ps of flat timing at SS and FF, but for
issue ports 2 and 3 at SS, which read 6.8 and 14.2 ps worse in the model, the tree's common path
beyond the trunk that the model cannot carry (the check's credit column)::

    dispatch   setup      53.1      53.6    +0.5     0.0   844/844
    issue3     setup     399.4     385.2   -14.2    14.1   209/209
    mispredict setup      40.1      40.6    +0.5     0.0     9/9
    PASS trial top SS
    PASS trial top FF
    PASS trial top abstract

The timing models give the block's insertion on ``clk`` as a minimum and maximum clock-tree path, for
a rising clock at 0 ps of transition:

======== ======================= ============== ================= =================
Corner   Clock report            Mean arrival   Model, minimum    Model, maximum
======== ======================= ============== ================= =================
SS       255.3 to 288.8 ps       251.9 ps       211.5 ps          262.9 ps
TT       not reported            188.5 ps       161.1 ps          197.5 ps
FF       155.6 to 176.2 ps       153.7 ps       133.4 ps          162.3 ps
======== ======================= ============== ================= =================

Checks on bad inputs
--------------------

``make check-cases`` ran on r4-layout-2 with release 1.1's timing case left out (``-o
eco1-timing-case``), since that case needs the layouts of ``make release1x``, which were not built
in this session. Every other case was caught, among them the two new floorplan cases: release 1.0's
die on the derivative's outline, and release 1.0's floorplan (47.4%) against the derivative's band::

    caught: FAIL outline: die 158.400 x 105.600 um, 16727.04 um2, aspect 1.5000 (150.270 x 100.180, 1.5 to 1 on the 0.001 um grid)
    caught: FAIL utilization: 47.4% of the core in cells, taps and macros (50 to 70%)

Release 3.0 from its kept commit
--------------------------------

Run release30-rebuild ran ``make release30`` in the working tree, before it changed to release 4.0's
layout inputs. The tree of commit ``28a30ef`` built release 3.0 from an empty build folder and ran its
own ``make signoff``::

    SIGNOFF PASS motala_iq_900: 30 passed; not applicable: lock, antenna, rebuilt, levels
    PASS backend-checks (308 s)
    PASS check-floorplan (1 s)
    PASS check-spares (4 s)
    build/motala_iq_900/final.def: OK
    PASS release30: release 3.0 signed off with the release bars, own checks passed, DEF equal to run release-3.0's

The lock check reads not applicable in the extracted tree, which has no locked copies beside it. The
working tree's lock check compares the same limits file of ``motala_iq_900`` with the locked one.

CI
--

Run ci-4.0 cloned commit ``41510e5`` and ran ``.ci/run`` with an empty ``HOME`` in 11 minutes 44
seconds, beside the sign-off runs: function (272 s), synthesis (23 s), placement (44 s), the
floorplan check, the equivalence of the placed netlist (57 s), the early run (306 s) and the register
table all passed. Its placed DEF equals the working tree's byte for byte. Run ci-4.0-final did the same on commit
``8d5ae32``, with the documents of release 4.0, in 13 minutes 57 seconds, every step passing.

Run release-4.0 try
-------------------

Run release-4.0 try cloned commit ``ca81267`` and ran ``make release`` and ``make release30`` side by
side in the same clone. The layout equalled the working tree's byte for byte (DEF sha256 begins
``26023010``), and every check of the sign-off passed but the faults, which could not run::

    ERROR faults       0 of 3 items passed, 14 s
            error undo_stagger: the project could not be copied: [Errno 28] No space left on device: '/var/cache/motala_iq/rel40/build/release30/tree/build/motala_iq_900/8_eco.odb' -> ...
    SIGNOFF FAIL motala_iq_compact (not signed off): 29 passed; failed: faults; not applicable: frozen, antenna, rebuilt, levels

The rest of ``make release`` passed on that layout: the own checks (``backend-checks`` in 340 s,
``check-floorplan``, ``check-spares``), the views, the abstract against the outline and release
1.0's pins, and both trial tops. Beside it, ``make release30`` (run release30-clean) rebuilt release
3.0 from commit ``28a30ef`` in 61 minutes, its DEF equal to the sum, with SIGNOFF PASS on
``motala_iq_900`` with the release bars and its own checks passing.

The faults check copies the project with its build folder for each fault, and the clone's build
folder then held release 3.0's whole build from ``make release30`` as well, three times over, which
filled the disk. ``make release30`` must therefore run in a checkout of its own, not beside ``make
signoff``. The disk was cleared of old runs and the release run was made again in a new clone.

Run release-4.0
---------------

Run release-4.0 cloned commit ``b8d39f2`` with an empty ``build/`` and ran ``make release`` alone in
it in 53 minutes, beside the DRC draws. Its DEF equals the working tree's and r4-record's byte for byte
(sha256 begins ``26023010``)::

    PASS  faults       3 of 3 items passed, 127 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS motala_iq_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    PASS backend-checks (270 s)
    PASS check-floorplan (1 s)
    PASS check-spares (5 s)
    PASS abstract: size as outlined, pins with the reference's sides, layers, shapes and order along each side and layer
    PASS trial top SS
    PASS trial top FF
    PASS trial top abstract

The figures are those of r4-record.

DRC over the die
----------------

The sign-off deck checks 36 windows of about 10 um a draw, and the compact die has 176 (16 by 11).
Forty-five seeds were drawn on release 4.0's layout up to their window clips and stopped before the
deck ran. The 20 seeds of release 3.0 reached 172 windows on this layout, and the windows over the
macro row (1, 3), (8, 3), (12, 3) and (13, 3) needed 25 more seeds, of which only seed 25 drew
(12, 3). Nineteen seeds picked from the 45 cover every window, and run r4-drc-draws ran them whole
with ``make drc-windows`` (three at a time) on the working tree's layout, whose DEF equals
release-4.0's::

    seed 41: SIGNOFF PARTIAL motala_iq_compact (not signed off): 1 passed; ...
    seed 25: SIGNOFF PARTIAL motala_iq_compact (not signed off): 1 passed; ...
    distinct windows 176 of 176

Every draw passed its DRC check. This is a union of separate draws, not one run over the die.

Releases 2.0 and 2.1 again
--------------------------

Run release2x-retry ran ``make release2x`` in the working tree, on the kept tree's layouts from the
earlier session, to try the pending rows of release 2.1 again. The sign-off command is still 1.6d,
and it still counts the three moved revision ties as cells added and removed::

    SIGNOFF PASS motala_iq_r2: 30 passed; not applicable: lock, antenna, rebuilt, levels
    SIGNOFF OPEN motala_iq_eco2 (not signed off): 29 passed; open: goals; not applicable: lock, antenna, rebuilt, levels
      fail goals:cells_added: 3 (at most 0) [pending]
      fail goals:cells_removed: 3 (at most 0) [pending]
    PASS release2x: release 2.0 signed off with the release bars, release 2.1 open on its two tie-cell goals alone, cells compared 0, DEFs equal to run release-2.1's

The two rows stay in the kept commit's ``signoff/pending``, and ``make release2x`` keeps working.

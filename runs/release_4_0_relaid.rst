Release 4.0 relaid
==================

Two faults were found in the laid-out release 4.0 after run release-4.0, one in the RTL and one in
the constraints. Both were mended in the sources, and the block was laid out once more by a new run
from synthesis, not by an ECO on the routed database, since the RTL change reaches the netlist. No
ECO script or metal patch was written for them. The configuration, the limits and the outline are
those of ``runs/release_4_0.rst``, and so is the floorplan; the revision stays 0x04, as the locked
bench expects.

rp_rdata through a reset
------------------------

*Motala-IQ interface* says that ``rp_rdata`` keeps its last value between acknowledges (section
"Register port") and that a reset in mid-traffic discards every request in flight (section "Reset").
In ``iq_regs``, ``perform = req_q && !ack_q && !ack_done_q`` does not see the internal reset. A
request that first appears in the cycle in which ``rst_n`` falls is taken into ``req_q`` at the end of
that cycle, before the reset acts, so ``perform`` is 1 in the first cycle of the internal reset and
``rp_rdata`` loaded the read value of the discarded request (or, for a write, the old value of its
register), while ``rp_ack`` and the register writes were held by the reset.

The locked testbench and reference model were copied into ``tb/``. The model keeps ``rp_rdata``
through a reset, and every reset of the reset runs first presents a read in the cycle in which
``rst_n`` falls. On the RTL before the mend (``make bench``, two minutes)::

    FAIL test=hold: BENCH FAIL cycle 1626 test hold: rp_rdata mismatch: expected b4060e0d, got 4d510480 ( read of address 04, data 094b634b, performed in the cycle before)
    FAIL test=reset: BENCH FAIL cycle 280 test reset: rp_rdata mismatch: expected 47, got 4d510480 (write of address 03, data 03c1e15c, performed in the cycle before)
    FAIL test=stagger: BENCH FAIL cycle 578 test stagger: rp_rdata mismatch: expected 4444, got 4d510480 (write of address 01, data 2b094444, performed in the cycle before)
    9 passed, 3 failed

With the load qualified by the reset (``if (perform && !reset)``) all twelve runs passed, and
sign-off's function checks passed on the sources (``make function``: lock, design, bench, coverage,
mutants and the three faults).

The other registers that load from a request or a lane taken before the reset and drive a port were
read for the same cause. ``rp_ack``, every ``is<b>_valid``, the error counts and ``cr_count`` are
reset. The issue registers (payload, source tags and entry of ``is<b>``) load in the first cycle of
the internal reset from the read stage, which was filled before the reset. The interface leaves
those outputs undefined before the first issue after reset, so they were left as they are.

scan_en in shift mode
---------------------

Sign-off and the hand-off SDC of each mode read ``constraints/motala_iq.sdc`` without
``SCAN_ENABLE_FREE``, and the file held ``scan_en`` at 1 in shift mode. A port held at a constant
launches no path, so no mode timed ``scan_en`` to the scan flops' SE pins or the clock gates' test
enables; only the layout flow's own multicycle bounded that network. Shift mode now sets no case
value on ``scan_en``, which takes the port's 40% budget like every other input, with no exception.

``scripts/check_scan_en_timing.tcl`` (``make scan-en-timing``, part of ``make backend-checks``)
loads one corner, the routed layout and its SPEF, reads the committed constraints in shift mode,
traces the pins that ``scan_en`` reaches through buffers, inverters and delay cells, and fails unless
each ends a path from ``scan_en`` for setup and for hold with a slack of 0 or better. On the first
relaid layout, with release 4.0's constraints from before the mend, it failed::

    corner SS: scan_en reaches 6855 pins, 6663 scan flop SE pins and 192 clock gate SE pins
    FAIL scan_en shift SS setup: 0 endpoints timed, worst slack none ps, no path from scan_en
    FAIL scan_en shift SS hold: 0 endpoints timed, worst slack none ps, no path from scan_en

``make check-cases`` repeats that failure with ``tests/cases/shift_scan_en_held.sdc``, the project's
constraints with the case value put back.

First layout: r4-fix-layout-1 and r4-fix-record
-----------------------------------------------

The whole flow ran from synthesis (41,842 cells) with both mends (DEF sha256 begins ``164af968``).
Its final timing read +39.4 ps of setup at SS and +13.8 ps of hold at FF, and it routed with 0
violations. Run r4-fix-record, the whole sign-off with ``--record``, gave SIGNOFF PASS (29 passed)::

    slack setup/func/SS pass 0.045357 ns (at least 0), mp_entry[2] to u_control.mp_passed_q$_DFF_P_/D
    slack hold/func/FF pass 0.013662 ns (at least 0), u_bank2.g_group[5].stored[153]$_DFF_P_/QN to u_bank2.g_group[5].stored[146]$_DFF_P_/SI
    slack setup/shift/SS pass 4.4392 ns (at least 0), scan_en to spare_g120_flop_1/SE
    slack setup/shift/FF pass 5.2158 ns (at least 0), scan_en to spare_g120_flop_1/SE

Shift mode now lists paths from ``scan_en``, and the timed endpoints rose from release 4.0's 30,478
to 37,333, by the 6,855 pins that ``scan_en`` reaches. The exceptions fell from 2 to 1, the case value
of functional mode alone.

The project's spare check failed on that layout::

    FAIL spare_reach: 356 of 6663 flops out of reach, worst 28.57 um (u_entries.g_bank[3].g_row[25].ready0_q$_DFF_P_ to xnor2 spare_g102_xnor2_0), limit 20 um to an unused spare of each type as the Manhattan gap between cell outlines

The clusters stood at their sites after placement, but the repair of the clock-tree stage placed cells
again to shorten wires (its log: "The cells were placed again: wire -0.9%"), and 588 spare cells moved
more than 3 um between the placed and the tree's database, whole clusters up to 52 um (g101, g126,
g105, g106 and g136), since a spare has no wire but its cluster's tie net and its chain. The placement
stage now sets every spare cell firm after its last legalization, and detailed placement and repair
leave firm cells where they are. The release run of this layout was stopped, and the layout was built
again.

Second layout: r4-fix-layout-2 and r4-fix-record-2
--------------------------------------------------

The flow ran again from placement (DEF sha256 begins ``184f9300``). The global router's final report
had no gcell over capacity; two of its extra iterations had left one edge one track over. The flow's
own timing, in ps (setup at SS, then hold, the worst of SS and FF):

============================ ======================
Stage                        r4-fix-layout-2
============================ ======================
global route, end of stage   +18.4 / +15.0
ECO stage, end of stage      +37.2 / +13.3
final, one corner a session  +35.2 SS, +13.3 FF
final, shift mode at SS      +5,333.2 / +29.0
router violations            0
============================ ======================

Run r4-fix-record-2 is the whole sign-off with ``--record``, which wrote the rows of
``motala_iq_compact`` into ``runs/signoff.csv`` (commit ``99bed0f``)::

    slack setup/func/SS pass 0.040274 ns (at least 0), mp_entry[0] to u_control.mp_passed_q$_DFF_P_/D
    slack hold/func/SS pass 0.028894 ns (at least 0), u_entries.g_bank[0].g_row[4].src0_q[3]$_DFF_P_/QN to u_entries.g_bank[0].g_row[11].src0_q[3]$_DFF_P_/SI
    slack hold/func/FF pass 0.013066 ns (at least 0), u_bank2.g_group[5].stored[142]$_DFF_P_/QN to u_bank2.g_group[5].stored[152]$_DFF_P_/SI
    slack setup/shift/SS pass 4.3193 ns (at least 0), scan_en to u_bank2.g_group[7].u_gate.u_cell/SE
    slack setup/shift/FF pass 5.1503 ns (at least 0), scan_en to u_bank2.g_group[7].u_gate.u_cell/SE
    clocks port_skew/func/SS/clk pass 0.015279 ns (at most 0.0625), u_bank3.g_group[7].stored[206]$_DFF_P_/CLK at 0.2411, mean 0.2564; 0 of 1920 port registers over
    clocks port_skew/shift/SS/clk pass 0.026142 ns (at most 0.5), u_entries.g_bank[3].g_row[19].src0_q[7]$_DFF_P_/CLK at 0.2302, mean 0.2564; 0 of 6663 port registers over
    ir drop/VDD pass 1.5339 % (at most 3), 10.7 mV at u_bank0.u_ram3.u_macro (35.548, 25.824)
    ir drop/VSS pass 2.2439 % (at most 3), 15.7 mV at u_bank0.u_ram0.u_macro (5.2, 25.056)
    power total pass 114.4 mW on the run test=workload, mode func, corner TT
    SIGNOFF PASS motala_iq_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

In shift mode every scan flop now faces a port, and all 6,663 lie within the shift mode's window of
the mean arrival. The own checks passed on that layout (``backend-checks``, ``check-floorplan``,
``check-spares``):

=================================== ===================================================
Check                               r4-fix-layout-2
=================================== ===================================================
insertion at SS, routed             248.9 to 300.4 ps (all sinks)
skew, routed                        51.5 ps at SS, 30.6 ps at FF
macro clock pins                    263.0 to 280.2 ps at SS, 17.2 ps apart
hold cells                          4,680 cells, 308.0 um2, 4.07% of 7,563.9 um2
SLVT                                205 of 55,811 cells, 0.37%
utilization, routed                 66.0% of the core (band 50 to 70%)
scan_en in shift mode               6,855 pins timed; setup +4,283.5 ps and hold
                                    +143.6 ps at SS, +5,135.0 and +68.4 ps at FF
spares                              798 in 42 clusters, 1.43% of the cells, each cell
                                    within 3.3 um of its cluster's centre, worst flop
                                    17.71 um from an unused spare of a type
revision                            0x04 from eight tie pairs
=================================== ===================================================

No register lies more than 5% of the period (62.5 ps) from the mean arrival. The skew of the gated
flops rose from 33.5 to 51.5 ps at SS against release 4.0's first layout, within the 80 ps limit.

Run release-4.0-fix
-------------------

Run release-4.0-fix cloned commit ``99bed0f`` with an empty ``build/`` and ran ``make release`` in 27
minutes, beside the DRC draws. Its DEF equals the working tree's and r4-fix-record-2's byte for byte
(sha256 begins ``184f9300``)::

    PASS  faults       3 of 3 items passed, 78 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS motala_iq_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    PASS backend-checks (194 s)
    PASS check-floorplan (1 s)
    PASS check-spares (2 s)
    PASS abstract: size as outlined, pins with the reference's sides, layers, shapes and order along each side and layer
    PASS trial top SS
    PASS trial top FF
    PASS trial top abstract

At the trial top every interface came within 0.6 ps of flat timing at SS and FF, but for the hold of
issue port 3 at FF, which read 4.6 ps worse in the model, the tree's common path beyond the trunk that
the model cannot carry (4.8 ps of credit)::

    dispatch   setup      83.2      83.7    +0.6     0.0   844/844
    mispredict setup      35.2      35.7    +0.5     0.0     9/9
    issue3     hold       35.8      31.2    -4.6     4.8   209/209

The timing models give the block's insertion on ``clk`` as a minimum and maximum clock-tree path, for
a rising clock at 0 ps of transition: 212.2 and 273.9 ps at SS, 160.3 and 203.8 ps at TT, and 130.0
and 165.4 ps at FF.

Run release-4.0-final
---------------------

Run release-4.0-final cloned commit ``c753cb7``, which adds documents, the prerequisite of ``make
check-cases`` and seed 64 of ``make drc-windows`` to commit ``99bed0f``, none of which the layout build
reads. It ran ``make release`` with an empty ``build/`` in 24 minutes on an otherwise idle machine,
and its DEF again equals r4-fix-record-2's byte for byte (sha256 begins ``184f9300``)::

    PASS  faults       3 of 3 items passed, 64 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS motala_iq_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    PASS backend-checks (188 s)
    PASS check-floorplan (0 s)
    PASS check-spares (2 s)
    PASS abstract: size as outlined, pins with the reference's sides, layers, shapes and order along each side and layer
    PASS trial top SS
    PASS trial top FF
    PASS trial top abstract

Its sign-off figures are those of r4-fix-record-2: setup +40.3 ps at SS in functional mode and
+4,319.3 ps in shift mode, hold +13.1 ps at FF, 7,563.9 um2 of cells and 114.4 mW.

Checks on bad inputs
--------------------

``make check-cases`` ran on r4-fix-layout-2 with release 1.1's timing case left out (``-o
eco1-timing-case``), since that case needs the layouts of ``make release1x``, which were not built in
this session. In the first try the case on release 1.0's floorplan read no file and counted as not
caught: ``check-cases`` named that floorplan among its prerequisites by a variable that a make file
read later sets, so the prerequisite was empty, and the floorplan had come from an earlier build in
the sessions before. ``check-cases`` now depends on ``make release1x-floorplan``. With the floorplan
built, every case was caught, among them the new one::

    caught: FAIL scan_en shift SS setup: 0 endpoints timed, worst slack none ps, no path from scan_en

DRC over the die
----------------

Run r4-fix-drc-draws ran the 19 seeds of ``make drc-windows`` (three at a time) on the layout of
r4-fix-layout-2, beside the release run. Each draw passed its DRC check, but together they reached
175 of the 176 windows: the layout had changed, and no draw took the window over bank 3's east pair
(14, 3). Fifty-five more seeds (2 to 70, less those in the list) were drawn up to their window clips
and stopped before the deck ran, about a minute each; only seed 64 drew (14, 3). Seed 64 then ran
whole, and ``make drc-windows`` now lists it::

    seed 64: SIGNOFF PARTIAL motala_iq_compact (not signed off): 1 passed; ...
    build/signoff/drc_64: 36 windows
    distinct windows 176 of 176

All 20 draws passed. This is a union of separate draws, not one run over the die.

Releases 2.0 and 2.1 again
--------------------------

Run release2x-retry-2 ran ``make release2x`` in the working tree, in about 40 minutes from an
extracted tree, to try the pending rows of release 2.1 again. The sign-off command is still 1.6d, and
it still counts the three moved revision ties as cells added and removed::

    SIGNOFF PASS motala_iq_r2: 30 passed; not applicable: lock, antenna, rebuilt, levels
    SIGNOFF OPEN motala_iq_eco2 (not signed off): 29 passed; open: goals; not applicable: lock, antenna, rebuilt, levels
      fail goals:cells_added: 3 (at most 0) [pending]
      fail goals:cells_removed: 3 (at most 0) [pending]
    PASS release2x: release 2.0 signed off with the release bars, release 2.1 open on its two tie-cell goals alone, cells compared 0, DEFs equal to run release-2.1's

The two rows stay in the kept commit's ``signoff/pending``. Run release2x-retry-3 tried them once more
from a clean clone of commit ``c753cb7``, with the sign-off command still at 1.6d, and gave the same
verdicts: release 2.0 SIGNOFF PASS, release 2.1 SIGNOFF OPEN on the same two goals at 3, cells compared
0, DEFs equal to run release-2.1's.

CI
--

Run ci-4.0-fix cloned commit ``83ff437`` (both mends, before the spare cells were held) and ran
``.ci/run`` with a fresh ``HOME`` in 6 minutes, beside the first record run: function, synthesis,
placement, the floorplan check, the equivalence of the placed netlist, the early run and the register
table all passed (7 passed, 0 failed). Run ci-4.0-fix-final cloned commit ``c753cb7`` and ran
``.ci/run`` with an empty ``HOME`` in 4 minutes 35 seconds on an otherwise idle machine, with the same
result (7 passed, 0 failed). A try before it ran ``.ci/run`` with the whole environment cleared,
not only ``HOME``: the function checks passed and synthesis stopped at once, since with ``FLOW_HOME``
unset it found no cell library, so every later step failed (2 passed, 5 failed). CI needs the
machine's ``FLOW_HOME``, which ``.ci/run`` does not set.

ECO 2 on release 2.0
====================

ECO 2 adds the register ``ISSUE_HOLD`` at address 0x08, which stops the grants of any bank while the
others go on, and sets the revision field of ``ID`` to 0x04 (*Motala-IQ specification*, section
"Release 2.1"). It was made on the routed database of release 2.0 by ``flow/eco2.tcl`` (``make eco2``)
from spare cells and revision tie pairs alone, and signed off with ``signoff/motala_iq_eco2.toml``.
Release 2.1 is release 2.0 with ECO 2.

Gate-level plan
---------------

In the RTL (``eco/eco2_rtl.patch``) the change is a 4-bit register, its write decode, a term in each
bank's next allow value and a case of the read mux. In release 2.0's netlist the cones it touches are
the data inputs of ``allow_q[3:0]`` and ``rp_rdata[3:0]``. The plan builds the new logic from the
nets of release 2.0 that already carry its inputs:

- the address flops' ``QN`` outputs, the decode of address bits 7 to 4 at 0 (``u_regs._0293_``) and
  address bit 0 (``u_regs._0298_``), told apart by their truth tables over the eight address flops;
- the performed request (``u_regs._0317_``) and the performed write (``u_regs._2122_``), by their tables
  over ``req_q``, ``ack_q``, ``ack_done_q`` and ``write_q``;
- ``wdata_q[3:0]`` at their ``QN`` outputs, and bit 1 also at the inverter that release 2.0 has on it;
- reset and its complement from the buffer tree of the reset register, the net of the wanted
  polarity whose driver lies nearest the cell that reads it;
- the old data inputs of ``rp_rdata[3:0]`` and ``allow_q[3:0]``, and their complements where an
  inverter drives them already (``rp_rdata`` bits 0, 2 and 3, ``allow_q[1]``).

Each hold bit is a spare flop whose ``D`` is the next hold value with its reset applied,
``hold_next = !reset & (write ? wdata : hold)``, built as ``OAI22(load_n, wdata_n, keep_n, hold_n)``
with ``load_n = !write | reset`` and ``keep_n = write | reset``. The flop has only ``QN``, so the held
value is read inverted as ``hold_n``. Each allow flop takes ``allow_old & !hold_next``, a NOR2 of the
old value's complement and the hold line. Because ``hold_next`` already holds the reset, a reset during
a hold gives ``reset | (window & !hold_next)``, the RTL's value, at the synchronous-set allow flop. Each
``rp_rdata`` bit takes ``read_old | (read_hold & hold)``, an OAI21 of ``read_hold_n``, ``hold_n`` and the
old value's complement. At address 0x08 release 2.0 reads 0, so the old value needs no mask.

The spare check holds every flop within 20 um of an unused spare of each type after the fix. Only three
clusters lie within reach of ``rp_rdata[3:0]`` (``g107``, ``regport`` and ``g117``), and their AOI21,
OAI21, AOI22 and OAI22 are the only ones of those types in reach of some flops around them. The plan
was therefore drawn with that rule evaluated for every choice: a NAND2 is taken as an AOI21 with ``B``
tied where NAND2s ran short, an OAI21 as an AOI22 whose ``A1`` and ``B1`` share the
OAI21's ``B`` net, and hold bit 1 is built as a NAND2 and an OAI21 in place of a fourth OAI22 near the
register port. Four OAI22s there would have left 154 flops beyond 20 um of a free OAI22. The cell of each
type taken in a cluster is the one with the highest number, so that cell 0 stays free.

======== ========================== ============== =========== ======================================================
Cluster  Cell                       Type, as       Place (um)  Joins
======== ========================== ============== =========== ======================================================
g107     ``spare_g107_nand2_1``     NAND2          145.2, 42.8 address bits 1 and 2 (``QN``) to ``address_12_any``
g107     ``spare_g107_nor2_1``      NOR2           145.7, 42.3 that and address bit 0 to ``address_low_zero``
regport  ``spare_regport_nand2_1``  NAND2          140.3, 52.5 that and bits 7 to 4 at 0 to ``address_not_low8``
regport  ``spare_regport_nor2_1``   NOR2           140.9, 52.5 that and bit 3 (``QN``) to ``address_8``
regport  ``spare_regport_aoi21_0``  AOI21 as NAND2 142.7, 52.2 performed request and ``address_8`` to ``read_hold_n``
g117     ``spare_g117_nand2_1``     NAND2          145.2, 59.5 performed write and ``address_8`` to ``write_hold_n``
g117     ``spare_g117_inv_2``       inverter       146.6, 59.5 ``write_hold``
g117     ``spare_g117_nand2_0``     NAND2          144.7, 59.5 ``write_hold`` and reset complement to ``load_n``
g117     ``spare_g117_aoi21_0``     AOI21 as NAND2 147.6, 59.5 ``write_hold_n`` and reset complement to ``keep_n``
throttle ``spare_throttle_nor2_1``  NOR2           145.4, 66.6 ``write_hold_n`` and reset to ``load`` (bit 1)
regport  ``spare_regport_flop_1``   flop           142.4, 53.1 hold bit 0
regport  ``spare_regport_oai22_0``  OAI22          144.3, 52.5 next hold bit 0 from ``wdata_q[0]``
regport  ``spare_regport_aoi22_0``  AOI22 as OAI21 143.7, 52.5 ``rp_rdata[0]`` data input
regport  ``spare_regport_buf_1``    BUFx4          142.3, 52.2 hold line 0 to bank 0
throttle ``spare_throttle_flop_1``  flop           147.3, 67.6 hold bit 1
throttle ``spare_throttle_nand2_1`` NAND2          145.0, 66.6 ``load`` and ``wdata_q[1]``
g127     ``spare_g127_oai21_0``     OAI21          148.1, 77.4 next hold bit 1
regport  ``spare_regport_inv_2``    inverter       141.7, 52.5 complement of ``rp_rdata[1]``'s old data input
regport  ``spare_regport_oai21_0``  OAI21          142.9, 52.8 ``rp_rdata[1]`` data input
throttle ``spare_throttle_buf_1``   BUFx4          146.9, 66.8 hold line 1
g115     ``spare_g115_buf_1``       BUFx4          108.7, 59.8 hold line 1, second stage, to bank 1
g117     ``spare_g117_flop_1``      flop           147.6, 60.3 hold bit 2
g117     ``spare_g117_oai22_0``     OAI22          149.4, 59.8 next hold bit 2
g117     ``spare_g117_oai21_0``     OAI21          148.3, 59.8 ``rp_rdata[2]`` data input
g117     ``spare_g117_buf_1``       BUFx4          147.2, 59.5 hold line 2
g115     ``spare_g115_buf_0``       BUFx2          108.2, 59.5 hold line 2, second stage, to bank 2
g127     ``spare_g127_flop_1``      flop           147.7, 77.6 hold bit 3
g127     ``spare_g127_oai22_0``     OAI22          149.3, 77.4 next hold bit 3
g117     ``spare_g117_aoi22_0``     AOI22 as OAI21 148.6, 59.5 ``rp_rdata[3]`` data input
g127     ``spare_g127_buf_1``       BUFx4          147.2, 77.4 hold line 3 to bank 3
g116     ``spare_g116_inv_2``       inverter       127.2, 60.1 complement of ``allow_q[0]``'s old data input
g116     ``spare_g116_nor2_1``      NOR2           126.6, 59.8 ``allow_q[0]`` data input
g116     ``spare_g116_inv_1``       inverter       127.1, 59.8 complement of ``allow_q[3]``'s old data input
g116     ``spare_g116_nor2_0``      NOR2           125.9, 59.8 ``allow_q[3]`` data input
g114     ``spare_g114_nor2_1``      NOR2           88.1, 60.1  ``allow_q[1]`` data input
g114     ``spare_g114_inv_2``       inverter       88.8, 60.1  complement of ``allow_q[2]``'s old data input
g114     ``spare_g114_nor2_0``      NOR2           87.8, 59.8  ``allow_q[2]`` data input
======== ========================== ============== =========== ======================================================

That is 37 of the 798 spare cells: 5 NAND2, 7 NOR2, 5 inverters, 6 buffers, 2 AOI21, 3 OAI21, 2 AOI22,
3 OAI22 and 4 flops. The allow flops lie 25 to 65 um west of the hold flops, so the gating stands in the
clusters beside them (``g116`` for banks 0 and 3, ``g114`` for banks 1 and 2) and each hold line leaves
through a buffer in its hold flop's cluster, with a second one in ``g115`` for banks 1 and 2. Revision
bits 0 and 1 move to the low cell of their pairs and bit 2 to the high one.

The slack of release 2.0 at the nets that the plan joins left room for every new path. On release 2.0's
database, in functional mode, the drivers of the joined nets had at least 110.6 ps of setup at SS
(``rp_rdata[2]``'s old data input) and at least 17.9 ps of hold at FF (the scan stitch that leaves the
spare flop taken for hold bit 2). The new paths are a few gates long in a period of 1,250 ps.

The change
----------

``make eco2`` on the database of release 2.0 printed (run eco2-record, on the working tree)::

    spare cells used: 37
    pins moved: 11
    nets touched: 73
    cells moved, resized or removed: 0, added: 0
    route markers left: 0
    nets rerouted: 73, of which not touched: 0 ()
    drc windows of the change: 26 of 176
    wiring faults: 0

The pins moved are the ``D`` pins of ``rp_rdata[3:0]`` and ``allow_q[3:0]`` and the three revision bits.
The 73 nets are the 37 outputs of the used cells, 25 nets of release 2.0 that gained or lost a pin, the
8 tie nets of the clusters used, and the 3 revision bits. Their wires were destroyed and routed again by
incremental global and detailed routing at 8 threads, and no other wire changed, the clock nets among
them. The old data inputs of ``rp_rdata`` bits 0, 2 and 3 and of ``allow_q[1]`` keep their inverters,
which now drive no load. The whole stage takes 13 s.

The 33 new nets are named ``eco2_`` and the signal they carry (``eco2_address_8``, ``eco2_hold_next0``
and so on). The 40 nets of release 2.0 routed again are the four chain nets that leave the hold flops
(``spare_regport_flop_1_scan``, ``spare_throttle_flop_1_scan``, ``spare_g117_flop_1_scan``,
``spare_g127_flop_1_scan``), the tie nets of the eight clusters used (``spare_<cluster>_lo``), the
revision bits ``u_regs._0089_`` to ``_0091_``, and ``net11137``, ``net6695``, ``net7866``, ``net7918``,
``net7919``, ``u_regs._0058_``, ``_0060_``, ``_0061_``, ``_0075_`` to ``_0077_``, ``_0293_``, ``_0298_``,
``_0317_`` to ``_0319_``, ``_0393_``, ``_0637_``, ``_0638_``, ``_0698_``, ``_0699_``, ``_2122_``,
``_2127_``, ``_2320_`` and ``_2344_``.

Touched paths
-------------

``make eco2-timing`` reads the slack at each changed register input and at the driver of each touched
net, on both databases, one corner a session (the layout tool's timer, which reads setup some 10 ps
pessimistic against sign-off's):

================================ ==================== ==================== ===================
Data input                       Setup at SS (ps)     Hold at FF (ps)      Hold at SS (ps)
================================ ==================== ==================== ===================
``rp_rdata[0]``                  283.6 to 205.2       42.8 to 28.4         96.9 to 68.1
``rp_rdata[1]``                  225.7 to 140.7       38.6 to 46.9         89.0 to 106.6
``rp_rdata[2]``                  110.6 to 60.1        43.1 to 30.1         98.1 to 70.7
``rp_rdata[3]``                  114.0 to 40.3        43.2 to 29.2         97.9 to 72.1
``allow_q[0]``                   394.2 to 349.2       79.6 to 58.6         181.0 to 126.4
``allow_q[1]``                   277.6 to 251.0       124.2 to 97.0        290.5 to 194.8
``allow_q[2]``                   330.9 to 276.4       92.2 to 75.7         205.4 to 159.4
``allow_q[3]``                   498.1 to 422.9       73.4 to 60.7         162.8 to 128.8
hold bit 0 (``regport``)         515.5                30.8                 69.2
hold bit 1 (``throttle``)        389.7                51.0                 114.0
hold bit 2 (``g117``)            516.7                24.2                 61.5
hold bit 3 (``g127``)            512.9                40.2                 90.5
================================ ==================== ==================== ===================

``rp_rdata[3]`` loses the most, 74 ps, because its OAI21 stands in ``g117``, 12 um from the flop, and
its hold bit in ``g127``, 30 um away. Every touched path keeps positive slack in both modes, so the
stage has no repair step; ``scripts/check_touched.py`` fails the build on a negative or missing slack,
and is seen to fail on a crafted line in ``make eco2-cases``.

Sign-off
--------

``signoff/motala_iq_eco2.toml`` includes the locked limits, reads the patched sources
(``build/motala_iq_eco2/design.json``) and their synthesis as ``files.synth``, and holds base layers,
ports, pins, pin order, outline, placement and clock tree to release 2.0's routed DEF. Its goals are
0 cells added, removed, moved and resized, and at most 80 nets routed again: the plan's 73 and a margin
of 7, a tenth, for neighbours that the detailed router may move to clear a rule.

Run eco2-record is the whole sign-off of this configuration with ``--record`` on the working tree.
29 checks passed, among them the patched bench (15 of 15 items), coverage (100% of lines, 99.0% of
branches), mutants (30 of 30 and 20 of 20), gate simulation, equivalence and RTL, structure, frozen (7 of
7, 0 changes each), routing, DRC of the default draw, LVS, slack, electrical, clocks, power (114.3 mW),
IR (1.64% VDD, 2.31% VSS) and the faults (3 of 3). Setup is +57.4 ps at SS and hold +11.1 ps at FF,
against +57.6 ps and +11.1 ps in run release-2.0, since the block's worst paths are not touched.
``nets_rerouted`` reads 73. The verdict is SIGNOFF OPEN, with the goals open:

::

    OPEN  goals        6 of 8 items passed, 0 s
            fail cells_added: 3 (at most 0) [open: tool: ...]
            fail cells_removed: 3 (at most 0) [open: tool: ...]
    SIGNOFF OPEN motala_iq_eco2 (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, levels, record

The goals ``cells_added`` and ``cells_removed`` read 3 each, and stand in ``signoff/pending`` as a fault
of the command. The frozen check counts a cell with no connected pin as absent, so each revision bit
that moves from one tie cell of its pair to the other reads as one cell removed and one added. The
component lists of the two DEFs are equal, and the frozen items ``base_layers`` and ``placement`` pass.
The same script with the revision change left out, run on a scratch copy, gave 0 and 0.
``scripts/compare_cells.py``, in ``make eco2-checks``, compares every instance's cell, place and
orientation and reads 0 of each; it fails on a copy with one tie cell resized (``make eco2-cases``).

DRC windows
-----------

The 73 rerouted nets cross 26 windows of about 10 um, taken as the bounding boxes of their wires, which
holds more windows than the wires cross. As column and row from the south-west corner they are 8 6, 8 7, 9 6, 9 7,
10 6, 10 7, 11 6, 11 7, 12 5 to 12 8, 13 5 to 13 8, 14 4 to 14 8 and 15 4 to 15 8. On release 2.1's layout seeds 1, 3, 5, 10, 12 and 2003 draw all
26 between them, as they did on release 2.0's; the draws were read from the window clips of runs
stopped once the clips were written. ``make eco2-drc-windows``, inside ``make release``, runs those six
seeds to the end and passes only if every window of ``eco2.windows.txt`` was checked by a passing draw.
The other 150 windows were checked on release 2.0's layout only (*Release 2.0*, section "DRC"), and
ECO 2 changed no shape in them.

Run release-2.1
---------------

Run release-2.1 cloned commit ``9af9b94`` with an empty ``build/`` and ran ``make release``, in 62
minutes. ``make signoff`` built release 2.0 to GDS and ECO 2 on it. Both DEFs equal the working tree's
byte for byte (release 2.0's sha256 begins ``7d637b57``, release 2.1's ``4736427d``), so the figures of
run eco2-record stand for this run too.

::

    SIGNOFF PASS motala_iq_r2: 31 passed; not applicable: antenna, rebuilt, levels
    FAIL  goals        6 of 8 items passed, 0 s
            fail cells_added: 3 (at most 0) [open: tool: ...]
            fail cells_removed: 3 (at most 0) [open: tool: ...]
    PASS  faults       3 of 3 items passed, 82 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL motala_iq_eco2 (not signed off): 30 passed; failed: goals; not applicable: antenna, rebuilt, levels
    PASS backend-checks (105 s)
    PASS check-floorplan (1 s)
    PASS check-spares (2 s)
    PASS eco2-checks (227 s)

With ``--release`` an open item counts as a failure, so release 2.1 ends in SIGNOFF FAIL on the two goals
alone. ``make eco2-checks`` passed every part: the clock report (insertion 309.0 ps at SS, skew 43.6 ps
at SS and 27.3 ps at FF, each arrival within 0.3 ps of release 2.0's), hold cells 3.81%, SLVT 0.27%,
scan shift of 525 bits over the eight chains, the reset check on the patched RTL, its synthesis and the
ECO netlist, the patched bench from a random start, the floorplan and scan targets, the final timing
(+47.4 ps setup at SS, +11.3 ps hold at FF in the layout tool's timer), the touched paths, the cell
comparison and the spare check (worst flop 19.06 um from an unused spare of its type). The views of both
releases followed, release 2.1's LEF equal to release 2.0's byte for byte, both trial tops passed at SS
and FF on each release's models, and the trial top's abstract routed with no violation. The six DRC
seeds each passed, and with the run's own draw they checked all 26 windows of the change::

    distinct windows 133 of 176
    needed windows checked 26 of 26
    PASS drc windows

``make release`` exits 1 because ``make signoff`` does; every step after it ran and passed.

``make check-cases``, which ``make release`` does not run, caught every bad-input case on the working tree
at commit ``0a540d3``, release 1.1's and ECO 2's among them.

Not checked or left open
------------------------

- ``cells_added`` and ``cells_removed`` are open as a fault of the sign-off command, so release 2.1
  gives SIGNOFF FAIL with ``--release`` (run release-2.1) and SIGNOFF OPEN without it (run eco2-record).
- The patched bench has one hold run, which takes the place of the plain directed run because the
  sign-off command allows twelve runs. It infers from its own stimulus which banks hold ready uops,
  and a hold write in the last cycle before a reset comes only from the random resets. On release 2.0's
  RTL with the revision alone set to 0x04 it fails at the first read-back of 0x08
  (``make eco2-bench-case``).
- The DRC windows of the change are bounding boxes, and the rest of the die was checked on release
  2.0's layout, not on this one.
- The spare reach is measured between cell outlines. Between cell centres one flop
  (``u_dispatch.table_q[235]``) lies 20.22 um from its nearest OAI22 on both releases.
- Four inverters of release 2.0 are left driving nothing.

ECO 1 on release 1.0
====================

ECO 1 staggers the throttle windows of the four banks and sets the revision field of ``ID`` to 0x02
(*Motala-IQ specification*, section "ECO 1"). It was made on the routed database of release 1.0 by
``flow/eco1.tcl`` (``make eco1``), with no new synthesis or layout, and signed off with
``signoff/motala_iq_eco1.toml``. Release 1.1 is release 1.0 with ECO 1.

Gate-level plan
---------------

The patched RTL was synthesized and compared with the netlist of the release layout by the sign-off
command's equivalence check, on a copy of the ECO configuration that names the release layout
(``make eco1-plan``). The check fails, as it must, and names the registers whose next state
differs::

    FAIL  equiv        5 of 6 items passed, 48 s
            fail registers: 5 of 6447 registers' next states differ from the synthesised netlist:
            u_regs.allow_q[1], u_regs.allow_q[2], u_regs.allow_q[3], u_regs.rp_rdata[8], u_regs.rp_rdata[9]

Synthesis of the patched RTL restructures far more than these cones (40,301 cells against 40,259,
and other gate choices in the cones of 4,724 registers), so its gates are not copied. The change is made
in the five cones alone:

- ``allow_q[b]``, b = 1 to 3: the throttle decision compares the next phase with the next throttle
  value. Less ``4*b`` modulo 16 changes only phase bits 2 and 3, to ``bit2 ^ b0`` and
  ``bit3 ^ b1 ^ (b0 & !bit2)``. The bank's own comparator gates (those that reach no other register)
  are moved from the shared next-phase nets of bits 2 and 3 to new gates: an inverter of bit 2 for
  banks 1 and 3 (one gate serves both), an inverter of bit 3 for bank 2, and an XNOR2 (bank 1) or XOR2
  (bank 3) of bits 3 and 2.
- ``rp_rdata[8]`` and ``rp_rdata[9]``: where a request to address 0 is performed (a read, or a write,
  which returns the old value), bit 8 is cleared and bit 9 set at the flops' data inputs: a NAND2 of
  the performed request and the address-0 decode, an inverter, an AND2 into bit 8 and an OR2 into
  bit 9. Every other request and the hold of ``rp_rdata`` between requests are left as they are.

The script finds these nets by query. The next-phase nets are told apart by their truth tables over
the four phase flops, the address-0 decode by its table over the eight address flops and the
performed request by its table over ``req_q``, ``ack_q`` and ``ack_done_q``, each evaluated from the
cells' Liberty functions, so either polarity of a net serves. The plan is 8 new gates, 9 pins moved,
and 14 nets routed again (the 6 nets of the release whose pins change and the 8 new outputs).

The change
----------

``make eco1`` on the database of release 1.0 printed::

    bank 1: 35 gates in the decision, 9 its own, 3 pins moved
    bank 2: 35 gates in the decision, 9 its own, 1 pins moved
    bank 3: 35 gates in the decision, 9 its own, 3 pins moved
    address 0 decode u_regs._0690_, performed request u_regs._0217_
    cells added: 8
    pins moved: 9
    nets touched: 14
    release cells moved or removed: 0
    fillers taken out: 53, laid anew: 20
    route markers left: 0
    nets rerouted: 14
    drc windows of the change: 7 of 176
    wiring faults: 0

================== ====================== ================ ==========================================
Cell               Master                 Place (um)       Joins
================== ====================== ================ ==========================================
eco1_phase_0       XNOR2x1_ASAP7_75t_L    147.096, 40.500  bits 3 and 2 into bank 1's comparator
eco1_phase_1       INVx1_ASAP7_75t_R      147.042, 41.310  bit 2 into banks 1 and 3
eco1_phase_2       INVx1_ASAP7_75t_R      146.934, 40.500  bit 3 into bank 2
eco1_phase_3       XOR2x1_ASAP7_75t_L     147.204, 41.310  bits 3 and 2 into bank 3
eco1_id_read_n     NAND2x1_ASAP7_75t_R    134.892, 46.980  performed request to address 0, inverted
eco1_id_read       INVx1_ASAP7_75t_R      135.108, 46.710  performed request to address 0
eco1_rdata_8       AND2x2_ASAP7_75t_R     133.758, 48.870  ``rp_rdata[8]`` data input
eco1_rdata_9       OR2x2_ASAP7_75t_R      134.892, 48.060  ``rp_rdata[9]`` data input
================== ====================== ================ ==========================================

No cell was removed or resized. The pins moved are ``A`` of ``u_regs._4476_``, ``_4483_`` and
``_4490_`` (from bit 3, net ``u_regs._2260_``), ``B`` and ``B1`` of ``_4474_``, ``_4473_``, ``_4488_``
and ``_4487_`` (from bit 2, ``u_regs._2263_``), and the ``D`` pins of ``rp_rdata[8]`` and
``rp_rdata[9]``. The LVT XOR2 and XNOR2 were taken because the kit's FF library of the RVT ones drops
an arc when both corners are loaded in one session.

The fillers were taken out, every release cell was set fixed, and the legalizer moved each new cell
at most 0.4 um from the middle of the pins that it joins. The fillers were then laid again, and only
those in the 53 sites around the new cells differ. Incremental global routing and the detailed router
then routed the 14 touched nets, with no violation, and no other net's wire changed. Signal wire grew
from 539,271 to 539,288 um.

Touched paths
-------------

Slack at the changed register inputs, in ps, functional mode, from ``make eco1-timing`` (the
release's and the ECO's database each with its own extracted parasitics, one corner a session):

======================== ============= ============= ============= =============
Register input           SS setup      SS hold       FF setup      FF hold
======================== ============= ============= ============= =============
``allow_q[1]``           374.7 → 374.2 246.0 → 245.4 804.4 → 804.2 111.6 → 111.4
``allow_q[2]``           388.2 → 387.5 225.3 → 225.3 811.5 → 811.2 101.4 → 101.4
``allow_q[3]``           411.4 → 410.8 209.3 → 209.2 821.6 → 821.4 90.2 → 90.2
``rp_rdata[8]``          126.2 → 87.2  108.0 → 139.9 683.3 → 664.7 47.4 → 62.7
``rp_rdata[9]``          132.6 → 95.8  109.0 → 141.2 683.7 → 667.1 44.4 → 59.0
======================== ============= ============= ============= =============

The AND2 and OR2 at the read-data inputs cost 37 to 39 ps of setup at SS on the entry-state read, with
87 ps left. The throttle decisions lost under 1 ps and keep 374 ps of setup at SS and 90 ps of hold at
FF. Through the touched nets and the new gates the least slack is 87.2 ps of setup at SS, at
``rp_rdata[8]``, and 59.0 ps of hold at FF, at ``rp_rdata[9]``. No path needed repair, so none was
made.

Sign-off
--------

Run release-1.1 cloned commit ``b8d4309`` with an empty ``build/`` and ran ``make release`` at 8
cores: ``make signoff`` (release 1.0 and ECO 1 to GDS, ``signoff run --release`` on both
configurations, and the own checks on both layouts), then the views, the trial tops and the DRC draws
below. The ECO's DEF came out equal to the one this record was written from, byte for byte.

Release 1.0's configuration ended in::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS motala_iq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and ECO 1's in::

    PASS  equiv        6 of 6 items passed, 243 s
    PASS  coverage     3 of 3 items passed, 257 s
    PASS  mutants      2 of 2 items passed, 274 s
    PASS  rtl          6 of 6 items passed, 309 s
    PASS  slack        36 of 36 items passed, 319 s
    PASS  frozen       6 of 6 items passed, 325 s
    PASS  drc          3 of 3 items passed, 706 s
    PASS  ir           2 of 2 items passed, 900 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS motala_iq_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The frozen check found 0 changes in ports, pins, pin order, outline, clock tree and placement. Its
figures were 8 cells added (at most 10), 0 removed, 0 resized, 0 moved (at most 0) and 14 nets
rerouted (at most 18). ``make eco1-equivalence`` proved the routed netlist equal to the patched RTL
(the equivalence tool, ``Verdict: EQUIVALENT (exit 0)``), as the sign-off command's ``equiv`` and ``rtl`` checks
did.

================================== ================= =================
Figure                             release-1.0       release-1.1
================================== ================= =================
setup slack, func, SS              +39.7 ps          +39.8 ps
hold slack, func, SS               +30.0 ps          +30.0 ps
hold slack, func and shift, FF     +13.8 ps          +13.8 ps
setup slack, shift, SS             +5,290 ps         +5,290 ps
clock latency (mean), SS           269.8 ps          269.8 ps
clock skew                         44.1 ps           44.1 ps
power at TT, workload              113.9 mW          113.9 mW
IR drop, VDD and VSS               1.63%, 2.30%      1.63%, 2.30%
cells after synthesis              40,259            40,259 (patch 40,301)
placed cells                       52,800            52,808
standard-cell area                 7,267.8 um2       7,268.6 um2
signal wire length                 539,271 um        539,288 um
coverage, lines and branches       100%, 99.0%       100%, 99.0%
mutants, all and control           100%, 100%        100%, 100%
================================== ================= =================

The own checks passed on both layouts: clock report, hold share 4.25%, SLVT share 0.94%, scan shift
through the eight chains, the reset check on the patched RTL, its synthesis and the ECO's netlist, the
patched bench from a random start, and the floorplan and scan targets on the routed DEF. The final
timing of the ECO layout, one session a corner, read +37.2 ps of setup at SS and +14.2 ps of hold at
FF. ``make views`` built the views of both layouts. ECO 1's LEF abstract equals release 1.0's, and
the trial top on ECO 1's timing models passed at SS and FF.

The try before it, on commit ``2ae39f8`` (release-1.1 try), signed off release 1.0
with ``--release`` and then failed every check of the ECO configuration::

    ERROR crossings    0 of 1 items passed, 0 s
            error run: design: there is no file build/eco1/design.json

``make eco1`` built only the layout, and the working tree had the patched copy and its synthesis from
earlier steps. ``make eco1`` now depends on the patched synthesis, which brings the copy with it.

DRC over the change
-------------------

The deck checks 36 of the die's 176 windows a draw, and the whole run's own draw holds none of the
seven windows (columns 12 to 15 of rows 4 and 5) that hold the new cells and the rerouted wires
(``build/eco1/eco1.windows.txt``, written by the ECO script). A seed draws the same windows on
either layout, as the clips of seeds 2, 3 and 10 showed, and on the layout of release 1.0 those three
had drawn all seven. ``make eco1-drc-windows`` runs them on the ECO layout and counts the windows
with ``scripts/drc_windows.py --need``:

====== ======== ============================= ============================= ========
Seed   Verdict  Markers in stock-block rules  Same seed on release 1.0      Time
====== ======== ============================= ============================= ========
2      PASS     41,106                        41,105                        705 s
3      PASS     40,347                        40,347                        727 s
10     PASS     41,200                        41,199                        789 s
====== ======== ============================= ============================= ========

::

    distinct windows 83 of 176
    needed windows checked 7 of 7
    PASS drc windows

Seeds 2 and 10 each show one marker more than on release 1.0, both V5.M6.AUX.2 at y = 49.09 um on a
via of a rerouted net (x = 123.36 and 131.66 um). Stock blocks break that rule too, and the sign-off
command does not judge it. In run release-1.1 the draw of seed 10 first stopped when the disk filled
(``ERROR drc``, the deck ended without output in one window), and ``make eco1-drc-windows`` failed
on it. It was run again in the same checkout once space was freed, with the results above.

Left unchecked
--------------

- The DRC deck was run on the windows that hold the change and on the whole run's own 36 windows of
  the ECO layout, not on the whole die. The other windows are those of release 1.0, all of which but
  one window over a payload macro and a channel were checked on its layout (``runs/release_1_0.rst``).
- The bench's stagger run checks the windows at the issue ports, where a bank with no ready entry
  shows no grant, so its own window checks run only while every bank holds ready uops. The logic
  itself is proved equal to the patched RTL, as above.
- ECO 1 has no repair step. ``make eco1-timing`` fails the build if a touched path has negative
  slack at SS or FF in either mode; that check was seen to fail by hand on a copy of the slack table
  with one value made negative, and is not among ``make check-cases``.
- The sign-off command's mutant draw put no mutant on the lines that ECO 1 changed. Seven hand-made
  mutants of that logic, each run on a scratch copy, were all caught by the stagger run; they are
  not part of any make target.

Release 3.0
===========

Release 3.0 is the 900 MHz grade of release 2.1's function, laid out anew on release 1.0's die with
its pins and pin order. ECO 2 is folded into ``rtl/``, the bench is release 2.1's, and the clock is
1.111 ns in functional mode with the 800 MHz port budgets in picoseconds. The configuration is
``signoff/motala_iq_900.toml``.

Trial at 1.111 ns
-----------------

Run trial-900 synthesized the folded sources, unchanged, with the constraints at 1.111 ns and placed
them on release 1.0's floorplan. Synthesis gave 40,798 cells (7,094 um2) and took SLVT cells on its
own for the slow cones. With ideal clocks, scan flops, clock gates, OCV and uncertainty in, placement
read::

    wns max 0.0
    tns max 0.0
    u_entries.g_bank[2].g_row[0].ready0_q  ->  u_select2.grant_tag_q[4]     24.9 slack (MET)

No endpoint failed, so the classes below are the endpoints within 150 ps of failing, grouped by the
start and end register of each endpoint's worst path (``scripts/path_classes.tcl`` and
``scripts/path_classes.py`` on ``4_place.odb``). Depth counts the cells of that path and wire its
Manhattan length between pins. No path from ``scan_en`` is among them.

================================== ================================ ===== ======= ===== =======
Start                              End                              Ends  Worst   Depth Wire um
================================== ================================ ===== ======= ===== =======
``u_entries.ready0_q``             ``u_selectN.grant_tag_q``        8     +24.9   19    226
port ``dpN_valid``                 ``u_control.cr_count_q``         6     +35.7   17    69
``u_regs.addr_q``                  ``u_regs.parity_count_q``        16    +42.2   19    25
``u_control.load_tag``             ``u_entries.ready0_q``           73    +48.8   20    244
port ``mp_entry``                  ``u_control.mp_distance_q``      5     +52.4   12    127
``u_control.load_tag``             ``u_entries.ready1_q``           36    +67.1   21    197
port ``mp_entry``                  ``u_control.mispredict_after``   111   +71.7   9     186
``u_regs.entry_sel_q``             ``u_regs.rp_rdata``              12    +80.0   15    267
``u_selectN.start_mask_q``         ``u_selectN.start_mask_q``       4     +109.9  18    99
``u_selectN.start_mask_q``         ``u_control.occupancy_q``        1     +143.3  22    84
================================== ================================ ===== ======= ===== =======

Synthesis at 1.111 ns sized the select loop far better than release 2.0's layout at 1.25 ns, where
its data delay was about 1,100 ps. Its 110 ps with ideal clocks was taken as too little for a loop
that no skew can help, once the tree and the routed wire take their share, and it was restructured as
the plan asks. The select pick, the credit count, the error counters and the mispredict distance are
bound by logic depth rather than wire (19, 17, 19 and 12 cells over 25 to 226 um), and were
restructured too. The load tag's wakeup is bound by its fanout over the die and was left to placement.

RTL changes
-----------

Five changes were made inside the cycle, with the cycle behaviour at every port unchanged
(*Motala-IQ specification*, section "Release 3.0"):

1. the start mask and a one-hot head row of each bank step on that bank's ``head_free``, in place of
   a decode of the next head pointer;
2. the head advance is one-hot, and the next head, the mispredict distance, the occupancy and the
   credit return are each formed for every advance of 0 to 4 and picked by it;
3. the credits granted to arriving lanes form a thermometer, and the credit return is picked among
   nine sums;
4. the error counters take their clear after the saturating adder;
5. the granted entry's tag, broadcast and wrap bits are picked by a tree over the requests, beside the
   one-hot grant.

Run rtl-900-a had changes 1 and 2, with the credit return's candidates formed after the arriving
lanes. Placement read -58.7 ps (TNS -248.5) on the select pick and on ``dp3_valid`` to
``cr_count_q`` (-58.1 ps), because the candidates sat behind the port. Run rtl-900-b added changes 3
to 5. The locked bench passed 12 of 12 on the RTL of each run, and the equivalence check proved the
placed netlist of rtl-900-b equal to its RTL (that of rtl-900-a was not run). Its classes within
150 ps were:

================================== ================================ ===== ======= ===== =======
Start                              End                              Ends  Worst   Depth Wire um
================================== ================================ ===== ======= ===== =======
port ``mp_entry``                  ``u_control.mp_distance_q``      6     +6.9    15    58
``u_control.credits_q``            ``u_control.occupancy_q``        6     +35.0   23    141
``u_entries.valid_q``              ``u_selectN.grant_tag_q``        9     +39.2   20    211
port ``mp_entry``                  ``u_control.mispredict_after``   112   +48.4   9     209
``u_control.credits_q``            ``u_control.cr_count_q``         8     +59.7   23    105
``u_regs.allow_q``                 ``u_selectN.grant_tag_q``        8     +66.5   21    238
================================== ================================ ===== ======= ===== =======

=================================== ============ ============ =========================================
Path                                trial-900    rtl-900-b    Note
=================================== ============ ============ =========================================
select start mask loop              +109.9       over +150    change 1
start mask to occupancy             +143.3       over +150    change 1; occupancy now bound by credits
select pick to grant tag            +24.9        +39.2        change 5
arriving lanes to credit count      +35.7        over +150    change 3
register address to error counter   +42.2        over +150    change 4
load tag to ready bits              +48.8        over +150    no change, placement
mispredict port to distance         +52.4        +6.9         change 2, worse at the port
credits to occupancy                over +150    +35.0        change 2, worse
credits to credit count             over +150    +59.7        change 3, worse
=================================== ============ ============ =========================================

The loop is gone from the list. Three classes became slower: the port's mispredict distance now runs
through one of five subtractors and the pick, and the occupancy and credit return from
``lanes_written`` and ``lanes_credited`` through a sum and a pick. They are early in the cycle or at
the port and kept their slack through the tree and routing, so they were left as they are. The
occupancy path is bound by the dispatch register's credit check, not by the advance.

Cells
-----

LVT stays the default for flops and clock cells, and synthesis and repair take SLVT on slow cones.
Synthesis at 1.111 ns put 4,662 SLVT cells (9.4%) into the placed netlist of the trial. The routed
layout of run r3-layout-2 holds 1,722 SLVT cells of 55,573 (3.10%, ``make slvt-share``), against
584 (1.07%) in r3-layout-1 before the full adder was barred. No flop is SLVT, since timing closed
with LVT flops. No useful skew is taken, and the clock report lists no register more than 5% of the
period (55.6 ps) from the mean arrival.

First full pass
---------------

Run r3-layout-1 took rtl-900-b through the tree, routing and the ECO stage to GDS in 7 minutes at
8 threads, with the flow unchanged beyond the constraints. The flow's own timing:

============================ ============ ============ ============ ============
Stage                        Setup SS     Hold SS      Hold FF      Overflow
============================ ============ ============ ============ ============
placement, ideal clocks      +6.9         n/a          n/a          n/a
tree, before repair          -31.7        -53.0        n/a          n/a
tree, after repair           +11.9        +14.3        n/a          n/a
global route, after repair   +2.8         +15.0        n/a          0 at the end
ECO stage                    +16.8        +14.7        n/a          n/a
final, one corner a session  +14.5        +35.0        +14.7        n/a
============================ ============ ============ ============ ============

Placement came within the 56 ps gate with 6.9 ps to spare, and detailed routing ended with no
violation. The whole sign-off of that layout (run r3-signoff-1) passed 30 checks and failed only the
record, since ``runs/signoff.csv`` had no row for ``motala_iq_900`` yet::

    slack setup/func/SS pass 0.017654 ns (at least 0), mp_entry[0] to u_control.mp_distance_q[2]$_DFF_P_/D
    slack hold/func/SS pass 0.03462 ns (at least 0), u_select3.grant_tag_q[3]$_DFF_P_/QN to u_entries.g_bank[3].g_row[1].src1_q[0]$_DFF_P_/SI
    slack hold/func/FF pass 0.014167 ns (at least 0), u_bank3.g_group[1].stored[38]$_DFF_P_/QN to u_bank3.g_group[1].stored[35]$_DFF_P_/SI
    clocks port_skew/func/SS/clk pass 0.0086068 ns (at most 0.05555), u_dispatch.table_q[246]$_SDFF_PP1_/CLK at 0.2736, mean 0.265; 0 of 1920 port registers over
    ir drop/VDD pass 1.8457 % (at most 3), 12.9 mV at u_bank0.u_ram3.u_macro (37.6, 25.824)
    ir drop/VSS pass 2.6056 % (at most 3), 18.2 mV at u_bank0.u_ram0.u_macro (5.2, 25.056)
    power total pass 128.6 mW on the run test=workload, mode func, corner TT

VSS lies 0.39% under the 3% limit at the 1.69 mW macro load, outside the 0.2% band in which the grid
around the macro row was to be strengthened, so the grid is release 1.0's. The own checks passed on
that layout: clock report (insertion 302.5 ps at SS, skew 31.9 ps at SS and 21.1 ps at FF), hold
cells 4.03% of the cell area, SLVT 1.07%, scan shift through the eight chains, no unknown control
output after reset, the bench from a random start, floorplan and scan targets, and the spare check
(worst flop 18.79 um from an unused spare of a type).

Timing model and the full adder
-------------------------------

The views of run r3-layout-1 passed every check but one. At the trial top the slow model read the
dispatch interface 6.6 ps better than flat timing, against a tolerance of 5 ps::

    dispatch   setup      35.9      42.4    +6.6     0.0   844/844
    FAIL trial top SS: dispatch setup differs by +6.6 ps, of which 0.0 ps is the tree's credit beyond the trunk

Flat timing's worst path falls from ``dp3_valid`` through the popcount's full adder, entering at A,
rising at the carry output CON and falling at the sum SN (70.9 ps from A to SN), to
``u_control.cr_count_q[6]`` with +35.9 ps. From ``dp3_valid`` rising, flat timing read +42.0 ps and
the model +42.4 ps. The kit's ``FAx1`` has sum arcs from CON as well as from its inputs, and the
timing model leaves the arc from one output to another out, so a path through it reads optimistic.
Synthesis now bars ``FAx1``, of which r3-layout-1 held 389, and builds the adders from plain gates.
Run r3-layout-2 is
that netlist laid out: 41,819 cells after synthesis against 41,171, the flow's final setup at SS
+27.5 ps against +14.5 ps, hold +33.9 ps at SS and +14.0 ps at FF, and the dispatch setup of the
trial top within 0.5 ps of flat timing (``PASS trial top SS``, ``PASS trial top FF``).

Sign-off
--------

Run r3-record is ``make record`` on the layout of r3-layout-2, the whole sign-off with ``--record``,
which wrote the rows of ``motala_iq_900`` into ``runs/signoff.csv``::

    slack setup/func/SS 0.031779 ns (at least 0), mp_entry[1] to u_control.mp_distance_q[7]$_DFF_P_/D
    slack hold/func/SS 0.034012 ns (at least 0), u_entries.g_bank[0].g_row[28].dest_q[5]$_DFF_P_/QN to u_entries.g_bank[3].g_row[30].dest_q[5]$_DFF_P_/SI
    slack hold/func/FF 0.01369 ns (at least 0), u_bank3.g_group[5].stored[132]$_DFF_P_/QN to u_bank3.g_group[5].stored[136]$_DFF_P_/SI
    clocks port_skew/func/SS/clk pass 0.017525 ns (at most 0.05555), u_bank2.g_group[7].stored[205]$_DFF_P_/CLK at 0.2542, mean 0.2717; 0 of 1917 port registers over
    ir drop/VDD pass 1.847 % (at most 3), 12.9 mV at u_bank0.u_ram3.u_macro (37.6, 25.824)
    ir drop/VSS pass 2.5967 % (at most 3), 18.2 mV at u_bank0.u_ram0.u_macro (5.2, 25.056)
    power total pass 128.7 mW on the run test=workload, mode func, corner TT
    SIGNOFF PASS motala_iq_900: 30 passed; not applicable: antenna, rebuilt, levels, record

The worst setup path is still the mispredict distance from the port. VSS lies 0.40% under the 3%
limit, so the grid stays release 1.0's. The own checks on that layout read an insertion of
310.9 ps at SS, skew of 34.5 ps at SS and 22.3 ps at FF, hold cells at 4.02% of the cell area, SLVT
at 3.10%, and the worst flop 18.85 um from an unused spare of a type.

Run release-3.0
---------------

Run release-3.0 cloned commit ``ad8d61a`` with an empty ``build/`` and ran ``make release`` in 53
minutes, beside the DRC draws below. Its DEF equals the working tree's byte for byte (sha256 begins
``d93717f6``)::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS motala_iq_900: 31 passed; not applicable: antenna, rebuilt, levels
    PASS backend-checks (290 s)
    PASS check-floorplan (1 s)
    PASS check-spares (4 s)
    PASS abstract: size and pins equal
    PASS trial top SS
    PASS trial top FF
    PASS trial top abstract

The figures are those of r3-record. At the trial top every interface came within 0.6 ps of flat
timing at SS, but for the register port's setup, which reads 8.2 ps worse in the model, of which
7.6 ps is the tree's common path beyond the trunk that the model cannot carry.

DRC over the die
----------------

The sign-off deck checks 36 windows of about 10 um in a draw, and the draw follows the layout. On
this layout the 24 seeds that covered release 2.0's die reached 171 of the 176 windows. Sixty seeds
were drawn up to their window clips and stopped before the deck ran, and together they reached all
176. Twenty of them, picked to cover every window, are the seeds of ``make drc-windows``, and run
r3-drc-draws ran each whole on the working tree's layout. Its DEF equals that of run release-3.0,
and its GDS differs only in the time stamps of the library and cell records. The draws started under
``make drc-windows`` three at a time, and the seeds not yet started were moved to a second runner of
the same command, up to seven at a time, once run release-3.0 had finished. The count is the rule's
own command over the 20 folders::

    build/signoff/drc_60: 36 windows
    distinct windows 176 of 176

Every draw passed its drc check (``gds/wires``, ``gds/cells`` and ``deck``). Each took 12 to 25
minutes beside other runs, about two hours in all.

Not done
--------

``make check-cases`` was not run for release 3.0, since its case of release 1.1 needs ``make
release1x`` first. ``make spares-cases`` was run on release 3.0's layout and caught 10 of 10 cases.
No burn-down by class was needed after routing, since no class failed, and no target needed a
second attempt. Each RTL change was judged at placement together with the others of its run, not one
at a time.

Flow timing against sign-off, and the ECO stage
===============================================

In release-1 the flow's final report read hold +12.9 ps in functional mode, worst of SS and FF, where
sign-off read +4.9 ps at FF (``dp1_dest_tag[5]`` to the lane 1 dispatch register). The flow's 15 ps
and 10 ps hold margins therefore did not reach sign-off. The runs below find the cause, move the last
repair into an ECO stage on the routed database, and compare the flow's final report with
``signoff run --only slack`` on the same layout. All are on the 158.4 x 105.6 um die, at 8 threads.

Cause
-----

The constraints count the port budgets from the register whose clock arrives at the mean
(``at_mean_arrival``), and they choose that register when they are read. The flow's final stage read
them before any parasitics were loaded, so the register chosen on bare wires lay 7 ps early once the
routed wires were known, and every port path read that much better. The shift-mode report of the same
session, read after the SPEF, gave +6.2 ps on the same path, against +13.5 ps in functional mode. The
detailed-route stage, whose repair aimed at 10 ps of hold, had the same fault.

Four sessions on the layout of an earlier sign-off run (whose FF hold was +7.5 ps at
``u_control.load_tag[9]``) separate the smaller effects. With the constraints read after the
parasitics in each:

=================================================== =====================
Session                                             hold at FF, ps
=================================================== =====================
sign-off's timer, FF alone, sign-off's SPEF         +7.53
layout tool, FF alone, sign-off's SPEF              +7.09
layout tool, SS and FF, sign-off's SPEF             +8.63
layout tool, SS and FF, its own extraction          +8.75
=================================================== =====================

Two corners in one session add 1.5 ps, since the kit's FF library of the RVT XOR2 and XNOR2 cells
comes from another release, and with the SS library loaded their arcs from ``A`` are passed by
(``STA-1122``). The extraction and the timers differ by under 0.5 ps on this path. In the layout tool
``extract_parasitics`` reaches the timer only through ``write_spef`` and ``read_spef``, and the first
ECO run timed its starting point without wires (setup +118.4 ps, hold -25.4 ps), which the repair
itself did not use.

Fix
---

- Global route, the ECO stage and the final timing read the constraints after the parasitics.
- A stage after detailed routing (``flow/eco.tcl``, ``make eco``, inside ``make final``) reads the
  routed database, extracts every net exactly with the platform's via resistances, reads the SPEF at
  SS and FF, and repairs setup (5 ps margin), hold (10 ps margin), slew and capacitance with legal
  placement and ECO routing, extracting again each round. The detailed-route stage no longer repairs.
- The final timing runs one session a corner, in both modes, as sign-off does
  (``flow/final_timing.tcl``, ``build/motala_iq/8_final.timing_SS.txt`` and ``_FF.txt``).

Results
-------

Run eco1 had the constraints read after the parasitics in the ECO stage and the final timing, with
the extraction pricing only the nets that decide timing exactly. Run eco2 added exact extraction and
the new reading at global route. Each is compared with ``signoff run --only slack`` on the same
layout (slack1 and slack2). Slacks in ps, flow against sign-off:

================= ======================== ======================== ========================
Check             release-1                eco1                     eco2
================= ======================== ======================== ========================
func setup SS     +60.3 / +75.6            +37.6 / +42.0            +47.8 / +60.1
func hold SS      n/a / +23.6              +35.6 / +36.0            +36.6 / +36.3
func setup FF     n/a                      +302.7 / +303.7          +298.2 / +300.0
func hold FF      +12.9 / +4.9             +14.4 / +12.9            +14.6 / +14.3
shift setup SS    +5,324.0 / n/a           +5,287.6 / +5,292.0      +5,343.8 / +5,346.6
shift setup FF    n/a                      +5,590.7 / +5,591.1      +5,602.5 / +5,604.0
shift hold FF     +6.2 / +4.9              +14.4 / +12.9            +14.6 / +14.3
================= ======================== ======================== ========================

Release-1's flow report gave setup at SS and hold as the worst of SS and FF only. In eco2 hold agrees
within 0.3 ps at both corners and in both modes, and the 10 ps hold margin of the ECO stage reaches
sign-off as +14.3 ps at FF. Setup at FF and in shift mode agrees within 2.8 ps.

Setup at SS stays 12.3 ps apart in eco2, on the same path in both (``mp_entry[4]`` to
``u_control.mispredict_after[32]``). The stages agree to 1 ps per cell until the last gate,
``u_control._0734_`` (``AO32x1_ASAP7_75t_R``), whose rising arc from ``A2`` the layout tool reads as
53.9 ps and OpenSTA as 47.1 ps, with the same SPEF, input slew (55 ps) and load (0.77 fF). The other
5.4 ps come from the extraction, which gives the path's nets about 2% more capacitance than sign-off's
does. The difference is pessimistic in the flow, so the flow's setup repair does somewhat more than
sign-off needs, and it is left as it is.

In eco2 the ECO stage started from setup +47.0 ps and hold +11.8 ps, and ended at +47.0 ps and +14.6 ps.
It added 706 cells, 704 of them hold buffers, because the repair pads endpoints whose hold it finds
too narrow for coupling and variation (814 endpoints, ``RSZ-9495``), within 0.6% of the area.

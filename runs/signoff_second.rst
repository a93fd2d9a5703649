Second whole sign-off run
=========================

The layout was rebuilt with ``make final`` after the power grid of run pdn_ir, from the same synthesized netlist, and given the whole ``signoff run signoff/motala_iq.toml --record`` at 8 cores. It took 14.5 minutes and ended in SIGNOFF PASS: 28 checks passed, and frozen, antenna, rebuilt, levels, faults and record had nothing to judge (record wrote ``runs/signoff.csv`` for the first time). The run is signoff-2::

    PASS  slack        36 of 36 items passed, 225 s
    PASS  gatesim      20 of 20 items passed, 579 s
    PASS  drc          3 of 3 items passed, 591 s
            note: the deck ran on 36 of the die's 176 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 604 s
    PASS  ir           2 of 2 items passed, 756 s
            note: static, with ideal supplies: VDD at the 122 points of power.sources; VSS at the 141 points of power.sources
    SIGNOFF PASS motala_iq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

================================== ============== ==============
Figure                             signoff-1      signoff-2
================================== ============== ==============
setup slack, func, SS              +73.5 ps       +62.9 ps
hold slack, func, SS               +27.0 ps       +26.9 ps
hold slack, func, FF               +11.3 ps       +7.5 ps
setup slack, shift, SS             +5,339 ps      +5,313 ps
clock latency (mean), SS           255.7 ps       268.5 ps
clock skew                         39.3 ps        40.8 ps
power at TT, workload              114.0 mW       114.1 mW
IR drop, worst rail                35.0%          2.24% (VSS)
placed cells                       50,606         51,140
standard-cell area                 7,037 um2      7,080 um2
utilization                        55.8%          56.1%
router violations                  0              0
coverage, lines and branches       100%, 98.9%    100%, 98.9%
mutants caught, all and control    90%, 100%      100%, 100%
================================== ============== ==============

The project's own checks on the same database (``make backend-checks``) passed: routed insertion 309 ps and skew 46 ps at SS (flops and macros together, macros 279 to 302 ps), 186 ps and 29 ps at FF, hold cells 3.26% of the standard-cell area, SLVT 1.31% of the cells, scan shift through all eight chains with no error, and no unknown control output after reset on the RTL and the synthesized netlist.

What was not met or not checked
-------------------------------

Global route of this layout ended with 8 gcell edges one track over capacity, in one spot near x = 75 um, y = 60 to 92 um, against the flow's rule of none. Detailed routing finished with no violation and the sign-off routing check passed. The DRC deck of the sign-off command ran on 36 of the 176 windows of the die, as it does by default. Power counts 6 mW for each macro, the 4.45 mW of the kit's placeholder view plus the specification's 1.5 mW, so the IR figure rests on four times the macro power that the specification plans, and on the typical view alone.

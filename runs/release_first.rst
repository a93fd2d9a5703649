Sign-off from a clean checkout
==============================

Commit ``6c2e828`` was cloned afresh with an empty ``build/``, built with ``make final`` and given the whole ``signoff run signoff/motala_iq.toml --record`` at 8 cores, the same run as ``make signoff`` with the record written. Build and sign-off took 17 minutes together. The run is release-1, and it ended in SIGNOFF PASS::

    PASS  slack        36 of 36 items passed, 265 s
            note: paths that touch fakeregfile_32x46 are estimates: the timing views are typical only
    PASS  gatesim      20 of 20 items passed, 695 s
    PASS  drc          3 of 3 items passed, 722 s
    PASS  mutants      2 of 2 items passed, 732 s
    PASS  ir           2 of 2 items passed, 882 s
            note: static, with ideal supplies: VDD at the 122 points of power.sources; VSS at the 141 points of power.sources
    SIGNOFF PASS motala_iq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its global route ended with no edge over capacity, and the flow's own final report read setup +60.3 ps and hold +12.9 ps in functional mode, the same as run gr_fix. ``make backend-checks`` and ``make views`` passed on the same build::

    corner group    sinks   first ps    last ps  skew ps
    SS     trunk        1      131.3      131.3        -
    SS     free      1447      268.5      298.8     30.3
    SS     gated     5000      257.1      307.2     50.1
    SS     macro       32      281.1      288.8      7.7
    SS     all       6479      257.1      307.2     50.1
    FF     all       6479      156.4      185.2     28.8
    PASS clock report
    hold cells 3464, 240.5 um2, 3.41 % of the standard-cell area (limit 10 %)
    SLVT 1.36 % of the cells (limit 32 %)
    scan shift: 521 bits checked over 8 chains, 0 errors

================================== ============== ==============
Figure                             signoff-2      release-1
================================== ============== ==============
setup slack, func, SS              +62.9 ps       +75.6 ps
hold slack, func, SS               +26.9 ps       +23.6 ps
hold slack, func and shift, FF     +7.5 ps        +4.9 ps
setup slack, shift, SS             +5,313 ps      +5,328 ps
clock latency (mean), SS           268.5 ps       261.9 ps
clock skew                         40.8 ps        47.0 ps
power at TT, workload              114.1 mW       113.9 mW
IR drop, VDD and VSS               1.63%, 2.24%   1.63%, 2.24%
placed cells                       51,140         51,110
standard-cell area                 7,080 um2      7,059 um2
global-route overflow              8 edges        0
================================== ============== ==============

Hold at FF is the thinnest margin, 4.9 ps in both modes. ``runs/signoff.csv`` now holds the figures of this run.

The same build was then given ``signoff run signoff/motala_iq.toml --release``, which applies the release bars and allows nothing open. It ended in SIGNOFF PASS with 29 checks passed, the record check among them (17 of 17 figures within 2% of ``runs/signoff.csv``)::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS motala_iq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Releases 1.0 and 1.1 rebuilt from the kept commit
==================================================

Releases 1.0 and 1.1 are built from their own inputs, which are kept unchanged at commit
``e201df49e55a4f7ce110cfd697d0376b65b80bd0`` (release 1.1 as it landed). ``make release1x-floorplan``
extracts that commit with ``git archive`` into ``build/release1x/tree`` and runs the tree's own make up
to release 1.0's floorplan, whose DEF is the start of release 2.0's frozen check. ``make release1x``
runs the tree's ``make signoff`` there and compares both final DEFs with the hashes of run
release-1.1 in ``runs/release_1_1.sha256``.

Run release-1x-rebuild ran ``make release1x-floorplan`` and then ``make release1x`` on that commit, at
8 cores. The floorplan step took 11 s with the extraction, and its DEF was equal to the floorplan DEF of the
release-1.0 build then in main's build folder. The whole rebuild took 2,898 s (48 minutes). Synthesis and floorplan were not run
again in it, because the tree's stamps held them from the floorplan step. Both layouts reached GDS in
under 4 minutes, release 1.0's sign-off took 1,188 s and ECO 1's 1,279 s, and the own checks 193 s.
Other jobs shared the machine, so the times are rough.

Both DEFs are equal to those of run release-1.1, byte for byte::

    build/motala_iq/final.def: OK
    build/eco1/final.def: OK

and both configurations signed off with ``--release``::

    SIGNOFF PASS motala_iq: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS motala_iq_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Run release-1.1 counted one check more on each, the lock check. The extracted tree has no locked
files beside it, so that check compares nothing and is not applicable, and a release run accepts
that. The limits that both configurations include are the committed copies at the kept commit, and
they are not compared with the locked ones here.

================================== ================= ====================
Figure                             release-1.1       release-1x-rebuild
================================== ================= ====================
release 1.0 verdict                PASS, 29 passed   PASS, 28 passed
ECO 1 verdict                      PASS, 30 passed   PASS, 29 passed
final DEFs against recorded hashes recorded          both equal
setup slack, func, SS (1.0 / 1.1)  +39.7 / +39.8 ps  +39.7 / +39.8 ps
hold slack, FF                     +13.8 ps          +13.8 ps
clock skew                         44.1 ps           44.1 ps
IR drop, VSS                       2.30%             2.30%
placed cells (1.0 / 1.1)           52,800 / 52,808   52,800 / 52,808
touched paths, least setup at SS   +87.2 ps          +87.2 ps
================================== ================= ====================

The touched-path check of ECO 1 (``make eco1-timing`` in the tree) stops release 1.1's build on a
negative slack. ``make eco1-timing-case`` runs it on a copy of the tree's ECO layout with the
functional period cut from 1,250 to 1,100 ps, and the case passes only when the check fails by its
own line. The tree's make is given ``-o`` on the copied DEF, and a dry run showed that only the four
timing sessions then run, while without it the release's synthesis would be redone with the cut
constraints. The case took 18 s and was caught::

    caught: FAIL touched paths: SS/func/u_regs.rp_rdata[8]$_DFFE_PP_/D SS/func/u_regs.rp_rdata[9]$_DFFE_PP_/D SS/func/u_regs._0761_ SS/func/u_regs._0822_ SS/func/eco1_rdata_8_out SS/func/eco1_rdata_9_out

The entry-state read went from +87.2 to -62.8 ps at ``rp_rdata[8]``, while the throttle decisions kept
224 ps. With the period left at 1,250 ps the same case reported ``not caught (exit 0)``.

Only ``make signoff`` of the kept commit was run. The rest of its ``make release`` (views, trial tops
and the DRC draws over ECO 1's windows) was not run, no figure was recorded, and the DRC check saw
its own draw of 36 of the die's 176 windows. The rebuild needs the full history of the repository,
and it fails with a message in a clone that lacks the kept commit.

Releases 2.0 and 2.1 rebuilt from the kept commit
==================================================

Releases 2.0 and 2.1, the 800 MHz grade, are built from their own inputs, which are kept unchanged at
commit ``1da4940613c47ab48576311651f50198df493038``. Its build inputs are those of commit ``9af9b94``,
where release 2.1 landed. ``make release2x`` extracts that commit with ``git archive`` into
``build/release2x/tree``, again only when the tree is missing or its stamp names another commit, and
runs the tree's own make there: ``make final eco2 release1x-floorplan``, the sign-off of release 2.0 with
``--release``, the sign-off of release 2.1 without it, and the tree's own checks (``backend-checks``,
``check-floorplan``, ``check-spares`` and ``eco2-checks``). It then compares both final DEFs with the
hashes of run release-2.1 in ``runs/release_2_1.sha256``. The logs stay in ``build/release2x``.

The target passes when both DEFs are equal to the recorded ones, release 2.0 gives SIGNOFF PASS,
release 2.1 gives SIGNOFF OPEN with ``goals:cells_added`` and ``goals:cells_removed`` as the only failed
items of its ``report.json``, each on its pending row, and ``scripts/compare_cells.py`` reads 0 cells
added, removed, moved and resized. A missing verdict, report or comparison fails it. Release 2.1 cannot
take the release bars, because the sign-off command counts its three moved revision ties as three cells
added and three removed (a fault of the command, listed in the tree's ``signoff/pending``), and with
``--release`` an open item counts as a failure. Sign-off 1.6d still counts them.

The rebuild needs the full history of the repository. The target checks commit ``1da4940`` with
``git cat-file`` and fails with a message in a clone that lacks it. The extracted tree is no clone, so
its own ``release1x-floorplan`` reaches commit ``e201df4`` of release 1.1 through this repository's
``GIT_DIR``, and that commit must be present too.

Run release-2x-rebuild
----------------------

Run release-2x-rebuild ran ``make release2x`` in the working tree, with sign-off at 8 cores and the
layout sessions at 8 threads at most. The tree had been extracted into an empty folder and built
from synthesis to GDS by its own ``make final eco2`` beforehand (17 minutes), and that build gave the
full sums of ``runs/release_2_1.sha256``, whose first eight digits are those that run release-2.1
recorded. No stage of releases 2.0 and 2.1 therefore ran again in this run. The run extracted
``e201df4`` inside the tree and built release 1.0's synthesis and floorplan in 14 s, the start of release
2.0's frozen check. The whole run took 3,822 s (64 minutes): release 2.0's sign-off 1,431 s, release 2.1's
1,796 s and the own checks 579 s. Another whole sign-off shared the machine for part of the run, so the
times are rough.

Both DEFs are equal to those of run release-2.1, byte for byte::

    build/motala_iq_r2/final.def: OK
    build/motala_iq_eco2/final.def: OK

Release 2.0 signed off with the release bars, and release 2.1 ended open on the two goals alone::

    SIGNOFF PASS motala_iq_r2: 30 passed; not applicable: lock, antenna, rebuilt, levels
    OPEN  goals        6 of 8 items passed, 0 s
            fail cells_added: 3 (at most 0) [open: tool: ...]
            fail cells_removed: 3 (at most 0) [open: tool: ...]
    SIGNOFF OPEN motala_iq_eco2 (not signed off): 29 passed; open: goals; not applicable: lock, antenna, rebuilt, levels
    PASS release 2.1 report: verdict OPEN, open on goals:cells_added, goals:cells_removed alone

The own checks passed, and the cell comparison in ``eco2-checks`` read 0::

    PASS backend-checks (182 s)
    PASS check-floorplan (2 s)
    PASS check-spares (4 s)
    PASS eco2-checks (380 s)
    cells added: 0
    cells removed: 0
    cells moved: 0
    cells resized: 0
    PASS cells: the 242628 cells of build/motala_iq_eco2/final.def are those of build/motala_iq_r2/final.def, in the same places
    PASS release2x: release 2.0 signed off with the release bars, release 2.1 open on its two tie-cell goals alone, cells compared 0, DEFs equal to run release-2.1's

Run release-2.1 counted the lock check as well. The extracted tree has no locked files beside it, so
that check compares nothing and is not applicable. The limits that both configurations include are
the committed copies at the kept commit, and they are not compared with the locked ones here. Every
path in both configurations is relative to the tree. The report of release 2.1 lists the tree's
``build/motala_iq_r2/final.def`` (sha256 beginning ``7d637b57``) as its frozen start, and that of
release 2.0 lists the tree's ``build/release1x/floorplan/1_floorplan.def``.

The column of run release-2.1 holds the figures recorded in ``runs/signoff.csv`` and the run records
of releases 2.0 and 2.1, which that run matched.

=================================== ======================== ========================
Figure                              release-2.1              release-2x-rebuild
=================================== ======================== ========================
release 2.0 verdict                 PASS, 31 passed          PASS, 30 passed
release 2.1 verdict                 FAIL with ``--release``  OPEN without it
release 2.1 failed items            the two goals            the two goals
final DEFs against recorded hashes  recorded                 both equal
setup WNS, func, SS (2.0 / 2.1)     +57.6 / +57.4 ps         +57.6 / +57.4 ps
hold WNS, FF (2.0 / 2.1)            +11.1 / +11.1 ps         +11.1 / +11.1 ps
hold WNS, SS                        +28.2 ps                 +28.2 ps
clock skew, routed, SS (2.0 / 2.1)  43 / 43.6 ps             43.3 / 43.6 ps
IR drop, VDD / VSS                  1.64 / 2.31%             1.64 / 2.31%
cells added and removed (goals)     3 and 3                  3 and 3
compare_cells.py, each count        0                        0
own checks                          4 of 4                   4 of 4
=================================== ======================== ========================

The check of release 2.1's report was seen to fail on four bad inputs: the report of a run of frozen
and goals alone (verdict FAIL, three goals in error, other checks not run), copies of an open report
with one pending row removed and with a check crashed, and a missing file.

Only the sign-off part of the kept commit's ``make release`` was run. Its views, trial tops and the DRC
draws over ECO 2's 26 windows were not run, and no figure of them was recorded. The DRC check of each
sign-off saw its own draw of 36 of the die's 176 windows. ``make check-cases`` was not run. The
synthesis and layout of releases 2.0 and 2.1 were not timed in this run, because they had been built
in the tree before it.

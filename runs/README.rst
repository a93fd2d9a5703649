Runs
====

Each row is one run of the flow or of the sign-off command on the full design at 128 entries. Slacks are at SS in functional mode unless marked, in ps. Hold is the worst of SS and FF. Overflow counts gcell edges over capacity after global route. Area is the standard-cell area in um2. A record under ``runs/`` gives the paths, causes and fixes of each run that decided something.

=================== ============================== ============ ====== ======= ========== ======= ======== ====================
Run                 Stage reached                  WNS          TNS    Hold    Overflow   DRC     Area     Record
=================== ============================== ============ ====== ======= ========== ======= ======== ====================
place-1             detailed placement, ideal clk  +41.9        0      +4.7    n/a        n/a     5,699    ``place_first.rst``
backend-1           routed, own reports            +56.7        0      +14.8   1          0       8,765 m  ``backend_first.rst``
signoff-1           whole sign-off                 +73.5        0      +11.3   0          117,797 7,037    ``signoff_first.rst``
pdn_ir              power and IR on a new grid     +52.5        0      +13.4   8          0       n/a      ``pdn_ir.rst``
signoff-2           whole sign-off, SIGNOFF PASS   +62.9        0      +7.5    8          0       7,080    ``signoff_second.rst``
gr_fix              routed, own reports            +60.3        0      +12.9   0          0       8,738 m  ``route_overflow.rst``
release-1           clean checkout, SIGNOFF PASS   +75.6        0      +4.9    0          0       7,059    ``release_first.rst``
eco1                ECO stage, sign-off slack      +42.0        0      +12.9   1          0       n/a      ``eco_timing.rst``
eco2                ECO stage, sign-off slack      +60.1        0      +14.3   1          0       n/a      ``eco_timing.rst``
bank_place          global route, 3 to 5 seeds     +8.8 to +53  0      +15.0   0 to 9     n/a     n/a      ``bank_placement.rst``
release-1.0 try     clean checkout, FAIL           n/a          n/a    n/a     0          0       n/a      ``release_1_0.rst``
release-1.0         clean checkout, SIGNOFF PASS   +39.7        0      +13.8   0          0       7,268    ``release_1_0.rst``
drc-draws           DRC seeds on release 1.0       n/a          n/a    n/a     n/a        0       n/a      ``release_1_0.rst``
eco1-record         ECO 1, whole sign-off, PASS    +39.8        0      +13.8   n/a        0       7,269    ``eco1.rst``
release-1.1 try     clean checkout, FAIL           +39.7        0      +13.8   0          0       7,268    ``eco1.rst``
release-1.1         clean checkout, SIGNOFF PASS   +39.8        0      +13.8   0          0       7,269    ``eco1.rst``
r2-layout-1         release 2.0, whole sign-off    +45.7        0      +14.4   1          0       7,409    ``release_2_0.rst``
r2-record           release 2.0, SIGNOFF PASS      +57.6        0      +11.1   0          0       7,376    ``release_2_0.rst``
release-2.0         clean checkout, SIGNOFF PASS   +57.6        0      +11.1   0          0       7,376    ``release_2_0.rst``
release-1x-rebuild  kept commit, both SIGNOFF PASS +39.7/+39.8  0      +13.8   0          0       7,268    ``release_1x_rebuild.rst``
r2-drc-draws        DRC seeds on release 2.0       n/a          n/a    n/a     n/a        0       n/a      ``release_2_0.rst``
eco2-record         release 2.1, SIGNOFF OPEN      +57.4        0      +11.1   n/a        0       7,376    ``eco2.rst``
release-2.1         clean checkout, 2.1 FAIL       +57.4        0      +11.1   n/a        0       7,376    ``eco2.rst``
release-2x-rebuild  kept commit, 2.0 PASS 2.1 OPEN +57.6/+57.4  0      +11.1   0          0       7,376    ``release_2x_rebuild.rst``
trial-900           placement at 1.111 ns, ideal   +24.9        0      n/a     n/a        n/a     7,094    ``release_3_0.rst``
rtl-900-a           placement, RTL changes 1 and 2 -58.7        -248.5 n/a     n/a        n/a     n/a      ``release_3_0.rst``
rtl-900-b           placement, RTL changes 1 to 5  +6.9         0      n/a     n/a        n/a     7,185    ``release_3_0.rst``
r3-layout-1         routed, own reports            +14.5        0      +14.7   0          0       n/a      ``release_3_0.rst``
r3-signoff-1        whole sign-off, record missing +17.7        0      +14.2   0          0       7,539    ``release_3_0.rst``
r3-layout-2         routed, full adder barred      +27.5        0      +14.0   0          0       n/a      ``release_3_0.rst``
r3-record           whole sign-off, SIGNOFF PASS   +31.8        0      +13.7   0          0       7,650    ``release_3_0.rst``
release-3.0         clean checkout, SIGNOFF PASS   +31.8        0      +13.7   0          0       7,650    ``release_3_0.rst``
r4-trial-1          global route, first floorplan  +38.1        0      +4.0    2, 1 end   n/a     5,912    ``release_4_0.rst``
r4-gr-region        global route, row reserve 0    n/a          n/a    n/a     1,175      n/a     n/a      ``release_4_0.rst``
r4-layout-1         routed, own reports            +30.0        0      +12.9   1          0       n/a      ``release_4_0.rst``
r4-signoff-1        whole sign-off, record missing +38.0        0      +11.7   1          0       7,638    ``release_4_0.rst``
r4-trial-2          global route, multicycle of 8  +132.3       0      +4.0    0          n/a     5,912    ``release_4_0.rst``
r4-layout-2         routed, own reports            +40.1        0      +14.5   0          0       n/a      ``release_4_0.rst``
r4-record           whole sign-off, SIGNOFF PASS   +47.2        0      +14.3   0          0       7,567    ``release_4_0.rst``
release30-rebuild   kept commit, SIGNOFF PASS      +31.8        0      +13.7   0          0       7,650    ``release_4_0.rst``
release-4.0 try     clean checkout, faults unrun   +47.2        0      +14.3   0          0       7,567    ``release_4_0.rst``
release30-clean     clean checkout, SIGNOFF PASS   +31.8        0      +13.7   0          0       7,650    ``release_4_0.rst``
release-4.0         clean checkout, SIGNOFF PASS   +47.2        0      +14.3   0          0       7,567    ``release_4_0.rst``
r4-drc-draws        DRC seeds on release 4.0       n/a          n/a    n/a     n/a        0       n/a      ``release_4_0.rst``
release2x-retry     kept commit, 2.0 PASS 2.1 OPEN +57.6/+57.4  0      +11.1   0          0       7,376    ``release_4_0.rst``
r3-drc-draws        DRC seeds on release 3.0       n/a          n/a    n/a     n/a        0       n/a      ``release_3_0.rst``
r4-fix-layout-1     routed, own reports            +39.4        0      +13.8   n/a        0       n/a      ``release_4_0_relaid.rst``
r4-fix-record       whole sign-off, spares failed  +45.4        0      +13.7   n/a        0       7,584    ``release_4_0_relaid.rst``
r4-fix-layout-2     routed, spares held firm       +35.2        0      +13.3   0          0       n/a      ``release_4_0_relaid.rst``
r4-fix-record-2     whole sign-off, SIGNOFF PASS   +40.3        0      +13.1   0          0       7,564    ``release_4_0_relaid.rst``
release-4.0-fix     clean checkout, SIGNOFF PASS   +40.3        0      +13.1   0          0       7,564    ``release_4_0_relaid.rst``
r4-fix-drc-draws    DRC seeds on release 4.0       n/a          n/a    n/a     n/a        0       n/a      ``release_4_0_relaid.rst``
release2x-retry-2   kept commit, 2.0 PASS 2.1 OPEN +57.6/+57.4  0      +11.1   0          0       7,376    ``release_4_0_relaid.rst``
release-4.0-final   clean checkout, SIGNOFF PASS   +40.3        0      +13.1   0          0       7,564    ``release_4_0_relaid.rst``
release2x-retry-3   kept commit, 2.0 PASS 2.1 OPEN +57.6/+57.4  0      +11.1   0          0       7,376    ``release_4_0_relaid.rst``
=================== ============================== ============ ====== ======= ========== ======= ======== ====================

The area of place-1 is that of the synthesized netlist, and that of signoff-1 the placed standard cells less taps and fillers, as the sign-off command counts them. The area of backend-1 (m) is the flow's design area, macros included. The DRC count of signoff-1 came from a GDS merged without the cell LEFs, and the rebuilt GDS passed drc and lvs. signoff-1 ran on the database of ``make final`` from the committed RTL, whose global route ended with no overflow.

From eco1 on, the die is 158.4 x 105.6 um. The slacks of eco1 and eco2 come from ``signoff run --only slack`` on the flow's layout, and the flow's own figures stand in ``eco_timing.rst``. The slacks and overflow of bank_place are the flow's at global route, over the seeds of its results table, the overflow as edges left at the end. The first try of release-1.0 failed the structure check on an undriven buffer and was stopped.

drc-draws are further ``--seed`` draws of the DRC windows on the layout of release 1.0. From eco1-record on, the rows are ECO 1 on that layout: the slacks are those of the ECO's configuration, and its overflow is n/a because the ECO routes its 14 nets incrementally, with no full global route. The try of release-1.1 signed off release 1.0 (its figures are given) and failed every check of the ECO configuration, which found no patched sources.

From r2-layout-1 on, the rows are release 2.0, laid out anew with spare cells and revision tie pairs. r2-layout-1 failed the electrical check on one slew of a tie net, which the flow's timer cannot see, and its other checks passed; its overflow is the one gcell edge that global routing left over by one track. release-1x-rebuild signed off releases 1.0 and 1.1 again from their kept commit, and its slacks are those of the two configurations.

From eco2-record on, the rows are release 2.1, ECO 2 made in metal on release 2.0's routed database. eco2-record is the whole sign-off of ``signoff/motala_iq_eco2.toml`` on the working tree, which ended in SIGNOFF OPEN because two goals stand in ``signoff/pending`` as a fault of the sign-off command; its overflow is n/a because the ECO routes its 73 nets incrementally. release-2.1 ran ``make release`` on a clean checkout: release 2.0 gave SIGNOFF PASS again with ``--release`` and release 2.1 SIGNOFF FAIL on those two goals alone, with every other check, the own checks, the views, the trial tops and the DRC of the 26 windows of the change passing; its figures are release 2.1's.

From release-2x-rebuild on, the rows are release 3.0 at 1.111 ns, but for release-2x-rebuild itself, which rebuilt releases 2.0 and 2.1 from their kept commit and gives their slacks. The area of trial-900 and rtl-900-b is that of the synthesized netlist, and rtl-900-a's was not recorded. r3-layout-1 and r3-layout-2 give the flow's final timing, one corner a session.

From r4-trial-1 on, the rows are release 4.0, release 3.0's sources at 1.25 ns on the compact die, but for release30-rebuild and release30-clean, which rebuilt release 3.0 from its kept commit in the working tree and in a clean clone, and give its slacks, and release2x-retry, which signed off releases 2.0 and 2.1 again from theirs. The trials give placed timing with ideal clocks and the overflow of the first global route and, for r4-trial-1, of the flow's global route at its end; their area is that of the synthesized netlist. r4-gr-region is the global route of r4-trial-1 with the router's reserve dropped over the macro row, which was taken out again. r4-layout-1 and r4-layout-2 give the flow's final timing, one corner a session, and their overflow is that of the flow's global route at its end.

From r4-fix-layout-1 on, the rows are release 4.0 with its two faults mended (``rp_rdata`` through a reset, and ``scan_en`` timed in shift mode), laid out again from synthesis. The overflow of r4-fix-layout-1 was not read before r4-fix-layout-2 rebuilt its build folder. r4-fix-record passed sign-off, but the project's spare check failed on its layout, and r4-fix-layout-2 holds the spare cells firm after placement. release2x-retry-2 and release2x-retry-3 rebuilt releases 2.0 and 2.1 from their kept commit and give their slacks.

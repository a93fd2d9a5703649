Motala-IQ design review
=======================

The plan of Motala-IQ was reviewed against the requirements before design work began, by reviewers who had no part in it, and each fault was shown with a failing case (R1 to R7). A second review of the plan worked six further cases through it (S1 to S6). Each fix stands in *Motala-IQ specification*, *Motala-IQ interface* or *Motala-IQ integration notes*. Tests are runs of the testbench ``tb/motala_iq_tb.sv``, named by their plusargs, and the last column tells whether each test or run has been run.

.. list-table::
   :header-rows: 1
   :widths: 5 34 7 30 17 7

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - With the queue full and the head in bank 1, bank 0 started its pick at the head's row, where it holds the youngest entry of the queue, and granted that entry ahead of older ready ones.
     - high
     - A bank below the head's bank starts one row later, at row ``hr + 1`` modulo ``ENTRIES/4``.
     - ``test=full_wrap``
     - passed in runs signoff-1 and signoff-2
   * - R2
     - A consumer dispatched after its producer's broadcast, with rename's ready bit still 0, compared only with later broadcasts and did not wake, so the head stopped at it for good.
     - high
     - A 256-bit ready table in the dispatch stage, set by broadcasts and at reset, cleared by the dispatch of a writer, and ORed into the lane's ready bits with the same-group mask. Loads and uops without a destination do not broadcast at grant, and the planned wakeup output was dropped.
     - ``test=wakeup``
     - passed in runs signoff-1 and signoff-2
   * - R3
     - With a reset synchronizer inside the queue, rename left reset a cycle later and missed the single return of all credits. A reset of the queue alone left rename with more credits than entries.
     - high
     - ``rst_n`` is the synchronous reset of the core, shared with rename and registered once inside. All credits return in the first cycle after the internal reset, and a reset always takes rename with it.
     - ``test=reset``
     - passed in runs signoff-1 and signoff-2
   * - R4
     - A younger uop granted in cycle 1 of a mispredict, while its entry was still valid, was broadcast and issued, and its macro row was read at the edge where a refill wrote it.
     - high
     - In cycle 1 a grant in the grant register is cancelled when its entry is younger than the branch, by a per-entry mask computed in cycle 0, and the younger entries become invalid at its end. In cycle 2 a grant is cancelled when its entry is no longer valid, so the grants of cycle 1 never broadcast, read a macro or issue. The read stage cancels by signed distance from the head.
     - ``test=mispredict``, with the assertion that no macro row is read and written at the same edge
     - passed in run signoff-1, with the RTL assertion on
   * - R5
     - The macros take 97 um of the 153 um width and leave about 7 um for each of the eight pin channels, too narrow for rows with taps, so the delay cells planned beside the macro pins had no legal place.
     - high
     - The channels carry routing only, under a placement blockage, and the delay cells and buffers sit in full rows at the channel mouths.
     - placement and tap checks of ``signoff run --early``, and the project's floorplan check
     - passed in runs place-1 (early run and floorplan check) and signoff-1 (placement)
   * - R6
     - A clock gate driving a whole register of about 210 flops needed a buffer level below it, so gated flops arrived 30 to 60 ps after free ones, or the free ones had to be padded past the insertion limit.
     - high
     - Each gate drives at most 27 flops (26 for an entry). The plan made each gate the last tree stage with its gated net listed to the tree builder, but the builder then left the gated flops about 80 ps behind the free ones, so the tree is built from the clock through the gates, with buffers below them, and balances both kinds. Routed, insertion is 297 ps and skew 40 ps at SS.
     - the project's clock report after the tree and after routing, and the ``clocks`` and ``slack`` checks of ``signoff``
     - met in runs backend-1 and signoff-1, with the changed fix
   * - R7
     - Fed at all M9 shapes, the IR check read under 1% and hid the drop in M8 and M9. Fed at bump sites on a 50 um pitch, the plain grid would drop 3 to 6% at this power density.
     - medium
     - The check is fed at the assumed bump sites, each rail on a 40 um array as stated in the integration notes, and the grid gains M7 straps, wide M8 and M9 straps and a denser mesh over the macro row.
     - the ``ir`` check of ``signoff`` fed at the bump sites, with the drop map of each rail in the run record
     - failed in run signoff-1 (17.1% on VDD, 35.0% on VSS), passed in run signoff-2 after the grid of run pdn_ir (1.63% and 2.24%), drop maps in ``runs/pdn_ir.rst``
   * - S1
     - With a full queue that had wrapped, a mispredict naming an entry the head had passed matched both the passed rule and the beyond-the-tail rule, and a raw identifier compare in the grant stage took a younger refilled uop for older and let it issue.
     - high
     - Fixed. The branch's distance from the head is taken modulo 2 * ``ENTRIES`` and a passed branch is tested before the tail. The grant stage compares no raw identifiers: it cancels by a per-entry younger mask built from that distance, and the read stage by signed distance from the head.
     - ``test=mispredict``
     - passed in runs signoff-1 and signoff-2
   * - S2
     - A late mispredict of a branch that an earlier mispredict had squashed named an entry since refilled with correct-path uops, and invalidated them, so the core hung.
     - high
     - Fixed as a contract of the branch unit: no squashed branch, each branch once, and before the head has moved more than ``ENTRIES`` entries past it. The testbench asserts it.
     - the contract assertions of ``test=mispredict``
     - passed in run signoff-1, and the assertion seen to fire on a broken stimulus
   * - S3
     - A store in an older lane carried a filler destination tag equal to a source of a younger lane in the same group. The source was written not ready, and since the store does not broadcast, the younger uop waited for ever.
     - high
     - Fixed. The same-group rule applies only to a valid older lane that writes a register, as the ready-table clear does.
     - ``test=wakeup``, including a store with a filler destination tag
     - passed in runs signoff-1 and signoff-2
   * - S4
     - A squashed load returned its tag after rename had sent a new writer of that tag, and the broadcast woke the new writer's consumer early. The load bus carries only a tag, so the queue cannot tell the two apart.
     - high
     - Fixed as a contract of the load-store unit, which does not return a squashed load's tag in or after the cycle in which rename sends a new writer of it. The testbench asserts it.
     - ``test=random`` with the assertion of the load-store unit
     - passed in run signoff-1, and the assertion seen to fire on a broken stimulus
   * - S5
     - A rename that registers the mispredict sends one more wrong-path group in cycle 1, which the queue, dropping only the lanes of cycle 0, wrote at the new tail as correct path.
     - high
     - Fixed. Lanes of cycles 0 and 1 are dropped with their credits returned, and rename sends correct-path lanes from cycle 2.
     - ``test=mispredict`` with lanes in cycles 0 and 1 dropped
     - passed in runs signoff-1 and signoff-2
   * - S6
     - Timed from the clock pin, the dispatch inputs lacked about 300 ps of hold each, some 7,600 delay cells. Timed against an assumed outside latency instead, the block signed off while a neighbour with a shorter tree could fail hold in silicon.
     - high
     - Settled in the integration notes. Port budgets count from the mean clock arrival at the block's registers, the core delivers ``clk`` early by the block's insertion delay, and the neighbours' paths carry the core's skew as hold margin.
     - the latency contract of the integration notes, and the port timing of ``signoff``
     - passed in run signoff-1 (port timing in both modes at SS and FF)

Layout runs later found a fault in the plan's floorplan (L1). Its fix changes the plan's pin order, and it was then reviewed on its own by a reviewer who had no part in it, given the requirements, the plan and the change alone. The cases worked were the pin pitch (3.7 M5 tracks a pin), the write crossbar (horizontal wire into and out of the muxes from about 139,000 um to 32,300 um), the lane valid inputs against their 500 ps budget, the spread of each lane's gated flops (18.6 um against 4.6 um), the ready lookup, hold into the macros, the scan chains and the credit pins, and showed no fault. One fault remained at the boundary with rename (L1-1).

.. list-table::
   :header-rows: 1
   :widths: 5 34 7 30 17 7

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - L1
     - With the dispatch pins lane by lane, the four lane inputs of each payload bit lay 37 um apart, and the placer gathered the write muxes of all four banks at the die centre. Global routing ended with up to 5 gcell edges over capacity there, with some placement seeds and with none of the placement regions tried.
     - medium
     - The dispatch pins stand by field and bit, the four lanes of a bit side by side, as stated in the specification and the integration notes.
     - global route of the flow with five placement seeds (run bank_place) and the flow's own run
     - no edge over capacity with any seed in run bank_place
   * - L1-1
     - Rename abuts the north edge, and the abstract obstructs M1 to M9 over the whole block, so every dispatch pin of rename must stand on the M5 track of the queue's pin. The integration notes gave the new order only by example, without the fields after the payload or the place of the credit pins. A rename placed lane by lane, as the plan stated, would move each of the 844 nets by up to 112 um (44 um on average), with 420 nets crossing the cut at x = 77 um, where two abutted blocks leave no routing space.
     - medium
     - The integration notes state the whole north-edge order, name the pin positions of the LEF abstract as binding, and give the cost of a lane-by-lane rename.
     - the floorplan check's ``north_order`` item, which holds the placed pins to that order and fails on two swapped lanes (``make check-cases``); no trial top abuts a rename stand-in
     - fixed, the order checked in CI


The review of release 1.0 before ECO 1 found three faults in the project's own checks and records (H1 to H3). ECO 1 changes the throttle rule, so the change was then reviewed on its own by a reviewer who had no part in it, given the requirements, the plan, the interface, the change and its gate-level script. The cases worked were the grant count of every throttle from 0 to 15 in every 16 cycles, windows that wrap past phase 15, a throttle of 0 beside others, a throttle written in mid-window, reset in mid-window, an ``ID`` read in the first cycle after reset, a write to ``ID``, and the routed netlist's next state of ``allow_q`` over every phase, throttle and write value and of ``rp_rdata`` over random states, and showed no fault in the logic. Three faults remained in what the documents claim (E1 to E3).

.. list-table::
   :header-rows: 1
   :widths: 5 34 7 30 17 7

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - H1
     - ``make signoff`` ran the sign-off command alone, while the requirements put the project's own checks in the same run.
     - medium
     - ``make signoff`` builds release 1.0 and ECO 1, runs the sign-off command on both configurations with the release bars, then the own checks on both layouts (``make backend-checks check-floorplan eco1-checks``).
     - ``make signoff`` from a clean checkout (run release-1.1)
     - fixed
   * - H2
     - The register table of *Motala-IQ interface* rendered Address and Register in one column, gave Reset no column, and ran the ``ENTRY_STATE`` row across columns, so the register map that verification reads was wrong.
     - medium
     - The table has five columns, Address, Register, Type, Fields and Reset.
     - ``make register-table`` in CI, which fails on a copy of the old table (``make check-cases``)
     - fixed
   * - H3
     - The sign-off DRC deck checks 36 of the die's 176 windows a draw, and release 1.0's eleven draws left 32 windows never checked.
     - medium
     - Further seeds were drawn on the release-1.0 layout, and the windows that hold ECO 1 were drawn on its layout.
     - ``scripts/drc_windows.py`` over the draws (``runs/release_1_0.rst``, ``runs/eco1.rst``)
     - on release 1.0's layout 175 of 176 windows checked, all clean, the window over bank 3's first macro never drawn in 232 seeds; on release 2.0's layout all 176 checked over 25 draws, all clean (``runs/release_2_0.rst``)
   * - E1
     - Staggered windows spread the steps only where the banks' closing phases differ. With ``THROTTLE`` = 0x6AE2 every bank closes at phase 2 under revision 0x02, and a write of 0x1111 over throttles of 0 that takes effect at phase 2 stops all four banks in one cycle.
     - low
     - The integration notes state that the spread holds when the phases ``(4*b + n_b) mod 16`` differ, which equal throttles always give, and that a ``THROTTLE`` write changes the four banks in the same cycle.
     - the integration notes, section "ECO 1"
     - fixed
   * - E2
     - The integration notes said that with equal throttles the banks no longer grant in the same phases. With equal throttles of 5 or more the windows overlap, and at 13 to 15 all four banks may grant together in 4 to 12 phases of 16.
     - low
     - The notes say that the banks no longer open and close their windows in the same cycles. With equal throttles the number of banks allowed changes by at most one from one cycle to the next.
     - the integration notes, section "ECO 1"
     - fixed
   * - E3
     - The ECO's run record had no sign-off result, and one sentence on the touched paths disagreed with its own table.
     - low
     - The record gives the sign-off lines of both configurations, the equivalence verdicts and the corrected figures.
     - ``runs/eco1.rst``
     - fixed

The plan of release 2.0 was reviewed before its work began, and four faults were fixed in the plan (B1 to B4). The review of release 1.1 found two weaknesses in its checks (C1 and C2).

.. list-table::
   :header-rows: 1
   :widths: 5 34 7 30 17 7

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - B1
     - Folding ECO 1 into the sources breaks the rebuild of releases 1.0 and 1.1: the ECO patch no longer applies, the stagger case passes on the RTL, and release 1.0's DEF changes.
     - high
     - Releases 1.0 and 1.1 are built from their own inputs, extracted from the commit at which release 1.1 landed, by that commit's own make. ECO 1's files leave main.
     - ``make release1x``, which checks both DEFs against run release-1.1's and both verdicts (run release-1x-rebuild)
     - fixed
   * - B2
     - The revision trial fails the rtl check if its configuration keeps release 2.0's design file, whose RTL reads revision 0x03.
     - high
     - The trial's configuration, ``signoff/motala_iq_rev4.toml``, names a design file of its own, release 2.0's sources with the revision at 0x04, patched into a copy, and that copy synthesized as ``files.synth``.
     - ``make revision-trial`` (run release-2.0)
     - fixed
   * - B3
     - A spare check that holds every spare input tied fails on the spare flops' clock and scan pins, which are joined to the tree and the chains by design.
     - medium
     - The spare check holds gate inputs and each flop's ``D`` to the cluster's tie net, and checks ``CLK``, ``SE``, ``SI`` and ``QN`` of each spare flop against the tree and the chains instead.
     - ``make check-spares`` and its seven bad-input cases (``make spares-cases``)
     - fixed
   * - B4
     - A frozen start at release 1.1's routed DEF makes each sign-off of release 2.0 build release 1.x in full.
     - medium
     - The frozen table of release 2.0 keeps ports, pins, pin order and outline to release 1.0's floorplan DEF, built from the kept inputs through synthesis and the floorplan alone (``make release1x-floorplan``, about a minute).
     - the frozen check of ``signoff/motala_iq_r2.toml`` (run release-2.0)
     - fixed
   * - C1
     - ``make eco1-timing``, which stops release 1.1's build on a negative slack of a touched path, had been seen to fail by hand only.
     - low
     - ``make eco1-timing-case`` runs it in the kept tree on a copy of ECO 1's layout with the clock period cut from 1,250 to 1,100 ps, and passes only if the check fails by its own verdict. It is part of ``make check-cases``.
     - ``make eco1-timing-case`` (run release-1x-rebuild)
     - fixed
   * - C2
     - The mutant draw put no mutant on ECO 1's lines, and the hand-made mutants that were caught ran outside make.
     - low
     - The configuration of release 2.0 names two faults that the bench must catch, a patch that undoes the stagger and one that changes the revision.
     - the faults check of ``signoff/motala_iq_r2.toml``, also in CI
     - fixed

The plan of ECO 2 was reviewed before its script was written, against the requirements and the project at release 2.0, with release 2.0's layout read for the places of cells and clusters. The function held up. The hold enters the allow flops a cycle ahead as the throttle does, held entries keep waking and are freed by mispredicts, and a full decode of the address keeps 0x09 to 0xFF at 0. Three faults were shown, and the plan was fixed. They keep the names E1 to E3 of that review, apart from the findings of the same names on ECO 1 above, and are cited as findings of ECO 2.

.. list-table::
   :header-rows: 1
   :widths: 5 34 7 30 17 7

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - E1
     - Only three clusters (``g107``, ``regport`` and ``g117``) lie within 20 um of the ``rp_rdata[3:0]`` flops, with 6 NAND2, 6 NOR2, 9 inverters and 3 OAI21 between them. The decode of 0x08 and the read mux need about 9 two-input gates, 6 inverters and 4 OAI21, so no fourth OAI21 is in reach, and the gating of the allow flops, 34 to 64 um from the throttle cluster, needs the clusters beside them and buffered hold lines. A fix drawn from the nearest cells leaves the nearest OAI21 27 um from ``rp_rdata[0]``, and a spare check that only reports the reach to a full cluster passes whatever it reads.
     - medium
     - The ECO's plan lists its cells by type and cluster before the script is written, and uses other types in place of scarce ones (an AOI21 with a tied input as a NAND2, an AOI22 with paired inputs as an OAI21). The spare check reads the list of used spares and holds every flop within 20 um of an unused spare of each type, measured between cell outlines, and lists every flop out of reach with its distance.
     - the spare check on release 2.1 (``make eco2-spares``), and its bad-input case ``spare_reach_oai22`` (``make spares-cases``)
     - fixed, no flop out of reach on release 2.1 (run eco2-record)
   * - E2
     - The allow flops are synchronous-set flops whose ``D`` net already holds ``reset | window``. Gated with the next hold value before its reset, a reset during a hold of bank 2 gives ``(1 | window) & 0 = 0`` in the layout, where the RTL loads 1. No port shows it, because the queue is empty after reset, so the testbench passes and equivalence fails after routing.
     - medium
     - Each allow flop is gated with the hold flop's own ``D`` net, the next hold value with its reset applied, which gives ``reset | (window & !hold_next)``.
     - the equiv and rtl checks of ``signoff/motala_iq_eco2.toml``, and the patched testbench's resets during a hold (``+test=hold``, in ``eco/eco2_bench.patch``)
     - fixed, equiv and rtl passed and the patched bench with ``+test=hold`` passed in run eco2-record
   * - E3
     - ``make release`` still signed off the revision trial, whose layout reads ``ID`` 0x4D510480 with release 2.0's function, where 0x08 reads 0. Release 2.1 reads the same ``ID`` with ``ISSUE_HOLD`` at 0x08, so the revision no longer tells the releases apart.
     - low
     - The revision trial is retired, since ECO 2 moves the same three revision bits. Its target, script, configuration and patch have left the repository, and its run record stays (*Release 2.0*, section "Revision trial"). Revision 0x04 names release 2.1 alone.
     - ``make release``, which no longer builds the revision trial
     - fixed. Run release-2.1 ran ``make release`` from a clean checkout without the trial, and ``ID`` reads 0x04 on release 2.1 alone

The plan of release 3.0, the 900 MHz speed grade, and its locked limits were reviewed before its work began, against the requirements, the plan, the project as landed at release 2.1 and the routed reports of release 2.0 from a clean-checkout build (*Motala-IQ design review*, section "Review of the release 3.0 plan"). The macro's read time at 1.111 ns, the macro power scaled to 1.69 mW, the IR estimate of about 2.6%, and the insertion and skew of release 2.0 against their limits held up when recomputed. Five faults were shown, and the plan and the limits were fixed before the work (G1 to G5).

.. list-table::
   :header-rows: 1
   :widths: 5 34 7 30 17 7

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - G1
     - The layout flow leaves ``scan_en`` without a case value, so at 1.111 ns its paths to every scan-enable pin are timed at the functional period with the 500 ps budget of the port. On release 2.0's global-route report the path to ``spare_g130_flop_0/SE`` is 590.7 ps long, three hold cells first, with +38.7 ps at 1.25 ns and about -45 ps at 1.111 ns. Sign-off never times it, since functional mode holds ``scan_en`` at 0 and shift runs at 10 ns, but the trial would list it as a failing class and setup repair would strip hold cells that hold repair puts back.
     - medium
     - When the flow sets ``SCAN_ENABLE_FREE``, ``constraints/motala_iq.sdc`` gives the paths from ``scan_en`` a setup multicycle of the shift period over the functional period (9 at 1.111 ns), and a hold multicycle one less, which keeps their hold check at the launch edge, with the reason beside it. Sign-off reads the file without that setting and sees no exception. The paths stay out of the trial's classes.
     - the trial's class list, which must hold no ``scan_en`` path; the shift mode of the sign-off command, which times these paths at 10 ns without the exception only where shift mode gives ``scan_en`` no case value; and ``make scan-en-timing``, which fails unless every pin that ``scan_en`` reaches ends a path from it with a slack of 0 or better
     - fixed in the flow (run trial-900: the trial's classes hold no ``scan_en`` path). Release 3.0's shift mode held ``scan_en`` at 1, so its sign-off timed none of these paths, and its +5,432 ps of shift setup at SS (run r3-record) come from other paths. Release 4.0's shift mode gives ``scan_en`` no case value, and its paths are timed there: in run r4-fix-record-2 the worst shift setup path runs from ``scan_en`` to a clock gate's test enable with +4,319.3 ps at SS, and the timed endpoints rose by the 6,855 pins that ``scan_en`` reaches. ``make scan-en-timing`` passes on that layout (+4,283.5 ps of setup and +143.6 ps of hold at SS, +68.4 ps of hold at FF) and fails with the case value put back (``make check-cases``)
   * - G2
     - With the port budgets as shares of the period, the load results would get 613 ps at 900 MHz where the requirements give 690 ps, because the load-store unit sits two blocks away. That wire does not shorten at 900 MHz, so the core would have to find 77 ps that no neighbour's budget provides. Dispatch and the register port would shrink in the same way.
     - medium
     - The limits of release 3.0 keep the budgets of the 800 MHz grade in picoseconds, and the block gives up the whole 139 ps inside. The mispredict port is left 451 ps and the load results 386 ps, as the specification's section "Release 3.0" tabulates.
     - the ``sdc`` and ``slack`` checks of the sign-off command on ``signoff/motala_iq_900.toml``
     - fixed; ``sdc`` and ``slack`` pass, with +31.8 ps of setup at SS (run r3-record)
   * - G3
     - Sign-off holds every register on a port path within 5% of the period (55.6 ps) of the mean clock arrival. The credit count's register had +65.7 ps after the clock tree at 1.25 ns, about -73 ps at 1.111 ns. Delaying its clock by 73 ps keeps the skew of the domain under 80 ps but fails the port-register window, where release 2.0's registers already sit 23.5 ps from the mean.
     - low
     - No useful skew is taken on a register that faces a port, and the credit path is fixed in the RTL or the placement. Every register taken off the mean is listed in the clock report.
     - the ``clocks`` check of the sign-off command on ``signoff/motala_iq_900.toml``, and the project's clock report
     - fixed; ``clocks`` passes with port registers at most 17.5 ps from the mean (run r3-record), and the clock report lists no register off the mean (run r3-layout-2)
   * - G4
     - A rebuild copied from that of releases 1.0 and 1.1 needs SIGNOFF PASS with the release bars on both releases. Release 2.1 ends in SIGNOFF FAIL with them, on the two goals that count its moved revision ties, so the copied target fails on every run. No sha256 of release 2.0's or 2.1's DEF was committed, so once the working tree is release 3.0 the rebuild has nothing to be compared with.
     - medium
     - The sha256 of both DEFs stand in ``runs/release_2_1.sha256``, committed before the working tree changed. ``make release2x`` rebuilds both releases from commit 1da4940, whose build inputs are those of commit 9af9b94 where release 2.1 landed, and requires SIGNOFF PASS with the release bars on release 2.0, and on release 2.1 SIGNOFF OPEN without them, with only ``cells_added`` and ``cells_removed`` open and ``scripts/compare_cells.py`` reading 0.
     - ``make release2x`` on a clean checkout, with both DEFs equal to the committed sums
     - fixed; both DEFs equal the sums, release 2.0 PASS, release 2.1 OPEN on the two goals alone, cells compared 0 (run release-2x-rebuild, in the working tree's kept tree, not on a clean checkout)
   * - G5
     - Release 3.0 reads 0x04, as release 2.1 does, and both carry spare cells and revision pairs. A metal fix of release 3.0's select would make it 0x05, and a later fix of the register port on release 2.1 would also make it 0x05, so software could not tell them apart by ``ID``. The testbench expects 0x04, so release 3.0 cannot take another value now.
     - low
     - Later metal fixes take 0x05 to 0x0F on the 800 MHz base of release 2.0 and 0x10 upward on release 3.0.
     - the revision rule of the specification (section "Release 3.0") and of the integration notes (sections "Release 3.0" and "Metal-only fixes")
     - fixed in both documents, and release 3.0's range later narrowed to 0x10 to 0x1F by finding H5 of release 4.0

The plan of release 4.0, the compact derivative, and its locked limits were reviewed before its work began, by one reviewer given the requirements, the whole plan and the locked limits, who worked cases through it by reading and arithmetic (*Motala-IQ design review*, section "Review of the release 4.0 plan"). The plan then had a die of 85% of release 1.0's and each bank's macros in a 2 x 2 block. Five faults were found, and the plan and the limits were fixed before the work (H1 to H5). H1 was not taken as a fault of the derivative, for the reason given, but its figures moved the outline with H2. These findings keep the names H1 to H5 of that review, apart from the findings of the same names on release 1.0 above, and are cited as findings of release 4.0.

.. list-table::
   :header-rows: 1
   :widths: 5 34 7 30 17 7

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - H1
     - At 85% of release 1.0's die (14,218 um2) the core is 141.6 x 92.9 um, 13,156 um2. Release 1.0's first synthesis and the macros (7,355 um2) fill 55.9% of it, not the 47% of the outline rule, and release 2.0's routed cells, taps and macros (9,063 um2) 68.9%, over the top of the 45 to 65% band that the project's floorplan check holds in ``make signoff``.
     - high
     - Not taken as a fault of the derivative. The 47% starting utilization is the outline rule of the grades on release 1.0's die, which releases 1.0 to 3.0 keep. A derivative on a smaller outline tightens the area and relaxes no target. Its outline and utilization band are stated in the specification's section "Outline and utilization of release 4.0", and the derivative's floorplan check holds its own band. The outline moved to 90% of the die with H2, where synthesis fills 54.0% of the core.
     - the floorplan check's utilization item against the derivative's band, and the goals ``die_area_um2`` (at most 15,054.3 um2) and ``die_aspect`` (1.499 to 1.501) of ``signoff/motala_iq_compact.toml``
     - fixed; the floorplan check passed at 66.0% and both goals passed on the layout of run r4-fix-record-2
   * - H2
     - With two macro rows 17.28 um apart on the row grid, the 2 x 2 blocks take 34.08 um, and the north band of the 85% die is 92.88 - 15.12 - 34.08 = 43.68 um, 6,187 um2. Entries, dispatch, select, control, register port and top level are 4,983 um2 at synthesis and about 5,455 to 6,328 um2 after routing, 88 to 102% of the band, where release 1.0's write crossbar came back over capacity at about 63% (run bank_place).
     - high
     - The macros stay in one row across the south, 15.12 um above the south core edge, and the outline moves to 90% of release 1.0's die, where the north band is 63.93 um tall and release 1.0's logic would fill it to about 63%. The trial records the row fill of each band and the nets that cross the macro row.
     - the trial's record of row fill by band, nets across the macro row and overflow by region (``make trial``, ``runs/release_4_0.rst``), and the floorplan check's macro row item
     - fixed; run r4-trial-2 filled the bands to 63.6% (south) and 65.2% (north), with 1,771 nets across the row and no overflow
   * - H3
     - The plan counted the 46 write-mask pins of each macro as wires and rejected the one-row arrangement for its narrow channels. The masks are tied high on one net, so 107 wires leave each macro and 214 a pair, not 306. A one-row channel of about 5.5 um on the 85% die has some 350 vertical tracks on M3, M5 and M7, about 60% used, the share that the plan accepted for the 16 um channel of a 2 x 2 block.
     - medium
     - The channel demand is counted as 107 wires a macro. At 90% of the die the one-row channels are 6.02 to 6.07 um, with 386 to 388 vertical tracks for 214 wires (55%), and the two-row arrangement is tried only if they overflow at global route.
     - the trial's channel demand and its overflow by region (``make trial``, ``runs/release_4_0.rst``)
     - fixed; runs r4-trial-1 and r4-trial-2 counted 198 to 207 wires a channel (51 to 54% of its tracks) and no channel overflowed
   * - H4
     - A flop at mid-height of a 34 um channel between two macro blocks of the 2 x 2 arrangement lies at least 24.3 um between centres from any spare cluster of the north or south band, more than the 20 um reach for every cell type.
     - medium
     - With one macro row the channels carry routing only, under a hard placement blockage, and hold no flop. The cluster grid takes its tiles from the derivative's bands, and the spare check's reach is measured on the trial's placement, not first at sign-off.
     - the spare check on the trial's placed DEF (``make trial``) and on the routed layout (``make check-spares``)
     - fixed; the worst flop lay 17.55 um from an unused spare of a type on the placement of run r4-trial-2 and 17.71 um on the routed layout of run r4-fix-record-2. The check failed the layout of run r4-fix-record (356 flops out of reach, worst 28.57 um), whose clock-tree repair had moved whole clusters, and passed once the spare cells were held firm after placement
   * - H5
     - The specification, the interface and the integration notes of release 3.0 gave it revisions from 0x10 upward. Software written to them would decode release 4.0's first metal fix, 0x20, as a fix of the 900 MHz part.
     - medium
     - Release 3.0's range becomes 0x10 to 0x1F and release 4.0 takes 0x20 to 0x2F, beside 0x05 to 0x0F on release 2.0's 800 MHz base. The three documents change together, and the integration notes state the narrowed range as a change to release 3.0's notes, made before release 4.0 takes any revision, while no part has taken a revision above 0x04.
     - the revision rule of the specification (section "Revision"), of the interface (section "Register port") and of the integration notes (sections "Release 3.0", "Release 4.0" and "Metal-only fixes")
     - fixed in the three documents

Motala-IQ integration notes
===========================

Motala-IQ is integrated once in each core as a flat hardened block. Rename abuts its north edge, register read lies below its south edge, the load-store unit and the branch unit lie to the west, and the register bus of the core reaches it from the east. These notes give what the top level of the core must provide to the block and what the neighbouring units must keep. What is seen at the ports cycle by cycle is specified in *Motala-IQ interface*, and the design of the block in *Motala-IQ specification*. A measured figure names the run that gave it, as described in *Runs*.

Reset
-----

``rst_n`` is the synchronous reset of the core, active low, from its reset tree. Rename must be reset by the same signal. The queue registers ``rst_n`` once, so its internal reset ends one cycle after ``rst_n`` rises, and in the first cycle after that ``cr_count`` returns all ``ENTRIES`` credits at once (*Motala-IQ interface*, section "Reset"). That is the second cycle in which ``rst_n`` is high. Rename holds no credit before it and must be out of reset and counting in that cycle, so it may pass ``rst_n`` through one register stage at most. A rename that leaves reset later misses the return and does not dispatch at all.

A reset of the queue alone, or of rename alone, is not supported, because the two copies of the credit count would disagree afterwards. ``rst_n`` has the 500 ps budget of the other rename-facing inputs.

Credit link
-----------

Rename spends one credit for each lane that it sends and gains the credits that the queue returns on ``cr_count``. The queue keeps a copy of that count, as described in *Motala-IQ interface*, section "Dispatch and credits". The link has no other flow control. A lane sent without a credit is dropped and counted in ``PROTO_ERR``, so the count also serves software as a check of the link.

``cr_count`` can carry all ``ENTRIES`` credits in one cycle, after reset or after a mispredict that empties the queue, and rename must add the full 8-bit value. The number of credits in flight that rename needs to sustain four lanes a cycle is given in *Motala-IQ interface*, section "Throughput".

Rules for the neighbours
------------------------

The queue relies on the rules below and does not check them. The self-checking testbench asserts each of them on its models of the neighbouring units.

Branch unit
    ``mp_entry`` names the branch by the ``is<b>_entry`` identifier with which it was issued. The branch unit must not name a branch that an earlier mispredict has squashed, including a mispredict of the previous cycle. It must report each branch at most once, and before the head has moved more than ``ENTRIES`` entries past it. The entry of a squashed branch may already hold correct-path uops, which a late mispredict would invalidate. Identifiers repeat after 2 * ``ENTRIES`` entries, so an older branch cannot be told from a young one.

Rename
    After a mispredict on the port in cycle 0, the lanes of cycles 0 and 1 are dropped and their credits returned, and rename sends its first correct-path lanes in cycle 2. A rename that registers the mispredict, and so sends one more wrong-path group in cycle 1, needs nothing further. The ready bits that rename sends may lag a broadcast, but a 1 must mean that the current writer of the tag has produced its value.

Load-store unit
    The load-store unit must not return the tag of a squashed load in or after the cycle in which rename sends a new writer of that tag. A load bus carries only a tag, so the queue cannot tell the result of a squashed load from that of a new load with the same tag, and the early broadcast would wake the consumers of the new writer. Rename may send a new writer from cycle 2 of a mispredict, so the load-store unit must stop the returns of squashed loads by then, or rename must hold those tags back until it has.

Clock
-----

The block has one clock pin, ``clk``, at the west end of the north edge on M5, fed from the clock spine tap at the north-west corner. Release 3.0 runs at 1.111 ns in functional mode and releases 1.x, 2.x and 4.0 at 1.25 ns, every release at 10 ns for scan shift on the same root, and the block has no other clock.

The port budgets below count from the mean arrival of ``clk`` at the registers inside the block, not from the pin. The constraints take as their reference the register whose arrival lies nearest that mean at each corner. The clock tree of the core must therefore deliver ``clk`` to the pin early by the mean arrival of the block, and the neighbouring registers are then clocked within the skew budget of the core about that mean. The spread of the block's registers about their mean is covered by the sign-off of the block, and the core does not add it. In run release-1.0 the registers that face the ports lay within 23.1 ps of the mean at SS and within 11.1 ps at FF.

The latency of the routed block from the ``clk`` pin is given below for run release-1.0. The clock report gives late arrivals with derates, driven as the constraints drive an input, from the first sink to the last. The mean arrival is the one from which the port budgets count, midway between early and late arrival. The timing models carry the insertion of the block as a minimum and a maximum clock-tree path on ``clk``. They are given here for a rising clock at an input transition of 0 ps, and they grow with the transition at the pin. The models leave out the port driver that the clock report includes, and their minimum and maximum paths lie 59 ps apart at SS, against the report's spread of 44 ps.

======== ======================= ============== ================= =================
Corner   Clock report            Mean arrival   Model, minimum    Model, maximum
======== ======================= ============== ================= =================
SS       268.5 to 312.9 ps       269.8 ps       226.9 ps          286.1 ps
TT       not reported            200.9 ps       171.1 ps          213.6 ps
FF       162.7 to 190.7 ps       163.1 ps       139.7 ps          176.2 ps
======== ======================= ============== ================= =================

These measured figures replace the plan's 320 ps at SS. The core balances its tree against the timing model of each corner.

The block signs off its inputs with a minimum input delay of 0 ps and its outputs with a minimum output delay of 0 ps, both from that mean, with 8 ps of hold uncertainty. The paths of the neighbours must carry the rest of the hold margin at FF. With S the skew budget of the core:

- A register that launches into the block and is clocked up to S before the mean needs at least S of minimum delay from its clock to the pin.
- A register that captures from the block and is clocked up to S after the mean needs at least S plus its hold time on its path from the pin.
- The minimum and maximum latencies of the timing models differ by about 59 ps at SS and 36 ps at FF (run release-1.0), and that difference adds to S on both sides.

On the setup side the same skew comes out of the neighbours' share of each budget below.

Pins and port budgets
---------------------

North and south pins are on M5, the west and register-port pins on M4 and the scan pins on M6. The pins of each interface stand together on its edge, and each issue port lies under its bank. The north edge takes its pins from west to east in this order: ``clk`` and ``rst_n`` within 1.5 um of the west core edge, then ``cr_count[0]`` to ``cr_count[7]``, then the dispatch fields ``dest_tag[0]`` to ``[7]``, ``payload[0]`` to ``[183]``, ``src0_ready``, ``src0_tag[0]`` to ``[7]``, ``src1_ready``, ``src1_tag[0]`` to ``[7]`` and ``valid``, each bit with its four lanes side by side in lane order (``dp0_dest_tag[0]``, ``dp1_dest_tag[0]``, ``dp2_dest_tag[0]``, ``dp3_dest_tag[0]``, ``dp0_dest_tag[1]`` and so on). Rename abuts that edge, and the abstract obstructs every layer over the block, so each pin of rename must stand on the M5 track of its partner. The pin positions of the LEF abstract in the views are binding. A rename that keeps each lane's logic together must transpose the lanes inside itself: placed lane by lane against this edge, its 844 dispatch nets would each move by up to 112 um (44 um on average), with 420 of them crossing one cut. The pin pitches are derived in *Motala-IQ specification*, section "Pins". Each budget is the delay outside the block, counted from the mean clock arrival at its registers. Minimum delays are 0 ps, each input is driven as by ``BUFx4_ASAP7_75t_R``, and each output drives 4 fF.

====================== ================================================================== ======= ======= ======================== =====================
Interface              Ports                                                              Edge    Layer   Budget                   Neighbour
====================== ================================================================== ======= ======= ======================== =====================
dispatch               ``dp<l>_*`` (844 pins)                                             north   M5      500 ps in                rename
credits                ``cr_count[7:0]``                                                  north   M5      500 ps out               rename
clock and reset        ``clk``, ``rst_n``                                                 north   M5      reset 500 ps in          clock spine, reset tree
issue                  ``is<b>_*`` (209 pins each)                                        south   M5      560 ps out               register read
load results           ``ld<n>_valid``, ``ld<n>_tag[7:0]``                                west    M4      690 ps in                load-store unit
mispredict             ``mp_valid``, ``mp_entry[7:0]``                                    west    M4      625 ps in                branch unit
register port          ``rp_*`` (42 in, 33 out)                                           east    M4      440 ps in and out        register bus
scan                   ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``                   east    M6      500 ps, 40% in shift     test controller
====================== ================================================================== ======= ======= ======================== =====================

In shift mode all ports have 40% of the 10 ns period. ``scan_en`` is held at 0 in functional mode. In shift mode release 4.0's sign-off gives ``scan_en`` no case value, so its paths to the scan flops and the clock gates are timed at 10 ns with that budget. Releases 1.0 to 3.0 held it at 1 in shift mode, and their sign-off timed none of those paths. The eight chains invert at each stage, and their lengths stand in the scan-inserted netlist.

Power and the bump map
----------------------

The supply pins are the M9 straps, VDD and VSS alternating, which run from north to south over M8 straps from east to west. At the plan's 40 to 60 mW the block draws 57 to 86 mA from each rail at TT (0.70 V), 24 mW of it in the macro row along the south. The sign-off command estimates 113.9 mW on the workload in run release-1.0, 95.2 mW of it in the macros, because each macro counts about 6 mW against the plan's 1.5 mW (*Motala-IQ specification*, section "Budgets").

The requirements give no bump map, so the IR check assumes one. The bumps of each rail lie on a 40 um square array. The VSS array has a site at the centre of the core, and the VDD array is offset from it by 20 um east and 20 um north. Over the 154 by 101 um core of releases 1.0 to 3.0 this gives 9 VSS sites and 8 VDD sites, and the sites over release 4.0's smaller core are given in section "Release 4.0". The check is fed at these sites and nowhere else, on each M9 strap of the rail that passes under the 16 um pad of a site, which gives 124 feed points on VDD and 138 on VSS in run release-1.0.

The 3% limit covers the whole on-die drop from the bumps down, and the check of the block uses all of it. Drops of the levels add, so if the grid of the core carries current between its bumps and the M9 straps of the block, the core must allot the 3% between its level and the block, and the block is checked again against its share. A bump map that differs from the assumed one likewise needs the check run again on the real sites.

Against the whole 3%, the IR check passes at these sites with 1.63% on VDD and 2.30% on VSS in run release-1.0. These figures are estimates, because they rest on the macro power above. It had failed in run signoff-1 (17.1% and 35.0%), and the grid was redesigned in run pdn_ir (*Power grid against the static IR check*).

Hand-off views
--------------

``make views`` builds the views from the routed database into ``views/`` of the build folder.

============================ =========================== ======================================================= ==================
View                         File                        Contents                                                Corners or modes
============================ =========================== ======================================================= ==================
GDS                          ``motala_iq.gds``           the layout of the block merged with the standard-cell
                                                         layouts of the kit, without layouts for the macros
netlist                      ``motala_iq.v``             the final scan-inserted netlist
LEF abstract                 ``motala_iq.lef``           outline, signal pins on their layers, M9 supply pins,
                                                         obstructions on M1 to M9 over the whole outline
Liberty timing model         ``motala_iq_<corner>.lib``  port arcs against ``clk`` with the block's derates,     SS, TT, FF
                                                         and the minimum and maximum clock-tree paths of
                                                         ``clk``
SPEF                         ``motala_iq.spef``          parasitics extracted from the routed layout
SDC                          ``motala_iq_<mode>.sdc``    constraints                                             ``func``, ``shift``
clock report                 ``motala_iq_clock.txt``     insertion from the ``clk`` pin, first and last          SS, FF
                                                         arrival and skew by sink group
spares list                  ``motala_iq_spares.txt``    name, type, cell, cluster and place of each spare cell
                                                         (release 2.0), and whether it is free or used with
                                                         its role (release 2.1)
============================ =========================== ======================================================= ==================

The kit has no layout for the payload macro, so the GDS holds none for the sixteen macros. The clock report lists the end of the trunk, each sink group (free flops, gated flops and macro clock pins) and all sinks together. For each it gives the number of sinks, the first and the last late arrival from the ``clk`` pin with derates, and the skew, at SS and FF. It is made after the clock tree on estimated wires and again after routing on extracted wires, and its routed figures stand in the latency table above. The routed report in the views is made on the SPEF of the views.

The timing model carries the on-chip variation of the block. The layout tool writes the setup and hold checks of the inputs with the derates of the constraints, the capture clock's early derate included, but leaves them out of the clock-to-output arcs, so the views scale those tables by the late derate (1.05) and the early derate (0.95) of the constraints. The top must give the model no derate of its own, for example with ``set_timing_derate`` of 1.0 on its library cell.

The abstract obstructs every layer from M1 to M9 over the whole outline, so the top may not route over the block on any layer. Its wires reach the signal pins from outside the outline on the pin's own layer, which is M5 on the north and south edges, M4 on the west and east edges and M6 for the scan pins. The supply pins are the M9 straps.

Both views are tried at a trial top. ``make trial-top-timing`` times a top that passes every port of the block to a port of its own, with the timing model in place of the block, and compares the worst setup and hold slack of each interface with flat timing of the routed block on its SPEF. Each corner runs in a session of its own, because with several corners loaded the fast model gets slow delays. The top reads the functional SDC of the views without its derates and without the reference register, which the model does not contain, so each port delay is shifted by the arrival of ``clk`` at that register as flat timing gives it. Flat timing also gives each output back the common path of the launching clock and the reference, which is at least the clock trunk (17.9 ps at SS and 10.1 ps at FF in run release-1.0), so the top takes the trunk's share off its output delays. A top that leaves it out reads its outputs that much worse than the sign-off of the block. Where the registers that launch an output share more of the tree with the reference register than the trunk, flat timing gives them that much more credit, which the model cannot carry, and the top reads those outputs worse by the difference. The check takes that difference off before it compares, and fails when an interface still differs from flat timing by more than 5 ps, or when the two time a different number of ports.

The table gives the model's slack less the flat slack, in ps, on the routed layout of run release-1.0 (158.4 by 105.6 um), before the check takes any credit off. The register port reads 11.1 ps worse through the model on setup at SS, because flat timing credits the tree path that its launching registers share with the reference register beyond the trunk, 11.0 ps at that corner. With that credit taken off, every interface lies within 0.5 ps of flat timing, and the credit beyond the trunk is under 0.1 ps for every other interface and check. Before the views scaled the clock-to-output arcs, the outputs read 19 to 32 ps optimistic at SS and 11 to 17 ps at FF, on setup and on hold.

=============== ========== ========= ========== =========
Interface       Setup SS   Hold SS   Setup FF   Hold FF
=============== ========== ========= ========== =========
dispatch        +0.5       +0.4      +0.3       +0.1
credits         -0.1       -0.2      -0.1       -0.1
issue 0         -0.1       +0.4      -0.1       +0.3
issue 1         -0.1       +0.4      -0.1       +0.3
issue 2         -0.1       +0.4      -0.1       +0.2
issue 3         -0.1       +0.4      -0.1       +0.3
load results    +0.5       +0.1      +0.3       0.0
mispredict      +0.5       +0.1      +0.3       0.0
register port   -11.1      +0.1      -0.1       0.0
reset           +0.5       +0.1      +0.3       0.0
=============== ========== ========= ========== =========

Single ports can differ more than their interface. On the first layout of the 158.4 by 105.6 um outline, ``mp_entry[3]`` drove 17 fF of wire with no input buffer, which the model lumps into the capacitance of its pin, and read 4.9 ps optimistic on hold at SS. Single ports were not compared on the layout of release-1.0. On the layout before the outline change the dispatch setup read 4.3 ps optimistic at SS, in the setup arcs of the ``dp<l>_valid`` inputs, for a reason that was not found. The scan ports are not compared.

``make trial-top-abstract`` places the abstract in a die 51.84 um wider and taller, with the technology LEF and the cells of the kit, puts a buffer outside the outline across from each of the 1,809 signal pins, and routes every pin to its buffer on M2 to M7. It fails on a violation in the router's report, an open, or a pin that no wire reaches. On the same layout every pin was reached, with no violation and no open. ``make trial-top-case`` runs both trials once on a bad view and passes only if each is refused: a slow model without the setup arc of ``ld0_valid``, and an abstract whose ``clk`` pin lies inside the outline.

ECO 1
-----

Release 1.1 is release 1.0 with ECO 1, made on the routed database of release 1.0 without new synthesis or layout (*Motala-IQ specification*, section "ECO 1"). Rename and the rest of the core see two changes:

- The throttle windows of the four banks are staggered by 4 cycles. With equal throttles in release 1.0 the four banks opened and closed their windows in the same cycles, so the issue current of the block stepped by four banks at once. In release 1.1 the window of bank ``b`` with throttle ``n_b`` opens at phase ``4*b`` and closes at phase ``(4*b + n_b) mod 16``, so with equal throttles the number of banks allowed to grant changes by at most one from one cycle to the next. Unequal throttles whose closing phases coincide still stop those banks together (all four with ``THROTTLE`` = 0x6AE2), and a ``THROTTLE`` write changes the four banks in the same cycle. A throttle of ``n`` still allows ``n`` grant cycles in every 16.
- The revision field of ``ID`` reads 0x02, where release 1.0 reads 0x01, so ``ID`` reads 0x4D510280 at 128 entries.

Software that sets the throttles can tell the releases apart by that field, and the rule of each revision is given in *Motala-IQ interface*, section "Throttles". Ports, pins, pin positions and pin order, the outline and the clock tree are those of release 1.0, and the sign-off configuration of ECO 1 holds them to the routed database of release 1.0. Every other rule in these notes and in *Motala-IQ interface* holds for both releases. That configuration is ``signoff/motala_iq_eco1.toml``, and the run of ECO 1 is recorded in ``runs/eco1.rst``.

``make views`` builds the views of both releases, those of release 1.1 under ``build/eco1/views``. The LEF abstract of release 1.1 equals that of release 1.0 byte for byte, and so do the SDC files of both modes. The timing models differ by at most 0.62 ps at SS, 0.41 ps at TT and 0.29 ps at FF, and in area by the 0.74 um2 of the eight new cells, so a top that was timed with release 1.0's models needs no new budgets. The trial top on release 1.1's models printed the same table, to 0.1 ps, as on release 1.0's (run release-1.1). The measured figures in these notes are those of run release-1.0, and those of release 1.1 differ by under 1 ps where they differ at all.

Release 2.0
-----------

Release 2.0 has the function of release 1.1, with the staggered throttle windows of ECO 1 in its sources. The revision field of ``ID`` reads 0x03, so ``ID`` reads 0x4D510380 at 128 entries. Software tells release 2.0 from release 1.1 by that field alone and sets the throttles of revisions 0x02 and 0x03 by the same rule (*Motala-IQ interface*, section "Throttles"). Every rule in these notes that holds for release 1.1 holds for release 2.0.

Release 2.0 is a new base, so that later fixes can be made in metal alone. It is laid out again on the die of release 1.0 with the same pins, pin positions and pin order, which its sign-off configuration ``signoff/motala_iq_r2.toml`` holds to the floorplan of release 1.0. It carries spare cells and a revision field that metal alone can change (*Motala-IQ specification*, sections "Spare cells" and "Revision tie pairs"). The LEF abstract of release 2.0 has the size and pins of release 1.0's, which ``make views-compare`` checks, so release 2.0 takes the place of release 1.x at the core's level without a change there. Its views add the spares list, ``motala_iq_spares.txt``, with the name, type, cell, cluster and place of each spare cell.

The clock of release 2.0 reaches its registers at these times (run release-2.0), in the terms of section "Clock". The core balances its tree against release 2.0's timing models. The registers that face the ports lie within 23.5 ps of the mean at SS and within 11.8 ps at FF, and the minimum and maximum paths of the models differ by 59.8 ps at SS and 38.6 ps at FF. The other measured figures in these notes remain those of run release-1.0, and release 2.0's trial top is recorded in *Release 2.0*.

======== ======================= ============== ================= =================
Corner   Clock report            Mean arrival   Model, minimum    Model, maximum
======== ======================= ============== ================= =================
SS       265.4 to 308.7 ps       266.7 ps       222.4 ps          282.2 ps
TT       not reported            198.8 ps       176.4 ps          215.1 ps
FF       161.1 to 188.3 ps       161.5 ps       141.6 ps          180.2 ps
======== ======================= ============== ================= =================

Release 2.1
-----------

Release 2.1 is release 2.0 with ECO 2, made in the metal layers alone on the routed database of release 2.0 (*Motala-IQ specification*, section "Release 2.1"). It adds one register, ``ISSUE_HOLD`` at address 0x08, and its revision field reads 0x04, so ``ID`` reads 0x4D510480 at 128 entries. Software tells release 2.1 from release 2.0 by that field. In release 2.0 and earlier a write to 0x08 is ignored and a read returns 0, so software must read the revision before it relies on a hold. Every other rule in these notes and in *Motala-IQ interface* holds for release 2.1 as for release 2.0, the throttles included.

Ports, pins, pin positions, pin order, outline, placement and clock tree are those of release 2.0, which the frozen check of ``signoff/motala_iq_eco2.toml`` holds to release 2.0's routed DEF, so release 2.1 takes the place of release 2.0 at the core's level without a change there.

Issue hold in debug
~~~~~~~~~~~~~~~~~~~

``ISSUE_HOLD`` lets the core's debug stop one bank from granting while the others go on, and read the state of the stopped bank's entries. Bit ``b`` holds bank ``b``, and the hold combines with the throttle, so a held bank grants in no cycle whatever its throttle. A bank is stopped and read in four steps:

1. Read ``ID`` and check that the revision field is 0x04.
2. Write ``ISSUE_HOLD`` with bit ``b`` set. Bank ``b`` grants nothing from the cycle after the write is performed. The uops that it granted up to and in that cycle still reach ``is<b>``, the last of them three cycles later.
3. Read the entries of bank ``b``. Entry ``i`` lies in bank ``i mod 4``, so write ``ENTRY_SEL`` with ``b``, ``b + 4`` and so on up to ``ENTRIES - 4 + b``, and read ``ENTRY_STATE`` after each write. ``OCCUPANCY`` gives the head, the tail and the occupancy. At 128 entries the bank holds 32 entries, which take 64 requests and at least 192 cycles, since a request occupies the port for three cycles.
4. Write ``ISSUE_HOLD`` with bit ``b`` clear. The bank can grant again from the cycle after the write, and its first uop reaches ``is<b>`` three cycles after that grant.

A held bank issues nothing, but its entries still change. Their sources wake on the broadcasts of the other banks and on the load buses, dispatch writes new entries into the bank until the queue is full, and a mispredict invalidates the younger ones. An entry that changes in the cycle of its read returns its old state. The bank stands still once dispatch has stopped and no tag that its entries wait for is broadcast any more. With every bank held (``ISSUE_HOLD`` = 0xF) only the load buses still broadcast.

A hold fills the queue, and that is intended. The head advances over issued entries only, so it stops at the oldest entry of the held bank that has not issued, and no credits return for the head from then on. Rename spends the credits that it holds and dispatch stops, while the other banks issue the ready entries that they hold. Rename sees a full queue and waits for credits, as it would for any other cause. A mispredict still returns the credits of the entries that it invalidates.

Every hold must be released before normal operation. A bank that stays held never issues again, so the core stops once the queue is full. Reset clears ``ISSUE_HOLD``. The throughput of *Motala-IQ interface*, section "Throughput", holds only while no bank is held.

Views and spares of release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco2-views``, part of ``make release``, builds the views of release 2.1 into ``build/motala_iq_eco2/views``, the same files as those of release 2.0 (section "Hand-off views"). The LEF abstract of release 2.1 has the size and pins of release 2.0's, which the same target checks, so a top built on release 2.0's abstract needs no change. The timing models of release 2.1 stand beside the abstract, one for each corner, and the core times release 2.1 with them in place of release 2.0's. ``make eco2-trial-top`` runs the trial top of section "Hand-off views" on them.

ECO 2 took 37 of the 798 spare cells, so 761 are free. The spares list of release 2.1 ends each line with ``free``, or with ``used:`` and the role of the cell in ECO 2 (``used:hold_flop0``, for example). Every flop of release 2.1 still lies within 20 um of an unused spare of each type, measured between cell outlines (run eco2-record).

Release 3.0
-----------

Release 3.0 is the 900 MHz speed grade of release 2.1 (*Motala-IQ specification*, section "Release 3.0"). Its function is that of release 2.1, ``ISSUE_HOLD`` included, and every rule in these notes and in *Motala-IQ interface* that holds for release 2.1 holds for release 3.0 cycle for cycle, the use of the hold in debug among them.

``clk`` runs at 1.111 ns in functional mode and at 10 ns for scan shift, on the same root and from the same pin as before. The port budgets of section "Pins and port budgets" are unchanged in picoseconds, so no neighbour gives up time for the faster grade, and the block takes the shorter period out of its own time inside. Minimum delays, drivers, loads and uncertainties are also unchanged. Sign-off holds the registers that face the ports within 5% of the period (55.6 ps) of the mean arrival, and none of them is moved by useful skew, because the budgets count from that mean (section "Clock").

The clock of release 3.0 reaches its registers at these times (run release-3.0), in the terms of section "Clock". The core balances its tree against release 3.0's timing models, not those of release 2.x. The registers that face the ports lie within 17.5 ps of the mean at SS and within 7.5 ps at FF, and the minimum and maximum paths of the models differ by 50 ps at SS and 32 ps at FF.

.. list-table::
   :header-rows: 1
   :widths: 10 24 22 22 22

   * - Corner
     - Clock report
     - Mean arrival
     - Model, minimum
     - Model, maximum
   * - SS
     - 276.4 to 310.9 ps
     - 271.7 ps
     - 234.0 ps
     - 284.2 ps
   * - TT
     - not reported
     - 203.0 ps
     - 176.5 ps
     - 212.3 ps
   * - FF
     - 166.6 to 189.0 ps
     - 165.1 ps
     - 142.9 ps
     - 174.6 ps

Ports, pins, pin positions, pin order and outline are those of release 1.0. The sign-off configuration of release 3.0, ``signoff/motala_iq_900.toml``, holds ports, pins, pin order and outline to release 1.0's floorplan, and ``make views-compare`` compares the LEF abstract of release 3.0 with release 1.0's, so release 3.0 takes the place of release 1.x or 2.x at the core's level without a change there (run release-3.0: size and pins equal, and every other line equal too). In run release-3.0 ``make views`` built its views into ``build/motala_iq_900/views``, the same files as those of section "Hand-off views", the spares list included. The working tree now builds release 4.0, and release 3.0's configuration stands in its kept commit (below).

The full-load power that the sign-off command adds for each macro is 1.69 mW at 900 MHz, against 1.5 mW at 800 MHz, and the IR check is fed at the bump sites of section "Power and the bump map" as before (run release-3.0: 128.7 mW at TT on the workload, and a drop of 1.85% on VDD and 2.60% on VSS, all estimates).

Release 3.0 reads revision 0x04, as release 2.1 does, so ``ID`` reads 0x4D510480 at 128 entries and software cannot tell the two apart by ``ID``. The grade is a property of the part, which the core knows from its bin. Later metal fixes take revisions from separate ranges, 0x05 to 0x0F on the 800 MHz base of release 2.0, 0x10 to 0x1F on release 3.0 and 0x20 to 0x2F on release 4.0, so that every later part reads a revision of its own. Metal fixes keep ``ISSUE_HOLD``, so the first step of section "Issue hold in debug" accepts 0x04 and every revision of the three ranges.

These notes first gave release 3.0 the revisions from 0x10 upward. That range is now narrowed to 0x10 to 0x1F, a change to the notes of release 3.0, because release 4.0 takes 0x20 to 0x2F, and software that decoded 0x20 and above as fixes of the 900 MHz part would misread release 4.0's fixes. The change is made before release 4.0 takes any revision, and no part has taken a revision above 0x04, so no part in use reads a revision whose meaning changes (*Motala-IQ design review*, finding H5 of release 4.0).

Releases 2.0 and 2.1 remain the 800 MHz grade, with their own views, abstract and timing models. They are rebuilt from commit 1da4940, whose build inputs are those of commit 9af9b94 where release 2.1 landed, by ``make release2x``, apart from ``make signoff`` and CI, and the rebuilt DEFs must equal those recorded in ``runs/release_2_1.sha256`` (*Motala-IQ specification*, section "Releases 2.0 and 2.1 at 800 MHz"). A core of the 800 MHz bin goes on using them.

Release 3.0 stays signed off and keeps its views, abstract and timing models. ``make release30``, apart from ``make signoff`` and CI, rebuilds it in ``build/release30/tree`` from commit 28a30ef, whose build inputs are those of commit ad8d61a where release 3.0 was signed off. It requires SIGNOFF PASS with the release bars on ``motala_iq_900``, the project's own checks passing, and the DEF equal to that of run release-3.0, recorded in ``runs/release_3_0.sha256`` (*Motala-IQ specification*, section "Release 3.0 from its kept commit"). The views of release 3.0 are built in that tree by its own ``make views``.

Release 4.0
-----------

Release 4.0 is the compact derivative for the core's density part, release 3.0's sources at 800 MHz on a smaller outline (*Motala-IQ specification*, section "Release 4.0"). Its function is that of release 3.0, ``ISSUE_HOLD`` included, and every rule in these notes and in *Motala-IQ interface* that holds for release 3.0 holds for release 4.0 cycle for cycle. Release 4.0 also keeps ``rp_rdata`` at the value of the last acknowledge through a reset that discards a request, where releases 1.0 to 3.0 load it with the read value of that request, or the old value of the register that a discarded write names, until the next acknowledge. ``clk`` runs at 1.25 ns in functional mode and at 10 ns for scan shift. The port budgets, minimum delays, drivers, loads and uncertainties are those of section "Pins and port budgets", and the full-load power of each macro is 1.5 mW. ``ID`` reads 0x4D510480 at 128 entries, as in releases 2.1 and 3.0, and metal fixes of release 4.0 take revisions 0x20 to 0x2F.

Release 4.0 does not take the place of the earlier releases unchanged. The core's floorplan changes in these points:

- The block is 150.27 x 100.18 um (15,054.05 um2), still 1.5 to 1, against 158.4 x 105.6 um for releases 1.x to 3.0. Its core is 145.908 x 95.850 um, 2.16 um inside the south and west edges.
- The pins keep the edges, layers and order of release 1.0, the north-edge order of section "Pins and port budgets" included, but stand at new positions, spread over the shorter edges. The dispatch and credit pins cover 143.9 um of the north edge (3.5 M5 tracks a pin), each issue port the 36.5 um of its bank's slice of the south edge, the load, mispredict and register-port pins the span from 38.08 to 94.01 um above the south edge, and the scan pins the height of the core on the east edge. The LEF abstract that ``make views`` builds into ``build/motala_iq_compact/views`` gives every position and is binding, so rename must stand each of its pins on the M5 track of its partner on the new abstract.
- The clock enters at the west end of the north edge on M5, as before, with ``clk`` 1.548 um from the west edge of the block, fed from the clock spine tap at the north-west corner.
- The assumed bump sites follow the smaller core. Each rail keeps its 40 um array, with a VSS site at the centre of the core and the VDD array offset 20 um east and north, which gives 9 VSS sites and 8 VDD sites over the core, at every pair of the coordinates below, in um from the block's south-west corner. ``scripts/bump_sources.py`` writes the IR check's feed points at these sites into ``signoff/power_sources.toml``.

====== ================================== ======================== ======
Rail   x (um)                             y (um)                   Sites
====== ================================== ======================== ======
VSS    35.114, 75.114, 115.114            10.085, 50.085, 90.085   9
VDD    15.114, 55.114, 95.114, 135.114    30.085, 70.085           8
====== ================================== ======================== ======

The 3% limit still covers the whole on-die drop from these sites down, as section "Power and the bump map" describes, and a bump map of the core that differs from them needs the IR check run again on the real sites. The core balances its tree against release 4.0's timing models, not those of release 3.0 or 2.x.

The latency of the routed block from the ``clk`` pin, in the form of section "Clock", is given below for run r4-fix-record-2 and the views of run release-4.0-fix, built from the same DEF. The registers that face the ports lie within 15.3 ps of the mean at SS and 8.5 ps at FF, and the minimum and maximum paths of the timing models lie 62 ps apart at SS and 35 ps at FF. In run r4-fix-record-2 IR passes at these sites with 1.53% on VDD and 2.24% on VSS at 114.4 mW (estimates, as section "Power and the bump map" says).

======== ======================= ============== ================= =================
Corner   Clock report            Mean arrival   Model, minimum    Model, maximum
======== ======================= ============== ================= =================
SS       248.9 to 300.4 ps       256.4 ps       212.2 ps          273.9 ps
TT       not reported            191.2 ps       160.3 ps          203.8 ps
FF       148.9 to 179.5 ps       155.6 ps       130.0 ps          165.4 ps
======== ======================= ============== ================= =================

Metal-only fixes
----------------

A fix to release 2.0, 2.1, 3.0 or 4.0 that needs no more logic than the free spares hold can be made in the metal layers and vias alone. It is made as a script on a copy of the routed database, as ECO 2 was (``flow/eco2.tcl``, in the commit of release 2.1), and checked by a sign-off configuration of its own whose frozen table keeps ``base_layers``, ``placement`` and ``clock_tree`` to the routed DEF of the release that it fixes.

- Synthesize the fixed RTL and compare it with the release's netlist, to find the registers whose next state changes and the gates that the fix needs.
- List every cell that the fix takes by type and cluster before the script is written, from the cells that the spares list marks free. Every flop must still lie within 20 um of an unused spare of each type after the fix, so take a scarce type from where it is plentiful, or use another type in its place (an AOI21 with a tied input for a NAND2, for example).
- Lift dont_touch from each spare cell used and from its cluster's tie net, move its inputs from the tie net to the fix's nets, and join its output. Inputs left on the tie net stay tied.
- A spare flop is already clocked from the tree and stitched into a scan chain. Move its ``D`` from the tie net to the fix's logic and take its output from ``QN``, which also feeds the next flop's ``SI``. Leave ``CLK``, ``SE`` and ``SI`` as they are, so that the tree and the chains stay unchanged. The captured value of the flop in a scan test changes with the fix.
- Where the fix gates the ``D`` of a flop that a synchronous reset sets or clears, gate it with a net that holds the reset already, as ECO 2 gates the allow flops with the hold flop's own ``D`` net. A gate before the reset changes the value that a reset loads.
- Write the list of used spares, one cell a line with its instance, type, cluster and role, with the cells of every earlier fix in it, and give it to the spare check and the views as ``SPARES_USED``. The spares list of the views then marks each cell free or used.
- Give the fix a revision of its own, the next free one of its base's range (0x05 to 0x0F on release 2.0 and 2.1, 0x10 to 0x1F on release 3.0 and 0x20 to 0x2F on release 4.0, sections "Release 3.0" and "Release 4.0"). Each revision bit ``n`` is wired to ``u_regs.u_revision.tie_hi_<n>`` or ``u_regs.u_revision.tie_lo_<n>``. Move the bit's net to the other cell of its pair for each bit that changes, and put the same value in ``REVISION`` of the patched RTL and in the reference model. Add the new revision and its rule to *Motala-IQ interface*, section "Throttles", and to the register table. The sign-off command's frozen check counts a tie cell left with no connected pin as removed, so each bit moved reads as one cell removed and one added (section "Open items").
- Destroy the wires of each net whose pins changed, route them incrementally, and check that no cell moved, fillers included. The ceiling of rerouted nets in the fix's goals is the count of its plan with a margin.

The spare gates are LVT and of small drive, so a fix on a path with little slack must be timed before it is chosen. A fix that needs more flops or gates than a cluster holds can take them from a neighbouring cluster, at the cost of longer wires.

Open items
----------

Releases 1.0, 1.1 and 2.0 pass the whole sign-off and its release bars (runs release-1.0, release-1.1 and release-2.0, and release-1x-rebuild for the first two again). Release 2.1 does not. In run eco2-record every check that ran passed but two goals, which fail through a fault of the sign-off command (below). Release 3.0 passes the whole sign-off with its release bars from a clean checkout (run release-3.0), with no item open. Release 4.0 passes the whole sign-off on its own limits (run r4-fix-record-2), and from a clean checkout with its release bars (run release-4.0-fix, *Runs*, section "Release 4.0 relaid"). These items stay open or unchecked, each with its reason.

- Release 4.0's worst setup path runs from ``mp_entry`` to the mispredict logic too, with +40.3 ps at SS (run r4-fix-record-2).
- DRC of release 4.0 is the union of separate draws: 20 seeds, the 19 that covered its first layout and seed 64, found among 55 more drawn up to their window clips, checked every one of its 176 windows, each draw clean (run r4-fix-drc-draws, *Runs*, section "Release 4.0 relaid"). No single run covered the whole die.
- The first placement of release 4.0's floorplan left one gcell over bank 3's macros one wire over capacity on M7 at global routing. The layout that release 4.0 takes came from a later placement whose global route ends with no overflow, and the cause, nets between entries south of the macro row and their readers north of it that cross over the macros, was not removed by a change of its own.
- The power of release 4.0 is an estimate, 114.4 mW at TT on the workload (run r4-fix-record-2), with the macros counted as for release 2.0. Its trial top compares no scan port and no TT model, as for releases 2.0 and 3.0, and no rename stand-in has abutted its new abstract.
- Release 3.0's worst setup path runs from ``mp_entry`` to the mispredict distance, with +31.8 ps at SS (run release-3.0). The mispredict port has 451 ps inside the block at 900 MHz, and the restructuring that took the head advance out of that path made its own subtraction slower by some 45 ps at placement (*Runs*, section "Release 3.0").
- DRC of release 3.0 is the union of separate draws: 20 seeds, picked from 60 drawn up to their window clips, checked every one of the 176 windows, each draw clean (run r3-drc-draws). No single run covered the whole die.
- The power of release 3.0 is an estimate, 128.7 mW at TT on the workload (run release-3.0), with the macros counted as for release 2.0 and the sign-off command's share scaled to 1.69 mW. The trial top of release 3.0 compares no scan port and no TT model, as for release 2.0.
- The goals ``cells_added`` and ``cells_removed`` of release 2.1 read 3 each in run eco2-record, where ECO 2 adds and removes no cell. The sign-off command's frozen check counts a cell with no connected pin as absent, so each of the three revision bits that moved from one tie cell of its pair to the other reads as one cell removed and one added. Both goals stand in ``signoff/pending`` as a fault of the command, and release 2.1 has no SIGNOFF PASS with ``--release`` while they stand. ``scripts/compare_cells.py`` compares every instance of the two layouts instead and reads 0 added, removed, moved and resized (*Motala-IQ specification*, section "Release 2.1").
- No single DRC run covered the whole die. The sign-off command's deck checks 36 of the die's 176 windows a draw. On release 2.0's layout the default draw and 24 further seeds checked all 176 windows, each draw clean (*Release 2.0*, section "DRC over the die"). On release 1.0's layout 175 windows were checked, and the windows of ECO 1 were drawn again on its layout.
- DRC of release 2.1 covers only the 26 windows that the 73 rerouted nets of ECO 2 cross, taken as the bounding boxes of their wires (``make eco2-drc-windows``, six seeds). The other 150 windows were checked on release 2.0's layout and not on release 2.1's, and ECO 2 changed no shape in them.
- The power and the IR drop are estimates. The macros count about 6 mW each, the kit's placeholder clock-pin energy plus the 1.5 mW that the sign-off command adds, where the specification plans 1.5 mW in all, so the block reads 114.3 mW (run release-2.0) against the plan's 40 to 60 mW. The grid passes at the larger figure.
- Timing through the macros rests on their typical view with a 10% derate, and is an estimate at SS and FF.
- The timing model cannot carry the block's common clock path beyond the trunk, so a top reads some outputs worse through it than flat timing does, by up to 11.1 ps (the register port's setup at SS in release-1.0). The scan ports and the TT model were not compared at the trial top.
- The abstract obstructs every layer over the block. It was routed at a trial top without a supply connection and without a DRC of the top's GDS.
- The clock gates are not the last stage of the tree, as the plan asked (*Motala-IQ design review*, R6), and the tree resized some of them to SLVT.
- The dispatch pin order changed from lane by lane to bit by bit (finding L1). Rename must match the pin positions of the abstract. The floorplan check holds the block's pins to the stated order, but no trial top has abutted a rename stand-in (finding L1-1).
- The bump map is assumed, since the core gave none (section "Power and the bump map"). The IR check holds only for bumps at those sites.
- No ATPG was run. Only the shift through the eight scan chains is simulated.
- The cell count is 41,842 after synthesis in release 4.0, 41,810 in release 3.0, 40,620 in release 2.0 and 40,259 in release 1.0, at 128 entries, the most that the architecture allows, under the planned 48,000.
- The layout tool's timer takes tie nets as constants and checks no slew on them, while sign-off does. Placement sizes each buffer between a tie cell and macro pins to LVT x8 by rule. A tie net into other cells with a long wire would not be seen by the flow.
- ECO 2 used 37 spare cells, and 761 stay free. The reach from a flop to an unused spare of each type is measured between cell outlines. Between cell centres one flop (``u_dispatch.table_q[235]``) lies 20.22 um from its nearest OAI22 on both releases (run eco2-record), so a limit taken between centres would fail it.
- ECO 2 (release 2.1) has no repair step. Its touched paths kept positive slack in both modes, the least being 40.3 ps of setup at SS at ``rp_rdata[3]`` in the layout tool's timer (run eco2-record), and ``make eco2-timing`` stops the build if one of them fails. Four inverters of release 2.0 are left driving nothing.
- The patched testbench sees the hold at the ports alone. It infers from its own stimulus which banks hold ready uops, and checks a hold write in the last cycle before a reset only where the random runs happen to make one.
- In run release-2.1 the views of release 2.1 were built and its trial top passed at SS and FF. Its LEF equals release 2.0's byte for byte. As for release 2.0, the trial top compares no scan port and no TT model.
- ECO 1 (release 1.1) has no repair step. Its touched paths kept 87 ps of setup at SS and 59 ps of hold at FF, and ``make eco1-timing`` in the kept tree stops the build if one of them fails, which ``make eco1-timing-case`` shows.
- The mutant draw puts no mutant on the stagger's lines. The faults check of release 2.0 plants a patch that undoes the stagger and one that changes the revision, and the bench catches both.

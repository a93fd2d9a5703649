Motala-IQ specification
=======================

Motala-IQ is the integer issue queue of the server core, one instance per core beside rename. It holds up to ``ENTRIES`` uops (128 in this build, a multiple of 4 from 96 to 128 allowed) in a circular array of four banks, wakes them when their source tags are broadcast, and issues up to four uops a cycle, the oldest ready uop of each bank. The block is hardened flat on ASAP7, with sixteen ``fakeregfile_32x46`` macros that hold the payload. This document describes release 4.0 as built, the compact derivative that takes release 3.0's sources at 800 MHz (1.25 ns) to a smaller outline (section "Release 4.0"), and release 3.0, the 900 MHz speed grade (1.111 ns) of release 2.1's function on the die, pins and abstract of release 1.0 (section "Release 3.0"). Releases 1.x and 2.x run at 800 MHz. In release 4.0 the block has 41,842 standard cells after synthesis and 55,811 after placement and routing, 814 of them spare cells and revision ties (run r4-fix-record-2). In release 3.0 the block has 41,810 standard cells after synthesis and 55,573 after placement and routing, 814 of them spare cells and revision ties (run r3-record). Release 2.0 has 40,620 and 53,474, 814 of them spare cells and revision ties (run release-2.0), and release 1.0 had 40,259 and 52,800 (run release-1.0).

The issue policy is the one described for the integer queue of the Alpha 21264 core that the EV7 reuses, which issues up to four instructions a cycle, oldest first (*High-performance computing architecture: the Alpha EV7 processor*, in Russian, section "Where servers begin"). That queue compacts its entries to close the holes left by issued instructions. Motala-IQ keeps its entries in place in a circular array instead, so that the payload can stay in SRAM, and it finds the oldest entry by its distance from the head.

Everything that can be seen at the ports and registers, cycle by cycle, is specified in *Motala-IQ interface*. This document describes the implementation as built, its physical design and its budgets. A measured figure names the run that gave it, and each run is described in *Runs*. Figures that name no run are the plan's estimates. Timing and power figures that pass through a macro remain estimates, because the macro has only a typical Liberty view with placeholder power.

Function and pipeline
---------------------

Rename sends up to four lanes a cycle over the credit link, and the dispatch register captures them at the north edge. In the next cycle they are rotated by the tail into their banks (entry ``i`` in bank ``i mod 4``, row ``i / 4``) and their ready bits are looked up. At the end of that cycle their tags are written into the entry flops and their payloads into the bank's macros. Each bank picks its oldest ready entry into its grant register. In the following cycle the grant register drives the destination tag onto the bank's broadcast bus and the row onto the macro read address. The read data arrives in the read stage, where its parity is checked and it is captured in the issue register that drives issue port ``b``, together with the source tags from the entry flops and the entry identifier. The two load buses from the load-store unit join the four grant buses, and each cycle the six tags are compared against both sources of all entries and of the lanes being written. The latencies seen at the ports are given in *Motala-IQ interface*, sections "Dispatch and credits", "Broadcasts" and "Select and issue".

The registers are listed below with their flop counts in the synthesized netlist and their places in the routed layout of run release-1.0, in die coordinates. The flow fixes only the macros, their channels and the pins, and timing-driven placement puts the registers where the table shows.

.. list-table::
   :header-rows: 1
   :widths: 16 14 40 8 22

   * - Register
     - Unit
     - Contents
     - Flops
     - Placed in run release-1.0
   * - reset register
     - ``motala_iq``
     - ``rst_n`` sampled once
     - 1
     - east of the centre, at (105, 52) um
   * - dispatch register
     - ``iq_dispatch``
     - four lanes as sent, a valid bit for each, and the squash bit of a mispredict
     - 845
     - north band, under the dispatch pins, except 174 payload flops lower down, as far as the south band, and the valid and squash bits near (131, 51) um
   * - ready table
     - ``iq_dispatch``
     - one ready bit for each of the 256 tags
     - 256
     - east edge, 43 to 74 um up
   * - entry flops
     - ``iq_entry_array``
     - per entry, three tags with a broadcast bit and a wrap bit behind the entry's clock gate (26 flops), and a valid, an issued and two ready bits (4 flops)
     - 3,840
     - source tags of bank 0 along the west edge, of bank 1 to the north-west, of bank 3 north of the centre and of bank 2 to the north-east, and the other entry flops across the middle of the die and in the south band, with 771 entry flops below the macro row in all
   * - start mask and grant register
     - ``iq_bank_select``
     - per bank, the start rows of the next pick, and the valid bit, row, destination tag, broadcast bit and wrap bit of the grant
     - 300
     - centre, 47 to 120 um east, except 10 flops in the south band
   * - load register
     - ``iq_control``
     - two load tags with their valid bits
     - 18
     - west third, 49 to 76 um up
   * - mispredict register
     - ``iq_control``
     - valid bit, branch identifier, the branch's distance from the head, passed flag and a younger mask of one bit per entry
     - 146
     - south of the centre, near (71, 40) um
   * - head, tail and credits
     - ``iq_control``
     - head, tail, occupancy, the credit model of rename, the credits returned and ``cr_count``
     - 48
     - east of the centre, 85 to 128 um east
   * - read stage and issue register
     - ``iq_payload_bank``
     - per bank, the valid bit, row and wrap bit of the read, then the payload, source tags, entry identifier, valid bit and parity error of the issued uop
     - 868
     - issue register in the south band under issue port ``b``, and 18 of the 28 read-stage flops above the macro row
   * - register port
     - ``iq_regs``
     - request, registers, phase counter, a grant-allow bit per bank and the read data
     - 125
     - east edge, above the macro row, all but eight flops beyond 120 um east

Wakeup and select form a two-cycle loop. The four grant registers and the load register are the only sources of the six tag buses. The ready flops of the entries and the ready table are their only destinations, directly or through the ready logic of the lanes being written. The valid bit of a grant bus also passes through the cancel described under Mispredicts, which reads the entry's valid bit and the mispredict register. The loop is thus one register-to-register path in each direction.

A lane's ready bits are the OR of rename's bit, the ready table and the broadcasts of the cycle in which it is written. A source is written as not ready when an older lane of the same group is valid, writes a register and has that destination tag. The ready table is cleared by the same kind of lane once it is accepted. The two qualifiers agree for any lane that is written, because credits drop the youngest lanes first and a mispredict drops the whole group. A store or any other uop that writes no register therefore masks nothing, whatever its destination field holds.

Select in each bank is a circular priority pick over the bank's rows. The start row depends on whether the bank lies below the head's bank, as given in *Motala-IQ interface*, section "Select and issue". It is registered as a mask of rows. In releases 1.x and 2.x the mask is computed a cycle ahead from the head that the next cycle will have, and in release 3.0 it steps with the bank's own head entry (section "Release 3.0"). The throttle enters the pick as a registered grant-allow bit per bank from ``iq_regs``, which compares the next phase with the next throttle value a cycle ahead and keeps that compare off the select path.

Mispredicts
~~~~~~~~~~~

As in other processors that execute past a predicted branch, the uops behind a mispredicted branch are discarded and execution resumes on the correct path (*Modern high-performance computers*, section "The Motorola MC88110 processor", on branch handling). The queue's part of that recovery is to invalidate the younger entries and to cancel younger grants that are already in flight. Register state is restored outside the block.

Age is the distance of an entry identifier from the head, taken modulo 2 * ``ENTRIES``. Cycles are counted as in *Motala-IQ interface*, with the mispredict on the port in cycle 0. The branch's distance and the younger mask are computed in cycle 0, straight from the port, which keeps that arithmetic out of cycle 1. At the end of cycle 0 the mispredict register takes these values:

- the branch identifier and a valid bit;
- the distance of the branch from the head that cycle 1 will have, that is, the head after the advance of cycle 0;
- a passed flag, set when that distance is ``ENTRIES`` or more, which means that the head has passed the branch;
- a younger mask with one bit per entry, set where the entry's index is greater than the branch's index and inverted when the branch's wrap bit is set.

The register holds these values for cycle 1 only. In cycle 1 the mispredict acts when the passed flag is set, or else when the distance is below the occupancy. The passed test thus comes before the test against the tail, and a branch that the head has passed empties the queue instead of being taken as beyond the tail. An entry is younger than the branch when its mask bit differs from its stored wrap bit, which is exact for any entry in the queue. At the end of cycle 1 the younger entries (all entries, for a passed branch) become invalid, and the tail moves to the entry after the branch (to the head, for a passed branch). The head does not advance past the new tail.

Grants in flight are cancelled at two points.

- The grant register cancels its grant, with no broadcast and no macro read, when the granted entry was invalidated at the last edge or is younger than a mispredict in its cycle 1. This covers the grants of cycles 0 and 1.
- The read stage does not load the issue register when a mispredict is in its cycle 1 and the uop being read is younger than the branch. This covers the grants of cycle -1, whose tags were broadcast in cycle 0. The test compares signed distances from the current head, each taken modulo 2 * ``ENTRIES`` and read from -``ENTRIES`` to ``ENTRIES``-1, because the head may already have passed the entry or the branch, which then has a negative distance.

The lanes of cycle 0 sit in the dispatch register in cycle 1 and are not written. The lanes on the port in cycle 1 have their credits counted for return at once, and the squash bit blocks them when they reach the dispatch register in cycle 2. The credits of both groups return in cycle 2, with those of the invalidated entries. Rename's correct-path lanes therefore start in cycle 2, which also suits a rename that registers the mispredict before redirecting. A second mispredict in cycle 1 loads the register again and is tested in cycle 2 against the occupancy that the first one left. The outcomes are those of *Motala-IQ interface*, section "Mispredicts", which also lists the rules that the branch unit and the load-store unit must keep.

Units and placement
-------------------

The data flows from north to south, from the dispatch pins through the entry array and the macros to the issue pins. In run release-1.0 most of the dispatch register lies along the north edge under its pins, the four lanes side by side as the pins are, and each issue register in the south band under its bank, as planned. The placer gathered the select and mispredict registers near the centre and put the head, tail and credit registers east of it. The read stage of banks 2 and 3 stands above the macro row east of the centre, and most of that of banks 0 and 1 in the south band. The ready table and the register port went to the east edge. The entries of the four banks do not stand above their own macros. Their source tags lie in the north half and along the west edge, bank by bank, and their other flops across the middle of the die and in the south band. In all, 771 entry flops went below the macro row.

===================================== ==============================================================================================
Unit                                  Contents
===================================== ==============================================================================================
``motala_iq``                         ports, reset register, connections between the units
``iq_dispatch``                       dispatch register, credit check, rotation by the tail, ready table, ready logic of the lanes
``iq_entry_array``                    entry flops and their clock gates, six-bus wakeup compare, mispredict kill
``iq_bank_select`` (four)             start mask, head row, circular oldest-first pick, grant register, tag multiplexer, grant cancel
``iq_payload_bank`` (four)            four macro wrappers, read stage and its cancel, parity check, issue register and its clock gates
``iq_parity_check``                   eight even-parity groups of 22 payload bits, one in each payload bank
``iq_control``                        head, tail, occupancy, credit model and ``cr_count``, mispredict register, load register
``iq_regs``                           register port, throttles and grant-allow bits, phase counter, status, error counts, entry state
``iq_payload_ram``, ``iq_clock_gate`` wrappers of the macro and of the ``ICGx2_ASAP7_75t_L`` clock gate
===================================== ==============================================================================================

Macros and payload
------------------

Each bank keeps its payload in four ``fakeregfile_32x46`` macros, one write port and one read port each. Row ``r`` of bank ``b`` holds entry ``4r + b``, so a bank of 128 entries fills all 32 rows, and at 96 entries rows 24 to 31 are unused. The 184-bit payload is stored as sent, cut into four 46-bit slices.

====== ================= ====================================================
Macro  Payload bits      Fields
====== ================= ====================================================
0      ``[45:0]``        operation, immediate bits 13 to 0
1      ``[91:46]``       immediate bits 31 to 14, PC bits 27 to 0
2      ``[137:92]``      PC bits 47 to 28, predicted target bits 25 to 0
3      ``[183:138]``     predicted target bits 47 to 26, destination, reorder-buffer index, parity
====== ================= ====================================================

Writes come from the dispatch register in the cycle after a lane arrives, with the write mask tied high. Reads come from the grant register. Both macro clocks are ``clk``, ungated, because the read and write enables already stop unused accesses. The kit's behavioural model of the macro does not compile and ORs each write into the old word, so the project supplies a model of its own for simulation.

The read data leaves the macro 218 ps after its clock in the typical view, or 240 ps with the 10% late derate that the constraints give the macro's arcs. At 800 MHz that leaves 1,250 - 240 - 35 = 975 ps, less the issue register's setup, for the parity check (a tree over 22-bit groups) and the capture, and at 900 MHz (release 3.0) it leaves 1,111 - 240 - 35 = 836 ps. The macro's inputs need 50 ps of hold, and the typical view serves all three corners. The plan estimated about 80 ps of delay, two to three ``HB*`` cells, on each of the roughly 190 address and enable inputs. Hold repair instead adds delay cells where the extracted timing asks for them, and their total is given under Budgets. The channels carry routing only, so these cells and the buffers of the macro pins stand in the rows at the channel mouths, described under Floorplan.

The kit's bar on the smallest cell sizes (``*x1p*`` and ``*xp*``) also covers the ``HB*`` delay cells. Synthesis frees them, while layout keeps them barred until hold repair after the clock tree, because port buffering and slew repair would otherwise take them as their smallest buffers. Synthesis maps the registers to ``DFFHQN`` flops with ``SDF*`` barred, and after the power grid the flow swaps each for the ``SDFH`` scan flop of the same drive. Layout bars the RVT and SLVT versions of both, so the flops stay LVT. The clock gates are instantiated in ``iq_clock_gate`` as ``ICGx2_ASAP7_75t_L`` and kept untouched by synthesis.

Clocks
------

There is one clock, ``clk``, at 1.111 ns in functional mode in release 3.0 (1.25 ns in releases 1.x, 2.x and 4.0) and at 10 ns for scan shift on the same root in every release. It enters at the west end of the north edge on M5, fed from the core's clock spine tap at the north-west corner. The latency that the core's top level must provide for it is given in *Motala-IQ integration notes*, section "Clock".

The tree starts with a trunk of four ``BUFx16f_ASAP7_75t_L`` buffers, spread over 123.7 um from just inside the core corner by the pin to the centre of the core. The trunk nets are routed on M6 and M7 under a non-default rule of double width and double spacing, and the trunk is held fixed while the rest of the tree is built. Below the trunk the tree builder grows the tree from the clock with LVT ``BUFx4``, ``BUFx8``, ``BUFx12f`` and ``BUFx16f`` buffers, a 40 ps skew target and a 60 ps slew limit. Clock nets route on M4 to M7, and the SLVT buffers held in reserve for the insertion were not needed. Timing repair did resize clock gates, and in run release-1.0 92 of the 192 gates are SLVT, 36 RVT and 64 LVT.

The 192 clock gates are not the last stage of the tree. The builder takes the flops behind each gate as its sinks and balances them with the free flops, so that each gate stands about 95 ps above its flops with buffers below it. The plan made each gate the last stage, with its gated net listed to the builder, but the builder then balanced each gated branch on its own and the gated flops arrived about 80 ps after the free ones (*First clock tree and route*, section "Clock tree", run backend-1).

========================================== ======= ==========================
Gated group                                Gates   Flops per gate
========================================== ======= ==========================
entry tags with broadcast and wrap bits    128     26
dispatch register, per lane                32      27, and 21 in the last
issue register, per bank                   32      26
========================================== ======= ==========================

A lane's register holds 210 gated bits and an issue register 208, each cut over eight gates, and their valid bits run on the free clock. The gates hold 5,000 flops, and 1,447 flops are free.

The 32 macro clock pins (``rclk`` and ``wclk`` of each macro) are taken off the clock while the tree is built, because the builder would otherwise give the macros a tree of their own, far from the flops in latency. Each macro then receives a separate buffer beside its clock pins, which drives both pins. It is fed from the net above one of the nearest leaf drivers of free flops, or from the net one level higher, with the feed and the size (``BUFx4`` to ``BUFx16f``) that bring its arrival nearest the mean of the flops. Gated nets do not feed a macro, since the macro clocks run free. In run release-1.0 the macro arrivals landed between 0.3 ps before and 8.4 ps after the flop mean on estimated wires. The tree is then evened out once more with the macro buffers on it.

The routed clock report of run release-1.0 gives these late arrivals with derates, from the ``clk`` pin.

======= ====================== ======= ============ =========== ===========
Corner  Sinks                  Count   First (ps)   Last (ps)   Skew (ps)
======= ====================== ======= ============ =========== ===========
SS      end of the trunk       1       130.0        130.0
SS      free flops             1,447   289.7        307.4       17.7
SS      gated flops            5,000   268.5        312.9       44.4
SS      macro clock pins       32      294.0        304.1       10.2
SS      all sinks              6,479   268.5        312.9       44.4
FF      end of the trunk       1       77.4         77.4
FF      free flops             1,447   171.4        188.8       17.4
FF      gated flops            5,000   162.7        190.7       27.9
FF      macro clock pins       32      173.0        187.1       14.2
FF      all sinks              6,479   162.7        190.7       27.9
======= ====================== ======= ============ =========== ===========

The budgets below are for SS. The trunk and the tree were given separate budgets because the trunk's length is fixed by the pin's corner and the tree's depth by the sink count. The measured figures are those of the routed clock report above.

=============================================================== ============== =========== ==================================
Item                                                            Plan           Limit       Measured, run release-1.0
=============================================================== ============== =========== ==================================
trunk, pin to core centre                                       100 ps                     130.0 ps
tree below the trunk, gate stage included                       220 ps                     182.9 ps at most
insertion, pin to any flop or macro clock pin                   320 ps         350 ps      312.9 ps
skew among flops                                                50 ps                      44.4 ps
macro clock pins about the flop mean                            within 15 ps               inside the flop spread
skew across the domain, macros included                         65 ps          80 ps       44.4 ps
=============================================================== ============== =========== ==================================

The trunk takes 130 ps against the plan's 100 ps, and the shallower tree below it makes up the difference, leaving the insertion 37 ps inside the limit. The skew among flops is 44.4 ps, inside the plan's 50 ps, and the gated flops set both ends of it. In run release-1.0 the sign-off command measured 44.1 ps of skew, a worst clock-pin slew of 41.2 ps at TT against 60 ps, and the registers that face the ports within 23.1 ps of the mean arrival at SS.

Scan
----

Scan replaces each of the 6,447 flops with the ``SDFH`` scan flop of its drive after the power grid, and stitches eight chains by location after global placement. Chain ``k`` takes the ``k``-th band of flops counted from the south. It runs west along the south half of its band and back east along the north half, and thus starts and ends beside its pins on the east edge. In run release-1.0 chain 0 holds 805 flops and the other seven 806 each. The scan flop has only a QN output, so each stage of a chain inverts, as *Motala-IQ interface*, section "Scan", states for the ports. ``scan_en`` is buffered by design repair like other nets of high fanout, and has 40% of the 10 ns shift period at its port. The test enable of each clock gate is tied to ``scan_en``, which lets the gated flops shift with the others. The layout flow leaves ``scan_en`` without a case value, in order that repair sees the functional and the shift paths in one session and pads hold on both. From release 3.0 on, the flow's sessions time the paths from ``scan_en`` at the shift period, and in release 4.0 sign-off times them in shift mode (section "Scan enable in the layout flow").

Reset
-----

``rst_n`` is the core's synchronous reset, active low, and rename takes the same signal. The queue registers it once in the reset register at its top level, and the registered reset is distributed as an ordinary data signal with a full cycle to reach its flops. The credit register alone also takes ``rst_n`` straight from the port, so that ``cr_count`` falls to 0 a cycle ahead of the other outputs. The reset is synchronous because no ASAP7 scan flop has a reset pin, and a synchronous reset lets each flop be scanned. It clears the valid bits of the entries and of the pipeline registers, the issued bits, the pointers, the credit model, the throttles, the entry select register, the phase counter and the status and error counts. It sets the grant-allow bits and the ready table. The tags and the payload are not reset, because nothing reads them in an invalid entry. What is seen at the ports during and after reset is given in *Motala-IQ interface*, section "Reset".

Floorplan
---------

The outline is the die, a rectangle of 1.5 to 1, wider than tall. Its area was derived from the first synthesized netlist and frozen at RTL freeze: the standard-cell area plus the macro area, divided by the starting utilization of 0.47, plus a margin of 2.16 um on each side, or at most 16,728.1 um2. The macro area is that of the LEF outlines (16 x 6.08 x 16.8 um = 1,634 um2), not the smaller Liberty area. The die is 158.4 x 105.6 um (16,727 um2), exactly 1.5 to 1 on the manufacturing grid of 0.001 um. The core starts 2.16 um from its south and west edges and takes as many whole sites (0.054 um) and rows (0.27 um) as fit inside the same margin at the north and east, which gives 154.062 x 101.25 um. The flow prints beside it the size that the current netlist alone would give. Releases 1.0 to 3.0 share this outline. Release 4.0 keeps the arrangement of this section on a smaller die of the same shape, derived in section "Outline and utilization of release 4.0".

============================================ ======================================
Item                                         Run release-1.0
============================================ ======================================
standard-cell area after synthesis           5,720.8 um2
core                                         154.062 x 101.25 um, 15,599 um2
die                                          158.4 x 105.6 um, 16,727 um2
utilization at the floorplan                 47.2%
utilization after routing                    57.4% (cells, taps and macros)
standard-cell area after routing             7,268 um2
============================================ ======================================

Macro row and channels
~~~~~~~~~~~~~~~~~~~~~~

The sixteen macros stand in one row across the south, bank 0 at the west and bank 3 at the east. The four macros of each bank form two mirrored pairs, the west macro of a pair in orientation FN and the east one in N, so that their pins (all on the macro's left edge, on M4) face a shared channel. The backs of neighbouring pairs abut. The macros take 16 x 6.08 = 97.3 um of the 154.1 um width, which leaves 56.8 um for eight channels of 7.04 to 7.10 um, and the slice of each bank is 38.5 um wide.

A channel that narrow cannot hold rows with taps, so the channels carry routing only, under a placement blockage that reaches 1.08 um beyond the macros at both ends. A channel has about 193 M3, 145 M5 and 108 M7 tracks across its width, or about 440 vertical tracks. The two macros of a channel have 208 signal pins besides the write masks, plus four clock pins and two tie nets for the masks, so about half the tracks are used. The delay cells, tie cells and buffers of the macro pins stand in the full rows at the north and south mouth of each channel.

The row sits 56 rows (15.12 um) above the south core edge, from 15.12 to 31.92 um above it. The band below it holds the issue register and the output buffers of each bank in full rows with taps, between the macros of that bank and its issue port, and in run release-1.0 also 771 entry flops. The logic above the row is placed as described under Units and placement.

The macro row and its channels block a strip of 154.1 x 16.8 = 2,588 um2, which leaves 13,011 um2 of rows. The plan's 5,700 um2 of cells would have filled 44% of those rows, and the 7,268 um2 of routed standard cells fill 56% (run release-1.0).

Pins
~~~~

Pins are placed by script from the port names and spread evenly over their span on the routing tracks. The north edge takes the credit pins and then the dispatch pins by field and bit, with the four lanes of each bit side by side (``dp0_payload[0]``, ``dp1_payload[0]``, ``dp2_payload[0]``, ``dp3_payload[0]``, ``dp0_payload[1]`` and so on). The south edge takes the issue ports bank by bank. The plan had the dispatch pins lane by lane, but each bank's write mux takes a payload bit from all four lanes, so the muxes of every bank gathered at the die centre between the lanes' pins and overflowed global routing there. With the lanes of a bit within 0.6 um of each other, no gcell edge was over capacity with five placement seeds (*Bank placement and the write crossbar*, run bank_place). North and south pins use M5 and the west and register-port pins use M4, both with a track pitch of 0.048 um in the ASAP7 technology LEF. The scan pins use M6 (0.064 um), so that they share the east edge with the register port. The west and east pins stand above the macro row, between 4 um above it and 4 um below the north core edge, a span of about 62 um.

======= ======================================= ======= ====== ============================ ============== ===============
Edge    Interfaces                              Pins    Layer  Span                         Mean pitch     Tracks a pin
======= ======================================= ======= ====== ============================ ============== ===============
north   ``clk``, ``rst_n``                      2       M5     1.5 um at the west end
north   dispatch, credits                       852     M5     152 um                       0.178 um       3.7
south   one issue port                          209     M5     38.5 um, its bank slice      0.184 um       3.8
west    load results, mispredict                27      M4     62 um                        2.3 um         48
east    register port                           75      M4     62 um                        0.83 um        17
east    scan                                    17      M6     102 um                       6.0 um         94
======= ======================================= ======= ====== ============================ ============== ===============

The north and south edges are the tight ones. The dispatch lanes and credits have 152 / 0.048 = 3,167 M5 tracks for 852 pins, and an issue port has 38.5 / 0.048 = 802 tracks for 209 pins, so each pin has between three and four tracks, which leaves a free track between neighbouring pins for access. The 1,809 signal pins of the block, with their budgets, are listed in *Motala-IQ integration notes*, section "Pins and port budgets".

Power grid and routing
----------------------

Signals route on M2 to M7, and M1 is left to the pin access of the cells. Clock nets route on M4 to M7, and M8 and M9 carry power only. Global routing keeps the platform's reserve of a quarter of the tracks on M2 and M3, which carry the pin access, and a reserve of 15% on M4 to M7, which reach no cell pin. With a quarter on every layer, global routing had left 53 gcell edges over capacity in run backend-1. The flow then pads the cells of crowded gcells and routes again, for up to four rounds. The denser grid of run pdn_ir took M4 tracks beside the M5 straps at the die centre, where the lane muxes of the payload writes and the register port's select lines cross, and left 8 edges over there (run signoff-2). Global placement therefore swells cells where its own route estimate passes 90% of capacity rather than 100% (*Global route overflow at the die centre*, run gr_fix). In run release-1.0 global routing ended with no edge over capacity, and detailed routing with no violation. The grid has these layers:

- M1 and M2 rails along the rows.
- Straps on M5, M6 and M7, with M5 straps over each macro that join its M4 supply pins, and M6 and M7 straps over each macro that lie closer than over the logic.
- M8 (east to west) and M9 (north to south) filled with straps 0.48 um wide and 0.04 um apart, VDD and VSS alternating, which take the current from the bump sites.

The M9 straps are the block's supply pins. The pitches of M5 to M7 are set against the IR check below.

Static IR drop is judged at TT (0.70 V), with 1.5 mW in each macro at 800 MHz and 1.69 mW at 900 MHz (release 3.0). The check is fed at the sites of the core's power bumps over the block, and not at the whole of M9, which would hide the drop in M8 and M9. The assumed bump map is given in *Motala-IQ integration notes*, section "Power and the bump map". Each rail's bumps lie on a 40 um array, which puts 8 VDD sites and 9 VSS sites over the block. The 3% limit covers the whole on-die drop from the bumps down.

============================================================ ===========================
Item                                                         Estimate
============================================================ ===========================
limit per rail, 3% of 0.70 V                                 21 mV
block power                                                  40 to 60 mW
macro row, 16 x 1.5 mW over 2,570 um2                        24 mW, 9.3 W/mm2
whole core, over 15,605 um2                                  2.6 to 3.8 W/mm2
current per rail                                             57 to 86 mA
current per VDD site, worst                                  86 / 8 = 11 mA
lumped resistance from a site to the farthest cell it feeds  21 mV / 11 mA = 1.9 ohm
============================================================ ===========================

Bump feeds on a 50 um pitch would give 3 to 6% at this power density with a plain grid (finding R7 of *Motala-IQ design review*). The drop scales roughly with the area that each site feeds, and on a 40 um pitch that area is (40 / 50)^2 = 0.64 as large, which gives about 1.9 to 3.8%, still over the limit at the upper end. The filled M8 and M9 and the M6 and M7 straps over each macro are there to close that gap.

With the grid above, the IR check passes at 1.63% on VDD and 2.30% on VSS in run release-1.0. The figures are estimates, because they rest on the macro power given under Budgets. The earlier grid had failed in run signoff-1 with 17.1% on VDD and 35.0% on VSS, and was redesigned in run pdn_ir (*Power grid against the static IR check*).

Budgets
-------

The cell count was planned at 48,000, with ``ENTRIES`` to be set within 96 to 128 after the first synthesis to come nearest to that figure. Synthesis gives 40,259 cells at 128 entries (run release-1.0), the most that the architecture allows. ``ENTRIES`` therefore stays at 128, and the block comes in under the planned count without padding. The limits below hold for every release. The measured figures of this section are those of the 800 MHz grade, and those of release 3.0 are given in section "Release 3.0".

=============================================== ======================================== ================================================ ==================================
Item                                            Plan                                     Limit                                            Measured
=============================================== ======================================== ================================================ ==================================
standard cells                                  48,000                                   96,000                                           40,259 after synthesis, 52,800
                                                                                                                                          placed, run release-1.0
setup at SS, 5% OCV, 35 ps uncertainty          select and broadcast paths within        WNS 0 or better                                  +39.7 ps, run release-1.0
                                                1.1 ns after placement
hold at SS and FF, 8 ps uncertainty             hold cells about 5% of cell area         WNS 0 or better, hold cells at most 10%          +30.0 ps at SS, +13.8 ps at FF,
                                                                                                                                          hold cells 4.25%, run release-1.0
SLVT                                            LVT first for flops and clock buffers    at most 32% of cells                             0.94% of cells, run release-1.0
clock insertion at SS                           320 ps                                   350 ps                                           312.9 ps, run release-1.0
clock skew, macros included                     65 ps                                    80 ps                                            44.4 ps at SS, 27.9 ps at FF,
                                                                                                                                          run release-1.0
static IR drop at TT                            under 3% with the grid above             3% on VDD and on VSS                             1.63% on VDD, 2.30% on VSS,
                                                                                                                                          estimate, run release-1.0
power at TT                                     40 to 60 mW                              none given                                       113.9 mW on the workload, estimate,
                                                                                                                                          run release-1.0
=============================================== ======================================== ================================================ ==================================

Repair after the clock tree and at global route aims at 15 ps of hold over the bound, and the ECO stage on the routed database at 10 ps of hold and 5 ps of setup. The hold margin covers three things. The spread between placement seeds moved the worst hold by about 3 ps (+6.2 ps against +2.9 ps in shift mode, run gr_fix). The block's hold reads 4 to 6 ps worse in flat timing at the core's top level than alone. The flow's timing of hold agrees with sign-off's within 0.3 ps, so the margin reaches sign-off whole (run eco_timing). Setup needs less, because the flow reads the worst setup path at SS up to 12 ps slower than sign-off does.

The slacks, the cell counts, the power and the IR drop come from the sign-off command in run release-1.0. Its size check counts 40,081 of the synthesized cells, leaving buffers and ties aside. The hold-cell and SLVT shares come from the project's checks on the database of that run, and the clock figures from its routed clock report. Of the 113.9 mW, 95.2 mW is in the sixteen macros. The kit's placeholder Liberty view gives each macro 4.45 mW of clock-pin energy, charged on its two ungated clocks each cycle, and the sign-off command adds the specification's 1.5 mW, so each macro counts about 6 mW where the plan allowed 1.5 mW. The power and the IR drop built on it are therefore estimates.

Cells by unit are counted from the instance paths of the synthesized netlist of run release-1.0, without the sixteen macros. The cells at the top level are logic that synthesis moved across the borders of the units, more than half of it inverters.

============================================ ========= ================================ =======
Unit, at 128 entries                         Plan      Measured, run release-1.0        Flops
============================================ ========= ================================ =======
entry array and wakeup                       21,000    25,371                           3,840
dispatch and ready table                     8,500     3,011                            1,101
select (four banks)                          5,500     1,294                            300
register port                                4,500     2,327                            125
payload path                                 2,000     4,168                            868
control                                      2,000     606                              212
top level                                              3,482                            1
total after synthesis                        43,500    40,259                           6,447
buffers, clock tree and hold cells           4,500     12,541 added in layout
total placed                                 48,000    52,800
============================================ ========= ================================ =======

The figures below are those of the 800 MHz grade, where a cycle of 1,250 ps less 35 ps of setup uncertainty leaves 1,215 ps. Those of release 3.0 are given in section "Release 3.0". The plan kept the select and broadcast paths within 1.1 ns after placement, which leaves 115 ps for the routed wire and the clock tree, of which the 5% derate takes about 55 ps on a 1.1 ns path. After placement with ideal clocks the worst slack was -23.6 ps in run release-1.0, on the wakeup from a tag of the load register to the ready bits of bank 0's entries, and the repair after the clock tree closed it. After routing the worst setup path runs from ``dp3_valid`` to the credit count, with +39.7 ps at SS (run release-1.0). At 800 MHz the port budgets leave the following time inside the block, counted from the mean clock arrival at its registers.

====================== ============== =====================
Port                   Budget         Time inside
====================== ============== =====================
dispatch, ``rst_n``    500 ps         715 ps
credits                500 ps         715 ps
issue ports            560 ps         655 ps
mispredict             625 ps         590 ps
load results           690 ps         525 ps
register port          440 ps         775 ps
====================== ============== =====================

The plan's hold-cell budget was 5% of 5,700 um2, or 285 um2, about 4,900 ``HB1xp67`` cells of 0.058 um2. It allowed about 190 x 2.5 = 480 cells (28 um2) for the macro inputs, one cell for each of at most 900 port inputs (52 um2), and about 200 um2 for the scan stitches between neighbouring flops on different leaves at FF. Port hold is counted from the mean clock arrival, so an input needs delay cells only where its register is clocked after that mean. Hold repair pads to a margin of 15 ps in the clock-tree and global-route stages and of 10 ps after routing, because the block's hold reads some 5 ps worse in flat timing at the core's top level. On the database of run release-1.0 the project's hold-share check counts 4,676 hold cells of 308.6 um2, 4.25% of the 7,267.8 um2 of standard cells, against the limit of 10%. In that run the flow's final timing read +14.2 ps of hold at FF, and the sign-off command +13.8 ps at FF on a scan stitch between two flops of the issue register of bank 0, the thinnest margin of the block.

ECO 1
-----

Release 1.1 is release 1.0 with ECO 1, a functional change made on the routed database of release 1.0. It changes two things, both in ``iq_regs``:

- The throttle windows are staggered by bank. Bank ``b`` compares the next phase less ``4*b``, modulo 16, with its next throttle value, where release 1.0 compared the next phase itself. A throttle of ``n`` still allows ``n`` grant cycles in every 16, and with equal throttles the windows of the banks start 4 cycles apart. The rule of each revision is given in *Motala-IQ interface*, section "Throttles".
- The revision field of ``ID`` reads 0x02, where release 1.0 reads 0x01.

With equal throttles in release 1.0, every bank's window opens at phase 0, so the four banks grant in the same phases and stop together, and the issue current of the block steps by four banks at once. Staggered windows spread those steps over the 16 cycles. Reset, the timing of a throttle write and every other rule of the ports and registers stay as in release 1.0.

ECO 1 left the sources, constraints and flow scripts of release 1.0 as released, so that the build of release 1.1 still makes the database of release 1.0. Its change to the sources is a patch under ``eco/``, which that build applies to a copy of them, and the testbench runs on that copy. No new synthesis or layout is made for the database. A script, ``flow/eco1.tcl``, changes the logic cell by cell on the routed database of release 1.0, and the patched RTL is synthesized only as the reference of the equivalence checks. Ports, pins, pin order, outline and clock tree are those of release 1.0.

ECO 1 has its own sign-off configuration, ``signoff/motala_iq_eco1.toml``, with the locked limits of release 1.0. Its frozen table holds the ports, pins, pin order, outline, clock tree and placement to the routed database of release 1.0, and its goals allow no cell of that database to move or go, at most 10 cells to be added and at most 18 nets to be routed again, the plan of 8 and 14 with room for two repair buffers. The run is recorded in ``runs/eco1.rst``. ECO 1 adds eight gates, moves no cell of release 1.0 and routes 14 nets again. Its touched paths keep at least 87 ps of setup at SS and 59 ps of hold at FF, and the block's worst slacks stay those of release 1.0, +39.8 ps of setup at SS and +13.8 ps of hold at FF in run release-1.1. The other figures in this document are those of run release-1.0.

Release 2.0
-----------

Release 2.0 has the function of release 1.1, with ECO 1 folded into the sources. The staggered throttle windows are part of ``iq_regs``, and the stagger run and the rule of the new revision are part of the testbench and the reference model. The revision field of ``ID`` reads 0x03, so ``ID`` reads 0x4D510380 at 128 entries. Apart from that field, every rule of the ports and registers is that of release 1.1 (*Motala-IQ interface*, section "Throttles").

Release 1.x has no spare cells, and synthesis folds its revision field into the read logic of the register port, so any later fix of its function needs new base layers. Release 2.0 is therefore a new base. It is laid out again on the die of release 1.0 with the same pins and pin order, and carries ECO 1's function, spare cells for fixes in metal, and a revision field that metal alone can change. In the sources the revision is the constant ``REVISION`` of ``iq_regs``, which reaches the read logic on the 8-bit net ``id_revision``.

Releases 1.0 and 1.1 are built from their own sources, kept as they were at release 1.1, so the sources of release 2.0 change neither of them.

Release 2.0 is synthesized, placed and routed again with the flow of release 1.0. The floorplan, the power grid, the macro row and the clock plan are those of release 1.0, and no report of the new layout gave a reason to change them. The flow adds two steps after global placement, the spare clusters and the revision tie pairs below, ahead of scan stitching and the clock tree. The figures of release 2.0 are those of run release-2.0 (*Release 2.0*), and the other figures in this document remain those of run release-1.0.

Spare cells
~~~~~~~~~~~

Spare cells let a later fix of the function be made in the metal layers alone. They stand in clusters, and every cluster holds the same mix.

============ ===================== ======
Type         Cell                  Count
============ ===================== ======
NAND2        ``NAND2x1``           2
NOR2         ``NOR2x1``            2
inverter     ``INVx2``, ``INVx4``  3
buffer       ``BUFx2``, ``BUFx4``  2
AOI21        ``AOI21x1``           1
OAI21        ``OAI21x1``           1
AOI22        ``AOI22x1``           1
OAI22        ``OAI22x1``           1
XOR2         ``XOR2x1``            1
XNOR2        ``XNOR2x1``           1
scan flop    ``SDFHx1``            2
tie high     ``TIEHIx1``           1
tie low      ``TIELOx1``           1
============ ===================== ======

All are LVT cells of the ``_L`` library, as are the block's flops. NAND2, NOR2 and the inverters make any small function. The AOI and OAI gates make a 2-to-1 mux, an enable or a masked compare in one cell, which are the usual parts of a fix to select, throttle or pointer logic. XOR2 and XNOR2 make the compares and parity terms that the phase, window and parity logic are built of. The buffers drive a net that a fix makes longer. The two flops let a fix add a register stage or a flag. Drives of 1 to 4 suit wires of a few micrometres, the reach within a cluster's area.

Release 2.0 has 42 clusters, 798 cells, which is 1.49% of the 53,474 placed standard cells (run release-2.0). Thirty-nine clusters stand on a grid over the standard-cell area, each at the centre of an equal tile. The band south of the macro row (2.16 to 17.28 um) has one row of seven tiles of 22.0 x 15.1 um, and the band north of it (34.08 to 103.41 um) four rows of eight tiles of 19.3 x 17.3 um. Every point of a band is therefore at most 18.6 um (Manhattan) from a cluster centre in the south band and 18.3 um in the north band, under the 20 um from every flop to a full cluster that the placement of the clusters aims at. Three more clusters stand at the centres of the flops of the register port (``rp_rdata``, the address and request registers), of the throttle (``throttle_q``, ``allow_q``, ``phase_q``) and of the head, tail and credit registers, taken from global placement. In run release-2.0 the flop farthest from a full cluster lies 18.2 um from it, and the cells of each cluster lie within 3.3 um of its centre.

The flow places the clusters after global placement, two rows of cells about each centre, and detailed placement legalizes them with the rest. Every gate input and each flop's ``D`` is tied to the cluster's ``TIELO``. The ``TIEHI`` output is left open as a source of 1 for a fix, and so are the gate outputs. The gates, the tie cells and the tie nets are set dont_touch, which keeps them from repair, resizing and removal in every later stage. The spare flops are left free, because the tree builder stops on a flop under dont_touch. They take ``clk`` before the tree is built, so that the builder balances them with the free flops, ``scan_en`` on ``SE``, and they join the scan chains with the other flops. The chains grew from 805 and 806 flops to 816 and 817, and the clock report counts 1,531 free flops where release 1.0 had 1,447. A fix that uses a spare flop thus leaves the tree and the chains as they are.

Cells are named ``spare_<cluster>_<type>_<n>``, with the tie cells ``spare_<cluster>_tie_hi`` and ``spare_<cluster>_tie_lo`` on the net ``spare_<cluster>_lo``. A grid cluster is named ``g<band><row><column>``, counted from the south and the west, and the other three ``regport``, ``throttle`` and ``pointers``.

``make check-spares`` holds the spares on the routed layout. It reads the list of spares that metal fixes have taken, named by ``SPARES_USED`` with one cell a line, its instance, type, cluster and role, and takes every spare that the list does not name as unused. Without the list every spare is unused. Every input of an unused spare must be tied to its own cluster's tie cell, and every output must be open. Every input of a used spare must be on a functional net or on its cluster's tie, at least one on a functional net, and its output must drive a load. Every spare flop must be clocked from the tree and lie on a chain traced from a scan input to a scan output. The check also counts the cells by type and reads the revision from the tie pairs against ``EXPECTED_REVISION`` (0x03 when unset). It writes the spares list of the hand-off views, which marks each cell free or used with its role.

Every flop must lie within 20 um (Manhattan) of an unused spare of each of the 13 types, so that a later fix still finds every type in reach after earlier fixes have taken cells. A flop out of reach fails the check and is listed with its distance and type. The limit's measure is the gap between the two cell outlines, which is 0 where they touch. Between cell centres one flop (``u_dispatch.table_q[235]``) lies 20.22 um from its nearest OAI22, on release 2.0 as on release 2.1 (run eco2-record). The check prints that distance, and the distance from a flop to a full cluster's centre, for information only.

Ten bad-input cases (``make spares-cases``) show each part failing. Each case must fail on its own item and on no other.

======================== ============================================================================ ================
Case                     Fault                                                                        Item that fails
======================== ============================================================================ ================
``spare_input_floating`` an input of a spare NAND2 left open                                          ``spare_inputs``
``spare_output_joined``  the output of a spare buffer joined to a functional net                      ``spare_outputs``
``spare_flop_d_joined``  the ``D`` of a spare flop joined to a functional net                         ``spare_inputs``
``spare_flop_off_chain`` a spare flop taken off its chain, its ``SI`` open                            ``spare_scan``
``spare_flop_off_tree``  a spare flop clocked from the ``clk`` port's net, ahead of the tree          ``spare_clock``
``revision_both_ties``   revision bit 0 wired to both cells of its pair                               ``revision``
``revision_no_tie``      revision bit 3 wired to neither cell of its pair                             ``revision``
``spare_reach_oai22``    every OAI22 within 20 um of one flop listed as used and wired in             ``spare_reach``
``spare_list_not_spare`` a register-port flop listed as a used spare                                  ``spares_used``
``spare_listed_tied``    a spare NAND2 listed as used with every input still on its tie net           ``spare_used``
======================== ============================================================================ ================

Revision tie pairs
~~~~~~~~~~~~~~~~~~

The revision field of ``ID`` is the constant ``REVISION`` of ``iq_regs``, passed to the module ``iq_revision``, which drives the 8-bit net ``id_revision`` to the read logic. The RTL names no cell of the kit. Synthesis keeps ``iq_revision`` as a black box, so the read logic takes each revision bit from a net of its own and folds no bit into its gates. After synthesis, ``scripts/revision_ties.py`` replaces the box in the netlist with one ``TIEHIx1`` and one ``TIELOx1`` cell per bit, ``u_regs.u_revision.tie_hi_<n>`` and ``u_regs.u_revision.tie_lo_<n>``, and joins the bit's net to the cell of its value. The other cell's output stays open. Layout places each pair at the centre of the cells that read its bit, and sets both cells and the bit's net dont_touch. In run release-2.0 the cells of each pair stand within 0.6 um of each other and 0.7 um of their readers.

The reference model and the bench expect revision 0x03 in release 2.0 and 0x04 in the patched sources of release 2.1, so a revision left unchanged in the RTL fails the bench. The equivalence checks see the tie cells of the netlist as constants and compare them with ``REVISION``, so a netlist whose pairs are wired to another value fails them. A change of the revision is a change of wires alone. The bit's net moves from one cell of its pair to the other, and the patched RTL, with the new ``REVISION`` and the model's matching value, becomes the reference of the equivalence checks. The revision trial showed this on a copy of release 2.0's routed database, with bits 0, 1 and 2 moved for revision 0x04 (*Release 2.0*, section "Revision trial"). It was retired when ECO 2 moved the same three bits, so that revision 0x04 names release 2.1 alone (section "Release 2.1").

Release 2.1
-----------

Release 2.1 is release 2.0 with ECO 2, a change in the metal layers alone on the routed database of release 2.0. It adds one register to the register port, ``ISSUE_HOLD`` at address 0x08. While bit ``b`` of it is 1, bank ``b`` grants nothing, from the cycle after the write. The hold combines with the throttle, and the register is 0 after reset. Reads of 0x09 to 0xFF still return 0. The revision field of ``ID`` reads 0x04, so ``ID`` reads 0x4D510480 at 128 entries. The rules are given in *Motala-IQ interface*, sections "Issue hold" and "Register port", and the use of the hold in the core's debug in *Motala-IQ integration notes*, section "Release 2.1".

In the sources the change is a 4-bit register ``hold_q`` in ``iq_regs``, its write decode, a term in each bank's next grant-allow value and a case of the read mux. The hold enters the allow flops a cycle ahead, from the value about to be written (``hold_next``), as the throttle does, and so stays off the select path. The sources of release 2.0 stay as they are, and its build still makes its database. The change to the RTL, the reference model and the testbench is three patches under ``eco/`` (``eco2_rtl.patch``, ``eco2_model.patch`` and ``eco2_bench.patch``), which make applies to a copy of the sources in ``build/motala_iq_eco2/src``. The patched testbench adds runs with each bank held alone in mid-traffic, all four held, a hold under throttles, the release of a hold, mispredicts into a held bank, and resets during a hold with an access to ``ISSUE_HOLD`` in the first cycle after each (``+test=hold``). The sign-off command allows twelve runs, so that run takes the place of the plain directed run, whose checks still run from a random start (``+test=directed +verilator+rand+reset+2``).

ECO 2 is made by a script, ``flow/eco2.tcl`` (``make eco2``), on a copy of release 2.0's routed database, with no new synthesis or layout. The patched RTL is synthesized only as the reference of the equivalence checks. The script finds the nets that it joins by their function, from truth tables over the address and request flops, within the input cones of ``rp_rdata`` and ``allow_q``. It uses spare cells and the revision pairs alone, and adds, removes, moves or resizes no cell. It takes 37 of the 798 spares from eight clusters, in all 5 NAND2, 7 NOR2, 5 inverters, 6 buffers, 2 AOI21, 3 OAI21, 2 AOI22, 3 OAI22 and 4 flops. Each cell is listed with its place and role in *Runs* (*ECO 2 on release 2.0*, section "Gate-level plan").

============ ================================================= =========================================================
Cluster      Cells                                             Part of the change
============ ================================================= =========================================================
``g107``     NAND2, NOR2                                       address decode
``regport``  NAND2, NOR2, AOI21, OAI21, AOI22, OAI22,          address decode, read enable, hold bit 0, read mux of
             inverter, buffer, flop                            bits 0 and 1, hold line 0
``g117``     2 NAND2, AOI21, OAI21, AOI22, OAI22, inverter,    write decode, load and keep terms, hold bit 2, read mux
             buffer, flop                                      of bits 2 and 3, hold line 2
``throttle`` NAND2, NOR2, buffer, flop                         hold bit 1, hold line 1
``g127``     OAI21, OAI22, buffer, flop                        next value of hold bit 1, hold bit 3, hold line 3
``g115``     2 buffers                                         second stage of hold lines 1 and 2
``g116``     2 NOR2, 2 inverters                               gating of ``allow_q[0]`` and ``allow_q[3]``
``g114``     2 NOR2, inverter                                  gating of ``allow_q[1]`` and ``allow_q[2]``
============ ================================================= =========================================================

Only three clusters lie within reach of ``rp_rdata[3:0]`` (``g107``, ``regport`` and ``g117``), and for some flops around them their AOI and OAI gates are the only ones of their types within 20 um. The cells were therefore chosen with the spare check's reach rule (section "Spare cells") evaluated for every choice. An AOI21 with ``B`` tied serves as a NAND2 where NAND2s ran short, and an AOI22 with one input of each pair on a common net serves as an OAI21. Hold bit 1 is built from a NAND2 and an OAI21 in place of a fourth OAI22 near the register port, which would have left 154 flops beyond 20 um of a free OAI22. The cell taken of each type in a cluster is the one with the highest number, so that cell 0 stays free.

Each hold bit is a spare flop whose ``D`` is the next hold value with its reset applied, ``!reset & (write ? wdata : hold)``. The spare flop has only a ``QN`` output, so the stored value is read inverted where the read mux and the next-value gate take it. The allow flops are synchronous-set flops whose ``D`` net already holds the reset (``reset | window``). Each is gated with the hold flop's own ``D`` net, which gives ``reset | (window & !hold_next)``, the value of the RTL, so that a reset during a hold loads 1 into the allow flop. A gate with the next hold value before its reset would load 0 there. No port shows that difference, because the queue is empty after reset, and only the equivalence checks would find it (*Motala-IQ design review*, finding E2 of ECO 2). The allow flops lie 25 to 65 um west of the hold flops, so the gating stands in the clusters beside them, and each hold line leaves through a buffer in its hold flop's cluster, with a second one in ``g115`` for banks 1 and 2. Revision bits 0 and 1 move to the low cell of their pairs and bit 2 to the high one.

The script then destroys the wires of the nets that it touched and routes them again incrementally. In run eco2-record it moved 11 pins, the ``D`` pins of ``rp_rdata[3:0]`` and ``allow_q[3:0]`` and the three revision bits. It touched 73 nets, which are the 37 outputs of the used cells, 25 nets of release 2.0 that gained or lost a pin, the 8 tie nets of the clusters used and the 3 revision bits. Those 73 nets were routed again, and no other wire changed, the clock nets among them. The old data inputs of ``rp_rdata`` bits 0, 2 and 3 and of ``allow_q[1]`` keep their inverters, which now drive nothing. ECO 2 has no repair step. ``make eco2-timing`` reads the slack at each changed register input and at the driver of each touched net, and stops the build on a negative or missing slack. Every touched path kept positive slack in both modes. ``rp_rdata[3]`` lost the most, 74 ps of setup at SS to 40.3 ps in the layout tool's timer, because its read-mux gate stands 12 um from the flop and its hold bit 30 um away.

ECO 2 has its own sign-off configuration, ``signoff/motala_iq_eco2.toml``, with the build folder ``build/motala_iq_eco2`` and the locked limits of release 2.0. Its design file is that of the patched sources, and their synthesis is its ``files.synth``, so the equiv and rtl checks compare the routed netlist with the patched RTL. Its frozen table keeps base layers, ports, pins, pin order, outline, placement and clock tree to the routed DEF of release 2.0. Its faults check plants three patches that the patched testbench must catch: a hold that is ignored, the stagger undone and the revision changed. Its goals hold ECO 2 to the metal layers and to the nets of its plan.

================== ======= =============================================================== ============================
Goal               Limit   Reason                                                          Run eco2-record
================== ======= =============================================================== ============================
``cells_added``    0       no cell is added to release 2.0                                 3, a fault of the command
``cells_removed``  0       no cell of release 2.0 is removed                               3, a fault of the command
``cells_moved``    0       no cell of release 2.0 is moved                                 0
``cells_resized``  0       no cell of release 2.0 is resized                               0
``nets_rerouted``  80      the plan's 73 nets and a tenth more, for neighbours that the    73
                           detailed router may move to clear a rule
================== ======= =============================================================== ============================

Run eco2-record is the whole sign-off of this configuration on the working tree. It ended in SIGNOFF OPEN, with 29 checks passed and the goals open, among them the patched testbench, coverage (100% of lines, 99.0% of branches), mutants (30 of 30 and 20 of 20), gate simulation, equiv, rtl, structure, frozen (7 of 7), routing, DRC of its default draw, LVS, slack, electrical, power and IR, and the faults (3 of 3). Setup is +57.4 ps at SS and hold +11.1 ps at FF, against +57.6 ps and +11.1 ps in run release-2.0, because ECO 2 touches none of the block's worst paths.

The goals ``cells_added`` and ``cells_removed`` read 3 each, and stand in ``signoff/pending`` as a fault of the sign-off command. Its frozen check counts a cell with no connected pin as absent, so each revision bit that moves from one tie cell of its pair to the other reads as one cell removed and one added. The component lists of the two DEFs are equal, and the frozen items ``base_layers`` and ``placement`` pass. The same script without the revision change, run on a scratch copy, gave 0 and 0. ``scripts/compare_cells.py`` (``make eco2-checks``) compares the cell, place and orientation of every instance in the two DEFs and reads 0 of each, and it fails on a copy with one tie cell resized (``make eco2-cases``). While the two goals stand, release 2.1 cannot give SIGNOFF PASS with ``--release``.

The 73 rerouted nets cross 26 of the die's 176 DRC windows, taken as the bounding boxes of their wires. ``make eco2-drc-windows``, part of ``make release``, runs six seeds that draw all 26 on release 2.1's layout and passes only if every one of them was checked by a passing draw. The other 150 windows were checked on release 2.0's layout alone, and ECO 2 changed no shape in them. The figures of release 2.1 in this document are those of run eco2-record (*ECO 2 on release 2.0*). Run release-2.1 then built both releases from a clean checkout with DEFs equal byte for byte to those of the working tree. Release 2.0 gave SIGNOFF PASS with ``--release`` again, and release 2.1 SIGNOFF FAIL on the two goals alone, with the project's own checks, the views, the trial tops and the DRC of the 26 windows passing.

Release 3.0
-----------

Release 3.0 is the 900 MHz speed grade of the block. It has the function of release 2.1, with ECO 2 folded into the sources, and runs ``clk`` at 1.111 ns in functional mode. Scan shift stays at 10 ns. It is laid out anew on the die of release 1.0 with the same pins, pin order and abstract, so the core's floorplan takes it without a change. Releases 2.0 and 2.1 remain the 800 MHz grade (section "Releases 2.0 and 2.1 at 800 MHz" below).

In the sources ``iq_regs`` holds ``ISSUE_HOLD`` at address 0x08, and its ``REVISION`` is 0x04, which reaches the read logic through ``iq_revision`` and the tie pairs as in release 2.0, so ``ID`` reads 0x4D510480 at 128 entries. The testbench and the reference model are those of release 2.1, release 2.0's with ECO 2's changes applied, and no change for release 3.0 touches them. ``design.json`` carries the twelve runs of release 2.1, with ``+test=hold`` in place of the plain directed run. Every rule at the ports and registers is that of release 2.1, cycle for cycle. Each change that release 3.0 makes to the RTL is therefore a change of structure inside a cycle, and none adds a pipeline stage.

The sign-off configuration is ``signoff/motala_iq_900.toml``, with the build folder ``build/motala_iq_900`` and the limits of ``signoff/motala_iq_900.limits.toml``. The targets are those of the 800 MHz grade, unchanged, with the period at 1.111 ns and the full-load power of each macro scaled with the clock from 1.5 mW to 1.69 mW. The frozen table holds ports, pins, pin order and outline to release 1.0's floorplan DEF (``make release1x-floorplan``), as release 2.0's did. The faults check plants three patches under ``tests/faults/`` on the sources, a hold that is ignored, the stagger undone and the revision changed, and the bench must catch each of them. At commit ad8d61a ``make signoff`` built release 3.0 from a clean checkout to GDS and ran the sign-off command with the release bars and the project's own checks on it. The working tree now builds release 4.0, and the configuration of release 3.0 stands in the commit from which ``make release30`` rebuilds it (section "Release 3.0 from its kept commit").

Clock and port budgets
~~~~~~~~~~~~~~~~~~~~~~

``clk`` runs at 1.111 ns in functional mode and at 10 ns in shift mode, with 35 ps of setup and 8 ps of hold uncertainty as at 800 MHz. The port budgets stay those of the 800 MHz grade in picoseconds. They are set by the wire to the neighbours and by the neighbours' own logic, and neither shortens with the period. The 139 ps that the period loses therefore comes out of the time inside the block, and no neighbour gives any of it up (*Motala-IQ design review*, finding G2). Counted from the mean clock arrival at the block's registers, with the setup uncertainty taken off, the time inside is:

============================================== ======== ======================== ========================
Port                                           Budget   Time inside at 800 MHz   Time inside at 900 MHz
============================================== ======== ======================== ========================
dispatch, credits, ``rst_n``, scan in ``func`` 500 ps   715 ps                   576 ps
issue ports                                    560 ps   655 ps                   516 ps
mispredict                                     625 ps   590 ps                   451 ps
load results                                   690 ps   525 ps                   386 ps
register port                                  440 ps   775 ps                   636 ps
============================================== ======== ======================== ========================

The mispredict port loses the largest share, almost a quarter of its time, because the branch's distance and the younger mask are computed in cycle 0 straight from the port (section "Mispredicts"). Sign-off holds every register on a port path within 5% of the period (55.6 ps) of the mean clock arrival, so a port path is closed in the RTL or the placement and not by clock skew.

Scan enable in the layout flow
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The layout flow sets ``SCAN_ENABLE_FREE`` and leaves ``scan_en`` without a case value, so that repair sees the functional and the shift paths in one session (section "Scan"). Left at that, the paths from ``scan_en`` to the scan-enable pins of the flops and the test enables of the clock gates would be timed at the functional period, which they never run at. At 1.111 ns the longest of them would fail in the flow alone, the trial would list them as a failing class, and setup repair would strip hold cells that hold repair then puts back (*Motala-IQ design review*, finding G1).

When ``SCAN_ENABLE_FREE`` is set, ``constraints/motala_iq.sdc`` gives every path from ``scan_en`` a setup multicycle of the shift period over the functional period (8 at 1.25 ns, 9 at 1.111 ns) and a hold multicycle one less. Setup is then checked about one shift period (10 ns) after launch, and hold at the launch edge as without the exception. The exception stands in the flow's sessions alone. Sign-off reads the same file without ``SCAN_ENABLE_FREE``. It holds ``scan_en`` at 0 in functional mode, and in shift mode it gives ``scan_en`` no case value, so that the paths from ``scan_en`` to the scan-enable pins of the flops and the test enables of the clock gates are timed in shift mode at 10 ns, with 40% of the period at the port and no exception, together with the functional paths at that period. The project's check ``make scan-en-timing`` (part of ``make backend-checks``) times shift mode on the routed layout with the same file, a corner a session, and fails unless every pin that ``scan_en`` reaches through buffers ends a path from ``scan_en`` for setup and for hold with a slack of 0 or better. Release 3.0, built from its kept commit, and the releases before it held ``scan_en`` at 1 in shift mode, so their sign-off timed no path from ``scan_en``. The paths from ``scan_en`` are left out of the trial's classes.

Restructured paths
~~~~~~~~~~~~~~~~~~

On release 2.0's routed layout the worst setup path runs from ``u_select0.start_mask_q[1]`` to ``u_control.occupancy_q[7]``, with +57.6 ps at SS at 1.25 ns (run release-2.0). The start mask was computed from the head of the next cycle, and that head from the head entries that the start mask picks out, so the path is a loop of some twenty cells that no clock skew can help. Its data delay is about 1,100 ps, against some 1,050 ps available at 1.111 ns with ideal clocks. At 1.111 ns every other path with less than about 139 ps of slack at 1.25 ns fails as well. A trial (run trial-900) synthesized and placed release 2.1's function at 1.111 ns. Synthesis at the shorter period sized the loop far better than release 2.0's layout, and with ideal clocks no endpoint failed: the worst was +24.9 ps, on the select pick from an entry's ready bit to a bank's grant tag. The endpoints within 150 ps of failing were listed by class (start and end register, logic depth and wire length, *Runs*, section "Release 3.0"). The loop read +109.9 ps, too little to survive the tree and routing, and the select pick, the credit count from the dispatch valids, the error counters from the register address and the mispredict distance from the port were deeper than their wire asked for. These were restructured as below, with placement as the judge (run rtl-900-b). No path from ``scan_en`` was among the classes.

Start mask and head row (``iq_bank_select``)
    Each bank keeps its start mask and a one-hot register of its head row, the row that holds the bank's oldest entry. Both step on the bank's ``head_free`` bit from ``iq_control``, which is set when the bank's first entry at or after the head is freed, because the bank's oldest row then moves on by one. The head row rotates by one row, and the start mask drops the old head row, or returns to all rows when the head row wraps from the last row to row 0. Reset sets the mask to all rows and the head row to row 0. The addition of the head pointer and the decode of its next value are thus out of the loop from the start mask through the head entries and the head advance back to the start mask. Each bank gains ``ENTRIES``/4 flops, 128 in all at 128 entries.

Head advance (``iq_control``)
    The freed entries form a thermometer in age order from the head, at most four and never past the branch of a mispredict, and the advance is taken from it as a one-hot vector of five bits for 0 to 4 entries. Each sum that takes the advance (the next head, the distance of an arriving mispredict from that head, the occupancy and the credit return) is formed for all five advances from registered terms and picked by the one-hot advance. The distance of an arriving mispredict is ``mp_entry`` less each of the five candidate heads, modulo 2 * ``ENTRIES``, formed in parallel and then picked, so the subtraction from the port no longer waits for the head's addition.

Credit return (``iq_control``)
    In the cycle in which a mispredict acts, the lanes on the port are credited up to the credits that rename holds and returned at once (section "Mispredicts"). The number credited, the smaller of the two, is formed as a thermometer whose bit ``n`` is set when at least ``n`` lanes arrive and rename holds at least ``n`` credits, and then as a one-hot count. The return is an early part (the entries that the mispredict frees and the lanes of the dispatch register) plus the lanes credited plus the advance. It is formed as the nine sums of the early part and 0 to 8, and the sum that the two one-hot counts select is picked. Outside a mispredict the early part and the lanes credited are 0, and the return is the advance.

Error counts (``iq_regs``)
    A write to ``PARITY_ERR`` or ``PROTO_ERR`` clears its count. The count register takes the errors of that cycle on such a write and the saturating sum of the count and the errors otherwise, so the address decode selects after the adder instead of leading it. The value is that of a clear before the addition, since the errors of one cycle cannot saturate the sum.

Granted fields (``iq_bank_select``)
    The destination tag, broadcast bit and wrap bit of the granted entry are picked by a tree of two-way choices that carries the fields of the lowest requesting row, once over the rows at or after the start and once over all rows. The first is taken when any row at or after the start requests, as for the grant itself. The fields no longer pass through the one-hot grant and settle in parallel with it.

The bench passed its twelve runs on the restructured RTL, and the placed netlist was proved equal to it (run rtl-900-b). Placement then read +6.9 ps at worst with ideal clocks, on the mispredict distance from the port, which now passes through one of five subtractors and the pick. The occupancy and the credit return from the credits of the dispatch register also became slower, with +35.0 and +59.7 ps, because their early sums now pass through the candidates, and neither came near failing after routing.

Cells, clock tree and power
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis targets 1.111 ns at SS and bars the full adder ``FAx1``. Its sum has timing arcs from its own carry output as well as from its inputs, and the block's timing model leaves an arc from one output to another out, so a path through one read 6.6 ps optimistic in the model (*Runs*, section "Release 3.0"). The adders are built from plain gates instead. LVT stays the default. SLVT is taken on the critical cones within the specification's 32% of cells, and is planned at no more than 10% of cells because of its leakage. Placed timing at SS, with scan flops, clock gates, OCV and uncertainty in, must come within 5% of the period (-56 ps) before routing starts, and then closes by repair and the ECO stage as in release 2.0. Hold repair keeps its margins of 15 ps before routing and 10 ps after it.

The tree keeps its trunk from the north-west pin, the 350 ps insertion limit and the 80 ps skew limit. Useful skew is taken only inside the 80 ps limit and on no register that faces a port, since those registers must stay within 55.6 ps of the mean (*Motala-IQ design review*, finding G3). Release 3.0 takes no useful skew. The clock report lists every register more than 5% of the period from the mean arrival, with its offset, and on release 3.0's layout it lists none.

Power rises with the clock and with the leakage of SLVT. The IR drop of release 2.0 (2.31% on VSS, run release-2.0) scales to about 2.6% at 900 MHz with 1.69 mW in each macro, so the grid around the macro row was to be strengthened if the drop came within 0.2% of the limit. It came to 2.60% (run r3-record), and the grid is release 1.0's. Spare clusters, their reach rule and the revision pairs are those of release 2.0, so release 3.0 can take metal-only fixes too.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Item
     - Limit
     - Measured, release 3.0
   * - setup at SS, 5% OCV, 35 ps uncertainty
     - WNS 0 or better
     - +31.8 ps, from ``mp_entry`` to the mispredict distance (run r3-record)
   * - setup in shift mode
     - WNS 0 or better
     - +5,432 ps at SS at 10 ns, with ``scan_en`` held at 1 and no path from it timed (run r3-record)
   * - hold at SS and FF, 8 ps uncertainty
     - WNS 0 or better
     - +34.0 ps at SS, +13.7 ps at FF (run r3-record)
   * - port registers about the mean arrival
     - within 55.6 ps
     - 17.5 ps at SS, 7.5 ps at FF (run r3-record)
   * - clock insertion at SS
     - 350 ps
     - 310.9 ps (run r3-layout-2, own clock report)
   * - clock skew, macros included
     - 80 ps
     - 34.5 ps at SS, 22.3 ps at FF (run r3-layout-2)
   * - registers taken off the mean by useful skew
     - none facing a port
     - none; no register lies more than 55.6 ps from the mean at SS or FF (run r3-layout-2)
   * - hold cells
     - 10% of cell area
     - 4.02% (run r3-layout-2)
   * - SLVT
     - 32% of cells, 10% planned
     - 3.10%, 1,722 of 55,573 (run r3-layout-2)
   * - static IR drop at TT
     - 3% on VDD and on VSS
     - 1.85% on VDD, 2.60% on VSS, estimates (run r3-record)
   * - power at TT
     - none given
     - 128.7 mW, estimate (run r3-record)
   * - die area
     - 16,728.1 um2
     - 16,727 um2, ports, pins, pin order and outline unchanged from release 1.0 (run r3-record)

Revision
~~~~~~~~

Release 3.0 reads revision 0x04, as release 2.1 does, because its function is release 2.1's. The grade is a property of the part, which the core knows, and not of the block's registers. The testbench expects 0x04, so release 3.0 cannot take another value. Release 4.0 has release 3.0's sources and reads 0x04 as well (section "Release 4.0"). All three releases carry spare cells and revision pairs, and later metal fixes of each take revisions from a range of their own, so that software can tell every part apart by ``ID`` (*Motala-IQ design review*, finding G5).

============== ==================================================
Revision       Release
============== ==================================================
0x01           release 1.0
0x02           release 1.1
0x03           release 2.0
0x04           release 2.1, release 3.0 and release 4.0
0x05 to 0x0F   metal fixes on the 800 MHz base of release 2.0
0x10 to 0x1F   metal fixes on release 3.0
0x20 to 0x2F   metal fixes on release 4.0
============== ==================================================

Release 3.0's range was first given as 0x10 and up. It was narrowed to 0x10 to 0x1F before release 4.0 took any revision, while no part had taken a revision above 0x04, because software written to the open range would decode release 4.0's first fix, 0x20, as a fix of the 900 MHz part (*Motala-IQ design review*, finding H5 of release 4.0).

A metal fix takes the next free revision of the range of the base that it fixes, and moves the revision bits on their tie pairs as section "Revision tie pairs" describes.

Releases 2.0 and 2.1 at 800 MHz
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Releases 2.0 and 2.1 stay the 800 MHz grade and stay buildable. Their build inputs are those of commit 9af9b94, where release 2.1 landed, and of commit 1da4940, the last before the working tree changed to release 3.0. ``make release2x``, apart from ``make signoff`` and CI, extracts that commit into ``build/release2x/tree`` and runs its own make there, as ``make release1x`` does for releases 1.0 and 1.1. The files of ECO 2 and the sign-off configurations ``signoff/motala_iq_r2.toml`` and ``signoff/motala_iq_eco2.toml``, named in sections "Release 2.0" and "Release 2.1", are in that commit and no longer in the working tree.

The sha256 sums of both final DEFs stand in ``runs/release_2_1.sha256``, committed before the working tree changed to release 3.0. They come from a rebuild of that commit whose DEFs begin with the eight digits that run release-2.1 recorded, and the rebuilt DEFs must equal them. Release 2.0 must end in SIGNOFF PASS with the release bars. Release 2.1 is signed off without them and must end in SIGNOFF OPEN with only the goals ``cells_added`` and ``cells_removed`` open, as faults of the sign-off command (section "Release 2.1"), and with ``scripts/compare_cells.py`` of that tree reading 0 cells added, removed, moved and resized (*Motala-IQ design review*, finding G4). In run release-2x-rebuild both DEFs equalled the sums, release 2.0 gave SIGNOFF PASS with the release bars, release 2.1 gave SIGNOFF OPEN on those two goals alone, and the cell comparison read 0 (*Runs*, section "Releases 2.0 and 2.1 rebuilt from the kept commit").

Release 3.0 from its kept commit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 3.0 stays signed off and buildable after the working tree changed to release 4.0. Its build inputs are those of commit ad8d61a, where it was signed off, and of commit 28a30ef, the last before the working tree changed, which adds the DEF's sum, the DRC seeds and the documents of release 3.0 and leaves the inputs of its layout as they were. ``make release30``, apart from ``make signoff`` and CI, extracts commit 28a30ef into ``build/release30/tree`` and runs that tree's own ``make signoff`` there, as ``make release2x`` does for releases 2.0 and 2.1. The sign-off configuration ``signoff/motala_iq_900.toml`` and the 1.111 ns period of the constraints and of ``design.json``, named in section "Release 3.0", are in that commit, and the working tree carries those of release 4.0.

The sha256 sum of release 3.0's final DEF stands in ``runs/release_3_0.sha256``, committed before the working tree changed. It is the sum of the DEF of run release-3.0, a clean clone of ad8d61a, which the working tree's build equalled byte for byte. The rebuilt DEF must equal it, the sign-off of ``motala_iq_900`` must end in SIGNOFF PASS with the release bars, and the tree's own checks (``backend-checks``, ``check-floorplan`` and ``check-spares``) must pass.

Release 4.0
-----------

Release 4.0 is the compact derivative of the block, made for the core's density part, which runs at 800 MHz. Its sources are release 3.0's, with release 2.1's function, ECO 2 folded in and the restructured paths of section "Restructured paths", and one change in ``iq_regs``: the load of ``rp_rdata`` is qualified by the internal reset, so that a request that the reset discards leaves ``rp_rdata`` at the value of the last acknowledge, as *Motala-IQ interface* requires (sections "Register port" and "Reset"). The shift mode of the constraints gives ``scan_en`` no case value (section "Scan enable in the layout flow"), and ``clk`` runs at 1.25 ns in functional mode and at 10 ns in shift mode. It is laid out anew on an outline of the same 1.5 to 1 shape and at most 90% of the die of releases 1.0 to 3.0 (section "Outline and utilization of release 4.0"). Every rule at the ports and registers is that of release 3.0, cycle for cycle, except that release 3.0 and the releases before it load ``rp_rdata`` from a read or write that a reset discards. The testbench is the locked bench, whose reset runs present a read in the cycle in which ``rst_n`` falls, and ``design.json`` keeps its twelve runs. The revision field of ``ID`` stays 0x04, as the locked bench expects, so ``ID`` reads 0x4D510480 at 128 entries, and later metal fixes of release 4.0 take 0x20 to 0x2F (section "Revision"). Releases 3.0, 2.1 and 2.0 keep their own outline and are rebuilt from their kept commits.

The sign-off configuration is ``signoff/motala_iq_compact.toml``, with the build folder ``build/motala_iq_compact`` and the limits of ``signoff/motala_iq_compact.limits.toml``. These are the limits of the 800 MHz grade, with ``clk`` at 1.25 ns in ``func`` and 10 ns in ``shift``, 35 ps of setup and 8 ps of hold uncertainty, the port budgets of section "Clock and port budgets" with their time inside at 800 MHz, 1.5 mW in each macro, 3% of static IR drop per rail, routing up to M7, at most 96,000 cells and four issues and four dispatches a cycle on the workload. Two goals hold the outline.

================= ==================================== ===================================================
Goal              Limit                                Reason
================= ==================================== ===================================================
``die_area_um2``  at most 15,054.3                     90% of the 16,727 um2 die of releases 1.0 to 3.0
``die_aspect``    width over height, 1.499 to 1.501    1.5 to 1, wider than tall, on the 0.001 um grid
================= ==================================== ===================================================

The configuration has no frozen table, because the outline, the pin positions and the abstract are new. Pins keep the edges, layers and order of release 1.0, which the project's floorplan check holds, together with the macro row and the derivative's own utilization band. The faults check plants the three patches of release 3.0 under ``tests/faults/``.

The starting utilization of 47% is the outline rule of the grades on release 1.0's die, and releases 1.0 to 3.0 keep it. The derivative's outline is smaller by design. That tightens the area and relaxes no target, and the outline with the utilization that follows from it is stated below (*Motala-IQ design review*, finding H1 of release 4.0).

A trial comes before detailed routing. Release 3.0's sources are synthesized at 1.25 ns, placed on the first floorplan at the outline of the limit, given their clock tree and routed globally once (``make trial``). Sign-off's power check extracts routed wires and cannot run on a placed layout, so the IR check of the trial runs on the first routed layout of the same floorplan (``make trial-ir``, or the whole sign-off of that layout). The trial records the row fill of the bands north and south of the macro row, the channel demand, the nets that cross the macro row, the overflow by layer and by region with a picture of the congestion, the placed timing by class and the reach of the spares on the placed cells, in ``runs/release_4_0.rst``. Placed timing at SS, with scan flops, clock gates, OCV and uncertainty in, must come within 5% of the period (-62.5 ps), and global routing must end with no gcell edge over capacity, before detailed routing starts.

In the sign-off power each macro counts about 6 mW, the kit's clock-pin energy and the 1.5 mW together, and the macro row is shorter under the same bump pitch. The IR check therefore runs on the trial's first routed layout, and the grid over the row is strengthened if a rail comes within 0.2% of the limit. The clock enters at the west end of the north edge as before, the tree keeps its trunk from that pin, and insertion and skew keep their limits of 350 ps and 80 ps. Spare clusters, the revision pairs and the spare check are those of release 2.0. The cluster grid takes its tiles from the bands of the derivative's floorplan, and the reach of 20 um from every flop to an unused spare of each type is checked on the trial's placement as well as on the routed layout (*Motala-IQ design review*, finding H4 of release 4.0).

Outline and utilization of release 4.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The die is the largest rectangle of 1.5 to 1 on the manufacturing grid of 0.001 um whose area is at most 15,054.3 um2, 90% of release 1.0's 16,727 um2. A height of ``h`` needs a width of ``1.5h`` on the grid, so the height steps by 0.002 um. At 100.18 um the die is 150.27 x 100.18 um, 15,054.05 um2, and the next step, 150.273 x 100.182 um, would take 15,054.65 um2. The core starts 2.16 um from the south and west edges, as in release 1.0, and takes the whole sites and rows that fit inside the same margin at the north and east. That gives 2,702 sites by 355 rows, 145.908 x 95.850 um, with 2.20 um left at the east and 2.17 um at the north.

The first synthesis of release 4.0 at 1.25 ns, in the trial, gives 41,835 cells of 5,911.8 um2, which with the 1,634.3 um2 of the macros fill 54.0% of the core. Release 2.0's routed cells, taps and macros (9,063 um2, run release-2.0) would fill 64.8% of it, and release 3.0's routed cells and macros, synthesized at 1.111 ns, 66.4% before taps (9,284 um2, run release-3.0). The floorplan check holds the derivative's cells, taps and macros to 50 to 70% of the core.

============================================ ================================== ======================================
Item                                         Release 1.0 (run release-1.0)      Release 4.0
============================================ ================================== ======================================
die                                          158.4 x 105.6 um, 16,727 um2       150.27 x 100.18 um, 15,054.05 um2
core                                         154.062 x 101.25 um, 15,599 um2    145.908 x 95.850 um, 13,985 um2
standard-cell area after synthesis           5,720.8 um2                        5,911.8 um2
utilization at the floorplan                 47.2%                              54.0%
macro row above the south core edge          15.12 to 31.92 um                  15.12 to 31.92 um
macro channels                               7.04 to 7.10 um                    6.02 to 6.07 um
band south of the macro row                  15.12 um, 2,329 um2 of rows        15.12 um, 2,206 um2 of rows
band north of the macro row                  69.33 um, 10,681 um2 of rows       63.93 um, 9,328 um2 of rows
============================================ ================================== ======================================

The sixteen macros stand in one row across the south, bank 0 at the west, each bank's four as two mirrored pairs (FN and N) facing a shared channel, as in section "Macro row and channels". The row sits 56 rows (15.12 um) above the south core edge, a height that is also a multiple of the M4 pitch, so the macro pins stay on their tracks. The macros take 16 x 6.08 = 97.28 um of the 145.908 um width, and each pair has a slot of 145.908 / 8 = 18.24 um, which leaves a channel of 6.08 um. The macros are aligned to the sites, the west macro of a pair up to the next site and the east one down, so the channels measure 6.02 to 6.07 um between the macro edges. Each carries routing only, under a hard placement blockage that reaches 1.08 um beyond the macros at both ends, and holds no flop. A bank's slice is 36.48 um wide.

A macro has 152 signal pins, all on its left edge on M4. Its 46 write-mask pins are tied high on one net, so 107 wires leave each macro (46 read data, 46 write data, two addresses of 5 bits, two enables, two clocks and the mask's tie net), and 214 leave each pair through its channel. They run north and south on M3, M5 and M7, whose pitches in the ASAP7 technology LEF are 0.036, 0.048 and 0.064 um (*Motala-IQ design review*, finding H3 of release 4.0).

====== ======== ============================ ============================
Layer  Pitch    Tracks in a 6.02 um channel  Tracks in a 6.07 um channel
====== ======== ============================ ============================
M3     0.036 um 167                          168
M5     0.048 um 125                          126
M7     0.064 um 94                           94
total           386                          388
====== ======== ============================ ============================

The 214 wires take 55% of those tracks, against about half in release 1.0's channels. After the global router's reserves, a quarter on M3 and 15% on M5 and M7, 310 to 312 tracks are left, and the wires take 69% of them. The macro pins' delay cells, tie cells and buffers stand in the full rows at each channel's mouths, as before.

The band north of the macro row runs from the row's top edge at 34.08 um to the top of the core at 98.01 um, in die coordinates, and is 63.93 um tall, 92% of release 1.0's 69.33 um and 87% of its row area. It holds the dispatch register, the entries, select, control and the register port. In run bank_place, release 1.0's logic filled its rows above the macro row to about 55%, and when the band below the row was closed to entry logic and those rows filled to about 63%, the write crossbar came back over capacity (*Bank placement and the write crossbar*). The same logic fills the derivative's north band to about 63%, or 65% with the 3% more cell area of release 4.0's synthesis, so the trial measures the fill of each band and the overflow by region rather than the average (*Motala-IQ design review*, finding H2 of release 4.0). Two macro rows, each bank's macros as a 2 x 2 block, would widen the channels but take a further 17.28 um from the north band, which the same logic would then fill to about 86%. They are tried only if the one-row channels overflow at global routing.

Pins keep the edges, layers and order of section "Pins", spread by the same script over the shorter edges of the derivative. The load, mispredict and register-port pins stand between 4 um above the macro row and 4 um below the north core edge, from 38.08 to 94.01 um in die coordinates.

======= ======================================= ======= ====== ============================ ============== ===============
Edge    Interfaces                              Pins    Layer  Span                         Mean pitch     Tracks a pin
======= ======================================= ======= ====== ============================ ============== ===============
north   ``clk``, ``rst_n``                      2       M5     1.5 um at the west end
north   dispatch, credits                       852     M5     143.9 um                     0.169 um       3.5
south   one issue port                          209     M5     36.5 um, its bank slice      0.175 um       3.6
west    load results, mispredict                27      M4     55.9 um                      2.1 um         43
east    register port                           75      M4     55.9 um                      0.75 um        15
east    scan                                    17      M6     95.9 um                      5.6 um         88
======= ======================================= ======= ====== ============================ ============== ===============

The north edge has 2,998 M5 tracks for its 852 dispatch and credit pins, 3.5 a pin against 3.7 on release 1.0's die, which still leaves a free track between neighbouring pins for access.

Results of release 4.0
~~~~~~~~~~~~~~~~~~~~~~

The trial on this floorplan filled the band south of the macro row to 63.6% and the band north of it to 65.2%, with 198 to 203 wires through each channel and 1,771 nets across the row (run r4-trial-2, *Runs*, section "Release 4.0"). Its global route ended with no gcell over capacity. The first placement of the same floorplan (run r4-trial-1) had left one gcell over bank 3's pair 7 one wire over capacity on M7, which routed clean nonetheless. The layout of the release as it stands (run r4-fix-layout-2) left no gcell over capacity in the global router's final report.

=========================================== =============================== ================================
Figure                                      Limit                           Run r4-fix-record-2 and own checks
=========================================== =============================== ================================
setup at SS, functional                     0 or better                     +40.3 ps (``mp_entry`` to the
                                                                            mispredict's passed flag)
hold at SS and FF                           0 or better                     +28.9 ps and +13.1 ps
setup at SS, shift, ``scan_en`` included    0 or better                     +4,319.3 ps (``scan_en`` to a
                                                                            clock gate's test enable)
insertion at SS, routed                     at most 350 ps                  300.4 ps
skew at SS and FF, macros included          at most 80 ps                   51.5 ps and 30.6 ps
hold cells                                  at most 10% of the cell area    4.07%
SLVT                                        at most 32% of the cells        0.37%
static IR drop at TT, 1.5 mW a macro        at most 3% per rail             1.53% VDD, 2.24% VSS
cells, taps and macros in the core          50 to 70%                       66.0%
flop to an unused spare of each type        at most 20 um                   17.71 um
power at TT on the workload, estimate       none                            114.4 mW
=========================================== =============================== ================================

VSS lies 0.76% under the limit, so the grid over the macro row is release 1.0's. The spare cells are held firm from the end of placement, since the repair of the clock-tree stage places cells again to shorten wires and had pulled whole clusters up to 52 um from their sites (*Runs*, section "Release 4.0 relaid").

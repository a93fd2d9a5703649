Motala-IQ specification
=======================

Motala-IQ is the integer issue queue of the server core, one instance per core beside rename. It holds up to ``ENTRIES`` uops (128 in this build, 96 to 128 allowed) in a circular array of four banks, wakes them when their source tags are broadcast, and issues up to four uops a cycle, the oldest ready uop of each bank. The block is hardened flat on ASAP7 at 800 MHz (1.25 ns), with about 48,000 standard cells and sixteen ``fakeregfile_32x46`` macros that hold the payload.

The issue policy is the one described for the integer queue of the Alpha 21264 core that the EV7 reuses, which issues up to four instructions a cycle, oldest first (*High-performance computing architecture: the Alpha EV7 processor*, in Russian, section "Where servers begin"). That queue compacts its entries to close the holes left by issued instructions. Motala-IQ keeps its entries in place in a circular array instead, so that the payload can stay in SRAM, and it finds the oldest entry by its distance from the head.

Everything that can be seen at the ports and registers, cycle by cycle, is specified in *Motala-IQ interface*. This document gives the implementation, the physical plan and the budgets. Its figures are the plan's estimates until the runs recorded in ``runs/`` measure them, and timing figures that pass through a macro stay estimates after that, because the macro has only a typical Liberty view.

Function and pipeline
---------------------

Rename sends up to four lanes a cycle over the credit link. The dispatch register captures them at the north edge, and in the next cycle they are rotated by the tail into their banks (entry ``i`` in bank ``i mod 4``, row ``i / 4``), their ready bits are looked up, and their tags are written into the entry flops and their payloads into the bank's macros. Each bank then picks its oldest ready entry into its grant register. The grant drives the destination tag onto the bank's broadcast bus and the macro read address, and the read data is checked for parity and captured in the issue register that drives issue port ``b``. The two load buses from the load-store unit join the four grant buses, so six tags are compared against both sources of all entries each cycle. The latencies seen at the ports are given in *Motala-IQ interface*, sections "Dispatch and credits", "Broadcasts" and "Select and issue".

========================= ==================== ========================================================= =====================================
Register                  Unit                 Contents                                                  Placed
========================= ==================== ========================================================= =====================================
reset register            ``iq_control``       ``rst_n`` sampled once                                    north-west, by the pin
dispatch register         ``iq_dispatch``      four lanes as sent                                        north band, under the dispatch pins
ready table               ``iq_dispatch``      one ready bit for each of the 256 tags                    north band
entry flops               ``iq_entry_array``   per entry: three tags, two ready bits, valid and issued   over the macros of its bank
grant register            ``iq_bank_select``   per bank: granted entry and its tags                      top of each bank's macros
load register             ``iq_control``       two load tags with their valid bits                       west edge
mispredict register       ``iq_control``       branch identifier and the head of its first cycle         west edge
head, tail and credits    ``iq_control``       pointers, occupancy, credit count of rename               centre west
issue register            ``iq_payload_bank``  payload, source tags and entry of the issued uop          south band, under issue port ``b``
register port             ``iq_regs``          request, throttles, status and error counts               east edge
========================= ==================== ========================================================= =====================================

Wakeup and select form a two-cycle loop. The four grant registers and the load register are the only sources of the six tag buses, and the ready flops of the entries and the ready table are their only destinations, so the loop is one register-to-register path in each direction.

A lane's ready bits are the OR of rename's bit, the ready table and the broadcasts of the cycle in which it is written. The exception for a source that names the destination of an older lane in the same group uses the same qualifier as the table clear, namely a valid older lane that writes a register. A store or any other uop that writes no register therefore masks nothing, whatever its destination field holds.

Select in each bank is a circular priority pick over the bank's rows. The starting row depends on whether the bank lies below the head's bank, as given in *Motala-IQ interface*, section "Select and issue". The throttle enters the pick as a bank-wide enable from ``iq_regs``.

Mispredicts
~~~~~~~~~~~

As in other processors that execute past a predicted branch, the uops behind a mispredicted branch are discarded and execution resumes on the correct path (*Modern high-performance computers*, section "The Motorola MC88110 processor", on branch handling). The queue's part of that recovery is to invalidate the younger entries and to cancel younger grants that are already in flight. Register state is restored outside the block.

Age is the distance of an entry identifier from the head, taken modulo 2 * ``ENTRIES`` and read as a signed number from -``ENTRIES`` to ``ENTRIES``-1. A negative distance means that the head has passed the entry. Counting cycles as *Motala-IQ interface* does, with the mispredict on the port in cycle 0, the mispredict register keeps the branch identifier and the head identifier of cycle 1 and holds both through cycle 2. The younger-than decisions of the mispredict, in the entry array, the grant registers and the issue registers, all compare signed distances from that held head, and raw identifiers are not compared for age. The test for a passed branch is made before the test against the tail, so a branch that the head has passed empties the queue instead of being taken as beyond the tail.

The dispatch register drops the lanes sent in cycles 0 and 1 and returns the credits of those that held one. Rename's correct-path lanes therefore start in cycle 2, which also suits a rename that registers the mispredict before redirecting. The outcomes are those of *Motala-IQ interface*, section "Mispredicts", which also lists the rules that the branch unit and the load-store unit must keep.

Units and placement
-------------------

The data flows from north to south, from the dispatch pins through the entry array and the macros to the issue pins, and the units are placed along that flow.

===================================== ============================================================================== =============================================
Unit                                  Contents                                                                       Placed
===================================== ============================================================================== =============================================
``iq_dispatch``                       dispatch register, rotation by the tail, ready table, dispatch-time compare    north band
``iq_entry_array``                    entry flops and the six-bus wakeup compare                                     the entries of each bank over its macros
``iq_bank_select`` (four)             circular oldest-first pick, grant register, tag multiplexers, throttle         top of each bank's macros
``iq_payload_bank`` (four)            four macro wrappers, parity check, issue register                              at the channel mouths and below the macro row
``iq_control``                        head, tail, occupancy, credits, mispredict range, load and broadcast registers centre west
``iq_regs``                           register port, throttles, status, entry-state read                             east
``iq_payload_ram``, ``iq_clock_gate`` wrappers for the macro and for the integrated clock gate                       with their users
===================================== ============================================================================== =============================================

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

Writes come from the dispatch register in the cycle after a lane arrives, with the write mask tied high. Reads come from the grant register. Both macro clocks are ``clk``, ungated, because the read and write enables already stop unused accesses. The kit's behavioural model of the macro does not compile and ORs each write into the old word, so the project supplies a model of its own behind ``iq_payload_ram``.

The read data leaves the macro about 218 ps after its clock, from the typical view with a 10% derate. That leaves about 1,250 - 218 - 35 = 997 ps, less the issue register's setup, for the parity check (a tree of 22-bit groups) and the capture. The macro's inputs need 50 ps of hold at every corner. The write data comes from the north band with 50 ps or more of wire and rotation delay at FF and needs no delay cells. The read and write addresses and enables, about 190 inputs driven from the grant and dispatch logic close by, need about 80 ps, which is two to three ``HB*`` delay cells each. They sit in the full rows at the channel mouths, described under Floorplan. The platform's don't-use list holds the ``HB*`` delay cells, the ``SDF*`` scan flops and the ``ICG*`` clock gates, and the flow frees these three families.

Clocks
------

There is one clock, ``clk``, at 1.25 ns in functional mode and at 10 ns for scan shift on the same root. It enters at the north-west corner from the core's clock spine tap. The latency that the core's top level must provide for it is given in *Motala-IQ integration notes*, section "Clock".

A trunk of clock buffers runs from the pin to the centre of the die on M6 and M7, with a non-default rule of double width and double spacing. That is about 76 um east and 51 um south, or 128 um of trunk. Below the centre a balanced tree feeds the north band, the four bank slices and the south band. The 32 macro clock pins (``rclk`` and ``wclk`` of each macro) hang on the same tree as the flops, at the same depth, so that macro read data and the flops around the macros are clocked together and their hold is closed by the tree rather than by delay cells.

Integrated clock gates (``ICGx*``) are the last stage of the tree. Each gate drives its flops directly, so that gated and free leaves have the same depth, and the gated nets are all listed to the tree builder.

====================================== ======= ====================
Gated group                            Gates   Flops per gate
====================================== ======= ====================
tag flops of one entry                 128     24
dispatch register, per lane            32      at most 27
issue register, per bank               32      at most 27
====================================== ======= ====================

A lane carries 211 bits and an issue register holds 209, so eight gates of at most 27 flops (216) cover each. A gate of that size can drive its flops within the 60 ps limit on clock-pin slew with no buffer below it. A single gate for a whole register (about 210 flops, 97 fF) reaches 88 ps even as ``ICGx8DC`` and would need another level.

The budgets below are for SS. The trunk and the tree are given separate budgets because the trunk's length is fixed by the pin's corner and the tree's depth by the sink count.

=============================================================== ============== ===========
Item                                                            Plan           Limit
=============================================================== ============== ===========
trunk, pin to die centre                                        100 ps
tree below the trunk, gate stage included                       220 ps
insertion, pin to any flop or macro clock pin                   320 ps         350 ps
skew among flops                                                50 ps
macro clock pins about the flop mean                            within 15 ps
skew across the domain, macros included                         65 ps          80 ps
=============================================================== ============== ===========

The insertion budget is 100 + 220 = 320 ps, 30 ps inside the limit. The flop mean lies inside the 50 ps spread of the flops, and each macro pin lies within 15 ps of that mean, so no macro pin can lie more than 15 ps outside the flop spread, and the skew across the domain is at most 50 + 15 = 65 ps, 15 ps inside the limit. Flops and clock buffers use LVT first, and SLVT clock buffers are the reserve if the insertion grows.

Scan
----

Scan replaces each flop with an ``SDFH`` scan flop and stitches eight chains of about equal length by location after global placement. The registers listed above hold about 5,900 flops at 128 entries, so a chain is about 740 flops long. The scan flop has only a QN output, so each stage of a chain inverts, as *Motala-IQ interface*, section "Scan", states for the ports. ``scan_en`` has its own buffer tree, with 40% of the 10 ns shift period at its port. The test enable of each clock gate is tied to ``scan_en``, so the gated flops shift with the others.

Reset
-----

``rst_n`` is the core's synchronous reset, active low, and rename takes the same signal. The queue registers it once in the reset register, and the registered reset is distributed as an ordinary data signal with a full cycle to reach its flops. It is synchronous because no ASAP7 scan flop has a reset pin, and a synchronous reset lets each flop be scanned. It clears the valid bits of the entries and of the pipeline registers, the issued bits, the pointers, the credit count, the throttles, the phase counter and the status and error counts, and sets the ready table. The tags and the payload are not reset, because nothing reads them in an invalid entry. What is seen at the ports during and after reset is given in *Motala-IQ interface*, section "Reset".

Floorplan
---------

The outline is a rectangle of 1.5 to 1, wider than tall. Its core is the standard-cell area plus the macro area, both from the first synthesis, divided by the starting utilization of 0.47. The macro area is that of the LEF outlines (16 x 6.08 x 16.8 um = 1,634 um2), not the smaller Liberty area. At the estimated 5,700 um2 of cells the core is (5,700 + 1,634) / 0.47 = 15,605 um2, which at 1.5 to 1 gives a width of sqrt(1.5 x 15,605) = 153.0 um and a height of 102.0 um, rounded up to whole rows (0.27 um) and sites (0.054 um). The outline is frozen at RTL freeze.

Macro row and channels
~~~~~~~~~~~~~~~~~~~~~~

The sixteen macros stand in one row across the south, bank 0 at the west and bank 3 at the east. The four macros of each bank form two mirrored pairs, the west macro of a pair in orientation FN and the east one in N, so that their pins (all on the macro's left edge, on M4) face a shared channel. The backs of neighbouring pairs abut. The macros take 16 x 6.08 = 97.3 um of the 153.0 um width, which leaves 55.7 um for eight channels of about 7.0 um each, and the slice of each bank is about 38 um wide.

A channel that narrow cannot hold rows with taps, so the channels carry routing only, under a placement blockage. A channel has about 193 M3, 145 M5 and 108 M7 tracks across its width, or about 440 vertical tracks. The two macros of a channel have 208 signal pins besides the write masks, plus four clock pins and two tie nets for the masks, so about half the tracks are used. The delay cells, tie cells and buffers of the macro pins sit in the full rows at the north and south mouth of each channel.

The row sits 56 rows (15.1 um) above the south core edge, from 15.1 to 31.9 um. The band below it holds the issue register, parity check and output buffers of each bank in full rows with taps, between the macros of that bank and its issue port. The entries, wakeup compare and select of bank ``b`` fill the area above its macros. The dispatch register and the ready table line the north edge under their pins, the load and mispredict registers sit at the west edge, and the register port at the east edge.

Because the macro row and its channels block a strip of 153.0 x 16.8 = 2,570 um2, the cells have 13,035 um2 of rows, and the utilization of those rows is 5,700 / 13,035 = 44%.

The six tag buses run east and west across all four bank slices. The write data runs north to south over the array and the macros on M5 and M7.

Pins
~~~~

Pins are placed by script from the port names, lane by lane on the north edge and bank by bank on the south edge, and spread evenly over their span on the routing tracks. North and south pins use M5 and the west and register-port pins use M4, both with a track pitch of 0.048 um in the ASAP7 technology LEF. The scan pins use M6 (0.064 um), so that they share the east edge with the register port. The west and east pins stand above the macro row, between 4 um above it and 4 um below the north core edge, a span of about 62 um.

======= ======================================= ======= ====== ============================ ============== ===============
Edge    Interfaces                              Pins    Layer  Span                         Mean pitch     Tracks a pin
======= ======================================= ======= ====== ============================ ============== ===============
north   ``clk``, ``rst_n``                      2       M5     1.5 um at the west end
north   dispatch, credits                       852     M5     151 um                       0.177 um       3.7
south   one issue port                          209     M5     38.3 um, its bank slice      0.183 um       3.8
west    load results, mispredict                27      M4     62 um                        2.3 um         48
east    register port                           75      M4     62 um                        0.83 um        17
east    scan                                    17      M6     102 um                       6.0 um         94
======= ======================================= ======= ====== ============================ ============== ===============

The north and south edges are the tight ones. The dispatch lanes and credits have 151 / 0.048 = 3,146 M5 tracks for 852 pins, and an issue port has 38.3 / 0.048 = 797 tracks for 209 pins, so each pin has between three and four tracks, which leaves a free track between neighbouring pins for access. The 1,809 signal pins of the block, with their budgets, are listed in *Motala-IQ integration notes*, section "Pins and port budgets".

Power grid and routing
----------------------

Signals route on M1 to M7, and M8 and M9 carry power only. The grid has these layers:

- M1 and M2 rails along the rows.
- Straps on M5, M6 and M7, with M5 straps over each macro that join its M4 supply pins, and a denser mesh over the macro row than over the logic.
- Wide straps on M8 (east to west) and M9 (north to south), which take the current from the bump sites.

The M9 straps are the block's supply pins. The pitches of M5 to M7 are set against the IR check below.

Static IR drop is judged at TT (0.70 V), with 1.5 mW in each macro. The check is fed at the sites of the core's power bumps over the block, and not at the whole of M9, which would hide the drop in M8 and M9. The assumed bump map is given in *Motala-IQ integration notes*, section "Power and the bump map". Each rail's bumps lie on a 40 um array, which puts 8 VDD sites and 9 VSS sites over the block. The 3% limit covers the whole on-die drop from the bumps down.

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

Bump feeds on a 50 um pitch would give 3 to 6% at this power density with a plain grid (finding R7 of *Motala-IQ design review*). The drop scales roughly with the area that each site feeds, and on a 40 um pitch that area is (40 / 50)^2 = 0.64 as large, which gives about 1.9 to 3.8%, still over the limit at the upper end. The M7 straps, the wide M8 and M9 straps and the denser mesh over the macro row are there to close that gap.

Budgets
-------

The cell count is planned at 48,000. It is counted at the first synthesis, and ``ENTRIES`` is then set within 96 to 128 to come nearest to that figure. The measured column is filled from the runs in ``runs/``.

=============================================== ======================================== ================================================ ================
Item                                            Plan                                     Limit                                            Measured
=============================================== ======================================== ================================================ ================
standard cells                                  48,000                                   96,000                                           not yet
setup at SS, 5% OCV, 35 ps uncertainty          select and broadcast paths within        WNS 0 or better                                  not yet
                                                1.1 ns after placement
hold at SS and FF, 8 ps uncertainty             hold cells about 5% of cell area         WNS 0 or better, hold cells at most 10%          not yet
SLVT                                            LVT first for flops and clock buffers    at most 32% of cells                             not yet
clock insertion at SS                           320 ps                                   350 ps                                           not yet
clock skew, macros included                     65 ps                                    80 ps                                            not yet
static IR drop at TT                            under 3% with the grid above             3% on VDD and on VSS                             not yet
=============================================== ======================================== ================================================ ================

============================================ ==================
Unit, at 128 entries                         Cells
============================================ ==================
entry array and wakeup                       21,000
dispatch and ready table                     8,500
select (four banks)                          5,500
register port                                4,500
payload path                                 2,000
control                                      2,000
buffers                                      4,500
total                                        48,000
============================================ ==================

A cycle of 1,250 ps less 35 ps of setup uncertainty leaves 1,215 ps. Keeping the select and broadcast paths within 1.1 ns after placement leaves 115 ps for the routed wire and the clock tree, of which the 5% derate takes about 55 ps on a 1.1 ns path. The port budgets leave the following time inside the block, counted from the mean clock arrival at its registers.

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

The hold-cell budget of 5% of 5,700 um2 is 285 um2, or about 4,900 ``HB1xp67`` cells of 0.058 um2. The macro inputs take about 190 x 2.5 = 480 cells (28 um2). Port hold is counted from the mean clock arrival, so an input needs delay cells only where its register is clocked after that mean, planned at no more than 25 ps (half the flop spread), plus the 8 ps uncertainty. That is about one cell for each of at most 900 inputs (52 um2). The rest, about 200 um2, is for the scan stitches between neighbouring flops on different leaves at FF. The limit of 10% leaves as much again in reserve.

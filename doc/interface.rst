Motala-IQ interface
===================

Motala-IQ is the integer issue queue of the server core. Rename writes up to four uops a cycle into a circular array of ``ENTRIES`` entries (128 in this build), each bank of the array issues its oldest ready uop toward register read, and the queue returns one credit to rename for every entry that it frees. This document specifies everything that can be seen at the block's ports and registers, cycle by cycle, so that the block can be verified from it alone.

Every input is sampled on the rising edge of ``clk`` and every output comes straight from a register. Cycle numbers below count rising edges. A value "on the port in cycle t" is sampled at the edge that ends cycle t, and a register "loaded at the end of cycle t" shows its new value in cycle t+1.

Ports
-----

Lane ``l`` and bank ``b`` run from 0 to 3 and load bus ``n`` from 0 to 1.

==================== ===== === =================================================
Port                 Width Dir Function
==================== ===== === =================================================
``clk``              1     in  clock, 1.25 ns (1.111 ns in release 3.0)
``rst_n``            1     in  synchronous reset, active low, shared with rename
``dp<l>_valid``      1     in  lane ``l`` carries a uop
``dp<l>_payload``    184   in  payload, stored and issued unchanged
``dp<l>_src0_tag``   8     in  first source tag
``dp<l>_src0_ready`` 1     in  rename's ready bit for the first source
``dp<l>_src1_tag``   8     in  second source tag
``dp<l>_src1_ready`` 1     in  rename's ready bit for the second source
``dp<l>_dest_tag``   8     in  destination tag
``cr_count``         8     out credits returned to rename in this cycle
``is<b>_valid``      1     out bank ``b`` issues a uop in this cycle
``is<b>_payload``    184   out payload of the issued uop
``is<b>_src0_tag``   8     out first source tag of the issued uop
``is<b>_src1_tag``   8     out second source tag of the issued uop
``is<b>_entry``      8     out entry identifier of the issued uop
``ld<n>_valid``      1     in  load result on bus ``n``
``ld<n>_tag``        8     in  destination tag of the returning load
``mp_valid``         1     in  branch mispredict
``mp_entry``         8     in  entry identifier of the mispredicted branch
``rp_req``           1     in  register request, held until acknowledged
``rp_write``         1     in  1 for a write, 0 for a read
``rp_addr``          8     in  register address
``rp_wdata``         32    in  write data
``rp_ack``           1     out acknowledge, high for one cycle
``rp_rdata``         32    out read data, valid while ``rp_ack`` is high
``scan_en``          1     in  scan shift enable, 0 in functional mode
``scan_in``          8     in  scan chain inputs
``scan_out``         8     out scan chain outputs
==================== ===== === =================================================

Entry identifiers
-----------------

An entry identifier is 8 bits wide. Bits 6 to 0 hold the entry index, from 0 to ``ENTRIES``-1, and bit 7 is a wrap bit that toggles each time a pointer passes from the last index back to 0. The position of an identifier is ``wrap * ENTRIES + index``, from 0 to 2 * ``ENTRIES``-1, and every distance below is a difference of positions modulo 2 * ``ENTRIES``.

The queue holds the entries from the head up to, but not including, the tail. The occupancy is the distance from the head to the tail, from 0 to ``ENTRIES``. Entry ``i`` lives in bank ``i mod 4`` at row ``i / 4``. The age of an entry is its distance from the head: a smaller distance is older.

Payload
-------

The payload is stored as sent and issued unchanged. The queue reads only these fields:

============= ===========================================================
Bits          Field
============= ===========================================================
``[31]``      load: the uop is a load, whose result returns on a load bus
``[30]``      no destination: the uop writes no register
``[31:0]``    operation (the other bits are opaque)
``[63:32]``   immediate
``[111:64]``  PC
``[159:112]`` predicted target
``[167:160]`` destination
``[175:168]`` reorder-buffer index
``[183:176]`` parity
============= ===========================================================

A uop writes a register when bit 30 is 0. A uop broadcasts its destination tag when it is granted if it writes a register and is not a load. Parity bit ``j`` (0 to 7) is the even parity of payload bits ``22j+21`` down to ``22j``, so that the exclusive OR of those 22 bits and parity bit ``j`` is 0 for a correct payload.

Reset
-----

The queue registers ``rst_n`` once. Its internal reset is active in cycle t+1 when ``rst_n`` is 0 in cycle t, so it starts one cycle after ``rst_n`` falls and ends one cycle after ``rst_n`` rises. Rename is reset by the same signal. While the internal reset is active:

- every entry, the head and the tail are cleared, and the queue is empty;
- the ready table is set to all ones;
- the throttles, the issue hold (revision 0x04), the entry select register, the status bits and both error counts are cleared;
- the credit model of rename is set to 0, and any pending mispredict is dropped;
- ``rp_ack`` and every ``is<b>_valid`` are 0 in the following cycle, and an issue or an acknowledge due in the first cycle of the internal reset still appears in that cycle;
- lanes, load results, mispredicts and register requests on the ports are ignored, and none is counted as an error.

``cr_count`` is 0 from the cycle after ``rst_n`` is first sampled low, one cycle ahead of the other outputs, so that rename, which leaves its own reset at the same edge, never sees a stale credit. In the first cycle after the internal reset ends, ``cr_count`` is ``ENTRIES``. From then on the queue accepts every transfer. Rename holds no credit in that first cycle, so a lane sent in it is dropped as a lane without credit. A register request in that first cycle is accepted and acknowledged as usual. A reset in mid-traffic discards every uop and every request in flight.

A mid-traffic reset that lasts a single cycle of ``rst_n`` low is a complete reset.

Dispatch and credits
--------------------

Rename may send any subset of the four lanes in a cycle. The valid lanes of one cycle form a dispatch group, in program order from lane 0 to lane 3. Each valid lane spends one credit.

The queue keeps its own count of the credits that rename holds. In cycle t rename holds the credits returned on ``cr_count`` before cycle t, less the lanes that it sent before cycle t. Credits on ``cr_count`` in cycle t can be spent from cycle t+1. If a group has more valid lanes than rename holds credits in that cycle, the youngest lanes beyond the count are dropped, each is counted in the protocol error count, and the protocol error status bit is set. A lane sent in cycle t is counted at the end of cycle t+1, so the count and the status bit show it from cycle t+2. A dropped lane without credit returns no credit, and the queue's count of rename's credits does not go below 0.

A lane sent in cycle t (and not dropped) is written in cycle t+1 at the tail, in lane order, so that the k-th such lane takes the entry at distance k from the tail. The tail advances by the number of lanes written at the end of cycle t+1. A lane written at the end of cycle t+1 can be granted from cycle t+2.

Each cycle, ``cr_count`` returns one credit for every entry that the head passed at the end of the previous cycle, every entry that a mispredict freed at the end of the previous cycle, and every credited lane that a mispredict dropped in the previous cycle.

Ready bits and the ready table
------------------------------

The queue keeps one ready bit for each of the 256 tags. A broadcast of a tag sets its bit at the end of the cycle of the broadcast. A lane written at the end of cycle t clears the bit of its destination tag at the end of cycle t if it writes a register, and a clear wins over a broadcast of the same tag in the same cycle. Reset sets every bit.

A source of a lane written in cycle t is written as ready if any of these holds:

- rename's ready bit for it is 1;
- the ready table holds 1 for its tag in cycle t (so it includes every broadcast up to cycle t-1);
- its tag is broadcast in cycle t.

It is written as not ready, whatever the three above say, if an older valid lane of the same dispatch group writes a register and has that destination tag. A lane dropped for lack of credit or by a mispredict is not valid for this rule.

A source that is not ready becomes ready at the end of the first cycle in which its tag is broadcast. Ready bits are never cleared in a valid entry.

Broadcasts
----------

There are six tag broadcasts each cycle: one for each bank's grant and one for each load bus. A grant in cycle t broadcasts the uop's destination tag in cycle t+1, if the uop broadcasts at grant (it writes a register and is not a load) and the grant is not cancelled by a mispredict. A load result on ``ld<n>`` in cycle t broadcasts ``ld<n>_tag`` in cycle t+1. A uop granted in cycle t can therefore wake a dependent that is granted in cycle t+2.

A bank that does not broadcast in a cycle still drives a tag on its broadcast bus, marked as no broadcast. That tag is the destination tag of the uop that the bank granted in the cycle before, whether the uop is a load, writes no register or was cancelled, and 0 if the bank granted none. In the first cycle after the internal reset ends it is undefined. A tag marked as no broadcast sets no ready bit, in the table or in an entry.

Select and issue
----------------

In each cycle each bank grants at most one entry. An entry can be granted when it is valid, not issued, both of its sources are ready, its bank's throttle allows a grant in that cycle, and, in revision 0x04, its bank is not held (section "Issue hold"). Among those, the bank grants the oldest. Within a bank, age order is row order starting at the bank's first row at or after the head: with the head at index ``4*hr + hb``, bank ``b`` starts at row ``hr`` when ``b >= hb`` and at row ``hr + 1`` (modulo ``ENTRIES/4``) otherwise.

A granted entry is marked issued at the end of the grant cycle. A grant in cycle t reaches ``is<b>`` in cycle t+3, unless a mispredict cancels it. ``is<b>_payload`` is the payload as written at dispatch, ``is<b>_src0_tag`` and ``is<b>_src1_tag`` are its source tags, and ``is<b>_entry`` is its entry identifier. While ``is<b>_valid`` is 0, the other ``is<b>`` outputs keep the values of the last uop issued on that port; before the first issue after reset their values are undefined.

The queue checks the parity of every uop that it issues. A uop with one or more wrong parity groups adds 1 to the parity error count and sets the parity error status bit, in the cycle after it appears on ``is<b>``. The uop is issued unchanged.

Throttles
---------

A 4-bit phase counter is cleared by reset and counts up by one every cycle, so its value is 0 in the first cycle after reset. Each bank has its own 4-bit throttle in ``THROTTLE``. A throttle of 0 lets the bank grant in every cycle. A throttle ``n`` of 1 to 15 opens a window of ``n`` consecutive phases in every 16, and the bank may grant only inside it. Where the window starts depends on the revision field of ``ID``:

======== ============= ============================================================================
Revision Release       Bank ``b`` may grant in a cycle when
======== ============= ============================================================================
0x01     1.0           its throttle is 0, or the phase is less than its throttle
0x02     1.1           its throttle is 0, or ``(phase - 4*b) mod 16`` is less than its throttle
0x03     2.0           its throttle is 0, or ``(phase - 4*b) mod 16`` is less than its throttle
0x04     2.1, 3.0, 4.0 its throttle is 0, or ``(phase - 4*b) mod 16`` is less than its throttle
======== ============= ============================================================================

In revision 0x01 every window starts at phase 0. In revisions 0x02 to 0x04 the window of bank ``b`` starts at phase ``4*b``, so with equal throttles the windows of the four banks start 4 cycles apart, and a window can wrap past phase 15. With a throttle of 6, for example, bank 3 may grant in phases 12 to 15, 0 and 1.

Issue hold
----------

Release 2.1 (revision 0x04) adds ``ISSUE_HOLD``, with one hold bit for each bank. While bit ``b`` is 1, bank ``b`` grants nothing. The hold combines with the throttle, so a bank may grant in a cycle only when its hold bit is 0 and its throttle window allows a grant in that cycle. A hold written at the end of cycle t governs grants from cycle t+1, as a throttle does. A grant made in cycle t or earlier is not affected and reaches ``is<b>`` in cycle t+3 as usual. When a release of the hold is written at the end of cycle t, the bank can grant again from cycle t+1, and a ready entry that it grants then reaches ``is<b>`` in cycle t+4.

The hold stops grants and nothing else. Entries of a held bank stay valid, their sources wake on broadcasts as usual, and ``ENTRY_STATE`` shows them. The head advances over issued entries only, so it stops at the oldest entry of a held bank that has not issued. No credit is then returned for the head, the queue fills up to ``ENTRIES`` entries, and dispatch stops when rename has spent its credits, while the other banks grant the ready entries that they hold. A mispredict invalidates the younger entries of a held bank and returns their credits as in any other bank. Reset clears every hold bit.

In releases 1.0 to 2.0 (revisions 0x01 to 0x03) the address 0x08 is unused and reads 0.

Head
----

At the end of each cycle the head advances over the longest run of at most four entries, starting at the head, that are valid and marked issued at the start of the cycle, without passing the tail. Those entries become invalid and their credits appear on ``cr_count`` in the next cycle. The head therefore passes a uop granted in cycle t at the end of cycle t+1 at the earliest, and its credit reaches rename in cycle t+2, after its payload has been read.

Mispredicts
-----------

A mispredict on the port in cycle 0 names the branch's entry in ``mp_entry``. In cycle 1 the queue takes the distance ``d`` of the branch from the head:

- if ``d >= ENTRIES``, the head has passed the branch, every entry in the queue is younger than it, and the tail is set to the head;
- otherwise, if ``d`` is at least the occupancy, the branch is at or beyond the tail and the mispredict is ignored, with no effect at all;
- otherwise every entry at a distance greater than ``d`` is younger than the branch, and the tail is set to the entry after the branch.

For a mispredict that is not ignored:

- the younger entries become invalid at the end of cycle 1, and their credits appear on ``cr_count`` in cycle 2;
- the head does not advance past the new tail at the end of cycle 1;
- lanes sent in cycles 0 and 1 are dropped, and each credited one returns its credit in cycle 2; lanes sent in cycle 2 and later are written at the new tail;
- a uop younger than the branch and granted in cycle 0 or 1 neither broadcasts its tag nor appears on an issue port;
- a uop younger than the branch and granted in cycle -1 has broadcast its tag in cycle 0 but never appears on an issue port;
- a uop granted in cycle -2 or earlier issues as usual;
- the entry state read through the register port shows the younger entries invalid from cycle 2.

The branch itself, and every entry older than it, are not affected. Rename may send correct-path lanes from cycle 2. The distances of a mispredict are taken from the head and tail in cycle 1, so a second mispredict in cycle 1 is taken against the tail that the first one set.

The core guarantees four rules that the queue does not check:

- rename's ready bit for a source may lag the broadcast of its tag, but is never 1 before that broadcast;
- ``mp_entry`` never names a branch that an earlier mispredict made younger-and-invalid, including one in the previous cycle, and each branch mispredicts at most once;
- a mispredict arrives before the head has moved more than ``ENTRIES`` entries past the branch;
- the load-store unit never returns the tag of a squashed load in or after the cycle in which rename sends a new writer of that tag.

Register port
-------------

A request is presented with ``rp_req`` high together with ``rp_write``, ``rp_addr`` and ``rp_wdata``, and held unchanged until ``rp_ack`` has been high for one cycle. A request that first appears in cycle t is performed in cycle t+1, and ``rp_ack`` and ``rp_rdata`` appear in cycle t+2. A new request may start in cycle t+3. The queue ignores ``rp_req`` in cycles t+1 and t+2, the cycles in which the request is held.

A read returns the register's value in cycle t+1, before any change made at the end of that cycle. A write takes effect at the end of cycle t+1 and returns, on ``rp_rdata``, the register's value before the write. Between acknowledges ``rp_rdata`` keeps its last value. Reads of unused addresses return 0, and writes to them or to read-only fields are ignored. Bits outside the listed fields read as 0, and writes to them are ignored.

======= =============== ==== ================================================================ ==========================
Address Register        Type Fields                                                           Reset
======= =============== ==== ================================================================ ==========================
0x00    ``ID``          RO   [31:16] 0x4D51, [15:8] revision, [7:0] ``ENTRIES``               0x4D510180 in release 1.0,
                             (revision 0x01 in release 1.0, 0x02 in release 1.1,              0x4D510280 in release 1.1,
                             0x03 in release 2.0, 0x04 in releases 2.1, 3.0 and 4.0)          0x4D510380 in release 2.0,
                                                                                              0x4D510480 in releases 2.1,
                                                                                              3.0 and 4.0
0x01    ``THROTTLE``    RW   [3:0] bank 0, [7:4] bank 1, [11:8] bank 2, [15:12] bank 3        0
0x02    ``OCCUPANCY``   RO   [7:0] head identifier, [15:8] tail identifier, [23:16] occupancy 0
0x03    ``ENTRY_SEL``   RW   [6:0] entry index                                                0
0x04    ``ENTRY_STATE`` RO   state of the entry that ``ENTRY_SEL`` names (below)              0
0x05    ``STATUS``      W1C  [0] parity error seen, [1] protocol error seen                   0
0x06    ``PARITY_ERR``  RW   [15:0] count of issued uops with a parity error, saturating      0
0x07    ``PROTO_ERR``   RW   [15:0] count of lanes dropped without credit, saturating         0
0x08    ``ISSUE_HOLD``  RW   [3:0] hold of each bank, bank ``b`` in bit ``b`` (revision 0x04)  0
======= =============== ==== ================================================================ ==========================

The revision field of ``ID`` tells the releases apart. Release 1.1 differs from release 1.0 only in that field and in the throttle windows (section "Throttles"). Release 2.0 has the function of release 1.1 and differs from it only in the revision field. From release 2.0 on, the revision field can be changed in metal alone, so a metal-only fix can report a revision of its own. Release 2.1 is such a fix. It adds ``ISSUE_HOLD`` (section "Issue hold") to the function of release 2.0, and reads revision 0x04. Release 3.0 is the 900 MHz grade of release 2.1, with the same function cycle for cycle, and reads 0x04 as well. Release 4.0 is the compact derivative, release 3.0's sources at 800 MHz on a smaller outline, and also reads 0x04. Later metal fixes take revisions 0x05 to 0x0F on the 800 MHz base of release 2.0, 0x10 to 0x1F on release 3.0 and 0x20 to 0x2F on release 4.0, so that every later part reads a revision of its own. Release 3.0's range was first given as 0x10 and up, and was narrowed to 0x10 to 0x1F before any part took a revision above 0x04. The ``ID`` values in the table are those at 128 entries.

``ENTRY_STATE`` holds, for the selected entry: [0] valid, [1] issued, [2] first source ready, [3] second source ready, [15:8] first source tag, [23:16] second source tag, [31:24] destination tag. An invalid entry reads as 0 in every field. ``ENTRY_SEL`` values at or above ``ENTRIES`` read as state 0. A write to ``PARITY_ERR`` or ``PROTO_ERR`` clears the count, whatever the data. A write of 1 to a ``STATUS`` bit clears it. An error in the same cycle as a clear of its count or status bit wins: the bit stays set and the count restarts from the errors of that cycle.

A throttle or a hold written at the end of cycle t governs grants from cycle t+1. An entry-state read of an entry that is written or changed in the cycle of the read returns the old state.

Where requests meet
-------------------

================================================ ===================================================================
Case                                             Outcome
================================================ ===================================================================
Dispatch in the cycle of a mispredict, or after  Lanes in cycles 0 and 1 of the mispredict are dropped, their credits
                                                 return in cycle 2, and lanes from cycle 2 on are written at the new
                                                 tail.
Mispredict against head advance                  The head advances as usual in cycle 1 but never past the new tail.
                                                 Entries it passes return credits for the head, the rest for the
                                                 mispredict, each once.
Grants of younger uops around a mispredict       Younger grants of cycles 0 and 1 neither broadcast nor issue, and
                                                 those of cycle -1 do not issue. Older grants are unaffected.
Back-to-back mispredicts                         Each is taken in its own cycle 1 against the head and tail of that
                                                 cycle. The second cancels by its own branch, and the first goes on
                                                 cancelling by its own.
Mispredict of a branch the head has passed       Every entry is younger and the queue empties.
Mispredict at or beyond the tail                 Ignored entirely.
Broadcast and ready-table clear of one tag       The clear wins. A lane written in that cycle still sees the
                                                 broadcast for its own sources.
Two broadcasts of one tag in a cycle             Same as one.
Register write against the throttle it changes   The new value governs grants from the cycle after the write.
``ISSUE_HOLD`` write against grants in flight    The hold governs grants from the cycle after the write. A grant made
                                                 in or before the cycle of the write issues three cycles later as
                                                 usual, and no grant follows while the bank is held.
``ISSUE_HOLD`` and ``THROTTLE`` writes together  The port performs one request at a time, so the two are written in
                                                 different cycles. Each governs grants from the cycle after its own
                                                 write, and a bank grants only in cycles that both allow.
Broadcast to an entry of a held bank             The source wakes as usual. The entry can be granted from the cycle
                                                 after the write that releases the hold.
Mispredict while a bank is held                  Younger entries of the held bank become invalid and return their
                                                 credits as in any bank. Its older entries wait for the release.
Reset during a hold                              The hold is cleared with the other registers, and a request to
                                                 ``ISSUE_HOLD`` in the first cycle after reset sees 0.
Entry-state read of an entry being written       The state before the write is returned.
Error count cleared in the cycle of an error     The errors of that cycle win and the count restarts from them.
Dispatch without credit                          The youngest lanes beyond the credits are dropped and counted.
Parity error                                     Counted once per issued uop, and the uop issues unchanged.
Reset, and the first cycle after it              As in Reset above.
Order among banks and among load buses           Free: all six broadcasts of a cycle act together.
================================================ ===================================================================

Throughput
----------

Every bank can grant one uop a cycle and rename can send four, so the queue sustains four dispatches and four issues a cycle while each bank holds a ready entry, no bank is held and rename has credits. A credit takes five cycles to go round the loop from a lane to its return and reuse, so rename needs 20 credits in flight to sustain that rate.

Scan
----

Scan shift runs with ``scan_en`` at 1 and ``clk`` at 10 ns. The eight chains run from ``scan_in[k]`` to ``scan_out[k]``. Each stage of a chain inverts, so a bit shifted in appears at ``scan_out[k]`` inverted when the chain length is odd. With ``scan_en`` at 0, ``scan_out`` carries no functional data.

====================
Layton-EMB interface
====================

Layton-EMB has four valid/ready streams on the core clock ``clk`` and an APB slave on its own
clock ``pclk``. This document gives what is seen at the ports and registers. Together with the
plan (*Layton-EMB plan*) it is the specification, and the index word, the hash, the arithmetic
and the resets are defined there.

Ports
=====

Every output comes from a flop. ``idx_ready``, ``rsp_ready``, ``pool_valid`` and ``req_valid`` are
their flops ANDed with the synchronized core reset, so they are low while the core is in reset.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - In reset
     - Description
   * - ``clk``
     - in
     - 1
     -
     -
     - core clock, 833.3 ps (1.2 GHz grade) or 888.9 ps (1.125 GHz grade)
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     -
     - core reset, active low, sampled by ``clk``
   * - ``pclk``
     - in
     - 1
     -
     -
     - APB clock, 10 ns, at most about 25 ns at 833.3 ps and 27 ns at 888.9 ps (the longest that
       the core reset's minimum length covers), asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - ``pclk``
     -
     - APB reset, active low, sampled by ``pclk``
   * - ``test_mode``
     - in
     - 1
     - static
     -
     - 0 in function, 1 in scan
   * - ``scan_en``
     - in
     - 1
     - ``clk``, ``pclk``
     -
     - scan shift enable
   * - ``scan_in``
     - in
     - 17
     - ``clk``, ``pclk``
     -
     - chains 0 to 15 on ``clk``, chain 16 on ``pclk``
   * - ``scan_out``
     - out
     - 17
     - ``clk``, ``pclk``
     -
     - chain outputs, same order
   * - ``idx_valid``
     - in
     - 1
     - ``clk``
     -
     - index valid
   * - ``idx_ready``
     - out
     - 1
     - ``clk``
     - 0
     - index ready
   * - ``idx_data``
     - in
     - 64
     - ``clk``
     -
     - index word (plan, section Index word and hash)
   * - ``req_valid``
     - out
     - 1
     - ``clk``
     - 0
     - fabric read valid
   * - ``req_ready``
     - in
     - 1
     - ``clk``
     -
     - fabric read ready
   * - ``req_addr``
     - out
     - 48
     - ``clk``
     -
     - byte address of the row, ``base[table] + row * 128``
   * - ``req_tag``
     - out
     - 8
     - ``clk``
     -
     - merge table entry ``{set[6:0], way}``
   * - ``rsp_valid``
     - in
     - 1
     - ``clk``
     -
     - response beat valid
   * - ``rsp_ready``
     - out
     - 1
     - ``clk``
     - 0
     - response beat ready
   * - ``rsp_data``
     - in
     - 256
     - ``clk``
     -
     - beat b of a row, elements 16b to 16b+15, element i in bits [16i+15:16i]
   * - ``rsp_tag``
     - in
     - 8
     - ``clk``
     -
     - tag of the read
   * - ``rsp_last``
     - in
     - 1
     - ``clk``
     -
     - high on beat 3
   * - ``pool_valid``
     - out
     - 1
     - ``clk``
     - 0
     - pooled beat valid
   * - ``pool_ready``
     - in
     - 1
     - ``clk``
     -
     - pooled beat ready
   * - ``pool_data``
     - out
     - 256
     - ``clk``
     -
     - beat b of a bag, BF16 elements 16b to 16b+15, element i in bits [16i+15:16i]
   * - ``pool_bag``
     - out
     - 16
     - ``clk``
     -
     - bag ID, on every beat
   * - ``pool_last``
     - out
     - 1
     - ``clk``
     -
     - high on beat 3
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     -
     - byte address
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - ``pclk``
     -
     - APB control
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     -
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - 0
     - read data
   * - ``apb_pready``
     - out
     - 1
     - ``pclk``
     - 0
     - transfer complete
   * - ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - 0
     - transfer error

"In reset" is the value while the domain's synchronized reset is low, which is from the second
rising edge of the domain's clock after the pin falls to the second edge after it rises. The APB
outputs are 0 from the third ``pclk`` edge after ``presetn`` falls until a transfer completes. Payload
outputs are undefined while their valid is low.

Streams
=======

A transfer takes place at a rising edge of ``clk`` at which valid and ready are both high.
Cycles are counted in rising ``clk`` edges: an output offered n cycles after a transfer is first
sampled high at the n-th edge after that transfer's edge. The
design keeps an output's valid high and its payload stable until the transfer, except that a core
reset drops the valid. It does not rely on a source keeping its valid high, so every input
transfer counts on its own. A ready may fall in any cycle.

Index stream
------------

``idx_ready`` is low while any of these holds:

- the core is in reset,
- ``CTRL.enable`` is 0 and no bag is open (the index before was the last of its bag, or none has
  been taken since the reset),
- a new bag needs a bag slot and all 32 are in use,
- the waiters, the request queue or the retry queue are exhausted (section Where requests meet).

Because ``idx_ready`` comes from a flop, at most one index more may be taken after the cause
arises. Every accepted index is pooled into its bag exactly once, so a row that appears twice in
one bag is added twice. Without contention a miss is offered on ``req_valid`` 5 cycles after the
index transfer, and a merge happens 2 cycles after it.

Fabric request
--------------

A request reads one row of 128 bytes at ``req_addr``. ``req_tag`` names the merge table entry,
and a tag is never reused before beat 3 of its response has been taken, so at most one read per
tag is outstanding and at most 256 in all. The fabric may return rows in any order.

A read is outstanding from its request transfer until beat 3 of the row that closes its entry
has been taken. A row with a framing error ends the read of beat 0's tag in the same way, at its
fourth beat. A dropped row ends nothing. ``READ_LIMIT.limit`` caps the reads outstanding:

- A request is first offered on ``req_valid`` only in a cycle in which fewer than ``limit`` reads
  are outstanding. A ``limit`` of 0 means no cap, and 256 or more allows all 256 tags.
- An offered request stays offered, unchanged, until it is taken, so the cap never withdraws
  one. A request held back waits in the request path, and indices go on until the request queue
  is full.
- The design goes on counting a read for 3 cycles after the cycle in which its beat 3 is taken,
  so the next request can be offered from the fourth cycle after it. With a fabric round trip of R
  cycles from the request transfer to the transfer of beat 3, at most ``limit`` reads start in any
  R + 4 cycles.
- A new limit governs every request first offered 2 or more core cycles after the core cycle in
  which its write is taken, which lies within the APB transfer. A request first offered before
  then was admitted under the old limit.
- When software lowers the limit below the number outstanding, the request on offer stays
  offered and may still be taken, so the number outstanding can exceed the new limit. No further
  request is offered until it has fallen below the new limit.
- A core reset clears the limit to 0 and ends every read, since the fabric port is flushed with
  it (plan, section Integration rules).

Fabric response
---------------

A response row is four transfers with one tag, beat 0 first, and ``rsp_last`` on beat 3. Rows are
not interleaved, and idle cycles between beats are allowed. The design frames rows by counting
four transfers. On beat 0 it tests the tag.

- A pending tag (a read issued and no beat 0 taken since) closes the entry. The row is written to
  the row buffer and pooled into every bag that asked for it.
- A tag that is not pending is taken as four beats and dropped, and ``DROPPED`` counts it.
- If ``rsp_last`` is not high exactly on beat 3, or the tag changes within the row,
  ``PROTOCOL_ERRORS`` counts the row once and the row is still handled as four beats under beat
  0's tag.

The tag is tested in the cycle after beat 0 is taken, also when the beat then waits for a row
slot. ``rsp_ready`` is low while the core is in reset. While a beat 0 waits with all 32 row slots
in use, a dropped row included, ``rsp_ready`` falls once the next beat has been taken and stays
low until a slot frees.

Pooled output
-------------

A finished bag leaves as four transfers, beat 0 to beat 3, each with its ``pool_bag``, and
``pool_last`` on beat 3. The beats of one bag are never interleaved with another bag. Bags leave
in the order in which they finish, which follows the fabric's return order and is free with
respect to the index order. A bag finishes when its last index has been taken and all its rows
have been pooled. The values are the BF16 rounding of the FP32 sums defined in the plan, section
Arithmetic.

Where requests meet
===================

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two indices for one row, any distance apart, while its read is pending
     - One read. The later index joins the entry's list and counts in ``MERGES``.
   * - An index that hits an entry allocated by the index in the cycle before
     - The allocation is forwarded to it. It joins that entry and counts in ``MERGES``.
   * - An index for a row whose response has started
     - An index taken before the edge at which beat 0 of the row is taken merges. One taken at
       that edge or later allocates a second entry and a second read, and so may an earlier one
       that admission holds before its lookup (plan, Lookup pipeline). The sums are the same.
   * - An index whose set has both ways pending
     - It parks in the retry queue and counts in ``RETRIES``. Later indices go on. When a way of
       the set is freed the row of the set that parked first re-enters and its read is issued, so
       reads may leave out of index order.
   * - Duplicates of a parked row
     - They join the parked row's list and count in ``MERGES``. One retry entry and one read
       serve them all.
   * - A parked row re-entering while a new index of its set is already in the lookup pipeline
     - Re-entries enter ahead of new indices, but an index already in the pipeline may take the
       freed way first. The parked row then waits for the next free of its set (order free).
   * - Two keys of one set with one free way
     - The first to be looked up takes the way, and the second parks.
   * - One row index in two tables
     - Two keys, two entries, two reads.
   * - A response for a tag that is not pending (a second row for one tag, a stale row)
     - Taken as four beats, dropped, counted in ``DROPPED``.
   * - Back-to-back jobs of one bag
     - The accumulator writes still in the add pipeline are forwarded to the next read. The sum
       is exact whatever the spacing of the jobs. The order of adds is the order of the jobs.
   * - Output beats against pooling reads of the accumulators
     - At 8 lanes the output reads take the cycles that pooling leaves free. At 16 lanes they go
       first whenever a finished bag waits. Neither changes any value.
   * - Bags that finish in the same cycle
     - They leave one after the other, whole, in a free order.
   * - Waiters exhausted (512 in use), request queue full (8) or retry queue full (32)
     - ``idx_ready`` falls and no index is lost. The lookup pipeline never stalls.
   * - Requests held back by ``READ_LIMIT`` while indices keep arriving
     - The request queue fills and ``idx_ready`` falls, as for a full queue. Merges into entries
       already allocated go on until then. Parked rows that re-enter queue their requests behind
       the held ones.
   * - ``READ_LIMIT`` written while a request is on offer or reads are outstanding
     - The write is taken without ``apb_pslverr``. The request on offer stays offered. Later
       offers follow the new limit as stated in section Fabric request.
   * - A row whose tag belongs to an entry whose read has not been transferred (a row the fabric
       was never asked for)
     - The row closes the entry as any pending row does. Until the held request has been taken,
       the design counts one read too few, so the cap can be passed by one for each such row. The
       count is right again once that request has been taken. The freed tag may be allocated again
       while the held request waits, so two requests can then carry one tag.
   * - APB access while the bridge sees the core in reset
     - ``apb_pslverr`` after 1 wait state, ``apb_prdata`` 0, no effect.
   * - APB transfer that a core reset overlaps
     - Either outcome (section APB transfers). No lasting write.
   * - BASE write while ``CTRL.enable`` is 1 or ``STATUS.idle`` is 0
     - ``apb_pslverr``, no change.
   * - ``CTRL.enable`` cleared while a bag is open
     - The rest of the bag is taken, then ``idx_ready`` stays low.
   * - Counter read while it counts
     - A value between the counts at the start and at the end of the transfer.

APB transfers
=============

The slave follows APB with ``apb_pready`` and ``apb_pslverr``, without byte strobes. With both
domains out of reset every transfer has a setup cycle and an access phase of five ``pclk``
cycles, so ``apb_pready`` is low for exactly 4 wait states. Back-to-back transfers complete one
every 6 ``pclk`` cycles. A transfer refused because the bridge sees the core in reset ends after 1
wait state. No transfer has more than 4 wait states while ``presetn`` is high, except that an
access started in the first cycle after ``presetn`` rises has 5 (2 when refused), with or without
a core reset.

An access ends with ``apb_pslverr`` when:

- the address is unmapped (bits 1:0 not zero, 0x00C to 0x0FF, 0x180 to 0x1FF, 0x220 and up),
- it writes ``STATUS`` or a counter,
- it writes ``BASE_LO`` or ``BASE_HI`` while ``CTRL.enable`` is 1 or ``STATUS.idle`` is 0, in the
  core cycle in which the access is taken,
- the bridge sees the core in reset.

An access that ends with ``apb_pslverr`` changes nothing, and every ``apb_pslverr`` comes with
``apb_prdata`` 0. A write that ends normally also returns ``apb_prdata`` 0. A read returns the
register as it was in the core cycle in which the access was taken, which lies within the
transfer.

Around the resets:

- A transfer ends normally when ``rst_n`` is high from 2 ``pclk`` cycles before its setup cycle
  to its completion and ``presetn`` stays high.
- A transfer that ``rst_n`` overlaps in that interval may end either way. A normal read returns
  the register's value at one instant within the transfer. A write that ends normally takes
  effect at one instant within the transfer, and lasts unless ``rst_n`` falls after that instant.
  After a core reset every RW register reads its reset value
  until a write completes normally after ``rst_n`` has risen.
- A transfer cut by ``presetn`` gets no response. A write is carried out whole or not at all, and
  a read has no effect.
- An access started in the first cycle after ``presetn`` rises completes normally, after 5 wait
  states. An access
  started in the first cycle after ``rst_n`` rises ends with ``apb_pslverr``, or normally once the
  bridge sees the core out of reset (2 ``clk`` cycles plus up to 3 ``pclk`` cycles after the pin
  rises).

Registers
=========

Registers are 32 bits at word addresses. Unused bits are ignored on write and read as 0. RW
registers and counters are cleared by the core reset, and the APB reset changes none of them.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``enable``
   * - 0x004
     - ``STATUS``
     - RO
     - bit 2 is 0
     - bit 0 ``idle``, bit 1 ``enable`` (``CTRL.enable``), bit 2 ``response_error`` (release 1.2.1 and later, read
       as 0 before)
   * - 0x008
     - ``READ_LIMIT``
     - RW
     - 0
     - bits 8:0 ``limit``, the most reads outstanding (0 for no cap)
   * - 0x100 + 8t
     - ``BASE_LO[t]``, t = 0 to 15
     - RW
     - 0
     - base bits 31:7 in [31:7], [6:0] read 0
   * - 0x104 + 8t
     - ``BASE_HI[t]``, t = 0 to 15
     - RW
     - 0
     - base bits 47:32 in [15:0]
   * - 0x200
     - ``INDICES``
     - RO
     - 0
     - indices accepted
   * - 0x204
     - ``READS``
     - RO
     - 0
     - reads issued
   * - 0x208
     - ``MERGES``
     - RO
     - 0
     - indices merged
   * - 0x20C
     - ``ROWS_POOLED``
     - RO
     - 0
     - jobs completed
   * - 0x210
     - ``BAGS_OUT``
     - RO
     - 0
     - bags output
   * - 0x214
     - ``RETRIES``
     - RO
     - 0
     - retry entries allocated
   * - 0x218
     - ``DROPPED``
     - RO
     - 0
     - response rows dropped
   * - 0x21C
     - ``PROTOCOL_ERRORS``
     - RO
     - 0
     - response rows with a framing error

``STATUS.idle`` is 1 when no bag slot is in use, no merge entry is valid, no retry entry is held,
and the lookup pipeline, the request path, the response path, the drain and their queues are
empty. Setting ``CTRL.enable`` lets the index stream in, and clearing it stops the stream at the
next bag boundary (plan, section Enable).

``READ_LIMIT`` may be written at any time, in or out of idle, and a read returns the value
written. Its effect on requests is given in section Fabric request.

``STATUS.response_error`` tells software that the fabric has returned a row that the design could
not use. It is set from the cycle after the first response row counted in ``DROPPED`` or
``PROTOCOL_ERRORS`` since the core reset, and only the core reset clears it. Neither the APB reset
nor a read changes it, and a write to ``STATUS`` ends with ``apb_pslverr`` as before. A read taken
in the cycle in which such a row is counted returns the bit as it was before that row, as it
returns the counters.

Counters
--------

Counters are 32 bits and wrap. Each counts at most one event a cycle. A counter holds an event by
the third ``clk`` edge after the transfer that makes it (for a row, its beat 3). ``MERGES`` and
``RETRIES`` count at the lookup and ``ROWS_POOLED`` when the job ends.

.. list-table::
   :header-rows: 1

   * - Counter
     - Counts one for
   * - ``INDICES``
     - each index transfer
   * - ``READS``
     - each request transfer
   * - ``MERGES``
     - each index that joined a pending entry or a parked row
   * - ``ROWS_POOLED``
     - each job (one row added into one bag) completed
   * - ``BAGS_OUT``
     - each bag whose beat 3 has been transferred
   * - ``RETRIES``
     - each retry entry allocated (a row parked, not counting its duplicates or a re-entry that
       parks again)
   * - ``DROPPED``
     - each response row whose tag was not pending
   * - ``PROTOCOL_ERRORS``
     - each response row with ``rsp_last`` off beat 3 or a tag change

When ``STATUS.idle`` is 1 and no counter has wrapped since the core reset:

- ``INDICES`` = ``MERGES`` + ``READS``,
- ``ROWS_POOLED`` = ``INDICES``,
- ``RETRIES`` <= ``READS``,
- ``BAGS_OUT`` is the number of bags taken, each ended by ``last``.

At any time, while neither ``DROPPED`` nor ``PROTOCOL_ERRORS`` has wrapped since the core reset,
``STATUS.response_error`` is 1 exactly when ``DROPPED`` + ``PROTOCOL_ERRORS`` is above 0. The two
counters and the bit are read as of the same cycle only by separate accesses, so software compares
them only while no response arrives.

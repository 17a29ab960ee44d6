===============
Layton-EMB plan
===============

Layton-EMB gathers embedding rows from the memory fabric and sums them into bags. It is one hard
macro in ASAP7, timed at 888.9 ps (1.125 GHz) at SS, 0.63 V, 100 C, and planned at about 48,000
cells and 18 SRAM macros placed flat. There is one level, the module ``layton_emb``.

An index enters from the west and is hashed to a set of a two-way merge table. It either joins
the waiter list of a read already in flight or allocates an entry and sends a 48-bit read east.
Rows return from the east as four 256-bit beats and wait in the row buffer. For each waiter of a
returned row the pooling array adds the row into that bag's FP32 accumulator. A finished bag is
rounded to BF16 and leaves to the west. An APB slave on its own clock, from the north, holds the
table bases and the counters.

This plan and the interface specification (*Layton-EMB interface*) together are the
specification. What is seen at the ports and registers is given there, and the chip team's rules
are collected in *Layton-EMB integration notes*.

Targets
=======

The throughput targets are measured by the testbench on the RTL. The physical targets are
measured on the routed block.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured by
   * - Pooled rows
     - one every 8 cycles at 8 lanes
     - testbench workload, ``cycles_per_row``
   * - Lookups while duplicates merge
     - one a cycle
     - testbench workload, ``cycles_per_lookup``
   * - Index accepted to read issued or merged, uncontended
     - 6 cycles
     - testbench workload, ``lookup_latency``
   * - Clock insertion at every flop and SRAM clock pin
     - 350 ps
     - clock report
   * - Clock skew at the same points
     - 80 ps
     - clock report
   * - Static IR drop
     - 3% of the supply on each rail
     - sign-off
   * - SLVT share
     - 35% of cells
     - routed netlist
   * - Hold buffer area
     - under 10% of cell area
     - routed netlist

Index word and hash
===================

The index word has these fields.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Use
   * - 63
     - ``last``
     - last index of the bag
   * - 62:52
     - reserved
     - ignored
   * - 51:48
     - ``table``
     - one of 16 tables
   * - 47:32
     - ``bag``
     - bag ID, returned on ``pool_bag``
   * - 31:0
     - ``row``
     - row index within the table

The indices of one bag are contiguous on the stream and the last one carries ``last``. A bag
takes its ID from its first index, and the ``bag`` field of its later indices is not used. Two
bags may carry the same ID, and each is pooled and output on its own.

The merge key is ``{table, row}`` (36 bits). The set (7 bits) is an XOR fold in which every key
bit enters exactly once::

   set = row[6:0] ^ row[13:7] ^ row[20:14] ^ row[27:21]
       ^ {row[31:28], table[3:1]} ^ {table[0], 6'b0}

The read address is ``base[table] + row * 128``, modulo 2^48. Bases are 128-byte aligned, so a
row is 128 bytes (64 BF16 elements) and lies within one aligned block.

Arithmetic
==========

Each BF16 element is widened exactly to FP32 and added into the bag's FP32 accumulator. Every add
is an FP32 add with round to nearest even. Subnormal inputs and results are flushed to zero of
the same sign. Any NaN result, inf minus inf included, is 0x7FC00000, and overflow gives
infinity of the right sign. A finished bag is rounded to nearest even into BF16, and a NaN leaves
as 0x7FC0.

The order of adds within a bag follows the fabric's return order and is free, so the result of a
bag is exact only for data whose FP32 sums are exact in any order. The testbench checks exact
sums on such data and bounds the error on random data.

Supported range
===============

The targets hold within a range of fabric round trips and bag sizes. The round trip ``L`` is
counted from the request transfer to the first beat of its response. We derived the range as
follows and the workload measures it.

Merge table entries, waiters and the retry queue
   At one new row every 8 cycles an entry lives about ``L + 9`` cycles (allocation at L2, read at
   A+5, freed on the last beat). At ``L = 1,000`` about 126 of the 256 entries are live, so a set
   is offered about one row on average and a new row finds both ways pending about one time in
   three. Such a row parks in the retry queue until a way of its set is freed. We computed the
   parked count with a cycle-level occupancy calculation (uniform random sets, one unique row
   every 8 cycles, a way held for ``L + 9`` cycles, parked rows of a set served in arrival order).

   .. list-table::
      :header-rows: 1

      * - Round trip (cycles)
        - Mean parked rows
        - Largest parked count, unbounded queue
        - Cycles per row with 32 retry entries
      * - 500
        - 2.3
        - 11
        - 8.00
      * - 800
        - 9.9
        - 25
        - 8.00
      * - 900
        - 14.7
        - 32
        - 8.00
      * - 1,000
        - 21.1
        - 41
        - 8.02

   With 32 retry entries the queue holds full rate to a round trip of 900 cycles. At 1,000
   cycles it is full 0.5% of the time. With indices offered exactly one every 8 cycles each such
   stall is lost (8.02 cycles a row). A stream that can run ahead, as in the bag table below,
   makes them up from the pooling backlog. Waiters are not a limit
   below a round trip of about 4,000 cycles (512 waiters at one pooled row every 8 cycles).

Bag slots
   A bag holds its slot from its first index to its last output beat. Without parking a bag of
   ``n`` rows holds it for about ``L + 35 + 8(n - 1)`` cycles, so 32 slots keep full rate while
   ``L <= 248n - 27`` (221 cycles for one-row bags, 965 for four rows). A parked row holds its
   bag's slot for up to another round trip, so the second limit is tighter than this formula.
   The same calculation, with bags of ``n`` unique rows and the 32 bag slots, gives these cycles
   per pooled row.

   .. list-table::
      :header-rows: 1

      * - Round trip
        - n = 1
        - n = 2
        - n = 3
        - n = 4
        - n = 5
        - n = 6
        - n = 8
        - n = 10
      * - 220
        - 8.08
        - 8.00
        - 8.00
        - 8.00
        - 8.00
        - 8.00
        - 8.00
        - 8.00
      * - 500
        - 16.8
        - 9.01
        - 8.00
        - 8.00
        - 8.00
        - 8.00
        - 8.00
        - 8.00
      * - 700
        - 23.1
        - 12.3
        - 9.10
        - 8.03
        - 8.00
        - 8.00
        - 8.00
        - 8.00
      * - 800
        - 26.2
        - 13.9
        - 10.3
        - 8.69
        - 8.06
        - 8.00
        - 8.00
        - 8.00
      * - 900
        - 29.4
        - 15.6
        - 11.5
        - 9.65
        - 8.64
        - 8.16
        - 8.00
        - 8.00
      * - 1,000
        - 32.5
        - 17.2
        - 12.7
        - 10.7
        - 9.48
        - 8.74
        - 8.04
        - 8.00

The supported range for full rate with unique rows is therefore:

- any bag size up to a round trip of about 200 cycles,
- bags of 3 rows or more up to 500 cycles,
- bags of 6 rows or more up to 800 cycles,
- bags of 8 rows or more up to 900 cycles,
- bags of 10 rows or more up to 950 cycles.

The calculation gives 8.00 at 1,000 cycles with bags of 10 rows, but the design does not. The
stream runs ahead, so rows wait at the response port for row slots while their ways stay pending,
and the retry queue and the bag slots are then both exhausted about half the time. A cluster of
parks can hold the reads under one every 8 cycles for longer than the 32 row slots of backlog
cover. At 1,000 cycles the range test measured 8.00 in 15 of 16 runs with bags of 10 rows (8.03
in the other) and in 13 of 16 with bags of 12 (up to 8.02), so the range ends at 950 cycles, where
16 of 16 runs measured 8.00 with bags of 10, 12 and 16 rows. The testbench's range test
(``make range21``) runs each edge of the range above 16 times: a fixed round trip, bags of exactly
that many unique rows, the index stream always offered and the consumer always ready, with the
rate taken from two ``ROWS_POOLED`` reads 60,000 cycles apart.

Duplicates merge into entries already in flight, so they lower the entry and retry load but not
the bag slot load. Outside the range the design stays correct and runs slower. The workload runs
at a round trip of 500 cycles with unique and duplicate rows and bags of mixed size, and measures
``cycles_per_row`` on the part whose bags are 3 rows or more. A run at a round trip of 1,000
cycles reports the largest parked count and the rate against the tables above.

Units
=====

Every module has its own file. SRAMs, clock gates and synchronizers sit behind wrappers
(``sram_2p_128x64``, ``sram_1p_256x32``, ``clock_gate``, ``sync_2ff``, ``reset_sync``).

.. list-table::
   :header-rows: 1

   * - Unit
     - Job
     - Cells (estimate)
   * - ``idx_ingress``
     - input skid, field decode, bag slot of the open bag, admission
     - 1,500
   * - ``bag_table``
     - 32 bag slots with bag ID, outstanding count, last seen and empty bit
     - 1,500
   * - ``set_hash``
     - key to set
     - 300
   * - ``merge_table``
     - lookup pipeline, valid and closed bits, forwarding, retry queue
     - 4,500
   * - ``waiter_list``
     - 512 waiters in two banks, free maps, append and walk
     - 2,500
   * - ``req_issue``
     - request queue, base lookup, address add, read limit
     - 2,000
   * - ``rsp_ingress``
     - response skid, row slots, beat count, ready queue
     - 2,500
   * - ``row_buffer``
     - four row buffer SRAMs
     - 800
   * - ``drain_ctrl``
     - walks the waiters of each returned row, frees waiters
     - 1,500
   * - ``pool_ctrl``
     - beat sequencing, read-modify-write forwarding, egress reads
     - 3,000
   * - ``pool_lane`` x 8
     - BF16 into FP32 add, pipelined
     - 8 x 3,300
   * - ``pool_egress``
     - FP32 to BF16, output skid, bag slot release
     - 2,500
   * - ``apb_bridge`` (``pclk``)
     - APB slave, four-phase handshake to the core
     - 600
   * - ``cfg_regs``
     - control, read limit, status, table bases, counters
     - 3,000
   * - Total
     -
     - about 52,600

The lane figure keeps the lanes well over half of the cells. A bottom-up count gives about 2,000
cells a lane, so the first synthesis settles the share. ``LANES`` is a parameter (8 or 16, a
power of two that divides the 16 elements of a beat). Four lanes take 16 cycles a row and miss
the target. We take whichever of 8 and 16 comes nearer 48,000 cells at the first synthesis.

The first synthesis at 8 lanes gave 63,869 cells, of which the lanes are 19,221 (2,400 a lane,
30%). At 16 lanes the block would have about 83,000 cells, so ``LANES`` is 8. The lanes are
therefore well under half of the cells, unlike the estimate above. The control units came out
larger than estimated, mainly the merge table (14,557 cells, with the 32-entry retry queue and the
512 valid and closed flops) and ``cfg_regs`` (5,871 cells, most of them the 16 table bases and the
counters). The run record keeps the per-unit counts.

Memories
========

.. list-table::
   :header-rows: 1

   * - Group
     - Macros
     - Address
     - Word
   * - Merge table, lookup copy
     - 2 x ``fakeregfile_128x64`` (one a way)
     - set
     - ``{count[9:0], head[8:0]}`` in [63:45], key in [35:0]
   * - Merge table, drain copy
     - 2 x ``fakeregfile_128x64`` (one a way)
     - set
     - ``{count[9:0], head[8:0]}`` in [18:0]
   * - Waiter list
     - 2 x ``fakeram7_256x32`` (bank = waiter ID bit 0)
     - waiter ID [8:1]
     - ``{next[8:0], bag_slot[4:0]}`` in [13:0]
   * - Row buffer
     - 4 x ``fakeregfile_128x64``
     - ``{row_slot, beat}``
     - macro k holds elements 4k to 4k+3 of the beat
   * - Accumulators
     - 8 x ``fakeregfile_128x64``
     - ``{bag_slot, beat}``
     - macro m holds FP32 elements 2m and 2m+1 of the beat

The regfile has one read and one write port with a bit write mask, ``rclk`` and ``wclk`` of 25 fF
each, 218 ps clock to output, and 50 ps setup and hold. Read data is registered in the macro and
valid in the cycle after the read. A read and a write of one address in one cycle return
undefined data, so the design never uses read data from such a cycle (the accumulators forward
instead, section Pooling and output). The 256x32 macro is single-port with one clock
pin and the same timing. Both macros have a typical view only, so their arcs carry a 10% derate
and every figure that rests on them is an estimate. The kit's regfile model has the wrong ports,
so we use our own simulation models of both macros, whose content starts random.

Both copies of the merge table are written together. The drain copy is read only by
``rsp_ingress``, so a lookup and a drain never meet on one read port.

Lookup pipeline
===============

Cycle A is the cycle of the index transfer. One index enters each cycle.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycle
     - Work
   * - L0
     - A
     - index registered at the west port
   * - L1
     - A+1
     - admission, hash, read address to both lookup-copy macros
   * - L2
     - A+2
     - key words out of the macros, forwarding, compare of both ways, retry queue search, outcome
   * - L3 to L5
     - A+3 to A+5
     - request queue, base lookup, address add, request register

A read is offered on ``req_valid`` at A+5 without contention, within the limit of 6.

The L1 read is sampled at the edge ending L1 and the L2 write lands at the edge ending L2. The
write of the lookup one cycle ahead therefore collides with this lookup's read and must be
forwarded. At L2 the macros' words are overlaid with the updates of the two lookups ahead
(matched by set), the second of which is already in the macro. The valid and closed bits come
from flops with this cycle's closes and frees applied, so a closing way takes no merge and a
freed way looks free. When an allocation and a free meet on one way in one cycle, the allocation
wins. Exactly one outcome follows:

#. Hit on way w. A waiter is pushed (its next is the old head), and head and count + 1 are
   written to both copies of way w. Counted as a merge.
#. No hit, and the key matches a retry entry. The waiter is pushed onto that entry's list.
   Counted as a merge.
#. No hit, no retry match, and a way is free. The way is allocated (valid, open) with the key,
   head = new waiter, count = 1, and a request ``{table, row, tag}`` enters the request queue.
#. No hit, no retry match, and both ways are pending. A retry entry is allocated with the key, the
   set, head = new waiter and count = 1. Counted as a set-full retry.

L2 never stalls. A new index enters L1 only when the free waiters and the free retry entries
each exceed the new indices in L1 and L2, and the free request queue places exceed all indices in
L1 and L2. A re-entry needs only a request queue place. The counts come from registered flags in
their owners, and frees in the same cycle are not counted. A ready retry entry goes ahead of new
indices, and no new index enters L1 in its cycle. The bag slot of a bag is taken
when its first index leaves L1, and with no free slot the index waits there and ``idx_ready``
falls.

The lookup loop closes through the key macros every cycle, so the key macros, the forwarding
registers and the compare logic are placed together (section Timing budgets).

Retry queue
===========

The retry queue holds 32 entries in flops, each with a key, a set, a waiter head, a waiter count
and a state (free, waiting, ready, in flight). It holds one entry per row, and later duplicates of
a parked row join that entry's list, so duplicates never fill it.

A free event from ``rsp_ingress`` makes every waiting entry of that set ready, after the L2
update of the same cycle, so an entry that L2 sends back to waiting in that cycle is woken too.
Ready entries re-enter at L1 one a cycle, and the rows of a set in the order in which they
parked. Each entry keeps the number of older live entries of its set, counted at L2 when it
parks, and only an entry with none may re-enter, the lowest such entry first. When the first
entry of a set leaves with a way, every other entry of the set moves up one place. The search at L2 matches waiting,
ready and in-flight entries, so a duplicate can join an entry that is re-entering. At L2 a re-entry allocates a free way of its set
with the entry's current head and count (read from the flops at L2, so a duplicate that joined in
the meantime is included), frees the retry entry and pushes a request. It pushes no waiter. With
no free way it goes back to waiting. A re-entry never hits, because no open entry for a key
exists while a retry entry holds it.

Indices behind a parked one go on, so rows of one bag may be read out of order. The bag's
outstanding count is taken at ingress, so this is safe. It covers the waiters in use and the
indices still in the skid register and L0 to L2, so it has 10 bits. The stream stalls only while the retry
queue, the waiters, the request queue or the bag slots are exhausted.

Response and drain
==================

``rsp_ingress`` registers the response port and counts four transfers to a row. The tag of beat 0
is tested in the cycle after the beat is taken, and it is pending when its entry is valid and
open. A pending row closes the entry and takes a row slot. The close takes effect in the cycle
after beat 0, also when the beat then waits for a row slot, and the outcome of the test is kept
until the beat gets one. While a beat 0 waits with all 32 row slots in use, a dropped row
included, ``rsp_ready`` falls once the next beat has been taken and stays low until a slot
frees. Each beat is written to the row buffer at ``{row_slot, beat}``. Beat 3
comes at least 3 cycles after beat 0 and reads head and count from the drain copy, which by then
holds every append made while the entry was open. In the next cycle the way is freed, the retry
queue is told the set, and ``{row_slot, head, count}`` enters the 32-entry ready queue (one per
row slot, so it never overflows). Freeing the way a cycle after the read keeps a new allocation
from writing the address being read. A row whose tag is not pending also waits for a free row
slot at beat 0, and is then taken as four beats and dropped. The framing is by count, so a
``rsp_last`` away from beat 3 or a tag change within a row is counted as a protocol
error and the row is still taken as four beats.

An entry is closed from its first beat, so a later duplicate allocates a second entry and a
second read. A list is appended only while its entry is open and walked only after it is closed.
An entry lives for one fabric round trip.

``drain_ctrl`` pops the ready queue and walks ``count`` nodes from the head, one node a job and
at most one read every two cycles. It reads each node, frees it, and sends a job
``{bag_slot, row_slot, last_of_row}`` to pooling through a 4-entry job queue. The append at L2 takes a free waiter in the bank that the drain does not read in that cycle. When
that bank has none, the append takes the other bank and the drain yields that cycle.

Read limit
==========

The chip carries 32 engines on one memory fabric, and each may keep 256 reads outstanding.
``READ_LIMIT`` lets software share the fabric's read capacity between engines. It was added in
release 1.1 as a functional ECO on the routed block, so the change is kept to one register, one
counter, and the load of the request valid and its skid valid.

``cfg_regs`` holds the 9-bit ``limit``, cleared by the core reset, and sends it to ``req_issue``
as a flop output. ``req_issue`` keeps ``outstanding``, a count of reads transferred and not yet
freed. It adds the registered transfer flag that also drives the ``READS`` counter, and subtracts
the free of a way (``free_valid`` from ``rsp_ingress``, two cycles after the transfer of beat 3). The count never
exceeds 258, and it is signed (10 bits). A row for an entry whose request is still held frees the
entry before the transfer, which takes the count one below the truth, and the transfer then puts
it right. A count that stopped at zero would instead stay one too high for good and could hang the
block at ``limit`` 1.

The output register and its skid load as before whenever the output is free. The valid is set
only when ``outstanding`` plus the registered transfer flag plus the request on offer is below
``limit`` (or ``limit`` is 0). Otherwise the request moves into the skid, or stays there, and the
valid stays low. Counting the request on offer and the transfer of the cycle before means that a
request first offered in a cycle finds fewer than ``limit`` reads outstanding, whether or not the
one before it is taken in the same cycle. The frees are counted a cycle late, which only delays
an offer. The payload registers still load while the valid is held low, which the interface
allows.

The compare uses flops only, so ``req_ready`` still reaches only the output register's load, as
in release 1.0, and the request port's 480 ps budget is unchanged. With ``limit`` at 0 the logic
is that of release 1.0, so the 5-cycle miss latency and the three throughput figures stay.

A new limit is in the register from the cycle after the write is taken and decides the offers
loaded in that cycle, so it governs every request first offered 2 or more cycles after the
write. Beat 3 is handled a cycle after its transfer, since the response port is registered, the
free comes a cycle later and the count falls a cycle after that. The next request can therefore be
offered from the fourth cycle after beat 3, and a limit L gives at most L reads in any R + 4
cycles at a round trip of R.

Software writes ``READ_LIMIT`` before it sets ``CTRL.enable``, since a core reset clears the
limit and reads are uncapped until it is written again.

The 19 new flops (9 of ``limit`` and 10 of ``outstanding``) are scan flops like the rest. Each
joins the chain of the nearest flop on the same clock, right after it, so chains 5 to 9 grow by
1, 2, 7, 8 and 1 flops and full scan holds.

The Murphi models are unchanged. The limit holds a request in the request path exactly as
``req_ready`` low does, which release 1.0 already allows, and it changes no entry, tag, waiter or
retry state. In the message model the fabric may return a read at any time after its request,
which covers a request held inside the block before it leaves. The pipeline model leaves
``req_ready`` low out (section Model checking), and so it also leaves out a request queue held
full by the limit, in which admission stops while frees, wakes and merges go on. The testbench
covers that state with the limit at 1 behind a full request queue and a parked row.

Pooling and output
==================

A job adds one row into one bag in four beats. For each beat ``pool_ctrl`` reads the row buffer
(16 BF16) and the accumulators (16 FP32) once. With 8 lanes, lane l owns accumulator macro l, adds
element 2l in one cycle and 2l+1 in the next, and writes each back under the write mask. A job
takes 8 cycles and leaves the accumulator read port free every other cycle. Writes still in the
add pipeline (about 3 stages) are forwarded to a read of the same address, so back-to-back jobs of
one bag are exact at any lane count. The row slot is released after the last job of the row has
read its last beat.

Accumulators are never cleared in place. ``bag_table`` keeps an empty bit per slot, set by reset
and on allocation, and the first job of a slot adds to +0 in all four beats and clears it.

A bag is finished when its last index has been seen and its outstanding count is zero, after its
last accumulator write. Finished slots queue in the order in which they finish, and ``pool_egress``
takes them in that order. ``pool_egress`` reads its four beats in the cycles that pooling leaves
free, rounds them to BF16 and sends them with ``pool_bag``, ``pool_last`` on beat 3. At 16 lanes
pooling reads every cycle, so ``pool_egress`` then takes the read port whenever a finished bag
waits (4 cycles a bag). The slot is released when beat 3 has been accepted.

Clocks and resets
=================

``clk`` is the core clock (888.9 ps). ``pclk`` is the APB clock (10 ns), asynchronous to it. In
scan shift both run at 100 MHz. The modes are ``func`` (``test_mode`` = 0, ``scan_en`` = 0) and
``shift`` (``test_mode`` = 1, ``scan_en`` left free, so capture at 100 MHz is timed as well).

``rst_n`` resets the core domain and ``presetn`` the APB domain. Each passes a ``reset_sync`` of
two flops clocked by its own domain, with the raw pin as the D input of the first and no
asynchronous reset on either. Assertion and release are therefore both synchronous, and the port
gates change only after a clock edge. In ``test_mode`` the output is the raw pin. These four flops
are the only unscanned ones. Every other flop has a synchronous reset from its domain's
synchronizer or none, because ASAP7's scan flops have no reset pin. Clock gate enables are forced
on while the core reset is asserted.

No port accepts a transfer while the logic behind it is in reset. ``idx_ready``, ``rsp_ready``,
``pool_valid`` and ``req_valid`` are their flops ANDed with the synchronized core reset, and
``apb_pready`` and ``apb_pslverr`` come from flops reset by the synchronized APB reset.

Core reset alone
   The core abandons all work in flight. Bag slots, merge entries, waiters, retry entries, queues
   and row slots are freed, every empty bit is set, and the counters, the table bases and
   ``CTRL.enable`` are cleared. The four port gates are low from the second ``clk`` edge after
   ``rst_n`` falls to the second edge after it rises. Afterwards ``idx_ready`` stays low until
   software has written the bases and set the enable, and responses are taken and dropped because
   no tag is pending. The APB domain runs on. While the bridge sees the core in reset it ends
   every access with ``apb_pslverr`` and raises no request. A transfer that the core reset
   overlaps may end either way, and leaves no lasting write.

APB reset alone
   The bridge returns to idle and its request line to 0, and the APB master gets no response for
   a cut transfer. The core keeps running with its configuration, its traffic and its counters,
   and drops its acknowledge when it sees the request fall. A request that was raised before the
   reset has been high for at least one ``pclk`` cycle, so the core carries it out once with the
   held address and data. A cut write therefore takes effect whole or not at all.

Both resets
   Each domain behaves as alone, and every RW register ends at its reset value. The resets may be
   released in either order.

Minimum lengths count rising edges of the pin's own clock, and both clocks must run during
either reset. ``reset_sync`` delays assertion and release by two edges each, so the synchronized
reset is low for exactly the length of the pin.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Needed by the crossing
   * - ``rst_n``
     - 64 ``clk`` cycles (56.9 ns at 888.9 ps, 53.3 ns at 833.3 ps)
     - 2 ``pclk`` + 3 ``clk`` cycles (22.7 ns, 26 ``clk`` cycles)
   * - ``presetn``
     - 4 ``pclk`` cycles (40 ns)
     - 2 ``pclk`` cycles
   * - Both
     - 64 ``clk`` cycles and 4 ``pclk`` cycles
     - as each alone

The bridge may raise a request up to the ``pclk`` edge at which its synchronizer shows the core in
reset, at most 2 ``pclk`` cycles after the core reset asserts, and that request reaches
``cfg_regs`` within 3 ``clk`` cycles. It must arrive while ``cfg_regs`` is still in reset.
``cfg_regs`` takes a request after a core reset only once it has seen the request line low, so a
request raised before the reset is never carried out after it. The same length lets the bridge
see the reset at all, which needs one ``pclk`` cycle and the sampling window. Every other core
flop needs one edge with the synchronized reset low. The 64 cycles cover a ``pclk`` period of up
to about 27 ns at 888.9 ps and about 25 ns at 833.3 ps. They also cover the longer case in which the bridge drops the request and the
core sees it drop before its reset ends (3 ``pclk`` + 3 ``clk`` cycles, about 37 ``clk`` cycles),
so the rule in ``cfg_regs`` is a second safeguard at the specified length.

A request cut by ``presetn`` was high for at least one ``pclk`` cycle, so the core takes it within 4
``clk`` cycles and drops the acknowledge within 4 ``clk`` cycles of the request falling. The bridge
raises no new request until its synchronizer shows the acknowledge low, 2 ``pclk`` cycles after
the request falls. The 4 cycles leave one cycle of margin on each side of the synchronizer.

Enable
======

``CTRL.enable`` (bit 0, cleared by the core reset) lets the index stream in. While it is clear
``idx_ready`` is low, except that clearing it stops at a bag boundary. An open bag is accepted to
its last index. The table bases can be written only while the enable is clear and the core is
idle (``STATUS.idle``), otherwise the write ends with ``apb_pslverr`` and changes nothing. The
sequence after a core reset is to write the bases of every table in use and ``READ_LIMIT``, and
then set the enable.
To change a base in operation, software clears the enable, waits for ``STATUS.idle``, writes the
base and sets the enable again.

Integration rules
=================

Three rules keep a core reset alone from corrupting traffic outside the block:

- The fabric port is flushed with the core reset. No response to a request issued before the
  reset may arrive after it, because a tag may be allocated again and would take the stale row.
- The dispatcher restarts at a bag boundary. The remaining indices of a bag cut by the reset are
  never sent.
- The consumer drops a bag that ends without ``pool_last``, since the reset may cut a bag after
  any beat.

Clock domain crossing
=====================

APB accesses cross to ``cfg_regs`` over a four-phase request and acknowledge handshake. The bridge
holds address, write data and direction while the request is high, and ``cfg_regs`` holds read
data and error while the acknowledge is high. Each handshake line has its own ``sync_2ff``, and the
core reset state crosses into ``pclk`` through another. The held registers have no reset and load
only on a new access, so a reset on one side never changes data that the other side is still
sampling. Each reset returns its own handshake line to 0, so the protocol recovers from a reset on
either side. No other signal crosses.

The first stages of the three synchronizers are each fed straight from a flop. The held address,
data and direction have at least 2 ``clk`` cycles from the edge that loads them to the edge at
which the core uses them, and the held read data and error at least 2 ``pclk`` cycles. Every
crossing path is bounded by a maximum delay of one ``clk`` period (0.889 ns, data path only) with
no hold check, which leaves a full cycle of margin on the shorter side.

Floorplan
=========

The outline is a 3:2 rectangle at a starting utilization of 52% (cells and macros over the core
area). The macro area is fixed and the cell area comes from the synthesized netlist with scan
flops and clock gates mapped.

.. list-table::
   :header-rows: 1

   * - Item
     - Count
     - Area each (um2)
     - Area (um2)
   * - ``fakeregfile_128x64`` (8.36 x 33.6 um)
     - 16
     - 280.9
     - 4,494
   * - ``fakeram7_256x32`` (8.36 x 42.0 um)
     - 2
     - 351.1
     - 702
   * - Scan flops (SDFH)
     - about 8,500
     - 0.36
     - 3,060
   * - Other cells at the unit estimate
     - about 44,100
     - 0.10
     - 4,410
   * - Total
     -
     -
     - 12,670

The core area is the total over 0.52. The die adds a margin of 0.54 um (two rows) on each side,
and its width is 1.5 times its height, so ``(1.5 H - 1.08) (H - 1.08) = area / 0.52``. The
height is rounded up to 1.08 um (four rows) so that the width falls on the site grid. The
estimate gives a core of 24,360 um2 and a die of about 192.8 x 128.5 um. The outline is set from the
first synthesis's cell area, with every flop counted as its scan flop, and fixed at RTL freeze.
From the first synthesis (13,117 um2 with the macros, 10,612 flops counted at their scan flop's
size) the die is 202.5 x 135.0 um (27,338 um2) and the core 201.42 x 133.92 um. These figures stand as
fixed numbers in the flow's settings, and the floorplan stage only checks that each new netlist
still fills at most 52% of the frozen core. The die height is at least 125.3 um, because a column
shared by a north and a south regfile needs the two 33.6 um macros and 57 um between them, and
the larger of the two outlines is taken.

Macro pins are all on the left edge on M4, so macros stand in facing pairs with a 12 um channel
between them for the pin logic (28.7 um a pair). South pairs are MY and R0, and north pairs are
R180 and MX, so every clock pin faces the middle of the die.

- North-west: the waiter list pair in the corner, then the lookup copy pair and the drain copy
  pair of the merge table along the north edge, with the lookup logic in their channels and
  below them near the index pins.
- North-east: the two row buffer pairs along the north edge, with a 16 um strip between them and
  the east edge for the response registers.
- South: the eight accumulator macros in four pairs against the south edge (115 um). They start
  east of the waiter column, past a 14 um strip for ``pool_egress`` near the west output pins.
  Lanes 2i and 2i+1 sit in and above the channel of pair i.
- Middle: drain and pooling control, the request queue towards the east, the APB bridge under
  its pins.

The waiter pair keeps out of every accumulator column, because a 42 um macro over a lane pair
would leave less than 57 um between them. Every other column shared by a north and a south pair
keeps at least 57 um for the lane and lookup logic.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layer
   * - West
     - index stream, pooled output
     - 341
     - M4
   * - East
     - fabric request and response
     - 325
     - M4
   * - North
     - APB, ``pclk``, ``presetn``
     - 84
     - M5
   * - South
     - ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 38
     - M5

On the west edge the index stream sits just under the waiter pair, near the lookup logic, and the
pooled output below it, near the egress. On the east edge the response sits beside the row
buffers and the request below it. The APB pins lie between the two north macro groups. The clock
pin is on the south edge in the accumulator channel nearest the middle, with reset, test and scan
inputs south-west and scan outputs south-east, so that the chains cross the die. Signals use M1
to M7.

Timing budgets
==============

Every port is registered next to its pin, and every valid and ready is driven from a flop and
gated only by the synchronized reset. Port delays count from the mean clock arrival at the
registers, and the port registers stay within 30 ps of that mean. The budgets below use the SS
corner, 27 ps of setup uncertainty, 28 ps setup and 75 ps clock to output of a scan flop, 30 ps for
a port register's distance from the mean, and 5% OCV on the path.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - External delay
     - Inside the block (after OCV)
     - Left for wire and gating
   * - Index stream inputs
     - west
     - 355 ps
     - 428 ps pin to register
     - 428 ps
   * - ``idx_ready``
     - west
     - 355 ps
     - 454 ps register to pin
     - 379 ps
   * - ``pool_ready``
     - west
     - 400 ps
     - 385 ps pin to register
     - 385 ps
   * - Pooled outputs
     - west
     - 400 ps
     - 411 ps register to pin
     - 336 ps
   * - ``req_ready`` and response inputs
     - east
     - 480 ps
     - 308 ps pin to register
     - 308 ps
   * - Request outputs and ``rsp_ready``
     - east
     - 480 ps
     - 335 ps register to pin
     - 260 ps
   * - APB inputs
     - north
     - 5 ns on ``pclk``
     - 4.68 ns pin to register
     - 4.68 ns
   * - APB outputs
     - north
     - 5 ns on ``pclk``
     - 4.71 ns register to pin
     - 4.63 ns
   * - Reset, test and scan inputs on ``clk``
     - south
     - 30% of the period
     - 512 ps
     - 512 ps
   * - ``presetn``
     - north
     - 30% of the ``pclk`` period
     - 6.59 ns
     - 6.59 ns

For an input the inside budget is ``(888.9 - external - 27 - 28 - 30) / 1.05``, and for an output
``(888.9 - external - 27 - 30) / 1.05`` less the clock to output. The east budgets are the
tightest, so the response registers sit between the east pins and the row buffer, and the
request register next to its pins.

The lookup loop runs from the key macros' read data through forwarding, compare and update back
into the write path of the key macros and the forwarding registers every cycle.

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - Period
     - 888.9
   * - Macro clock to output (218 ps with 10% derate)
     - 240
   * - Setup at the macro's write inputs (50 ps with 10% derate)
     - 55
   * - Setup uncertainty
     - 27
   * - Clock derate on the uncommon path and local skew
     - 20
   * - Left for forwarding mux, compare, outcome and update, before 5% OCV
     - 547
   * - Same after OCV
     - 521
   * - Estimate of that logic and its wires
     - about 250
   * - Margin
     - about 270

The margin holds only if the key macros and the lookup logic sit together in the north-west. The
other macro read paths (row buffer to lanes, accumulators to lanes, waiter nodes to the drain)
have ``888.9 - 240 - 28 - 27 - 20`` = 574 ps, 547 ps after OCV, and are registered next to their
readers. The lanes are pipelined to fit the FP32 add in about 3 stages at SS.

Clock tree
==========

Flops and all 34 SRAM clock pins (``rclk`` and ``wclk`` of 16 regfiles, ``clk`` of 2 RAMs) are
sinks of one tree on ``clk``, balanced to at most 350 ps insertion and 80 ps skew. The macros'
Liberty models give no internal clock delay, so insertion counts to their pins. CTS sees the
macros' 25 fF pins as sinks, or a driver per macro placed before CTS and balanced with the
flops. No pin joins the tree after CTS, because a 65 fF load added to a leaf breaks the 60 ps
clock slew limit.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Insertion limit
     - 350 ps
   * - Insertion estimate at SS before CTS
     - about 300 ps
   * - Skew limit
     - 80 ps
   * - Port registers from the mean arrival
     - 30 ps
   * - Clock slew at TT
     - 60 ps
   * - SRAM clock pins
     - 34 of 25 fF (850 fF)

The trunk runs on M6 and M7 from the south pin, and every path has one clock gate level. The
router takes one layer range for every clock net, so the trunk is not given a range of its own
(two trials of that failed on route-2). Resistance-aware global routing takes it up instead. On
route-3, 8.4 mm of the trunk's 10.8 mm lie on M6 (5.3 mm) and M7 (3.1 mm), against 0.7 mm on
route-2, and the rest are short drops on M2 to M5 near the buffers. The trunk is counted here as
the clock nets that reach no register or macro clock pin, read from the final DEF. The farthest sinks are about 220 um from the pin in Manhattan distance. Insertion is watched from the
first tree on, since the margin under 350 ps is about 50 ps. ``pclk`` has its own small tree for
the bridge and its synchronizers. Clock gates use the kit's ICG with the test enable on
``test_mode``.

Each lane's clock gate has 274 sinks, and a gated branch that deep makes the tree builder pad
every other branch to it at the slow corner only, which leaves the fast corner unbalanced. Before
CTS, every gate with more than 64 sinks is therefore cloned, one copy per cluster of at most 28
sinks within 30 um, each on the original's enable and test enable and placed at its cluster's
centre. Sinks further apart than 30 um are always cut, down to a gate each, because a few
scattered sinks on one gated net gave 96 ps of clock slew at TT (route-1). Every gated branch is
then one buffer level deep. Each split gate and its clones get a test enable buffer of their own,
and the test enable nets are repaired after the tree with ``test_mode`` freed, to meet the 320 ps
slew limit of the gates' SE pins. Each SRAM gets its own clock driver
beside its pins before CTS, so that the tree balances one small sink per macro.

The tree builder also hangs dummy loads (``clkload*``, inverters whose output drives nothing) on
clock nets to even out the load of their drivers. Each one switches with the clock and loads its
driver. From release 1.3 they are taken out after routing where timing allows
(``flow/eco_power.tcl``): with every dummy taken out, each endpoint within 25 ps of its limit at
either corner, with ``scan_en`` free, that loses more than 0.5 ps keeps every dummy above its launch
and capture registers. The clock nets that lose a dummy are then routed again with every other wire
held, and the stage fails on a setup or hold miss in its own extraction.

1.2 GHz grade
=============

Release 2.0 is a faster grade of the block for the accelerator's next bin: ``clk`` at 833.3 ps at
SS, hold at FF, with the same 27 ps and 8 ps of uncertainty and 5% OCV. The outline, pins and pin
order are release 1.3's, since the block keeps its slot in the chip, and so are the port budgets
in ps, ``pclk`` and the shift clock at 100 MHz. The macro powers for IR drop scale with the clock,
to 1.92 mW for each regfile and 1.07 mW for each RAM. The RTL is release 1.2.1's, unchanged, so
every port event falls in the same cycle as in the 1.125 GHz grade, and the bench's figures (8.00
cycles a row, 1.000 lookups a cycle, a latency of 5 cycles) are the same.

Every inside budget of section Timing budgets loses (888.9 - 833.3) / 1.05 = 53 ps.

.. list-table::
   :header-rows: 1

   * - Interface
     - Inside the block at 833.3 ps (after OCV)
     - Left for wire and gating
   * - Index stream inputs
     - 375 ps pin to register
     - 375 ps
   * - ``idx_ready``
     - 401 ps register to pin
     - 326 ps
   * - ``pool_ready``
     - 332 ps pin to register
     - 332 ps
   * - Pooled outputs
     - 358 ps register to pin
     - 283 ps
   * - ``req_ready`` and response inputs
     - 256 ps pin to register
     - 256 ps
   * - Request outputs and ``rsp_ready``
     - 282 ps register to pin
     - 207 ps
   * - Reset, test and scan inputs on ``clk`` (250 ps, 30% of the period)
     - 475 ps
     - 475 ps

The lookup loop keeps 833.3 - 240 - 55 - 27 - 20 = 491 ps before OCV and 468 ps after, against
about 250 ps of logic, and the other macro read paths keep 518 ps, 494 ps after OCV. Synthesis
maps the RTL without ABC's delay target (``SYNTH_ARGS = -noabc``), so the netlist at 833.3 ps is
the one at 888.9 ps, and the grade is made by the layout: placement, the tree and its repair, Vt
and the repairs after routing.

Read clock of the lookup macros
-------------------------------

The tree balances each macro's clock driver with the flops, which puts the lookup macros' ``rclk``
250 to 275 ps after the edge at SS. Their read data then feed the lookup compare, the valid bits
and the clock gates of the retry queue, and each gate sees the edge at about 130 ps, because the
tree balances the flops behind it. At 833.3 ps these were the worst paths of the block after the
tree. The read addresses come from L1 with more than 200 ps to spare, so each lookup macro's
``rclk`` has a driver of its own, tapped on the tree net that brings it nearest the earliest
flop's insertion (``flow/read_clock.tcl``, right after the tree). ``wclk`` stays on the balanced
driver, since the L2 write path into the macro had as little as 17 ps to spare at the tree. ``rclk``
then lies inside the flops' own range of insertion, so the insertion and skew figures do not
widen. On the final layout both read clocks arrive at 196.0 ps at SS and the earliest flop at
190.6 ps. The tapped driver joins a tree net, not a leaf, and the macro pin keeps a driver of its own,
so the clock slew limit of section Clock tree still holds.

In release 2.1 the SRAM read bypass puts one more mux on the lookup read data, and as synthesized
the compare and the L2 outcome behind it are slower too, so the retry queue's gate enables were
about 70 ps later than in release 2.0. The tap is made in the tree's own session, ahead of the
repair after the tree, so that the repair sees the moved read clock (``flow/read_clock_tap.tcl``),
and the read clock leads the earliest flop by 25 ps. At the tree both read clocks arrive at about
203 ps at SS against 213 ps for the earliest flop, inside the 80 ps skew limit.

Power
=====

The grid has M1 and M2 rails, M5, M6 and M7 straps (M5 also over the macros' M4 supply pins),
and an M8 and M9 mesh. The block's supply pins are on M9.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch of each net (um)
   * - M5
     - 0.12 (0.12 at 2.7 over macros)
     - 5.4
   * - M6
     - 0.544
     - 5.4
   * - M7
     - 0.544
     - 5.4
   * - M8
     - 1.6
     - 10.8
   * - M9 (pins)
     - 1.6
     - 10.8

M6 and M7 carry most of the drop, so their straps are at the widest width that the layers allow.
Each VDD strap on M9 lies over a VDD strap on M7, and each VSS strap on M9 is 2.7 um from one, so
little current runs along M8. Signal routing uses about 32 mm of M6 and almost no M7 (route-1), so
the wider straps cost few tracks. The first grid, with M7, M8 and M9 at a 21.6 um pitch, gave
5.68% on VDD and 4.46% on VSS at signoff-1. The IR drop limit of 3% of the 0.70 V typical
supply (21 mV) applies to each rail, measured from the block's M9 pins, and is split between the
grid levels.

.. list-table::
   :header-rows: 1

   * - Level
     - Share of the drop
   * - M8 and M9 mesh
     - 6 mV
   * - M5 to M7 straps and vias
     - 6 mV
   * - M1 and M2 rails and their vias
     - 9 mV
   * - Total on each rail
     - 21 mV

The power for analysis is about 130 mW: 30.8 mW for the macros by the specification's figures
(1.8 mW a regfile, 1.0 mW a RAM) and about 100 mW of cells, to be replaced by the activity of the
workload run. That is about 186 mA on each rail.

Vt and hold
===========

Cells are LVT, and SLVT is used in repair up to 35% of the cells. Flops and clock buffers stay
LVT.

Hold buffering grows at the macro inputs. At FF a macro needs 55 ps of derated hold plus 8 ps of
uncertainty, against about 31 ps of clock to output from a flop, and the macro pin may sit up to
20 ps later than the flop's clock. About 55 ps of delay (two hold buffers) is added at each
switching macro input, about 1,900 pins (the accumulators' 1,152 including masks, 320 in the merge
table, 320 in the row buffer, 84 in the waiter list). That is about 280 um2, or 4% of the cell
area, with the input ports and the rest of the block well inside the 10% limit. The macros' read
data has 196 ps of clock to output at FF and needs no hold buffering.

The clock report breaks the hold buffers of the final layout down by the endpoints that each
buffer reaches, following its output through every combinational cell (route-3):

.. list-table::
   :header-rows: 1

   * - Endpoints reached
     - Buffers
     - Area (um2)
     - Share of cell area
   * - SRAM input pins
     - 1,031
     - 75.2
     - 0.77%
   * - Flops fed from SRAM outputs
     - 0
     - 0.0
     - 0.00%
   * - Other flop-to-flop paths
     - 1,199
     - 87.4
     - 0.89%
   * - Scan shift paths (``SI`` pins)
     - 4,214
     - 307.2
     - 3.13%
   * - More than one kind
     - 459
     - 33.5
     - 0.34%
   * - All
     - 6,903
     - 503.2
     - 5.13%

The SRAM inputs match the estimate above: 1,462 macro input pins have hold buffers ahead of
them, 1.89 on average (at most 6), against about two at each of about 1,900 pins. Most of the
459 buffers that reach several kinds also reach SRAM inputs. The estimate left out scan shift,
which takes the largest share: a chain's ``SI`` pin is fed straight from the previous flop's
output, with no logic between. No buffer serves only flops fed from SRAM outputs, which agrees
with the 196 ps of clock to output at FF. The hold buffer area stays well inside the 10% limit.

The scan shift row came from links between flops on different branches of the tree, which the
chain order of section Test now avoids. In release 1.3's final layout 277 buffers (20.3 um2)
reach only ``SI`` pins, and all 2,866 hold buffers take 2.17% of the cell area
(``runs/release-1.3.rst``).

Test
====

The design is fully scanned, with 16 chains on ``clk`` (678 flops each in release 2.1, 658 or 659
before it, ``scan_in[15:0]`` to ``scan_out[15:0]``) and one chain on ``pclk`` (84 flops, ``scan_in[16]`` to ``scan_out[16]``).
No chain mixes clocks and no chain ends on a synchronizer's first stage. The four ``reset_sync``
flops are the only unscanned flops, and the spare flops stay off the chains and the clock tree.
ASAP7 scan flops have QN only, so every flop inverts and a chain inverts when its length is odd.
``scan_out`` is tied to 0 in the RTL until the stitch. A chain load takes about 6.8 us at 100 MHz.

Test modes
----------

From release 2.1 the block has four timing modes, each timed at SS and FF in sign-off.

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 14 50

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``clk``, ``pclk``
     - Use
   * - ``func``
     - 0
     - 0
     - 833.3 ps, 10 ns
     - Function, with the functional port budgets
   * - ``shift``
     - 1
     - 1
     - 10 ns, 10 ns
     - Chain load and unload, every port at 30% of the period
   * - ``capture``
     - free
     - free
     - 10 ns, 10 ns
     - Stuck-at capture, every port at 30% of the period
   * - ``at_speed``
     - 1
     - 0
     - 833.3 ps, 10 ns
     - Launch-on-capture test, with the functional port budgets

With ``test_mode`` = 1 each ``reset_sync`` passes its raw pin, so that the tester controls both
resets, and every SRAM wrapper returns its bypass word in place of the macro's read data (below).
From release 2.1 the clock gates' test enable is ``scan_en``, so every gate is open in shift and
follows its functional enable in capture, and a stuck-at fault on an enable or on logic that only
feeds enables can be detected. Releases 1.3 and 2.0 keep the test enable on ``test_mode``, which
holds every gate open in capture too.

A core or APB reset asserted during shift drives the handshake outputs low but does not disturb
the chains, since every flop takes ``SI`` while ``scan_en`` is high and the resets act only
through the flops' D logic. ``clk`` and ``pclk`` are asynchronous in function, and paths between
them (the APB crossing) are not timed as synchronous paths in any mode, so a capture pulses one
clock only, never ``clk`` and ``pclk`` together.

The test procedures are:

* Stuck-at: load every chain with ``scan_en`` = 1, lower ``scan_en`` and wait one shift cycle,
  pulse ``clk`` or ``pclk`` once, raise ``scan_en`` and wait one shift cycle, unload. The resets
  may be held at either level through the capture.
* Launch-on-capture: load with ``scan_en`` = 1, lower ``scan_en`` and wait one shift cycle, pulse
  ``clk`` twice 833.3 ps apart (launch, then capture), raise ``scan_en``, unload. ``rst_n`` and
  ``presetn`` stay released. Only ``clk`` is pulsed at speed, since every ``pclk`` path is timed at
  10 ns in function.

The test-mode paths are timed as follows.

* ``scan_en`` to every ``SE`` pin and clock gate, in ``capture``. It is left free there, with 30%
  of the 10 ns period as its budget, so its fall before the capture and its rise after it must
  each settle within a shift cycle.
* The raw resets through the bypass, in ``capture`` at 10 ns. The launch-on-capture procedure
  holds both resets released, so ``at_speed`` holds them at 1 by case analysis.
* ``test_mode`` itself, in ``capture``, where it is left free. It is static through a test
  session, and timing both of its values includes the paths that ``test_mode`` = 1 selects.
* The SRAM bypass paths, in ``capture`` and at 833.3 ps in ``at_speed``.

The flow repairs on one set of constraints (``constraints/repair_1200.sdc``): the functional
constraints with ``test_mode`` and ``scan_en`` free, and the setup of both and of the raw resets
cut, so that every repair sees the hold paths of all four modes and the setup of ``func`` and
``at_speed`` at 833.3 ps.

SRAM read bypass
----------------

The SRAM arrays are not loaded by scan, and in shift their clocks run with random addresses and
enables, so their read data is unknown at capture. In test mode each wrapper therefore returns a
bypass word (``test_read_data``) built from logic beside the macro, which keeps the unknown out of
every capture, makes the logic behind the read data controllable and observes the write data. The
arrays themselves are tested neither by scan nor by a memory test inside the block, and neither is
logic whose only loads are the macros' address and enable pins, nor the macro side of each bypass
mux.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Macros
     - Bypass word in test mode
   * - Lookup copies (2)
     - Bits 63:45 from the L2 key register (bits 17w to 17w + 18 for way w), bits 35:0 from the L1
       index key. Their write data comes from the L2 compare of their own read data, and taking it
       would close a combinational loop.
   * - Drain copies (2)
     - Their write data (count and head of the L2 outcome)
   * - Accumulators (8)
     - Their write data ANDed with the write mask, so the element select is observed too
   * - Row buffer (4)
     - Their write data (the response beat)
   * - Waiter banks (2)
     - Their write data (next pointer and bag slot)

In function (``test_mode`` = 0) the bypass adds one mux to each read data bit that is used,
about 944 of them. Synthesis at 833.3 ps gives 8,943.2 um2 of cells, 192.8 um2 more than release
2.0's, which fills 52.42% of the frozen core against the 52% that the outline was derived from. No
gate per bit fits in the 79.5 um2 that was left, so the outline check's miss is kept with the
floorplan and listed, and the outline and pins stay release 2.0's.
``tests/formal/test_logic_equiv`` proves that release 2.1's RTL with ``test_mode`` = 0 and
``scan_en`` = 0 equals release 2.0's, and that it has no combinational loop.

Testability
-----------

``scripts/testability`` estimates the stuck-at testability of a final netlist from a sample of at
least 2,000 collapsed stuck-at faults on cell pins, drawn with a fixed seed in proportion to each
unit's cells. Each fault is decided for one capture: the scan flops' outputs and the input ports
are free, with ``test_mode`` = 1 and ``scan_en`` = 0, and the fault is observed at the scan flops
and the output ports. A flop behind a closed clock gate keeps its loaded value, so an enable is
observed through its flops. The SRAM outputs and the unscanned flops are unknown values (X) in
three-valued logic, never free inputs. Random-pattern fault simulation decides most faults, and a
SAT proof on the netlist cut at the scan flops decides the rest, each fault ending as detected,
proved untestable or aborted. An aborted fault counts as not detected. The report gives the
coverage by unit and groups the undetected faults by cause.

Chain order
-----------

Up to release 1.2.1 the chains were stitched once, after global placement, in horizontal bands in
column order. The order ignored the clock tree, and about 40% of the shift links ran between flops
on two gated branches or on a gated and the ungated branch. Such a link shares only the clock's
root with its neighbour, so it carries the derates over almost all of both clock paths, and it
needs about 25 ps of hold (library hold, 8 ps of uncertainty and the derates less the common
path's credit) plus the skew between the two leaves, against about 31 ps of clock to Q at FF. Two
thirds of those links were buffered, with 3,733 buffers in all. A link inside one leaf needs about
15 ps and was never buffered (runs/release-1.3.rst).

From release 1.3 the chains are stitched again right after the clock tree, before the repair that
follows it, by ``flow/scan_leaf_stitch.tcl``:

* A leaf is the net on a set of flops' clock pins. Leaves are taken from south to north by their
  centre and cut into the 16 ``clk`` chains by flop count. A leaf that a cut falls into is split
  by height between two chains. The ``pclk`` flops form chain 16.
* In each chain the leaves are ordered from the end nearest its scan input. Each step goes to the
  leaf of least cost, the distance plus 4 um for every picosecond by which that leaf's clock
  arrives late (slow corner, placement parasitics), plus the distance again for a step backwards.
  A step inside a branch of the tree is charged from 0 ps. A step into another branch (under
  another clock gate, or between a gated and the ungated branch) is charged unless that leaf
  arrives at least 12 ps earlier, because such a link needs about 32 ps of hold at FF in the worst
  tenth of release 1.2.1's links, and with the 10 ps repair margin against 31 to 34 ps of clock to
  Q its capture clock must come about 8 ps early at FF. The flops of a leaf follow one another,
  nearest first.
* A synchronizer's second stage follows its first stage in the chain, joining the first stage's
  leaf for the order where the tree put it on another leaf, so that the first stage's output
  drives no other flop's scan input.
* The flop that ends a chain is taken from its last leaf, so no chain ends on a synchronizer's
  first stage and every leaf stays one run of its chain. A leaf split at a cut is one run in each
  of its two chains.

A link inside a leaf then needs no buffer. A step between leaves does where the next leaf's clock
arrives late, and the repair after the tree buffers it, with the same 10 ps hold margin as every
other path. No lockup latch is used. All links are between flops of one clock, and a step that
needs delay needs one or two buffers, which take less area than one latch (DLLx1, 0.22 um2
against 0.073 um2 for a hold buffer).

``scripts/scan_chains`` traces each chain in the database and checks the clocks, the lengths, the
ends, the synchronizer stages, the spare flops and that every leaf forms one run of its chain. It
also writes the chain description of the hand-off (the shift and capture conditions, each chain's
ports, clock and length, and its cells in shift order with their polarity). ``scripts/scan_shift_sim`` shifts a random pattern through every chain of the
final netlist, once with the resets released and once with both held asserted.

Spare cells
===========

From release 1.2 the base layers hold spare clusters, so that a logic fix after the base layers
are made can be done in metal alone. The cells were chosen for the fixes this design is likely to
need: a changed compare or count in a control unit, one more term in a select, an extra state
bit, or a slow net buffered again.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Count
     - Area (um2)
     - Use
   * - ``nand2``, ``nor2``
     - ``NAND2x1``, ``NOR2x1``
     - 1 each
     - 0.087 each
     - any small function, gating a valid or an enable
   * - ``inv``
     - ``INVx2``
     - 2
     - 0.058 each
     - polarity, and with a NAND or NOR any two-input function; two in series add delay on a hold path
   * - ``aoi22``, ``oai22``
     - ``AOI22x1``, ``OAI22x1``
     - 1 each
     - 0.146 each
     - a term added to a decode or a next-state equation in one stage
   * - ``xnor2``
     - ``XNOR2x2``
     - 1
     - 0.160
     - an equality bit of a compare, such as a tag or a count against a limit
   * - ``ao22``
     - ``AO22x1``
     - 1
     - 0.131
     - a two-input select with one inverter on the select, since the library has no two-input mux
   * - ``buf``
     - ``BUFx8``
     - 1
     - 0.175
     - a long or heavily loaded net
   * - ``flop``
     - ``SDFHx1``
     - 1
     - 0.365
     - a new state bit, of the design's own scan flop
   * - tie
     - ``TIELOx1``
     - 2
     - 0.044 each
     - one for the gates' inputs, one for the flop's pins

A cluster is 12 cells and 1.50 um2. Its cells use the LVT flavour of the rest of the logic.

Ties
----

Every spare input is on one of its cluster's two ``TIELOx1`` cells, never on a rail, and every
spare output is left open. The flop's ``D``, ``SI``, ``SE`` and ``CLK`` are on the second tie, so
a spare flop has no clock and is not a sink of the tree. The clock report lists spare flops
apart and counts a spare flop as a sink once its ``CLK`` is on a clock net.

A fix that uses a spare flop takes its ``CLK`` off the tie and onto the nearest leaf net of the
``clk`` tree (a ``clknet_*`` net driven by a ``clkbuf_leaf_*`` buffer). The leaf then drives one
more pin, a few ps of wire later than its other sinks, and the flop is counted under the
insertion and skew limits. For full scan, ``SE`` goes to the nearest ``scan_en`` net and the flop
is put in a chain between two neighbouring chain flops: the first one's ``QN`` drives the spare's
``SI`` and the spare's ``QN`` drives the second one's ``SI``. The chain then inverts once more, and
the chain list is updated with it. A shift link needs hold margin at FF, so the two inverters of
the cluster may be put in series on it. In release 1.2.1, with the spare flop on the same leaf as
both neighbours, its two shift links had 15.5 and 21.3 ps of hold at FF without them.

Keeping the spares
------------------

The gates, the ties and the tie nets are marked ``dont_touch``, so repair, the tree's repair,
hold repair and the routed database's repair leave them alone. The flops are left free, because
the tree builder stops on a ``dont_touch`` flop (ODB-0370). A spare flop is on no timing path,
since its inputs are constant and its output is open, so no repair has a reason to change it.
Fill and decap cells go only into the gaps that placement leaves. ``scripts/spare_map`` checks
the final database.

Amount and spread
-----------------

The spares take between 1% and 2% of the standard cell area (9,889 um2 in release 1.1, fill and
decap excluded), and every standard cell has a whole cluster within 20 um. A cluster is whole
when it holds a free spare of every kind, and the distance is measured along the axes
(Manhattan) from the cell's centre to the centre of the cluster's farthest cell.

The spare stage runs after global placement and before the placement's repair and legalization.
It divides the core into 1 um squares and marks every square on a row with room for a cluster,
so that cells that the tree and the repairs add later are reached too. The clusters are placed
so that every such square is within 15 um of a cluster's centre. That leaves 5 um for the
cluster's own spread (three rows of 2.4 um), the 1 um squares and the legalizer's moves. Lattice
points 15 um apart along the axes seed a greedy cover, which adds clusters where the most
squares are still unreached (mostly in the channels between the macros), and clusters that
others make redundant are dropped. On the global placements of release 1.0 and of release 1.2
this gave 77 clusters.

Four more clusters go to the centre of the cells of the lookup loop (``merge_table``),
``rsp_ingress``, ``req_issue`` and ``cfg_regs``. These units hold the dense control logic that
the likeliest fixes touch, as the ``READ_LIMIT`` change did, and a second cluster lets such a fix
take twice the gates without long wires. With 81 clusters the spares are about 122 um2, near
1.2% of the cell area.

``scripts/spare_map`` lists every spare with its kind, place, state and tie, and gives the count
and area of each kind, the share of the cell area, the largest distance to a whole cluster and the
most that used clusters have raised it.
It fails when the share leaves 1% to 2%, when the distance exceeds 20 um, or when a spare input
is open or on a rail. Given a point (``--near X Y``) or a net (``--net NAME``), it lists the
nearest free spares of each kind for a fix.

Verification
============

The specification and a Python reference model come first. The testbench is written from the
specification by someone other than the RTL's author and checks every bag against the model. Its
workload run prints ``FIGURE cycles_per_row``, ``FIGURE cycles_per_lookup`` (over a burst of
duplicates with responses held back) and ``FIGURE lookup_latency`` (largest uncontended
latency). Project scripts measure utilization, insertion and skew at every flop and SRAM clock
pin, hold buffer area, the SLVT share, the scan chains by shift simulation, and a four-state
reset check.

Model checking
--------------

The merge table's entry protocol and its lookup pipeline are model-checked in Murphi
(``make model``) before the merge table RTL is written. Fields that the design must not use are
left undefined, so a read of a stale lookup word, of a free way's word or of an empty stage is an
error.

.. list-table::
   :header-rows: 1

   * - Model
     - Size
     - States
     - Time
   * - ``merge_protocol`` (messages)
     - 1 set, 2 ways, 3 keys, 3 waiters, 2 bags, 2 retry entries, 2 row slots
     - 2,215
     - 0.1 s
   * - ``lookup_pipeline`` (cycle by cycle)
     - the same, with 3 request places and 4-beat rows
     - 579,695
     - 196 s

Both check that a key has at most one live entry (open way or retry entry), that an open entry
has one read outstanding and its tag is not reused meanwhile, that every waiter in use is on
exactly one list of its own key, that a drained waiter gets its own row for a bag that still owes
it, that a bag leaves only when all its rows are pooled, and that the block drains to idle from
every state. The pipeline model adds that L2 never uses a word read in the cycle it was written,
that the drain-copy read is never corrupted by an L2 write, that a waiter bank is never read and
written in one cycle, that L2 always finds what admission reserved, that allocation never lands
on a valid way, and that a re-entry never hits. It also checks the retry order: at most one live
entry is first, each entry's place counts the live entries that parked before it, and a re-entry
that takes a way has no older live entry.

Each counterexample of a seeded fault is a directed case in the testbench:

- a set filled with two keys, a third parked, both rows returned, and the third read expected
  (a free that wakes no retry entry),
- back-to-back duplicates of one row, with one read and the rest merges expected (no L2
  forwarding),
- a response whose last beat meets a miss of the same set (a way freed in the cycle of the
  drain-copy read),
- the waiters full with a burst of duplicates behind them (admission that counts only L1).

The models leave out several sets (so forwarding by set is not exercised for unequal sets),
gaps between beats, ``req_ready`` low, protocol errors, stale responses in the pipeline model,
pooling and egress, counters, the enable and the resets. The message model also leaves out
timing, beats 1 and 2, the waiter banks and admission. Three waiters do not reach a duplicate
joining a retry entry while it re-enters, or a duplicate reaching L2 with a free way while its key
is parked. These two cases were run at 4 waiters. Each wrong order fails there (a key with both
an open way and a retry entry in cycle 9, and a lost waiter in cycle 12), while the search of the
design's own order stopped without an error after 4.03 million states at the five-minute limit.
That search is partial, so ``make model`` runs the 3-waiter size, which finishes. Three waiters
never hold two parked rows either, so the retry order's checks are reached only at 4 waiters.
With one bag the search of that size ended without an error after 1.36 million states, its
drain-to-idle check unfinished at the five-minute limit, and each wrong rule failed: the lowest
ready entry picked whatever its place (cycle 19), the place loaded as 0 (cycle 8) and the move
left out (cycle 14).

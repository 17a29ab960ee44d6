=====================================================================
bench-3: formal checks in make test, the row slot claim, a reused tag
=====================================================================

This run puts ``tests/formal/run`` into ``make test``, turns the argued step of mutant 99 (pooling
never reads a free row slot) into formal checks, and adds a release 1.2.1 bench test of a tag
reused while its closed request still waits. No RTL, ``eco/*.patch`` of release 1.1, limit or
mutant draw changed.

make test
=========

The ``test`` target of ``signoff/signoff.mk`` keeps its two ``signoff run`` lines and runs
``tests/formal/run`` after them. Each line stops the target when it fails, so the target fails
when any part fails. ``tests/formal/run`` now:

- checks its tools first (``sby``, ``yosys`` with ``read_slang``, ``yosys-abc`` for ``abc pdr``,
  ``yosys-smtbmc`` and ``yices-smt2`` for ``smtbmc yices``) and fails with ``formal: FAILED, TOOL
  is not installed``; z3 is named by no ``.sby`` file,
- counts a check as passed only when ``sby`` exits 0 and its last line reads ``DONE (PASS, rc=0)``,
  so FAIL, UNKNOWN (undecided), TIMEOUT and ERROR all fail, and prints the failed assertion,
- ends with ``formal: N passed, N failed`` and exits 1 unless all passed.

Seen: with the planted drain fault below, ``tests/formal/run slot_jobs`` printed ``formal
slot_jobs: FAILED, ... DONE (UNKNOWN, rc=4)`` and ``formal: 0 passed, 1 failed``, exit 1; with
``yices-smt2`` off the path it printed ``formal: FAILED, yices-smt2 is not installed``, exit 1.

In CI: Debian 13 has no package of SBY or Yices 2, and its yosys (0.52) has no ``read_slang``,
so ``.ci/run`` cannot install them. They come with the machine kind's EDA tools (``/usr/local/bin``
here, and the same on CI's machine). ``.ci/run`` now stops with ``CI FAIL: TOOL is not installed
(needed by tests/formal/run in make test)`` for ``sby``, ``yosys-abc``, ``yosys-smtbmc`` and
``yices-smt2``, and with ``CI FAIL: yosys has no read_slang`` for a yosys without it.

The row slot claim of mutant 99
===============================

The claim is split at the ready queue between two checks. ``held`` is the set of row slots that
the pooling side (``drain_ctrl`` and ``pool_ctrl``) holds: a slot joins it when the ready queue is
popped and leaves it when ``pool_ctrl`` releases it. Both checks build it from the same four
signals.

.. list-table::
   :header-rows: 1

   * - Check
     - Design
     - States
     - Assumes
     - Result
   * - ``slot_jobs``
     - ``drain_ctrl`` and ``pool_ctrl`` as wired in ``layton_emb``
     - a row buffer read is of a held slot, and only a held slot is released
     - a popped slot is not held; a waiter read is granted only while requested; ready entries,
       waiter nodes, bag table, egress requests and lane results free; core reset in any cycle
     - PASS, 1-step induction (depth 2), one clock, 1 s
   * - ``slot_queue_bounded``
     - ``rsp_ingress``
     - a popped slot is in use and not held; every held slot is in use; the free slot is not in
       use; and the queue invariants
     - only a held slot is released; a pop only of a valid entry; ``test_mode`` low; response port
       and merge table free; core reset in any cycle
     - PASS of a bounded check only: every trace of 16 cycles from the core reset, 50 s. Not proved

``slot_jobs`` rests on stated invariants: the walk, each last job in the job queue and in
``pool_ctrl``, and the pending release name distinct held slots; a job that is not its row's last
is followed by a job of the same slot or by the walk; the release comes in step 7 of a last job of
that slot; the job queue holds at most 4 and an awaited read finds room. Each assumption of the
two checks constrains only the inputs of its own cycle, and every state meets it with some input
(no pop, no release), so the two can be put together.

What is proved and what is not:

- Proved, for any behaviour of the ready queue that never hands out a held slot: ``pool_ctrl``
  reads the row buffer only in slots that it has been given and not yet released, and releases
  only such a slot.
- Not proved: that ``rsp_ingress`` never hands out a held slot or one not in use, and that a held
  slot stays in use. ``slot_queue_check.sv`` has invariants meant to be inductive (each queued slot
  has one entry, kept in a ghost ``position``, and the queue is full only when it names all 32
  slots), but 1-step induction with them (yices) was still undecided when stopped after 400 s, a
  pairwise form after 10 minutes, ``abc pdr`` after 5 and the whole chain in one check (under
  ``multiclock on``) after 20. So that side is a 16-cycle bounded
  check, which reaches about three rows and never a full ready queue. The chain from a free slot
  to a slot never read therefore still rests on this part's argument in ``runs/bench-1.rst``.
- Assumed in both: functional mode (``test_mode`` low). In ``slot_queue_bounded`` the 32 ready
  queue entries, clocked through the ICG cell model, are made flops on ``clk`` with the cell's
  enable (``tests/formal/ready_gate.tcl``), which is what the cell does with ``test_mode`` low.

Planted fault, in a scratch copy: every job marked last of its row
(``job_word = {drain_node_bag_slot, row_slot_q, 1'b1}`` in ``drain_ctrl``). ``slot_jobs`` fails
its induction (UNKNOWN, an invariant at ``slot_jobs_check.sv:161``), and as a bounded run with
only the claim the claim itself fails from reset::

   failed assertion slot_jobs_check._witness_.check_439 at slot_jobs_check.sv:136.31-136.71 step 13

which is ``if (rowbuf_read_enable) assert (held[rowbuf_read_address[6:2]])``: a read of a slot
already released.

Tag reuse test
==============

``limit_tag_reuse`` runs at the end of ``+test=read_limit`` (seed 12) of the release 1.2.1 bench,
in ``eco/response_error/tag_reuse_tests.patch``, which ``make r121_sources`` applies after the
other patches of ``eco/response_error/``. Its hunks add the task before ``test_read_limit`` and
its call as the last line of that task, nothing else.

With ``req_ready`` low and no limit, three one-row bags of set 77 of table 7 wait: A on offer with
tag t, D on the other way, B later. A row for A closes A's entry (interface, Where requests meet,
a row the fabric was never asked for) and A's bag is output. B then takes the freed way, so the
requests of A and B both carry t while A's still waits. When the fabric takes requests again the
test checks:

- the three requests leave in order A, D, B with tags t, t xor 1, t,
- the fabric's row for A's request, the first row under t since B's allocation, closes B's entry
  before B's request is taken, so B's bag carries A's row,
- B's own row under t, which follows at once while B's closed entry is still valid, is dropped:
  ``DROPPED`` rises by exactly 1 for the two rows under t,
- every bag is output, the counters agree, and a limit of 2 afterwards peaks at exactly 2.

Planted fault, in a scratch copy: the merge table's pending test ignores the closed bit
(``assign tag_pending = valid_q[tag_query];``), so a closed entry takes a second row until it is
freed. With ``test_read_limit`` cut to the start-up, the bases, the enable and this task, the real
design passed (0.19 s) and the fault failed::

   BENCH FAIL: bag 4 mismatch, element 0: got 4020, expected bfc0 (exact sum -1.500000) (cycle 3590, 3188364)

The whole ``read_limit`` run with the fault fails earlier, in the tasks before
(``request first offered with 2 reads outstanding under a read limit of 2``).

Figures
=======

When this test was written, the release 1.2.1 bench did not yet expect ``STATUS`` bit 2 and failed
every run on it (``STATUS reads 7, expected 3``). The figures below were therefore first taken in
scratch copies with a stand-in for ``response_error_tests.patch`` (``check_counters`` and
``limit_registers`` expect bit 2 when a row was dropped or had a protocol error), without and with
this run's patch, same RTL:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - ``cycles_per_row`` / ``cycles_per_lookup`` / ``lookup_latency`` (workload)
     - 8.00 / 1.000 / 5
     - 8.00 / 1.000 / 5
   * - ``read_limit_rate``
     - 8.01
     - 8.01
   * - ``+test=read_limit``
     - 74 us simulated, 2.21 s
     - 78 us simulated, 2.16 s
   * - all 12 runs, wall
     - 11.3 s
     - 11.4 s (limit 40 s)

``core_reset`` failed in both on ``STATUS`` bit 2 in a check that the stand-in does not cover;
the other 11 runs passed in both. With both patches applied in order (``make r121_sources``),
all 12 runs pass: see the release 1.2.1 record run below.

``make test SIGNOFF_CORES=4`` (then still release 1.2's configuration on release 1.1's RTL and
bench, then release 1.0's bench, then ``tests/formal/run``) passed in 403 s, with other bench runs
on the machine for part of it. Its last lines::

   PASS  mutants      2 of 2 items passed, 286 s
   figures: bench_lookup_latency=5 bench_cycles_per_lookup=1 bench_cycles_per_row=8 bench_read_limit_rate=8.01
   SIGNOFF PARTIAL layton_emb_1_2 (not signed off): 5 passed; not run: gatesim, size, ...
   PASS  bench        15 of 15 items passed, 29 s
   figures: bench_lookup_latency=5 bench_cycles_per_lookup=1 bench_cycles_per_row=8
   SIGNOFF PARTIAL layton_emb (not signed off): 3 passed; not run: coverage, mutants, ...
   formal slot_jobs: SBY  2:30:43 [slot_jobs] DONE (PASS, rc=0)
   formal slot_queue_bounded: SBY  2:31:33 [slot_queue_bounded] DONE (PASS, rc=0)
   formal: 6 passed, 0 failed

``make test`` now runs release 1.2.1's configuration, whose bench holds this test, and
``tests/formal/run`` reads release 1.2.1's sources (``build/eco121``). The formal checks passed
there too (``formal: 6 passed, 0 failed``, 78 s).

The mutant check lists the same three survivors (24, 99, 103).

Induction of slot_queue_bounded
===============================

The ``rsp_ingress`` side of the row slot claim was tried again as an inductive proof. It did not
close, so ``slot_queue_bounded`` stays a bounded check and no proof task was added to
``tests/formal/run``. No RTL, bench or patch changed. The header comments of
``slot_queue_check.sv`` and ``slot_queue_bounded.sby`` now give 30 minutes for the undecided
induction instead of 400 s.

Two sets of invariants were tried. The first is the committed one, where the ghost ``position``
ties each queued slot to one entry and ``$countones`` of the queued slots equals the count. The
second, written in a scratch copy of ``slot_queue_check.sv``, needs no count. Two ghost tables,
``position`` (slot to entry) and ``slot_at`` (entry to slot), are kept inverse to each other over
all 32 slots and entries, and a push swaps the pushed slot into the entry written. A slot is then
queued when its entry is valid, so a full queue names every slot. Each valid entry holds
``slot_at`` of its position, and the rest is as committed. The queued slots, the pending free and
the row being written are in use and not held, the free slot is not in use, the count is at most
32 and the write pointer is the read pointer plus the count.

Each solver run had a 30-minute ``timeout``. The proof runs used ``mode prove``, depth 2 (1-step
induction), and ``timeout 1800 sby -f slot_queue.sby`` in a scratch folder.

.. list-table::
   :header-rows: 1

   * - Run
     - Time
     - Result
   * - committed invariants, ``smtbmc yices``
     - 1800 s
     - basecase passed, induction undecided, ended by the timeout
   * - committed invariants, ``abc pdr``
     - 1500 s
     - undecided at frame 20 with one assertion proved on its own, ended by the timeout
   * - ghost tables, ``smtbmc yices``
     - 1800 s
     - basecase passed, induction undecided, ended by the timeout
   * - ghost tables, ``abc pdr``
     - 20 min
     - stopped by hand at frame 35, not decided

To find the hard part, each group of invariants was run as assertions with the others turned into
assumptions of the same cycle. Such a run proves nothing on its own. The row slot claim passed in
3 s this way and the tie of valid entries to ``slot_at`` in 43 s. Each of the two inverse laws of
the ghost tables was still undecided after 12 minutes, and so was the group of slot states after
8 minutes. The swap of the two tables alone, without ``rsp_ingress``, was undecided after 10
minutes with yices, z3 and ``abc pdr``.

The induction step was also written as a combinational miter and given to ``yosys sat``. As a
one-hot table the swap step was proved for 8 slots in 1.2 s but was undecided after 120 s for 16
slots and after 300 s for 32. The queue step alone (window of valid entries, entry slots and
``position``) was undecided after 300 s with the count and after 120 s without it. The step needs
a one-to-one match between the 32 entries and the 32 slots, and the bit-level solvers do not find
it in these limits.

No run produced an induction counterexample, so no invariant was shown to fail. Whether the
invariants are inductive is still undecided.

The bounded task was run deeper from the same check (``depth`` raised in a copy of
``slot_queue_bounded.sby``, ``timeout 1800 sby -f slot_queue_bounded.sby``):

.. list-table::
   :header-rows: 1

   * - Depth
     - Time
     - Last line
   * - 16 (as committed)
     - 44 s
     - ``DONE (PASS, rc=0)``
   * - 24
     - 280 s
     - ``DONE (PASS, rc=0)``
   * - 32
     - 1482 s
     - ``DONE (PASS, rc=0)``

The deepest depth reached is 32 cycles from the core reset. A full ready queue needs 32 rows of
four beats, more than 128 cycles, so none of these runs reaches it. The planted fault run was not
made, since there is no proof task for it to fail.

What failed or went unchecked
=============================

- The ``rsp_ingress`` side of the row slot claim is bounded to 16 cycles in ``make test``, and to 32
  cycles in a one-off run, not proved (see above), so the claim as a whole is not proved.
- The planted faults failed only the lone task or a bounded run; the bench fault is caught earlier
  by other tasks of ``read_limit``, and the drain fault by the bench was not tried.
- The order in which B's row follows A's is the fabric model's. A fabric that returned B's row
  first would put B's own row in B's bag and drop A's; the test does not run that order.

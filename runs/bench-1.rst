========================================================
bench-1: READ_LIMIT bench gaps and the surviving mutants
========================================================

Release 1.1 of Layton-EMB adds ``READ_LIMIT`` to the release 1.0 RTL by the patches in ``eco/``.
Its record left four bench gaps on the new logic and three mutants of the draw alive (24, 99 and
103). This run closes the four gaps with new tests in the release 1.1 bench and shows that none of
the three mutants can change an output of the block, with a formal check for each. No RTL, limit or
mutant draw changed.

New tests
=========

The tests are in ``eco/read_limit_tests_gaps.patch``, which ``make eco_sources`` applies after
``eco/read_limit_tests.patch``. The bench already has 12 runs, which is the most that the design
check allows (``bench/runs: 12 runs (at most 12)``), so no run could be added to
``eco/design.json``. The three new tasks run at the end of ``+test=read_limit`` (seed 12), after
its figure is printed, and the limits go into ``+test=workload`` (seed 1).

The bench's offer check now also counts requests whose entries a row has closed while they wait
behind the one on offer (the case of the interface, section Where requests meet). Each such
request may be offered with one read more outstanding until it has been taken, and the fabric
model then returns its row as one that is not pending.

.. list-table::
   :header-rows: 1

   * - Test
     - Run
     - What it checks
     - Planted fault, in a scratch copy
   * - ``limit_all_tags``
     - ``read_limit``
     - 256 unique rows in 32 bags fill both ways of all 128 sets with the responses held. At a
       limit of 256 all 256 reads go out. At 255 exactly 255 go and ``req_valid`` stays low, and
       raising the limit to 511 lets the last one go.
     - Bit 8 of the limit dropped in the compare: ``index stream stalled with 244 indices
       waiting``
   * - ``limit_queued_rows``
     - ``read_limit``
     - At a limit of 1 with ``req_ready`` low, five one-row bags wait in the request path. Rows
       on both ways of the sets of the second and fourth close their entries: both bags are
       pooled, the request on offer stays unchanged, and once the fabric takes requests again all
       five are read, the late ones are dropped, the counters agree, and a limit of 2 holds
       exactly afterwards.
     - Count of reads outstanding that stops at zero: ``no drain: 0 indices, 2 bags and 0 reads
       outstanding``
   * - ``limit_apb_reset``
     - ``read_limit``
     - With reads flowing, an APB reset starts in each of 9 ``pclk`` cycles of a write that
       swaps the limit between 3 and 0x1FC. ``READ_LIMIT`` then reads the old or the new value
       whole, a write that ended normally reads the new one, and later offers are checked against
       the value read.
     - ``READ_LIMIT`` bits 1:0 kept on a write: ``request first offered with 3 reads
       outstanding under a read limit of 3``
   * - Limits in the workload
     - ``workload``
     - A limit of 256 from the start, which caps nothing with 256 tags, and 24 in the part of
       mixed bag sizes, where the peak must reach exactly 24. The offer check runs throughout.
     - The compare admits a request at the limit (``tests/faults/read_limit_off_by_one.patch``):
       ``request first offered with 24 reads outstanding under a read limit of 24``

Each fault failed its test with the bench of this run. The faults of ``limit_queued_rows`` and
``limit_apb_reset`` were run with that task alone after the start-up, since earlier tasks of
``read_limit`` catch them first, and the real design passed the same lone runs. The fault of
``limit_all_tags`` failed the whole ``read_limit`` run after its figure of 8.01.

In the sweep, the write was carried out in 8 trials and not in 1 (the reset in the first cycle)::

   cycle 83768: READ_LIMIT writes in an APB reset sweep: 8 carried out, 1 not

Mutants
=======

The mutant run before the change (``signoff run ... --only mutants -j 3``) reported::

   PASS  mutants      2 of 2 items passed, 252 s
           note: survivor 24 (all): ../../var/cache/layton_emb/bench12/build/eco/rtl/pool_egress.sv:130: '&egress_read_data[32*element+23 +: 8]' stuck at 0, in the logic of u_pool_egress.convert_nan_q
           note: survivor 99 (control): ../../var/cache/layton_emb/bench12/build/eco/rtl/rsp_ingress.sv:131: u_merge_table.tag_pending stuck at 1 in 'first_beat ? tag_pending : row_pending_q', in the logic of u_rsp_ingress.pending
           note: survivor 103 (control): ../../var/cache/layton_emb/bench12/build/eco/rtl/pool_ctrl.sv:245: u_pool_ctrl.add_valid_q stuck at 1 in '~core_rst_n | capture_valid_q | hold_valid | align_valid_q | add_valid_q', in the logic of u_pool_ctrl.lane_clock_enable

None of the three changes an output of the block, so no test can kill them. The sign-off proof
cuts the accumulator and row buffer macros out, which makes their read data free, and in that
model mutants 24 and 99 do change outputs. Mutant 103 was undecided there. ``tests/formal/run``
checks each with SBY on copies of the patched sources, with the mutant applied by ``sed`` to a
copy of the module and the rest read as it is.

.. list-table::
   :header-rows: 1

   * - Check
     - Mutant
     - Engine
     - Result
     - On a bad input
   * - ``lane_result``
     - 24
     - smtbmc, induction
     - PASS
     - NaN constant of the lane changed to 0x7FC00001: FAIL at step 1
   * - ``egress_nan``
     - 24
     - abc pdr
     - PASS
     - Without the assumption on the read data: FAIL, ``pool_data`` differs at step 3
   * - ``row_write``
     - 99
     - smtbmc, induction, ``multiclock on``
     - PASS
     - ``pending`` stuck at 1 on every beat: FAIL at step 5 (at depth 14)
   * - ``lane_clock``
     - 103
     - smtbmc, induction, ``multiclock on``
     - PASS
     - Copy's clock enable at 0: FAIL at step 7. Round stage taken out of the enable: UNKNOWN at
       depth 8, not a pass

All four pass in 40 s.

Mutant 24
---------

``pool_egress`` sends 0x7FC0 for an element whose NaN flag is set, and otherwise the upper half of
the FP32 word plus the round-up bit. With the flag stuck at 0 an element comes out differently
only for a NaN word other than 0x7FC00000, since 0x7FC00000 gives 0x7FC0 either way. The convert
registers load in every cycle, but only a word read by an egress grant reaches the output register.
Those are words of a finished bag, and every one of them was written by a lane: the first job of a
slot adds to zero in all four beats, and a bag finishes after its last accumulator write (plan,
section Pooling and output). A lane writes 0x7FC00000 for every NaN (plan, section Arithmetic), an
infinity on overflow and otherwise an exponent below 255. ``lane_result`` proves the last point
for every value that the lane's result register takes. ``egress_nan`` proves that ``pool_egress``
and the copy with the flag stuck at 0 in all 16 elements give the same outputs in every cycle,
from a start of zeros, when each read word is a number, an infinity or 0x7FC00000. All 16 elements
stuck covers the one that was drawn.

Mutant 99
---------

``pending`` drives only the row buffer write enable. Stuck at 1 on beat 0, it also writes beat 0
of a dropped row, at ``{slot_free_index_q, 0}``. No register reads it, so every register and every
other output is unchanged. ``row_write`` proves by induction that all registers and all outputs but
the write enable agree, that each extra write goes to beat 0 of a slot that is not in use while the
free slot is valid, and that an allocation writes beat 0 of its slot in the cycle in which it takes
the slot. So the extra data is always written over before the slot holds a row. The rest is argued
from the RTL and not proved: ``pool_ctrl`` reads only slots of rows popped from the ready queue,
and releases a slot one cycle after the read of beat 3 of its last job, so a free slot is never
read, and an extra write never meets a read of the same address.

Mutant 103
----------

Stuck at 1, ``lane_clock_enable`` is 1 in every cycle, so the lanes clock on every edge. A lane's
result leaves the lane only as accumulator write data in a cycle with ``write_valid_q``. A job's
stages follow its capture in consecutive cycles, each of which already enables the lane clock, and
the results forwarded to a capture come from stages that were enabled as well. The extra edges
therefore change lane registers only while no stage holds a job. ``lane_clock`` takes the real
``pool_ctrl`` with lane 0 twice, one copy on ``lane_clock_enable`` and one on a constant 1, with
free accumulator and row data and ``test_mode``, and the library clock gate model. It proves that
the two results agree in every write cycle, with one invariant for each stage that holds a job.
The eight lanes get the same control and differ only in their data slices, so lane 0 stands for
all of them.

A first harness passed the accumulator data through stub macros, and BMC found the two copies of
lane 0 reading different data from one net. ``setundef -undriven -anyseq`` gives each undriven
alias of a net its own free value (4 ``$anyseq`` cells for one 64-bit net in a small check), so
the harness now gives the lanes their accumulator data from a port.

Figures
=======

The figures before are from ``signoff run signoff/layton_emb_1_1.toml`` with ``--only
lock,design,bench``, ``--only mutants`` and ``--only coverage`` (each with ``-j 3``) on the sources
without the new patch, and those after from ``make test SIGNOFF_CORES=3``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - ``bench_cycles_per_row``
     - 8.00
     - 8.00 (2008 rows in 16,069 cycles, as before)
   * - ``bench_cycles_per_lookup``
     - 1.000
     - 1.000
   * - ``bench_lookup_latency``
     - 5
     - 5
   * - ``bench_read_limit_rate``
     - 8.01
     - 8.01
   * - Bench runs
     - 12 of 12 passed
     - 12 of 12 passed
   * - ``rtl_simulation_s``
     - 9.4
     - 11.1
   * - ``+test=read_limit``
     - 50 us simulated, 1.36 s
     - 74 us simulated, 2.21 s
   * - ``+test=workload``
     - 39 us simulated, 1.16 s
     - 47 us simulated, 1.57 s
   * - ``mutants_percent``
     - 96.7 (29 of 30)
     - 96.7 (29 of 30), the same three survivors
   * - ``control_mutants_percent``
     - 90 (18 of 20)
     - 90 (18 of 20)
   * - Line coverage
     - 99.24% (784 of 790)
     - 99.24% (784 of 790)
   * - Branch coverage
     - 98.61% (354 of 359)
     - 98.61% (354 of 359)

``make test`` passed, and its mutant check listed the same three survivors as before. Its last
lines::

   PASS  mutants      2 of 2 items passed, 353 s
   figures: bench_lookup_latency=5 bench_cycles_per_lookup=1 bench_cycles_per_row=8 bench_read_limit_rate=8.01
   SIGNOFF PARTIAL layton_emb_1_1 (not signed off): 5 passed; not run: gatesim, size, equiv, ...
   signoff run signoff/layton_emb.toml --only lock,design,bench -j 3 --out build/signoff/test_base
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 7 s
   PASS  bench        15 of 15 items passed, 33 s
   figures: bench_lookup_latency=5 bench_cycles_per_lookup=1 bench_cycles_per_row=8
   SIGNOFF PARTIAL layton_emb (not signed off): 3 passed; not run: coverage, mutants, gatesim, ...

The release 1.0 bench is unchanged and gives the same three figures.

What failed or went unchecked
=============================

- No new test failed on the real design, so there is no miss to list.
- The new tests run inside ``+test=read_limit`` and ``+test=workload`` and have no seeds of their
  own, because the bench is at the design check's cap of 12 runs.
- The outcome in which a freed tag is allocated again while the closed request still waits, so
  that two requests carry one tag, is not run. The fabric model answers a late request at once
  under its tag, which would close the new entry with the wrong row, so ``limit_queued_rows``
  keeps other traffic out of those sets.
- The APB reset sweep left the write undone only when the reset came in the first cycle. A reset
  between the bridge's request and the core's sample of it could not be placed, because the core
  takes the request within a few ``clk`` cycles and the bridge sees its reset two ``pclk`` cycles
  after the pin. A partial write is therefore checked by the read-back only.
- The limit of 256 in the workload never binds. Only ``limit_all_tags`` has 256 reads out.
- Mutants 24, 99 and 103 still survive the sign-off draw, which cannot see what the macros hold.
  Their proofs are in ``tests/formal`` and are not part of ``make test``. The step of mutant 99
  from a free slot to a slot that is never read is argued, not proved.
- A second list of open items in ``tb/pending`` stops sign-off (``there are two lists of open
  items, tb/pending and signoff/pending; keep one``). The project keeps ``signoff/pending``,
  which stays empty.

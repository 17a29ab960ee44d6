=========================================================
bench-2: STATUS.response_error in the release 1.2.1 bench
=========================================================

Release 1.2.1 adds ``STATUS.response_error`` (bit 2) to ``cfg_regs`` by
``eco/response_error/response_error_rtl.patch``. This run adds the bit to the reference model and
to the bench in ``eco/response_error/response_error_tests.patch``. ``make r121_sources`` applies
that patch after the RTL patch. It also plants four faults that the bench catches and adds them as
``[[fault]]`` entries. No RTL, run, limit or design file changed.

Bench and model
===============

The bench is at the design check's cap of 12 runs, so the new tests run inside existing runs:
``workload`` (seed 1), ``stray_responses`` (seed 7) and ``core_reset`` (seed 9). None of the new
tests is in ``capacity`` or ``read_limit``, and no hunk is in ``test_capacity``,
``test_read_limit`` or the read-limit gap tasks. Two shared changes reach those runs anyway. The
first is the STATUS value in ``check_counters``. The second is a one-line change in
``limit_registers``: ``STATUS after READ_LIMIT writes`` now expects bit 2 set, because the stray
row at the start-up release is dropped. Without that line the ``read_limit`` run fails on the real
design with ``reads 00000005, expected 00000001``. The new tasks are placed after
``test_stray_responses``, away from the read-limit tasks.

- **Bench model.** ``status_expected(idle)`` is ``{response_error, enable, idle}``, where
  ``response_error`` is 1 while the bench has counted a row in ``DROPPED`` or
  ``PROTOCOL_ERRORS`` since the last core reset. This is the identity given at the end of the
  interface's Counters section. Every full STATUS check in the bench now uses it.
- **Release stray switch.** ``release_stray_on`` can leave out the stray row that every reset
  normally places at the port for its release. The tag and address are still drawn, so a run's
  random numbers stay the same.
- **Reference model.** ``model/layton_model.py`` now has ``Registers.response_error``.
  ``count(name)`` sets it for ``DROPPED`` and ``PROTOCOL_ERRORS``, the core reset clears it, and
  the APB reset leaves it alone. ``cycle(events, access)`` takes an access with the state from
  before the cycle's counts. ``response_error_read`` and ``counter_read`` give what a read taken
  in a given core cycle returns. ``model/test_model.py`` checks all of these, including STATUS
  writes with the bit set and a ``DROPPED`` that wraps. Its result: ``model self-test: all checks
  passed``. No sign-off check runs this self-test.

New tests
=========

.. list-table::
   :header-rows: 1

   * - Test
     - Run
     - What it checks
     - Planted fault that fails it, and the run's failing line
   * - STATUS bit 2 in every STATUS check
     - all 12
     - ``check_counters``, ``limit_registers`` and the two STATUS reads of ``test_core_reset``
       expect bit 2 from the bench's counts. Every run except ``workload`` has the bit set from
       the stray row at the start-up release.
     - ``response_error_wrong_bit`` ([[fault]]), 11 runs fail:
       ``STATUS reads 11, expected 7 (cycle 4979, 4421697)`` (stray_responses)
   * - Workload with no error
     - ``workload``
     - The start-up uses no release stray. STATUS reads 1 after the resets (bit 2 is 0), and
       ``check_counters`` at the end of the run reads 3 (enable, idle, bit 2 still 0).
     - Scratch copy, core reset sets the bit: ``STATUS after the resets with no row dropped reads
       00000005, expected 00000001 (cycle 256, 226978)``. Scratch copy, bit also set by
       ``ROWS_POOLED``: ``STATUS reads 7, expected 3 (cycle 52316, 46456978)``
   * - ``response_error_events``: core reset in idle, then a dropped row alone
     - ``stray_responses``
     - A core reset with no release stray clears the bit, which had been set by the run's stray
       rows. The access started in the first pclk cycle after ``rst_n`` rises ended normally and
       read ``00000001``. One stray row (``DROPPED`` 1, ``PROTOCOL_ERRORS`` 0) then sets the bit,
       which is checked against the model.
     - Scratch copy, bit set by a framing error only: ``STATUS reads 1, expected 5 (cycle 10937,
       9711697)``. ``response_error_not_sticky`` in a lone run of the task: ``STATUS reads 1,
       expected 5 (cycle 3099, 2751697)``
   * - ``response_error_events``: STATUS writes
     - ``stray_responses``
     - With the bit set, writes of 0 and 0xFFFFFFFF to STATUS end with ``apb_pslverr``. The
       master checks that ``prdata`` is 0 on every ``apb_pslverr``. The bit stays set.
     - Scratch copy, a STATUS write clears the bit (lone run): ``STATUS after writes to STATUS
       reads 00000001, expected response_error 1 and enable 0 (cycle 4045, 3591697)``
   * - ``response_error_events``: a framing error alone
     - ``stray_responses``
     - Another core reset clears the bit (first access read ``00000001``). Normal traffic leaves
       it at 0. One row of a pending read then arrives without ``rsp_last`` (``PROTOCOL_ERRORS``
       1, ``DROPPED`` 0) and sets the bit.
     - ``response_error_one_event`` ([[fault]]): ``STATUS reads 3, expected 7 (cycle 16804,
       14921697)``
   * - ``response_error_events``: APB reset in traffic
     - ``stray_responses``
     - An APB reset comes while 60 bags run. The STATUS read started in the first pclk cycle after
       ``presetn`` rises ends normally with bit 2 and enable set. After the drain the bit is still
       set.
     - ``response_error_apb_reset`` ([[fault]]): ``STATUS reads 00000002 in the first access after
       an APB reset, expected response_error and enable (cycle 18009, 15991697)``
   * - ``response_error_events``: core reset in traffic
     - ``stray_responses``
     - A core reset with an index on offer and reads in flight clears the bit. The first access
       after it read ``00000001``. Later traffic with no error leaves the bit at 0.
     - Scratch copy, the core reset keeps the bit (lone run). The earlier reset catches it first:
       ``STATUS reads 00000005 in the first access after a core reset after a dropped row (cycle
       4180, 3711697)``
   * - ``response_error_same_cycle(0)``: read in the cycle of a drop
     - ``core_reset``
     - Each trial starts from a core reset with nothing counted and places the read's setup edge
       at one pclk phase. The phase is chosen at least 1/8 clk period from either clk edge, and
       the bench checks it at the setup edge. A stray row is sent a set number of clk cycles into
       the read. With the phase fixed, the design repeats the same cycles, so the read's take
       cycle is the same in every trial. A search on ``DROPPED`` reads finds the offset at which
       it first reads 0 (22 at phase 188 ps). At that offset the row is counted in the take
       cycle, since one cycle earlier it was counted before it. STATUS reads at offsets 20 to 23
       must read bit 2 as 1, 1, 0, 0, the same as ``DROPPED``.
     - Scratch copy, the STATUS mux reads the bit's next value: ``STATUS.response_error reads 1
       with the dropped row counted in the take cycle of the read, where DROPPED reads 0 (cycle
       62506, 55505328)``. Scratch copy, bit set a cycle late: ``reads 0 with the dropped row
       counted 1 cycles before the take cycle of the read, where DROPPED reads 1 (cycle 61256,
       54395328)``
   * - ``response_error_same_cycle(1)``: read in the cycle of a framing error
     - ``core_reset``
     - The same search, with the row of a pending read sent without ``rsp_last``, against
       ``PROTOCOL_ERRORS`` (offset 19 at phase 276 ps). Every trial of both searches also checks
       that the bit reads 0 after its core reset.
     - ``response_error_one_event`` ([[fault]]): ``STATUS.response_error reads 0 with the framing
       error row counted 2 cycles before the take cycle of the read, where PROTOCOL_ERRORS reads 1
       (cycle 74105, 65805240)``. Scratch copy, core reset keeps the bit: ``STATUS reads 00000005
       after a core reset with no row counted (cycle 51150, 45421368)``

The "scratch copy" faults are one-line changes to ``cfg_regs.sv`` in a copy of ``build/eco121``,
built and run outside sign-off (``build/re_work/scratch/mk.py``, not committed). A "lone run" is a
scratch bench case that runs ``response_error_events`` after a start-up with no release stray,
without its first check. This is needed because the earlier parts of ``stray_responses`` catch
these faults first. The same lone case passes on the real design.

Faults
======

Each ``tests/faults/response_error_*.patch`` is a patch of
``eco/response_error/response_error_rtl.patch``. Each was applied with ``patch -p1``, followed by
``make r121_sources`` and ``signoff run signoff/layton_emb_1_2_1.toml --only design,bench -j 4
--out build/signoff/fault_NAME``, and then reverted. Design passed 14 of 14 every time. The four
entries are at the end of ``signoff/layton_emb_1_2_1.toml`` under ``# RESPONSE ERROR FAULTS``.

.. list-table::
   :header-rows: 1

   * - Fault
     - Bench
     - Failing line
   * - ``response_error_not_sticky``: the bit follows the count pulses
     - 5 of 16 items; every run except ``workload`` fails
     - stray_responses: ``STATUS reads 3, expected 7 (cycle 4979, 4421697)``. read_limit:
       ``STATUS after READ_LIMIT writes reads 00000001, expected 00000005``
   * - ``response_error_one_event``: only a dropped row sets the bit
     - 14 of 16 items
     - stray_responses: ``STATUS reads 3, expected 7 (cycle 16804, 14921697)``. core_reset:
       ``STATUS.response_error reads 0 with the framing error row counted 2 cycles before the take
       cycle of the read, where PROTOCOL_ERRORS reads 1 (cycle 74105, 65805240)``
   * - ``response_error_apb_reset``: ``apb_rst_n`` wired from ``layton_emb`` into a new input of
       ``cfg_regs``, where it clears the bit
     - 13 of 16 items
     - stray_responses: ``STATUS reads 00000002 in the first access after an APB reset, expected
       response_error and enable (cycle 18009, 15991697)``. apb_reset: ``STATUS reads 3, expected
       7 (cycle 10656, 9462730)``. read_limit: ``STATUS reads 3, expected 7 (cycle 69331,
       61566287)``
   * - ``response_error_wrong_bit``: STATUS reads the bit at bit 3
     - 5 of 16 items; every run except ``workload`` fails
     - stray_responses: ``STATUS reads 11, expected 7 (cycle 4979, 4421697)``. read_limit:
       ``STATUS after READ_LIMIT writes reads 00000009, expected 00000005``

The six READ_LIMIT plants of the same file were run the same way with the new bench, and all six
still fail it: ``read_limit_off_by_one``, ``read_limit_free_lost`` and
``read_limit_transfer_lost`` fail 2 runs each, ``read_limit_reset`` fails 11 runs, and
``read_limit_zero_bypass`` and ``read_limit_decode`` fail all 12.

Figures
=======

The figures before are from ``signoff run signoff/layton_emb_1_2.toml --only design,bench -j 4`` on
``build/eco`` (release 1.1's RTL and bench, without the 1.2.1 patches). The figures after are from
the test run below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - ``bench_cycles_per_row``
     - 8.00 (2008 rows in 16,069 cycles)
     - 8.00 (2009 rows in 16,070 cycles)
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
   * - ``rtl_simulation_s`` (budget 40)
     - 12.6
     - 12.3 on an idle machine, 13.5 in the test run
   * - ``+test=core_reset``
     - 51,420 cycles, 1.47 s
     - 77,855 cycles, 1.97 s
   * - ``+test=stray_responses``
     - 10,250 cycles, 0.32 s
     - 24,946 cycles, 0.64 s
   * - ``+test=workload``
     - 53,071 cycles, 1.64 s
     - 53,026 cycles, 1.54 s
   * - ``mutants_percent``
     - 96.7 (29 of 30)
     - 96.7 (29 of 30), the same survivors 24, 99 and 103
   * - ``control_mutants_percent``
     - 90 (18 of 20)
     - 90 (18 of 20)
   * - Line coverage
     - 99.24% (784 of 790, bench-1)
     - 99.25% (789 of 795)
   * - Branch coverage
     - 98.61% (354 of 359, bench-1)
     - 98.62% (357 of 362)

The workload's traffic is not byte for byte what it was. With no stray row at the release, the
design's first cycles differ, and so does the workload's mean round trip (953.4 cycles, was 980.7).
All four figures print as before.

The test run was ``signoff run signoff/layton_emb_1_2_1.toml --only lock,design,bench,coverage,mutants
-j 4 --out build/signoff/test121``::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 8 s
   PASS  bench        16 of 16 items passed, 232 s
   PASS  coverage     3 of 3 items passed, 234 s
   PASS  mutants      2 of 2 items passed, 479 s
   figures: bench_lookup_latency=5 bench_cycles_per_lookup=1 bench_cycles_per_row=8 bench_read_limit_rate=8.01
   SIGNOFF PARTIAL layton_emb_1_2_1 (not signed off): 5 passed; not run: gatesim, size, equiv, ...

The bench and coverage times are high because the scratch builds ran alongside.

What failed or went unchecked
=============================

- No new test failed on the real design.
- The mutant draw has no mutant in the new logic, so the new tests stand on the planted faults
  alone. Other mutant seeds were not tried.
- The interface allows the access started in the first pclk cycle after ``rst_n`` rises to end
  with ``apb_pslverr``. In all three resets of ``response_error_events`` it ended normally and read
  bit 2 as 0. The same-cycle trials read STATUS only once the bridge sees the core running
  (``apb_read_settled``).
- The core reset in traffic is not shown to fail on its own. The only fault tried there, a reset
  that keeps the bit, is caught by the reset in idle first. No plausible fault was found that
  clears the bit in idle but not in traffic.
- The same-cycle check uses one pclk phase for each kind of row, and each phase is chosen from the
  phases that come up in the run. It depends on the bench's two clocks having a common period
  (1.11 us at 888 ps and 10 ns). If the phase does not come again within 1,000 pclk cycles, the
  bench fails with ``the pclk phase of the first trial did not come again``.
- No new test has a seed of its own, because the bench is at 12 runs.
- ``model/test_model.py`` is not run by sign-off or ``make``. It passed when run by hand.
- The ``faults`` check of sign-off was not run with this change alone (it is not in ``--only``).
  The four new plants and the six READ_LIMIT plants were run by hand as described above. The
  first full run of release 1.2.1's configuration then passed ``faults`` with 10 of 10.
- One STATUS check in ``limit_registers`` (``read_limit`` run) changed, as noted under Bench and
  model. It is one line outside the read-limit tasks themselves.

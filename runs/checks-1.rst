===========================
checks-1: function and checks
===========================

Bench rate
==========

The first bench run gave ``FIGURE cycles_per_row 8.038`` against the goal of 8.0. A trace of
every job start showed that the pooling engine starts a job exactly every 8 cycles whenever a job
waits. The window of the figure began before the first ``ROWS_POOLED`` read went out and ended
after the second returned, so it carried about 72 core cycles of one APB read too many. Both ends
are now taken when a read returns (commit f9d8ae3).

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - ``+test=workload``
     - 8.038
     - 2008 rows in 16,069 cycles, 8.0025 (printed 8.00)
   * - ``+test=round_trip_1000``
     - 8.043
     - 1759 rows in 14,076 cycles, 8.0023

The row count is whole, so the figure resolves 8 / rows (about 0.004) and is printed to two
decimals. The lookup latency is 5 cycles (limit 6, asserted) and a burst of duplicates runs at
1.000 cycles a lookup.

Four-state reset check
======================

``scripts/reset_x_check`` on the RTL found ``pool_last`` unknown after reset, because the output
register's data path has no reset::

   RESET_X unknown at 68376 ps: idx_ready=0 rsp_ready=0 req_valid=0 pool_valid=0 pool_last=x
   RESET_X FAIL 401

``pool_last`` is now reset with ``pool_valid`` (commit b372000), and the check passes.

Coverage and mutants
====================

``signoff run --only coverage,mutants`` on d67eb0d: coverage passed (lines and branches over
90%). Mutants caught 24 of 30 in the whole draw (at least 26 needed) and 17 of 20 in control
logic (at least 14). The survivors of the whole draw were a lost reset of the waiter free map,
the sticky bit of the lane rounding, a guard bit of the lane normalization, a table-index bit of
the base write, the NaN test of the output conversion, and the append bank choice of the waiter
list.

=======================
synth-1: first synthesis
=======================

We synthesized the full RTL at ``LANES = 8`` with the flow's settings for this clock (slang
front end, ``-noabc``, no adder map, LVT first with SLVT allowed, DFFHQx4 barred) and counted the
cells by unit in a second, hierarchical synthesis (``make units``).

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Share
   * - ``pool_lane`` x 8
     - 19,221
     - 30.1%
   * - ``merge_table``
     - 14,557
     - 22.8%
   * - ``cfg_regs``
     - 5,871
     - 9.2%
   * - ``rsp_ingress``
     - 5,680
     - 8.9%
   * - ``bag_table``
     - 4,816
     - 7.5%
   * - ``waiter_list``
     - 4,430
     - 6.9%
   * - ``pool_egress``
     - 3,700
     - 5.8%
   * - ``req_issue``
     - 3,180
     - 5.0%
   * - ``pool_ctrl``, ``idx_ingress``, ``drain_ctrl``, ``apb_bridge``, the rest
     - 2,414
     - 3.8%
   * - Total
     - 63,869
     -

The flat synthesis that the flow places gives 61,942 to 63,055 cells (the RTL moved between the
two runs), with 10,612 flops and 144 clock gates, and 13,117 um2 with the 18 macros.

Decision: ``LANES`` stays at 8. At 16 lanes the count would be about 83,000 (eight more lanes at
about 2,400 cells), further from the planned 48,000 than 63,869. At 4 lanes it would be about
54,000, which is nearer 48,000, but 4 lanes pool a row in 16 cycles and the specification asks for
one row every 8, so 4 lanes are not a candidate. Note that the lanes are 30% of
the cells, not well over half as the specification's estimate has it. The specification's unit
estimates add up to about 52,600 cells at ``LANES = 8``, and the design comes to about 63,000 at
that size. The units over their estimates are ``merge_table`` (14,557 against 4,500),
``rsp_ingress`` (5,680 against 2,500), ``bag_table`` (4,816 against 1,500), ``cfg_regs`` (5,871
against 3,000), ``waiter_list`` (4,430 against 2,500), ``req_issue`` (3,180 against 2,000) and
``pool_egress`` (3,700 against 2,500). A lane is about 2,400 cells against 3,300. The control units are
larger than estimated, mostly the 32-entry retry queue and the valid and closed flops of the merge
table, and the 16 table bases and counters of ``cfg_regs``. The count is under the 96,000 ceiling
and under 1.5 times the planned size (``signoff`` size check: PASS on this netlist).

The outline follows from this area at 52%: a 202.5 x 135.0 um die (27,338 um2) with a
201.42 x 133.92 um core.

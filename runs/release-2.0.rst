=====================================================
release-2.0: the 1.2 GHz grade of release 1.3
=====================================================

Release 2.0 is release 1.3's design at 833.3 ps (1.2 GHz) at SS, in release 1.3's outline, pins and
pin order, with the port budgets, uncertainty, OCV, ``pclk`` and the shift clock unchanged. Its
limits are the specification's grade limits (``signoff/layton_emb_1200.limits.toml``): the clock,
and the macro powers for IR drop scaled by the clock. The RTL and the locked bench are release
1.2.1's, unchanged. Every change is in the layout. Figures are at SS in the ``func`` mode unless
said otherwise, and the SRAM views are typical only, so every figure that rests on them is an
estimate.

Headroom
========

We first read where release 1.3 stands against the shorter clock. ``scripts/headroom.tcl`` writes
the worst path of every setup endpoint within a window, one corner a session, and
``scripts/headroom`` sorts them by class: each port interface (``pool_ready`` on its own), the
SRAM outputs and inputs by macro group, flop to flop by the capturing unit, and clock-gate enables
(``runs/excerpts/release20_headroom.txt``).

On release 1.3's final layout 847 endpoints lie within 60 ps of their limit at 888.9 ps, and 640
of them fail at 833.3 ps.

.. list-table:: Release 1.3's final layout at 833.3 ps (slacks at 888.9 ps less 55.6 ps)
   :header-rows: 1

   * - Class
     - Failing
     - Worst (ps)
     - Total (ps)
     - Levels
     - Cells (ps)
     - Wire (ps)
     - What the worst path needs
   * - ``pool_ready``
     - 111
     - -48.8
     - -1,474.2
     - 7
     - 312.8
     - 78.6
     - a faster fanout tree from the pin to 512 enables (output and skid registers)
   * - SRAM outputs, lookup
     - 65
     - -36.3
     - -653.7
     - 15
     - 477.4
     - 64.8
     - the read data earlier: the macro is clocked at 251 to 273 ps
   * - Clock-gate enables
     - 52
     - -36.1
     - -954.2
     - 15
     - 422.6
     - 40.4
     - the same read data, into gates that see the edge at about 130 ps
   * - SRAM inputs, waiter
     - 18
     - -33.4
     - -395.0
     - 17
     - 636.7
     - 69.5
     - faster cells on the L2 outcome to the waiter write
   * - Flop to flop, ``u_waiter_list``
     - 8
     - -28.6
     - -161.1
     - 20
     - 677.9
     - 50.2
     - faster cells on the drain's walk to the allocator
   * - Flop to flop, ``u_bag_table``
     - 19
     - -26.9
     - -227.9
     - 17
     - 665.4
     - 33.5
     - faster cells on the outstanding count compare
   * - Flop to flop, pool lanes
     - 55
     - -23.8
     - -596.4
     - 16
     - 666.4
     - 26.1
     - faster cells in the adder's normalize stage
   * - Flop to flop, ``u_merge_table``
     - 133
     - -22.8
     - -1,110.1
     - 20
     - 679.5
     - 26.8
     - faster cells on the L2 valid-bit update
   * - SRAM inputs, lookup
     - 11
     - -20.8
     - -177.9
     - 18
     - 618.4
     - 69.8
     - faster cells on the L2 write path
   * - Flop to flop, ``u_cfg_regs``
     - 164
     - -18.5
     - -1,187.2
     - 14
     - 690.4
     - 25.1
     - faster cells on the counters' increment
   * - SRAM inputs, drain
     - 2
     - -16.6
     - -26.4
     - 16
     - 599.9
     - 78.0
     - faster cells on the L2 write path
   * - Flop to flop, ``u_rsp_ingress``
     - 2
     - -14.2
     - -25.2
     - 19
     - 660.2
     - 51.3
     - faster cells on the row slot search

No class misses by more than a tenth of the period, and only the two classes fed by the lookup
macros have a cause that cells alone do not reach. Release 1.3 used 7.3% SLVT against the 35%
allowed. Synthesis maps without ABC's delay target (``SYNTH_ARGS = -noabc``), and the netlist
synthesized at 833.3 ps equals release 1.2.1's line for line apart from the source paths in its
attributes, so the grade is made by the layout.

The trial
=========

The trial variant ``t2_0`` runs release 1.3's flow unchanged at 833.3 ps (``make t20_grt``,
``flow/config_1200.mk`` over the main settings, ``constraints/func_1200.sdc``). The repair after
the tree took 1,703 failing endpoints at -137.2 ps to one at -8.4 ps, and the repair at global
route ended at -3.2 ps, 0 overflow:

.. code-block:: text

   4_1_cts.log   final |  3 |  389 |  36 |  5 |  51 | +0.1% |  -8.404 | ... | u_merge_table.g_retry\[5\].u_list_gate.u_icg/ENA
   5_1_grt.log   final |  2 |  157 |  39 |  2 |  13 | +0.0% |  -3.207 | ... | u_merge_table.g_retry\[5\].u_list_gate.u_icg/ENA

The endpoint left is the clock gate of retry queue entry 5, enabled from the lookup macros' read
data. Its path at the tree:

.. code-block:: text

     273.3 ^ u_merge_table.g_lookup[0].u_lookup.u_macro/rclk (fakeregfile_128x64)
     513.1 v u_merge_table.g_lookup[0].u_lookup.u_macro/rdata_out[5] (fakeregfile_128x64)
     ...   12 cells, 411 ps, compare, outcome and entry select
     924.2 v u_merge_table.g_retry[5].u_list_gate.u_icg/ENA (ICGx2_ASAP7_75t_SL)
     961.7 ^ u_merge_table.g_retry[5].u_list_gate.u_icg/CLK (ICGx2_ASAP7_75t_SL)
    -8.4   slack (VIOLATED)

The macro's clock leaves the tree through four latency buffers and its own driver, 273 ps after
the edge, because the tree balances the driver with the flops. The gate's clock pin sees the edge
at 128 ps, because the tree balances the flops behind the gate. The path loses 145 ps to that
difference.

Fixes by class
==============

Read clock of the lookup macros
-------------------------------

The lookup macros' read addresses come from L1 with 227 and 244 ps to spare at the tree, and their
write inputs, on ``wclk``, with 17 to 51 ps. So ``rclk`` can come earlier and ``wclk`` cannot. A
stage after the tree (``flow/read_clock.tcl``, ``make r20_read_clock``) gives each lookup macro's
``rclk`` a BUFx16f of its own, beside the balanced driver, with its input on the tree net whose
arrival brings ``rclk`` nearest the earliest flop's insertion (226.8 ps at the tree, with the
tree's M5 wire estimate):

.. code-block:: text

   read clock: earliest flop clock at 226.8 ps
   read clock: u_merge_table.g_lookup\[0\].u_lookup.u_macro rclk tapped on delaynet_49_clk (189.1 ps), was 273.3 ps
   read clock: u_merge_table.g_lookup\[1\].u_lookup.u_macro rclk tapped on delaynet_49_clk (189.1 ps), was 251.3 ps
   read clock: u_merge_table.g_lookup\[0\].u_lookup.u_macro rclk at 227.3 ps, wclk at 270.6 ps
   read clock: u_merge_table.g_lookup\[1\].u_lookup.u_macro rclk at 226.6 ps, wclk at 249.7 ps

On the trial's tree alone this took setup from -8.4 to +4.5 ps and hold from +8.3 to +6.2 ps.
``rclk`` stays inside the flops' range of insertion, so neither the insertion nor the skew figure
widens.

Repair margin at global route
-----------------------------

Release 1.3's routed database read 15 ps worse than its global route in the flow's reading (+5.3
ps after the repair at global route, -9.9 ps before the routed repair), and the repairs after
routing then recovered 12 ps. Release 2.0's repair at global route therefore aims 20 ps above the
limit (``SETUP_SLACK_MARGIN = 20`` in ``flow/config_2_0.mk``) instead of 5. It started from 1,242
endpoints within the margin and ended at +19.9 ps with 543 cells resized, 153 buffers inserted and
cell area +0.1%. Global route read +18.5 ps, 0 overflow.

.. list-table:: Worst setup slack of each class at global route, and its endpoints within 20 ps
   :header-rows: 1

   * - Class
     - Trial (ps)
     - Within 20 ps
     - Release 2.0 (ps)
     - Within 20 ps
   * - Clock-gate enables
     - -3.2
     - 26
     - +19.9
     - 1
   * - Flop to flop, ``u_merge_table``
     - +5.4
     - 28
     - +21.6
     - 0
   * - SRAM outputs, lookup
     - +5.6
     - 106
     - +37.6
     - 0
   * - Flop to flop, pool lanes
     - +5.9
     - 43
     - +20.2
     - 0
   * - Fabric request
     - +6.7
     - 25
     - +23.4
     - 0
   * - Flop to flop, ``u_cfg_regs``
     - +6.9
     - 11
     - +20.7
     - 0
   * - Flop to flop, ``u_waiter_list``
     - +6.9
     - 8
     - +18.5
     - 2
   * - ``pool_ready``
     - +7.0
     - 72
     - +23.1
     - 0
   * - Flop to flop, ``u_bag_table``
     - +7.2
     - 12
     - +20.5
     - 0

RTL
---

No class called for an RTL change: every class closed at global route by implementation alone,
``pool_ready`` included. The RTL, the interface and the cycle of every port event are release
1.2.1's, so no part of the pipeline changed and no design review was held for this release.

Correlation
===========

The stages after routing judge timing on the flow's single extraction, and release 1.3's last
power stage read its worst port path 1.7 ps better than sign-off. We compared the flow's endpoint
slacks with sign-off's over sign-off's worst 1,000 endpoints (``scripts/correlate``,
``runs/excerpts/release20_correlation.txt``). On release 1.3's final layout, with the flow's
extraction that its power stages read, and the constraints read before the parasitics, as the
flow's stages read them:

.. code-block:: text

   SS setup: 1000 endpoints, sign-off 6.8 to 63.0 ps; flow minus sign-off: mean +1.1, sd 2.5, least -0.1, 99th percentile +6.6, most +6.6 ps
   FF hold: 1000 endpoints, sign-off 5.1 to 14.9 ps; flow minus sign-off: mean +0.5, sd 1.1, least -0.9, 99th percentile +2.9, most +3.0 ps

All 175 endpoints with more than 3 ps of optimism are behind ``pool_ready``, each at +6.5 ps. The
SDC takes each port budget's reference register from the clock arrivals at the moment it is read
(``at_mean_arrival``), and read before the parasitics it picked another reference than sign-off
does. With the constraints read after the parasitics, as sign-off reads them, the same extraction
meets sign-off everywhere:

.. code-block:: text

   SS setup: 1000 endpoints, sign-off 6.8 to 63.0 ps; flow minus sign-off: mean -0.0, sd 0.0, least -0.1, 99th percentile +0.0, most +0.1 ps
   FF hold: 1000 endpoints, sign-off 5.1 to 14.9 ps; flow minus sign-off: mean -0.0, sd 0.0, least -0.1, 99th percentile +0.0, most +0.1 ps

Release 1.3's stages after routing (``flow/route_repair.tcl``, ``flow/eco_vt.tcl``,
``flow/eco_power_vt.tcl``) read the SDC that the flow wrote at the tree, whose port references
come from the tree's estimate; they were not measured against sign-off's here, and they are shared
with the older releases, so they stay as they are. Release 2.0's routed repair and last ECO
(``flow/routed_repair.tcl``, ``flow/eco_close.tcl``) read the constraints again after the
parasitics.

Routing and the repairs after it
================================

Detailed routing ran 2 h 6 min at 12 threads and ended at 0 violations, with 413,344 um of wire and
0 global route overflow before it. The routed database read +22.7 ps of setup and -2.7 ps of hold
(23 endpoints, on the waiter macros' write data pins) before its repair.

Release 1.3's routed repair (``flow/route_repair.tcl``) marks registers, macros and clock cells
dont_touch, and its hold repair stopped at once:

.. code-block:: text

   ECO repair start: setup 22.711166371691395 ps, hold -2.735631176970852 ps
   [INFO RSZ-0046] Found 23 endpoints with hold violations.
   [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified
   [ERROR RSZ-3009] insert_buffer failed on drvr_pin '_074075_/Y'.

The driver's only load is a pin of a macro under dont_touch, so the resizer had no load to put a
buffer in front of. The resizer never sizes a macro, so release 2.0's routed repair
(``flow/routed_repair.tcl``) leaves the macros free, and it reads the constraints again after the
parasitics (section Correlation). It added 17 cells and took hold from -2.7 to +3.1 ps, and
release 1.1's held-wire round routed the 162 nets that they touch in 491 s to 0 violations.
Release 1.3's Vt stage then swapped no cell (setup +19.1 ps in its own reading), and the last ECO
(``flow/eco_close.tcl``, margin 2 ps) swapped none either (setup +22.4 ps and hold +1.7 ps with
``scan_en`` free, so that shift paths at the functional clock are counted too).

Release 1.3's two power stages, which take the tree's dummy loads out, were not run: they saved
0.09 mW in release 1.3 and cost a routing round, and release 2.0 is 9.1 mW under its power target
without them.

Hold buffers and power
======================

The clock report at FF (``handoff/grade_1200/layton_emb_clock_fast.txt``,
``runs/excerpts/release20_clock_summary.txt``) counts 2,997 hold buffers, 219.0 um2 of 9,758.4
um2 of cells (2.24%), against 2,866 (2.17%) in release 1.3.

.. list-table:: Hold buffers by the endpoints that they reach
   :header-rows: 1

   * - Kind
     - 1.3
     - 2.0
   * - SRAM input pins
     - 1,019
     - 1,121
   * - Flops fed from SRAM
     - 1
     - 21
   * - Other flop to flop
     - 1,090
     - 1,125
   * - Scan shift only
     - 277
     - 279
   * - Mixed
     - 479
     - 451
   * - Total
     - 2,866
     - 2,997

The lookup macros' ``rclk`` reads 196.0 ps at SS, against 217.8 and 218.1 ps in release 1.3, which
shortens hold on their read paths. The report does not name the macros behind the 20 more buffers
on flops fed from SRAM, nor the repair that added the 102 more at SRAM input pins.

Power at the workload (``scripts/power_groups`` on the record run,
``runs/excerpts/release20_power_groups.txt``) is 172.59 mW, against 181.7 mW allowed and 162.26
mW for release 1.3 at 1.125 GHz. Release 1.3's power scaled by the clock alone would be 173.1 mW.

.. list-table:: Power at the workload, mW
   :header-rows: 1

   * - Group
     - 1.3, 1.125 GHz
     - 2.0, 1.2 GHz
   * - Clock tree
     - 10.16
     - 10.98
   * - Hold buffers
     - 0.37
     - 0.39
   * - Other sequential
     - 10.17
     - 10.69
   * - Combinational
     - 5.19
     - 5.41
   * - Macros (Liberty)
     - 105.58
     - 112.26
   * - Macros (stated, 1.92 and 1.07 mW)
     - 30.80 (1.8 and 1.0 mW)
     - 32.86
   * - Total (``power_mw``)
     - 162.26
     - 172.59

Clock and chains
================

.. list-table:: Clock reports of the final layout (extracted wires)
   :header-rows: 1

   * - Corner
     - ``clk`` sinks
     - Insertion
     - Skew
     - Lookup macros' ``rclk``
   * - SS
     - 10,578 with 34 SRAM pins
     - 190.6 to 244.7 ps
     - 54.1 ps
     - 196.0 ps, both
   * - FF
     - 10,578 with 34 SRAM pins
     - 125.7 to 167.7 ps
     - 42.1 ps
     - 131.5 and 131.4 ps

The chains are release 1.3's: 17 chains on the same ports, stitched again by leaf after the
tree, 658 or 659 flops on ``clk`` and 84 on ``pclk``, 10,626 scan flops and the 4 reset
synchronizer flops unscanned. ``scripts/scan_chains`` passed (every leaf one run in its chain,
750 steps between leaves), and the scan shift simulation passed through all 17 chains with the
resets released and with them held. The chain description is
``handoff/grade_1200/layton_emb_scan_chains.txt``.

Worst paths
===========

Setup at SS in ``func`` (``runs/excerpts/release20_func_setup_SS.txt``): +22.7 ps, from
``rsp_data[73]`` into ``u_rsp_ingress.main_q[82]`` under the 480 ps budget of the fabric response.
Hold at FF (``runs/excerpts/release20_func_hold_FF.txt``): +4.8 ps, from ``u_drain_ctrl.node_q[2]``
into a write pin of waiter macro 1. Setup in ``shift`` is +3,655 ps at 10 ns.

Sign-off
========

The record run, ``make -o t20_cts signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=14`` in a clean
checkout at fc1cb27 beside the build, found every stage of ``v2_0`` up to date by content hash and
gave ``SIGNOFF PASS layton_emb_2_0: 30 passed; not applicable: lock, antenna, levels, record``
(``runs/excerpts/release20_summary.txt``). ``lock`` had no lock to compare in that checkout, and
``record`` wrote the run's figures to ``runs/signoff.csv``. The project's own checks passed on the
same build: scan shift with the resets released and held, scan chains, both clock reports, the
view check (every port of the four models within 0.5 ps of the block), utilization 56.1%, the
spare map (81 whole clusters, 1.22%, 17.82 um at most) and the four-state reset check on the RTL
and the synthesized netlist.

The release run, ``signoff run signoff/layton_emb_2_0.toml --release -j 8`` in a clean checkout
at 0607a39 beside the lock, on the record run's build, gave ``SIGNOFF PASS layton_emb_2_0: 32
passed; not applicable: antenna, levels``, with ``lock``, ``record`` (19 of 19) and ``faults`` (14
of 14) passed and ``signoff/pending`` empty (``runs/excerpts/release20_release_summary.txt``). In
the same checkout, ``make final``, ``make release``, ``make release12``, ``make release121`` and
``make release13`` found every stage up to date by content hash, and release 1.3's release run
gave ``SIGNOFF PASS layton_emb_1_3: 32 passed; not applicable: antenna, levels``. Its first try
there failed ``rebuilt``, because the build's ``build/views/`` held older views than
``handoff/``; ``make views`` rebuilt them equal to ``handoff/`` and the run was made again.

.. list-table:: Release 2.0 against its targets
   :header-rows: 1

   * - Figure
     - Target
     - Release 2.0
   * - Setup at SS, ``func`` and ``shift``
     - WNS >= 0 at 833.3 ps
     - +22.7 ps, +3,655 ps
   * - Hold at FF, both modes
     - >= 0
     - +4.8 ps
   * - Clock insertion
     - at most 350 ps
     - 190.6 to 244.7 ps at SS
   * - Skew
     - at most 80 ps
     - 54.1 ps at SS, 42.1 ps at FF
   * - Hold buffers
     - at most 3.0%, at most 1,000 on ``SI`` pins only
     - 2.24%, 279
   * - Cell area (``cell_area_um2``)
     - at most 10,144 um2
     - 9,794.5 um2
   * - Power (``power_mw``)
     - at most 181.7 mW
     - 172.59 mW
   * - IR drop, worst rail
     - at most 3.0%
     - 1.26%
   * - SLVT share
     - at most 35%
     - 8.1%
   * - Signal layers, DRC, LVS
     - M7 top, 0 violations
     - M7 top, 0 router violations, DRC and LVS passed
   * - Spares
     - 1 to 2%, a whole cluster within 20 um
     - 81 whole clusters, 1.22%, 17.82 um
   * - Bench
     - 8.00, 1.000, at most 6, 8.01
     - 8.00, 1.000, 5, 8.01

Checks of the new stages
========================

The last ECO's check phase fails below its setup margin or on a hold miss. Run on the final
database with a margin of 50 ps, it failed as it should:

.. code-block:: text

   ECO close check: setup 22.372992437039294 ps (margin 50), hold 1.6571466487527555 ps
   Error: eco_close.tcl, 53 ECO close check: setup below the margin or hold missed

``scripts/correlate`` refuses a flow table that lacks any of sign-off's worst endpoints. Given
release 1.3's table of the 60 ps window against sign-off's worst 1,000 (up to 63.0 ps), it stopped
with ``150 of sign-off's worst 1000 endpoints are not in the flow's table``. The read clock
stage's own refusals (no lookup macro, no tree net nearer the earliest flop) were not provoked.

Not run
=======

- The record run did not start from an empty build folder: it ran on the build in which the stages
  had first run, where every stage was up to date by content hash. A build from scratch was not
  made in this session.
- The trial's stages ran before the grade stages' hash covered their recipe, so ``make`` is told
  ``-o t20_cts`` on this build; the stages of ``v2_0`` hash their recipes.
- The read clock's tap was chosen on the tree's wire estimate and not judged again on extracted
  wires. After routing both lookup macros' ``rclk`` read 196.0 ps at SS, 5.4 ps after the earliest
  flop.
- No pattern generation, and no chip-level timing run with the new models.

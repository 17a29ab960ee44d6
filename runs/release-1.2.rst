=====================================================
release-1.2: release 1.1 laid out again with spares
=====================================================

Release 1.2 is release 1.1's RTL (``rtl/`` with ``eco/read_limit_rtl.patch``, unchanged) laid
out again from synthesis with spare clusters in its base layers, so that a later fix can be made
in metal alone. Ports, pins, pin order and outline are those of release 1.0, and the floorplan,
macro placement, power grid, clock tree settings, repair and routing scripts are the main flow's.
Figures are from the build with the flow inputs of baa07b5, its record run in a clean checkout at
bd72226 and its release run at bc923e8 on the same build.

What changed from 1.1
=====================

- The layout is new: synthesis, floorplan, placement, clock tree, repair and routing ran again
  in the flow variant ``v1_2``, with the main flow's scripts and settings. Release 1.1 was
  route-3's database changed by ECO.
- Synthesis is release 1.1's. ``make release_synth`` synthesizes the RTL in ``build/eco``
  (``make eco_sources``) with the flow's settings in the variant ``v1_1``, and the first stage of
  ``v1_2`` copies that netlist. ``equiv`` and ``rtl`` compare the layout with it and with the
  RTL.
- A spare stage runs after global placement (``flow/spares.py``, database
  ``3_3_spares.odb``) and places 81 clusters of 12 cells (plan, section Spare cells). The
  placement's repair and legalization follow with every other cell.
- The clock report and the scan shift check list spare flops apart, since their clock, scan
  enable and scan input are on tie cells. ``scripts/spare_map`` writes the spare map, a new
  hand-off view, and checks the spares.
- The release has its own sign-off configuration, ``signoff/layton_emb_1_2.toml``, whose
  ``[frozen]`` table keeps ports, pins, pin order and outline against route-3's final database,
  and a new ``[[fault]]`` that removes clusters.
- No RTL, constraint, floorplan, grid or clock tree setting changed, and no stage of release 1.0
  or 1.1 changed its inputs: after the build, ``make final`` and ``make release`` found every
  stage of both up to date by content hash.

Spares
======

The spare stage read the global placement, marked 20,791 free squares of 1 um on the rows and
placed 77 clusters that reach all of them within 15 um (lattice offset 1 1 of the twelve tried),
then one more at the centre of each busy unit::

   cover: 77 clusters at lattice offset 1 1, 20791 free squares of 1 um
   busy unit u_merge_table. at 80.92 93.28 um, 3124 cells
   busy unit u_rsp_ingress. at 126.02 117.05 um, 1429 cells
   busy unit u_req_issue. at 153.33 71.69 um, 565 cells
   busy unit u_cfg_regs. at 157.04 89.23 um, 959 cells
   spares: 81 clusters (77 to reach every free square, 4 in busy units), 972 cells, 121.6 um2, 1.32% of 9196.6 um2 of cells

On the final database the spare map (``handoff/layton_emb_spares.txt``, ``scripts/spare_map``)
gives:

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Count
     - Area (um2)
   * - ``nand2``
     - ``NAND2x1_ASAP7_75t_L``
     - 81
     - 7.09
   * - ``nor2``
     - ``NOR2x1_ASAP7_75t_L``
     - 81
     - 7.09
   * - ``inv``
     - ``INVx2_ASAP7_75t_L``
     - 162
     - 9.45
   * - ``aoi22``
     - ``AOI22x1_ASAP7_75t_L``
     - 81
     - 11.81
   * - ``oai22``
     - ``OAI22x1_ASAP7_75t_L``
     - 81
     - 11.81
   * - ``xnor2``
     - ``XNOR2x2_ASAP7_75t_L``
     - 81
     - 12.99
   * - ``ao22``
     - ``AO22x1_ASAP7_75t_L``
     - 81
     - 10.63
   * - ``buf``
     - ``BUFx8_ASAP7_75t_L``
     - 81
     - 14.17
   * - ``flop``
     - ``SDFHx1_ASAP7_75t_L``
     - 81
     - 29.52
   * - tie
     - ``TIELOx1_ASAP7_75t_L``
     - 162
     - 7.09
   * - Total
     -
     - 972
     - 121.64

- The spares take 121.64 um2 of 10,089.7 um2 of standard cells (fill and decap left out, as in
  release 1.1's 9,889 um2), 1.21%. At global placement, before the tree and the repairs, the
  share was 1.32%.
- All 81 clusters are whole, and the largest distance from a standard cell to the farthest cell
  of its nearest whole cluster is 18.09 um, at a cell at 77.17 134.32 um on the top row beside
  the lookup macros. After legalization it was the same 18.09 um.
- Every one of the 810 spare gates and flops is free: every input on its cluster's
  ``spare_NNN_tie_logic`` (gates) or ``spare_NNN_tie_flop`` (the flop's ``D``, ``SI``, ``SE`` and
  ``CLK``), every output open. No spare input is on a rail.
- The spares kept their masters from the spare stage to the final database, and legalization
  moved them 0.63 um on average and 2.59 um at most.
- The clock report lists the 81 spare flops apart (``spare flops: 81 with the clock pin on a tie
  cell, not sinks; 0 on a clock``), and the scan shift check does the same (``spare flops 81,
  outside the chains``). Signoff's ``structure``, ``constrained`` and ``equiv`` passed with no entry
  for them.
- The planted fault ``spare_clusters_removed`` (``tests/faults/drop_spare_clusters.py``) removes
  the clusters within 40 um of the die's centre. On a legalized trial database of route-3's
  placement it removed 9 and the check then read ``FAIL reach: the cell at 101.06 61.16 um is
  52.68 um from a whole cluster, more than 20 um``. The release run's ``faults`` check ran it on
  this build, where the check failed with the same message.

Placement and global route
==========================

We read the layout at the tree and at global route before detailed routing. The table compares
the flow's own figures with route-3's (same scripts, release 1.0's RTL, no spares). Slacks are the
flow's, at SS with estimated wires, before and after each stage's repair.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-3
     - release 1.2
   * - Legalization, largest move and HPWL
     - 9.6 um, 310,885 um
     - 9.1 um, 308,120 um
   * - Setup after the tree, before repair
     - -107.5 ps, 652 endpoints
     - -78.2 ps, 514 endpoints
   * - After the tree's repair, setup and hold
     - +6.8 ps, +8.3 ps
     - +5.3 ps, +8.0 ps
   * - Hold buffers from the tree's repair
     - 6,554
     - 6,483
   * - Setup at global route, before repair
     - -37.5 ps, 205 endpoints
     - -43.0 ps, 486 endpoints
   * - Setup at global route, after repair
     - +5.3 ps
     - +3.9 ps
   * - Hold buffers at global route
     - 349
     - 385
   * - Global route wire, M2 use, overflow
     - 521,485 um, 50.8%, 0
     - 516,968 um, 50.7%, 0

The worst endpoints before each repair are the same kind as route-3's, the enables of the merge
table's retry clock gates (``u_merge_table.g_retry[*].u_list_gate.u_icg/ENA`` and
``u_key_gate``), and the repair met them at both stages. Global route was clean, with no
overflow and a little less wire than route-3, so detailed routing started from it with no change.
The spares are about one cell in 75, spread evenly, so they did not crowd a region: legalization
moved no cell further than on route-3, and wire and M2 use at global route were slightly lower.
Setup before the tree's repair started better than route-3 (-78.2 against -107.5 ps) and before
global route's repair worse (-43.0 against -37.5 ps, 486 endpoints against 205), but both repairs
met it with the usual margin, so we read no path whose cause was the spares. Of the worst setup
paths at sign-off (+18.7 to +20.6 ps in ``clk``), each has two to five cells within 3 um of a spare
cell, most of them the clock input buffer and the top of the tree, which a cluster sits beside
(0.4 um), and a few data buffers (``place8182`` at 0.6 um). We did not compare these paths one by
one with route-3's, but they met with 12 ps more margin than route-3's worst (+6.9 ps), so no
path was pushed to a miss by the spares. The worst path runs from a lookup SRAM to the enable of
a retry clock gate (``u_merge_table.g_retry[29].u_list_gate.u_icg``), the lookup loop, as on
route-3.

Routing and closure
===================

Detailed routing converged to 0 violations in 1 h 33 min at 12 threads (route-3: 2 h 14 min on a
busier machine), with 29.6 GB at its peak::

   iterations      0        1      2     3    4    5
   violations  18,910   1,828    978    13    7    0

The routed database, extracted, read setup +18.7 ps and hold -2.0 ps in the flow's repair
session, with no slew or capacitance miss. The hold misses were on scan input paths.

The main flow's own repair stage (``flow/eco.tcl``) added 6 hold buffers and then ran
``detailed_route`` on the whole die for their 12 nets. As on route-3's trial, it walked every
region again and found violations on wires that the main route had left clean: 529 at 60% and
675 at 80% of its first iteration, 17 minutes in. It was stopped there. Release 1.2 instead runs
the same repair in ``flow/route_repair.tcl``, which writes the changed cells and unwires their
nets, and routes them in release 1.1's held-wire round (``flow/eco_route.tcl``)::

   ECO repair start: setup 18.665513653791695 ps, hold -1.9839963085084285 ps
   ECO repair end: setup 18.665513653791695 ps, hold 3.097647151172044 ps
   ECO repair: 6 cells added, resized or moved, 12 nets to route again
   ECO ROUTE: 72374 nets held as 1388439 special boxes, 39 nets to route
   ECO ROUTE: 39 nets routed in 320 s on attempt 1, 0 violations

The 39 nets are the 14 without wires and 25 held nets freed beside the new buffers. The Vt stage
then found no setup miss and swapped nothing (``ECO Vt end: 0 cells swapped``), and the decap
check replaced no decap.

Sign-off
========

The record run, ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=14`` in a clean checkout at
bd72226 with every flow stage up to date, gave::

   SIGNOFF PASS layton_emb_1_2: 31 passed; not applicable: antenna, levels, record

and the project's own checks in the same command passed (scan shift, both clock reports, the view
check, utilization, the spare map and the four-state reset check on the RTL and the netlist).
Excerpts are in ``runs/excerpts/release12_summary.txt``, ``release12_func_setup_SS.txt`` and
``release12_func_hold_FF.txt``, and the congestion at global route in
``release12_grt_congestion.txt``.

A first record run at bd72226's parent, baa07b5, on the same build, failed only ``rebuilt``
(``1 of 8 items passed``), since ``handoff/`` still held release 1.1's models and clock reports.
The abstract was already equal byte for byte. bd72226 commits the views of that build and the
figures of that run, and the second run above read the same figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.1
     - release 1.2
   * - Setup at SS, ``func`` (``shift``)
     - +2.1 ps (+3,636.9 ps)
     - +18.7 ps (+3,534.8 ps)
   * - Hold at FF, both modes
     - +1.4 ps
     - +3.2 ps
   * - ``clk`` insertion at SS, skew
     - 190.6 to 243.5 ps, 52.9 ps
     - 182.9 to 247.2 ps, 64.2 ps
   * - ``clk`` insertion at FF, skew
     - 128.0 to 167.6 ps, 39.6 ps
     - 123.2 to 164.4 ps, 41.1 ps
   * - Hold buffers, share of cell area
     - 5.10%
     - 5.06% (6,874 buffers, 501.3 um2)
   * - SLVT cells
     - 7.0%
     - 7.0% (5,000 of 71,426)
   * - Utilization (cells and macros over the core)
     - 56.5%
     - 56.7%
   * - Power, worst IR drop
     - 164.9 mW, 1.51%
     - 162.4 mW, 1.35% (9.4 mV)
   * - Wire, router violations
     - 406,967 um, 0
     - 393,127 um, 0
   * - Bench: rows, lookups, latency, ``read_limit_rate``
     - 8.00, 1.000, 5, 8.01
     - 8.00, 1.000, 5, 8.01
   * - ``frozen``
     - ports, pins, pin order, outline, placement, clock tree
     - ports, pins, pin order, outline

The skew at SS grew from 52.9 to 64.2 ps with the new tree, and stays within the 80 ps limit. The
abstract LEF is release 1.0's byte for byte, and the models and clock reports in ``handoff/``
are this build's.

The release run, ``signoff run signoff/layton_emb_1_2.toml --release -j 14`` in a clean checkout
at bc923e8 on the same build, gave::

   SIGNOFF PASS layton_emb_1_2: 32 passed; not applicable: antenna, levels

with ``rebuilt`` (8 of 8), ``record`` (19 of 19) and ``faults`` (8 of 8) passed and
``signoff/pending`` empty. The spare fault was caught: ``the command exited with 1 and printed
'from a whole cluster, more than 20 um'`` (``runs/excerpts/release12_release_summary.txt``).

Stage times
===========

Wall times of the build, at 12 threads, from the logs' dates. Release 1.1's synthesis was up to
date (3 min 58 s when it ran).

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - Synthesis copied and read
     - 16 s
   * - Floorplan, with the scan swap, macros, taps and grid
     - 2 min 22 s
   * - Global placement, with scan stitching
     - 8 min 0 s
   * - Spare stage
     - 17 s
   * - Repair and legalization
     - 5 min 24 s
   * - Clock tree, with its repair
     - 9 min 4 s
   * - Global route, with repair
     - 15 min 18 s
   * - Detailed route
     - 1 h 33 min
   * - Main flow's repair round (stopped, not in the build)
     - 24 min
   * - Repair on extracted wires
     - 2 min 11 s
   * - Held-wire routing round
     - 5 min 20 s
   * - Fill, Vt stage and decap check
     - 3 min 15 s
   * - Finish
     - 7 min 18 s
   * - Views
     - 2 min 27 s
   * - Sign-off, full run at 12 and 14 jobs
     - 17 min 17 s, then 8 min 36 s for the project's checks

Without the stopped round, the flow took 2 h 33 min from synthesis to GDS.

What was not checked
====================

- The spares have not yet served a metal-only fix. The steps are in the integration notes, and
  the spare map's ``--near`` and ``--net`` queries were run on this build (``req_valid`` finds
  cluster ``spare_042`` at 11.6 to 13.4 um), but no spare was connected.
- The reach of 20 um is measured between cell centres, so a cell's pin may lie up to half a cell
  width further.
- The main flow's repair round (``flow/eco.tcl``) stays unconverged on a real change, here as on
  route-3's trial. It is still the route-3 flow's stage, and release 1.2 no longer uses it.
- The near-path figures above come from one script run on the final database against signoff's
  reports, not from a path-by-path comparison with route-3.

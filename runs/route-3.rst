==============================================
route-3: closure run from a clean checkout
==============================================

route-3 is ``make signoff`` in a fresh clone of bea399d with an empty build folder, at 12 threads
for the flow and 8 jobs for ``signoff``. It ran synthesis, floorplan, placement, CTS, global and
detailed routing, the ECO stage, fill, the final report and GDS, the views, the full ``signoff run``
(signoff-3) and the project's own checks in one command. The RTL is the frozen b372000.
The run was stopped once, in the ECO stage, and restarted from that stage at 7fc13ea (see ECO).
The commits between bea399d and 7fc13ea change ``flow/eco.tcl``, ``flow/views.tcl``,
``signoff/signoff.mk``, ``signoff/pending``, the project's scripts and documents, and no input of
an earlier stage, so every stage before the ECO was up to date by its content hash and was not
run again.

Misses of signoff-2 and their causes
====================================

.. list-table::
   :header-rows: 1

   * - Miss at signoff-2
     - Cause read on route-2
     - Change
   * - 22 pins at SS over the 320 ps slew limit (worst ``_098657_/C``, 337.8 ps)
     - Every one is a ``C`` pin of one net, ``net8608``: a BUFx10 from the placement repair
       (``place8609``) driving 88 AND3x1 loads of a ``u_req_issue`` decoder over 138 um of M2 to
       M4 wire with 378 vias. The driver's own slew is 54 ps, and the wire adds 107 ps of delay and
       brings the far pins to 325 to 338 ps. The repairs judged the net on estimates: 106 ps on
       placement parasitics and 195 ps on global-route parasitics. Only extraction shows the miss,
       and ``repair_design`` cannot work from SPEF parasitics (EST-0027).
     - The ECO stage reads the extracted SPEF, takes every net with a slew miss, halves its loads
       along the longer side of their box into groups of at most 24, and puts a BUFx4f at the
       centre of each group. On route-2's database this split ``net8608`` behind four buffers,
       which legalized within 0.7 um.
   * - One clock pin at 66.2 ps at TT (``u_pool_egress.convert_upper_q[9][14]``)
     - The tree builder left the flop on the trunk net ``clknet_4_2_0_clock_root_regs``, 30 um from
       its BUFx12f, beside five leaf buffers whose inputs see 58 to 75 ps. It was the only register
       clock pin on a trunk net.
     - After the tree, every register clock pin on a trunk net moves to the nearest leaf buffer of
       the same tree (``flow/post_cts.tcl``). On route-3 that moved the same flop to
       ``clknet_leaf_154_clock_root_regs``, 15.1 um away.
   * - Detailed routing took 3 h 36 min
     - With the platform's 0.25 adjustment on every layer, global routing loaded M2 to 40% and M3
       to 33% and left M5 at 7% and M7 at 0.3%. The router's first iteration met 23,117 violations,
       15,666 of them on M2 (end-of-line keep-out, spacing, shorts, rechecks), and spent 5 h 19 min
       of CPU time on it. The wide M6 and M7 straps were not the cause: route-1, with the older
       grid, had the same split of wire by layer and took 2 h 46 min.
     - M2 to M4 are derated 0.65, 0.5 and 0.3 and M5 to M7 0.15 at global route
       (``flow/grt.tcl``), global routing is resistance-aware, and the flow runs at 12 threads.

Trials on route-2's CTS database, global route only, without repair:

.. list-table::
   :header-rows: 1

   * - Setting
     - M2
     - M3
     - M5
     - M6
     - M7
     - Worst slack
     - ``_098657_/C``
   * - 0.25 on every layer (route-2)
     - 220,853
     - 248,803
     - 42,619
     - 54,009
     - 1,238
     - -74.8 ps
     - 188 ps
   * - 0.65, 0.5, 0.3, 0.15
     - 124,177
     - 204,583
     - 89,171
     - 92,244
     - 1,979
     - -72.3 ps
     - 148 ps
   * - the same, resistance-aware (route-3)
     - 119,745
     - 192,235
     - 84,427
     - 106,249
     - 17,474
     - -40.6 ps
     - 141 ps
   * - 0.5, 0.4, 0.25, 0.15, resistance-aware
     - 162,154
     - 205,362
     - 67,809
     - 89,021
     - 16,354
     - -50.7 ps
     - 188 ps

The figures are the global router's demand by layer and the slack on global-route parasitics at
SS. Every trial ended with no overflow.

Stage times
===========

Times from the logs' dates, at 12 threads for the flow and 8 jobs for ``signoff``:

.. list-table::
   :header-rows: 1

   * - Stage
     - Start
     - Minutes
   * - Synthesis
     - 15:51
     - 6.7
   * - Floorplan, with the outline check, macros, taps and grid
     - 15:58
     - 4.0
   * - Placement, with scan stitching
     - 16:02
     - 23.3
   * - CTS, with the tree's repair
     - 16:25
     - 15.5
   * - Global route, with repair
     - 16:41
     - 17.4
   * - Detailed route
     - 16:58
     - 134.0
   * - ECO, first start (stopped)
     - 19:12
     - 34.5
   * - ECO, from the restart at 7fc13ea
     - 19:48
     - 2.9
   * - Fill, final report, GDS
     - 19:51
     - 9.9
   * - Views
     - 20:01
     - 2.7
   * - ``signoff run`` (signoff-3)
     - 20:04
     - 28.1
   * - Own checks (scan shift, clock report, view check, utilization, reset)
     - 20:32
     - 11.3

Without the stopped ECO round the command takes 4 h 16 min, inside the 4.5 h aimed for. With it,
the run took 4 h 52 min from start to end. Detailed routing is still half of the time.

Detailed routing
================

The router converged to 0 violations in the stubborn tiles iteration, 2 h 8 min after it started
(route-2: 3 h 36 min), and the stage ended at 19:12 after 2 h 14 min. Pin access took 4 min. Its iterations, against route-2's at 8 threads::

   iteration        0        1       2      3     4 to 7
   route-3     17,505    1,764     959     35     23, 1, 1, 0
   minutes       29.6     47.7    24.6   10.8     15.4, mostly on one thread
   route-2     23,117    2,584   1,755     95     14, 13, 13, 0
   minutes       41.9     67.7    45.4   23.2     about 30

The first iteration met 9,655 violations on M2 against 15,666 on route-2, but spent the same CPU
time (5 h 30 min against 5 h 19 min), and so did the second (9 h 5 min against 8 h 42 min). The
layer adjustments made the router's work cleaner, not smaller, and most of the time saved came
from the 12 threads. The guides tiles iterations ran on one thread (10.6 min of CPU in 10.7 min for the fourth).
Routed wire moved up the stack:

.. list-table::
   :header-rows: 1

   * - Layer
     - route-2 (um)
     - route-3 (um)
   * - M2
     - 103,217
     - 66,520
   * - M3
     - 148,503
     - 116,517
   * - M4
     - 93,123
     - 102,908
   * - M5
     - 26,621
     - 46,733
   * - M6
     - 32,265
     - 57,424
   * - M7
     - 357
     - 8,823
   * - Total
     - 404,088
     - 398,927

The lengths are from the first iteration of each run. Peak memory was 30.1 GB (26.0 GB on route-2
at 8 threads).

ECO
===

The ECO extracts the routed database and reads it back in the repair session. On route-3 it read
setup +6.9 ps and hold +2.2 ps (with ``scan_en`` freed), no slew and no capacitance miss, so it
split no net, inserted no buffer and changed no cell. Resistance-aware routing had already taken
``u_req_issue``'s decoder net off its thin-layer detour: no pin in the block reads over 259 ps of
slew at SS.

Its first start at bea399d still ran the routing round with nothing to route. ``detailed_route``
walked every region of the die, reported 536 violations 70% into its first iteration on wires that
the main route had left clean, and was stopped after 34 minutes. The stage now writes the routed
database unchanged when no cell changed (667df2f), and the run was restarted from the ECO.

The routing round on a real change is not yet shown to converge. On route-2's database, in a trial at 3
threads beside the main run, the round split ``net8608`` behind four BUFx4f, legalized
them within 0.7 um with every other cell locked, and destroyed the wires of five nets. Pin access
passed with no DRT-1231, where route-1's trial had stopped. The first iteration then found 369
violations by 30% of the die, in regions away from the five nets, the same kind of finding as the
empty round on route-3. The first iteration ended after 1 h 55 min with 840 violations, 691 of
them metal spacing on M2 and 113 on M1, and the trial was stopped there. Why the round finds
spacing faults in regions that it did not touch, and that the main route's last check passed, was
not found. This is one attempt, and the item stays open.

Result
======

signoff-3 gave ``SIGNOFF PASS layton_emb: 29 passed; not applicable: frozen, antenna, rebuilt,
levels, faults``, in both modes at SS, TT and FF, with ``signoff/pending`` empty. The project's own
checks in the same command passed: ``SCAN SHIFT PASS`` through all 17 chains, ``CLOCK REPORT
PASS`` at both corners, ``CHECK VIEWS PASS``, ``UTILIZATION PASS`` and the four-state reset check
on the RTL and the synthesized netlist. ``make signoff`` returned 0.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-2 (route-2)
     - signoff-3 (route-3)
   * - Setup slack (func, SS)
     - +9.9 ps
     - +6.9 ps
   * - Hold slack (worst, FF)
     - +2.8 ps
     - +1.4 ps
   * - Pins over the 320 ps slew limit at SS
     - 22
     - 0 (worst 259.4 ps)
   * - Clock pins over 60 ps at TT
     - 1 (66.2 ps)
     - 0 (worst 34.5 ps)
   * - Clock insertion at SS, extracted
     - 194.2 to 247.4 ps
     - 190.0 to 242.9 ps
   * - Clock skew at SS and FF
     - 53.2 and 42.7 ps
     - 52.9 and 39.9 ps
   * - Hold buffers
     - 5.19% of cell area
     - 5.13% (6,903)
   * - Static IR drop, VDD and VSS
     - 1.20%, 1.51%
     - 1.19%, 1.51%
   * - Power (workload, TT)
     - 165.0 mW
     - 164.8 mW
   * - Wire length
     - 401,440 um
     - 396,929 um
   * - Utilization
     - 56.3%
     - 56.3%

The worst setup path at SS is ``u_merge_table.l2_set_q[1]`` to the write data of a waiter list
regfile (+6.9 ps). The worst hold path is a scan shift path at FF, ``u_merge_table.g_retry[0].count_q[6]``
to the ``SI`` pin of ``g_retry[10].count_q[6]`` (+1.4 ps). Excerpts of the summary and of the worst
paths of each mode are in ``runs/excerpts/signoff3_*.txt``.

The view check's block session reads -2.0 ps of hold at FF on a ``scan_in`` input under the
``func`` SDC, where signoff-3 passes every hold path. The two sessions were not reconciled.

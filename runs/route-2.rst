==========================================
route-2: one make signoff from a clean checkout
==========================================

route-2 is ``make signoff`` in a fresh clone of 51bfbcf with an empty build folder, at 8 threads.
It ran synthesis, floorplan, placement, CTS, global and detailed routing, the ECO stage, fill, the
final report and GDS, the views, the full ``signoff run`` (signoff-2) and the project's own checks in
one command. The RTL is the frozen b372000. The flow differs from route-1 in four places, each taken
from a miss of signoff-1.

Changes
=======

.. list-table::
   :header-rows: 1

   * - Miss at signoff-1
     - Cause read on route-1
     - Change
   * - 11 scan ports with no buffer
     - The port buffering before placement skips scan inputs that drive nothing and scan outputs
       driven by a tie, so a stitched chain met its port directly. The other 23 ports happened
       to have a repair buffer between port and flop.
     - Scan stitching puts a BUFx2 at the pin of every scan port that meets a flop directly (34 on
       route-2).
   * - SE pins of the split clock gates at 591 ps
     - Every clone of a lane gate sat on the gate's one ``test_mode`` leaf net.
     - Each split gate group gets a test enable buffer at its centre before the tree. After the
       tree, ``test_mode`` is freed for one ``repair_design`` with 20% slew and capacitance margin
       (7 nets, 20 buffers on route-2).
   * - Clock pin slew 96.0 ps at TT on 21 pins
     - Two causes. A clone that drove six sinks from 41 to 138 um in x (a leftover cluster that the
       split kept whole because it had fewer than 16 sinks), and 30-sink leaf clusters 40 um across
       (81 ps at the egress registers).
     - The split always cuts a cluster wider than 30 um, and ``CTS_CLUSTER_DIAMETER`` is 25 um
       instead of 40.
   * - IR drop 5.68% VDD, 4.46% VSS
     - The loss was spread over M8 (34% of the I2R loss), M7 (33%) and M6 (23%). M8 carried
       current sideways between M9 and M7 straps that were 4 um and 13.7 um apart.
     - M6 and M7 straps are 0.544 um at 5.4 um, and M8 and M9 straps 1.6 um at 10.8 um. Each VDD
       strap on M9 lies over one on M7.

Grid estimate
=============

The grid was chosen from an IR estimate of our own on the route-1 layout, not from signoff. In an
OpenROAD session with the TT libraries, each macro pinned at the specification's power (1.8 mW a
regfile, 1.0 mW a RAM) and the cells at their STA power (134.5 mW in all), ``analyze_power_grid``
fed from the M9 pins gave 5.90% on VDD and 4.78% on VSS on the stored grid, close to signoff-1.
Each variant was then built with ``pdngen`` in the same session after the stored grid was removed.
The regenerated route-1 grid itself read 7.30% and 6.70%, higher than the stored one, and that gap
was not explained, so the variants are compared with the regenerated grid and not with signoff.

.. list-table::
   :header-rows: 1

   * - Variant (per net)
     - VDD
     - VSS
   * - route-1 grid, regenerated (M7 0.544 at 21.6, M8 and M9 1.6 at 21.6)
     - 7.30%
     - 6.70%
   * - M7 0.288 at 10.8, M8 and M9 at 10.8
     - 4.37%
     - 4.67%
   * - M6 0.544, M7 0.544 at 10.8, M8 and M9 at 10.8
     - 3.30%
     - 3.90%
   * - M7 0.544 at 10.8 under the M9 VDD straps, M8 and M9 at 10.8
     - 3.39%
     - 3.88%
   * - the same with M6 0.544
     - 3.20%
     - 3.74%
   * - M7 0.544 at 5.4, M8 and M9 at 10.8, M9 VDD over M7 VDD
     - 3.08%
     - 3.65%
   * - the same with M6 0.544 (route-2)
     - 3.00%
     - 3.56%

Scaled by the ratio of signoff-1 to the regenerated route-1 grid, the chosen grid comes to about
2.3% on VDD and 2.4% on VSS. Aligning M9 over M7 removed the M8 loss (34% of the I2R loss to 1%).
The wider straps cost routing resource on M6 (443,340 to 393,821 in the global router's count) and
M7 (473,294 to 394,070), where route-1 used 12.6% and 0.16%.

Clock tree and global route
===========================

The split made 106 clones (86 on route-1). The repair after the tree found 7 slew misses with
``test_mode`` freed and inserted 20 buffers, then 6,558 hold buffers. The clock report on
placement parasitics (``runs/excerpts/cts3_clock_summary.txt``)::

   clk     10558         34    228.7    301.0     72.3  PASS

This compares with 232.6 to 299.7 ps and 67.1 ps of skew on cts-2. Worst slack after the repair
was +6.8 ps setup and +8.3 ps hold. Global routing needed 2 extra iterations and ended with no
overflow and 521,132 um (``runs/excerpts/grt3_congestion.txt``). Its repair left +5.0 ps of
setup.

Trials beside the run
=====================

Two changes were tried on route-1's databases while route-2 ran, and neither is in the flow.

- **Clock trunk on M6 and M7.** The router takes one layer range for all clock nets. A global route
  of a trial CTS database that gave the 874 leaf nets the signal type, so that the clock range
  could be M6 to M7, went through 50 extra congestion iterations and began a second round before it
  was stopped. A second trial routed every net first, then touched the 590 trunk nets and routed them
  again incrementally with the M6 to M7 range. Their guides stayed on M4 (6.5 mm) and M5 (4.0 mm),
  with 0.4 mm on M6, so the incremental pass did not apply the range. route-1 has 6.3 mm of trunk wire on M4 (3.2 mm), M5 (2.5 mm) and M6 (0.3 mm), read
  from its DEF. The trunk layers stay open.
- **ECO routing round.** The repair round on route-1's routed database (24 hold buffers for 25 shift
  hold misses at FF) destroyed the wires of the 36 changed cells and of the 485 cells within two
  rows and 2 um of them (868 nets), with ``global_route -end_incremental -allow_congestion``. The
  router again reported ``DRT-1231`` on ``u_merge_table.g_retry[21].set_q[6]/SE``, 40% into its
  first iteration (946 violations by then). The session held 23 GB beside the route-2 router and was
  stopped. The pin's access is lost by something other than a neighbour within that window, and it
  was not found. The ECO still only renames nets.

Result
======

Detailed routing converged to 0 violations after the guides tiles iterations. The ECO stage
renamed nets only. The sign-off run (signoff-2, 8 jobs) gave SIGNOFF FAIL with 26 checks passed:

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-1 (route-1)
     - signoff-2 (route-2)
   * - Setup slack
     - +8.7 ps
     - +9.9 ps
   * - Hold slack
     - +3.6 ps
     - +2.8 ps
   * - Static IR drop, VDD and VSS
     - 5.68%, 4.46%
     - 1.20%, 1.51%
   * - Ports with no buffer
     - 11
     - 0
   * - Pins over the 320 ps slew limit at SS
     - 75 (split gates' SE pins)
     - 22 (worst ``_098657_/C``, 337.8 ps)
   * - Clock pins over 60 ps at TT
     - 21 (worst 96.0 ps)
     - 1 (66.2 ps, ``u_pool_egress.convert_upper_q[9][14]``)
   * - Power
     - 164.3 mW
     - 165.0 mW
   * - Wire length
     - 399,906 um
     - 401,440 um

ir and electrical report FAIL because their pending rows for the drop and the port buffers no
longer match a miss, and those rows were removed after the run. The new slew misses on ``C`` pins
and the one clock pin were not traced to their nets in this pass.

The project's own checks in the same command passed: the scan shift simulation through all 17
chains, the clock report on the extracted SPEF (194.2 to 247.4 ps and 53.2 ps of skew at SS, 132.7
to 175.4 ps and 42.7 ps at FF, hold buffers 5.19% of cell area, SLVT 7.0% of cells), utilization
56.3%, and the four-state reset check on the RTL and the synthesized netlist. ``make signoff``
returned an error because ``signoff run`` failed.

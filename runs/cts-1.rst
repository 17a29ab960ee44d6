==================================
cts-1: first tree and global route
==================================

This run took the place-2 database through the tree, the repair after it and global routing.
Note that place-2's netlist came from the RTL as it stood just before d0cb373 (the control units
changed again before that commit), so these figures are for the structure of the tree and the
grid, and a run from the committed RTL is still to come. The flow scripts are those of 2aa52ce.

The tree is built against M5 wire estimates from a BUFx16f at the clock pin. Each SRAM has its own
clock driver beside its pins, placed before the tree, so that the tree balances 16 regfile and 2
RAM drivers with the flops and nothing is joined afterwards. The constraints are read again with
the tree built, so the port budgets count from the mean register arrival, and setup and hold are
repaired at both corners with ``scan_en`` free.

.. list-table::
   :header-rows: 1

   * - Figure
     - place-2
     - cts-1 at global route
     - Limit
   * - WNS at SS
     - -11.1 ps (ideal clocks)
     - +1.5 ps
     - 0
   * - Worst hold
     - -10.1 ps (ideal clocks)
     - +2.3 ps (FF)
     - 0
   * - Global route overflow
     - n/a
     - 0 (M2 39%, M3 32%, M4 23%)
     - 0
   * - Clock insertion at SS, flops and 34 SRAM clock pins
     - n/a
     - 274.5 to 350.6 ps
     - 350 ps
   * - Skew at SS / FF
     - n/a
     - 76.2 / 91.1 ps
     - 80 ps
   * - Hold buffers
     - n/a
     - 8,042 cells, 586 um2, 6.0% of cell area
     - under 10%
   * - SLVT share
     - 5.5%
     - 6.8%
     - 35%

The clock figures are ``scripts/clock_report`` with parasitics estimated from placement
(``runs/excerpts/grt1_clock_summary.txt``). The latest sinks miss the 350 ps cap by 0.6 ps and
the fast-corner skew misses by 11 ps. The macro pins land between 296 and 333 ps at SS, so the
macros are balanced with the flops, and the spread comes from the flop leaves.

Detailed routing then stopped after its first iterations::

   [ERROR DRT-0255] Maze Route cannot find path of net u_row_buffer.g_row\[3\].u_row.read_data\[25\]
   in worker of routeBox ( 175560 127680 ) ( 179550 131670 ).

The router also warned DRT-0419 on every macro pin. The macro pins are 24 nm squares on M4,
whose tracks lie at 0.012 + k x 0.048 um, and a macro placed flush with the core edge puts them
12 nm off the tracks (one way for south macros, the other way for north ones). A copy of this run
with every macro moved 36 nm onto the grid gave no DRT-0419 or DRT-0255 and was converging
(24,435 violations after the first iteration, 2,645 after the second) when it was stopped at the
time limit. That copy is not a deliverable, since its macro power vias were not moved with the
macros. ``flow/macros.tcl`` now places every macro 36 nm from the core edge, and a routed run on
it is still to come.

The skew comes from the tree builder's latency balancer, which pads every branch to the slowest
gated one (a lane clock gate with 226 to 274 sinks and three tree levels) at the slow corner only.
Its delay-buffer chains scale differently at the fast corner, hence 91 ps there. Splitting the
wide gates so that gated branches are one level deep is the next step, measured on extracted
parasitics.

place-3 placed the committed RTL with the macros 36 nm off the core edge (``make place
FLOW_VARIANT=v3``). The pin script now takes a macro within 0.1 um of an edge as standing at it.
The floorplan check passed every item (204.12 x 136.08 um, 50.5% before repair, no cell in a
halo, nine facing pairs, 17 chains), and ``signoff run --early`` passed lock, placement, sdc,
constrained and exceptions. Its timing, the tree and the routing are still to be run.

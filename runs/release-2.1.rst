==========================================================
release-2.1: the 1.2 GHz grade with its test mode closed
==========================================================

Release 2.1 is release 2.0's design with its test logic changed: the clock gates' test enable on
``scan_en``, a test-mode bypass of every SRAM's read data, and two more timing modes, ``capture``
and ``at_speed`` (plan, section Test). Its limits are the specification's
(``signoff/layton_emb_1200_test.limits.toml``), and its outline, pins and pin order are release
2.0's. The function with ``test_mode`` = 0 and ``scan_en`` = 0 is release 2.0's, which
``tests/formal/test_logic_equiv`` proves (41,631 points). Figures are at SS unless said otherwise,
and the SRAM views are typical only, so every figure that rests on them is an estimate.

Testability before the change
=============================

``scripts/testability`` samples 10,008 collapsed stuck-at faults (seed 2021) of release 2.0's
final netlist, decides each for one capture with the SRAM outputs as X, and groups what is not
detected (``runs/excerpts/release21_testability_before.txt``). Faults on the scan shift path
alone (1,158 of the sample: ``SI`` pins, ``SE`` stuck at 0, cells that only feed scan inputs, and
the scan enable's tree stuck at its shift-stopping value) change nothing in a capture, and the
chain test detects them, so they leave the estimate as the clock-network pins do. The report
prints the estimate with them counted as not detected too.

.. list-table:: Release 2.0's final netlist
   :header-rows: 1

   * - Figure
     - Value
   * - Estimate, off the scan shift path
     - 92.93% +/- 0.43%
   * - With the scan shift path counted as not detected
     - 82.06%
   * - ``u_row_buffer``
     - 2.2% (224 of 229 sampled untestable)
   * - ``u_pool_ctrl``
     - 75.2%
   * - Logic that only feeds the macros
     - 268 faults
   * - Logic behind the macros' read data
     - 203 faults
   * - Enable logic behind open gates
     - 43 faults
   * - Spare cells
     - 141 faults

Every gate is open in capture (248 of 248 held open by ``test_mode``), the row buffer's write data
feeds nothing but its macros, and the read data of all 18 macros is unknown. Each cause is one
that the specification's two fixes reach, so both went in: the test enable on ``scan_en`` (T4) and
a bypass word on every SRAM wrapper (T5). The capture simulation (``scripts/capture_sim``) on the
same netlist captured an unknown value in 1,156 flops (884 in the ``clk`` stuck-at capture, 272 in
the at-speed one, mostly in ``u_rsp_ingress`` and ``u_pool_egress``), and every chain unloaded
whole, so it fails as it must.

RTL and review
==============

The change is ``eco/test_2_1/test_logic_rtl.patch`` on release 1.2.1's sources. The lookup copies'
bypass word is taken from the L2 and L1 keys, because their write data depends on their own read
data through the L2 compare. A bypass built from that write data closes a combinational loop,
which ``tests/formal/test_logic_equiv --loops`` finds (20 loops on ``tests/faults/test_logic_loop.patch``).

One reviewer read the RTL change, the four modes' constraints and the testability method while the
layout was at synthesis (rows U1 to U5 of the design review). U1 was real and large: ``at_speed``
and the flow's repair constraints timed the raw ``rst_n`` through the bypass at 833.3 ps, and on
release 2.0's final layout that is 1,463 failing endpoints (-214.9 ps). The first tree of the
layout had its repair working on those paths (-295 ps at the lane gate enable, -210 ps at
``rsp_ready``), so it was stopped, ``at_speed`` holds both resets released and the repair
constraints cut their setup, and the layout started again from synthesis.

Outline
=======

The synthesized netlist fills 52.42% of the frozen core (8,943.2 um2 of cells, 192.8 um2 more than
release 2.0's), against the 52% that the outline was derived from, and ``flow/outline.tcl`` fails.
The bypass needs a gate on each of its 944 used bits, and the smallest two-input gate (0.087 um2)
gives 83 um2 against the 79.5 um2 left, so no form of the bypass fits. The check's verdict is kept
in the floorplan's ``outline.txt`` and listed in ``signoff/pending``, and the layout goes on in
release 2.0's outline. At global route the cell area is 9,908.5 um2, against 9,939.1 um2 for
release 2.0 at the same stage.

Layout
======

Release 2.0's flow from synthesis, in the variant ``v2_1`` of an empty build folder, with the
repair constraints of ``constraints/repair_1200.sdc``.

.. list-table:: Runs to global route (flow's own reading, SS, placement or global-route parasitics)
   :header-rows: 1

   * - Run
     - After the tree
     - After the read clock
     - Global route
     - What followed
   * - 1, resets timed at 833.3 ps
     - stopped at -295 ps
     - -
     - -
     - U1, started again from synthesis
   * - 2, read clock as its own stage
     - -80.3 ps, 1,266 endpoints
     - -56.8 ps
     - -25 ps after 1,100 passes, stopped
     - tap moved into the tree's session
   * - 3, read clock ahead of the tree's repair
     - -43 ps, stopped
     - (in the tree's session)
     - -
     - read clock 25 ps ahead of the earliest flop
   * - 4, read clock leading
     - -25.2 ps, 382 endpoints
     - (in the tree's session)
     - see below
     -

Run 2's tree repair stalled on a retry-queue clock gate fed by the lookup read data (-80.7 ps).
Against release 2.0's trial at the same point the lookup read data reached that gate 79 ps later:
18.7 ps in the bypass mux (``AO21x1``), and the rest in the compare and the L2 outcome as
synthesized around it (an ``XNOR2``, ``OR4``, ``OR5`` tree and two more buffers, where release 2.0
had ``XOR2``, ``AND4``, ``AND5``). With that path unrepairable until the read clock moved, the
repair left 1,266 other endpoints, and every class read 50 to 70 ps worse than release 2.0's after
the read clock (``runs/excerpts/release21_tree_headroom.txt``). Moving the tap into the tree's
session, ahead of its repair, took the repair's end from -80.3 to about -43 ps, and a read clock
that leads the earliest flop (rclk at 203 ps against the earliest flop at 213 ps) to -25.2 ps with
382 endpoints left.

Global route of run 4 ended with no overflow (26.15% of the resources used, 0 on every layer) and
the repair, which aims 20 ps above the limit, at -14.6 ps with 562 endpoints under that aim, in the
flow's reading with the repair constraints. Release 2.0 ended the same stage at +19.9 ps. Read
afterwards with the same constraints, 57 endpoints lie below 0 ps, 47 of them in the merge table's
L2 state update (22 levels from ``l2_set_q`` to ``closed_q``, -13.7 ps) and 8 at the retry queue's
gate enables behind the lookup read data (-11.1 ps), so the misses are in the two classes fed by
the lookup pipeline (``runs/excerpts/release21_grt_headroom.txt``). Detailed routing started from
there, since no class misses by more than 14 ps and the routed repair, the Vt swap and the last
ECO are release 2.0's means for misses of that size.

Routing
=======

Detailed routing of run 4 ran 2 h 23 min at 12 threads and ended at 0 violations. On its extracted
wires, with the repair constraints read after the parasitics, setup read -15.6 ps and hold -6.7 ps
in the flow, about 1 ps from global route. The routed repair of release 2.0 then stopped twice:

- ``RSZ-3009`` on the hold repair of a scan input (``scan_in_12_buffer`` to
  ``u_waiter_list.free_q[1][40]``), because the stage held every register under dont_touch, which
  left the repair no load to buffer. Registers and clock gates now stay free; their masters cannot
  change, since every scan flop and gate is among the cells the flow does not use.
- ``RSZ-0074`` in the setup repair, which release 2.0's routed repair never reached because its
  setup was met: the resizer found no tree in the global routes of a retry-queue gate's enable
  net. The first attempt then mended hold only and left setup to the Vt stage and the last ECO,
  which swap footprint twins on the routed wires.

With the hold repair alone the routed repair added 4 cells and took hold from -6.7 to +3.1 ps, and
the held-wire round routed their 26 nets with 0 violations. The Vt stage then swapped 23 cells and
read -5.5 ps, but 3 of its swaps were to another drive (an ``INVx1`` to an ``INVx2`` first), which
the footprint match allows and which ``flow/eco_vt_apply.py`` refuses on the routed wires, since
their outline and pins differ. Release 2.1's recipes now keep only Vt twins of one drive from a
swap list. Without the 3, the last ECO started at -13.9 ps, swapped 3 more cells and again
reached -4.3 ps only with 3 swaps to another drive, so its check, which reads the applied result,
failed at -13.9 ps with hold at +2.7 ps.

.. list-table:: Run 4 after routing, first attempt (flow's reading, SS, extracted, repair constraints)
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Cells changed
   * - Detailed route
     - -15.6
     - -6.7
     - -
   * - Routed repair, hold only
     - -15.6
     - +3.1
     - 4 added
   * - Vt stage, Vt twins only
     - -13.9
     - +2.6
     - 20 swapped
   * - Last ECO, Vt twins only
     - -13.9 (check failed)
     - +2.7
     - 0 applied

Routed ECO
==========

What was left lay in three classes of capturing point: the retry queue's gate enables behind the
lookup read data (-14.5 ps), the merge table's L2 state (``valid_q`` and ``closed_q``, -12.0 ps),
and the response ingress's ready values (``value_q[18]``, -15.6 ps). A sizing-only repair on the
routed database (master changes alone, so that the extracted parasitics stay valid) took setup from
-15.6 to -10.0 ps with 31 cells and stopped there, with the hold window at 20 ps or at 5 ps alike:
the paths are already made of large cells and long wires. The other side of each capturing point
has room, though. A retry gate's enable is checked at the gate's own clock pin, which the tree
reaches about 100 ps ahead of its 19 registers, and those registers' launch paths have 224 ps of
setup slack or more, their data pins 34 ps of hold and the gate's enable 102 ps.

The routed repair (``flow/routed_repair_modes.tcl``) therefore starts with useful skew. At each gate
or register that misses 8 ps at its enable or data pin, its clock pin is put behind one or two
``BUFx2`` of its own (each counted as 15 ps), where the launching side keeps 20 ps over the margin
beyond that delay, the hold at the registers' data pins and at the gate's enable keeps 20 ps
beyond it, and the delayed registers stay within 10 ps of the latest clock arrival (the routed
tree's skew was 61.5 ps at SS). Sizing follows, with the cells on hold paths within 20 ps kept, then
the hold repair.

.. list-table:: Routed repair of run 4 (flow's reading, SS, extracted wires of the routed database)
   :header-rows: 1

   * - Step
     - Setup (ps)
     - Hold (ps)
     - Cells
   * - Start
     - -15.6
     - -6.7
     - -
   * - Clock delay
     - -12.4
     - -15.8
     - 175 buffers on 155 clock pins (65 ``valid_q``, 38 ready values, 27 retry gates, 23
       ``closed_q``, 2 more)
   * - Sizing
     - +8.5
     - -15.8
     - 7 resized
   * - Hold repair
     - +8.5
     - +3.1
     - 24 hold buffers

The held-wire round then routed the 323 nets of those cells and 1,368 held neighbours, 1,691 nets
in 27 min and 17 router iterations, to 0 violations. The Vt stage swapped one cell. Extracted
again and read with the constraints after the parasitics, setup was +6.0 ps and hold -0.8 ps, at
the scan link from ``closed_q[157]`` to ``valid_q[157]``: the repair had no parasitics for the new
clock nets, and its room test read the data pins but not the scan inputs of a delayed register.
For the same reason a routed skew buffer gives more than the 15 ps counted, and the clock report of
the final layout reads 77.0 ps of skew at SS, not the 71 ps or less that the room test allowed. A hold round on the routed database after the Vt stage
(``flow/routed_hold.tcl``) takes the fill out, mends hold, routes the new nets in the held-wire
round and puts the fill back, and the last ECO runs on its result.

Pins
====

The first record run of sign-off on that layout failed ``frozen`` on 85 ports: the index stream's
group (``idx_valid``, ``idx_ready`` and 64 ``idx_data`` bits, 6.3 um higher on the west edge) and
``rst_n``, ``scan_en`` and the 17 ``scan_in`` on the south edge (``rst_n`` and ``scan_en`` in
another order). The floorplan ran release 2.0's pin script, which gives each group a region and
leaves the place within it to the pin placer, and the placer follows the cells of the new netlist.
Release 2.0's pins should have been taken from its database at the floorplan. Placing them again
there would have meant routing the whole die again, so a stage after the Vt stage
(``flow/pins_frozen.py``) gives each of the 85 ports release 2.0's pin shapes and routes its net
again in the held-wire round: 74 nets and 27 held neighbours in 8 min, 0 violations. Setup then read
+5.3 ps in the flow, 0.8 ps less than before.

The same record run failed ``electrical`` on one net: ``net11853`` (112 loads, from a ``BUFx10``),
a held neighbour that the routed repair's held-wire round had routed again around the held wires,
reached 0.376 ns of slew against 0.32 ns at 49 pins. The hold round now runs the design repair
first, which split it with one ``BUFx8``, then added 3 hold buffers, and routed the 8 nets with
97 held neighbours in 10 min to 0 violations. On its extraction the flow saw no slew, capacitance
or fanout violation. The last ECO then read +5.3 ps of setup and +3.0 ps of hold, above its 2 ps
margin, so it swapped nothing and its check passed, and the final report read +6.04 ps. The stages
after the Vt stage ran again for these two fixes, and the record and release runs below are of
that layout.

.. list-table:: Run 4 after the routed ECO (flow's reading, SS and FF, extracted, repair constraints)
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Cells changed
   * - Detailed route
     - -15.6
     - -6.7
     - -
   * - Routed repair, held-wire round and Vt stage
     - +6.0
     - -0.8
     - 175 clock buffers, 7 resized, 24 hold buffers; 1 Vt swap
   * - Release 2.0's pins
     - +5.3
     - -0.8
     - none (101 nets routed again)
   * - Hold round
     - +5.3
     - +3.0
     - 1 repair buffer, 3 hold buffers
   * - Last ECO and its check
     - +5.3
     - +3.0
     - none

Testability and capture after
=============================

``scripts/testability`` with the same seed on release 2.1's final netlist
(``runs/excerpts/release21_testability_after.txt``) reads 94.93%, below the 95% target. No gate is
held open in capture any more, and the faults behind the macros' read data fell from 203 to 26.
What is left is mostly the spare cells and the logic whose only loads are the macros' address,
enable and write pins, chiefly in the row buffer, whose write slot and enables feed nothing else.
Observing that logic costs a flop or a compactor bit on each such net, which the outline does not
have room for (design review, U2 and U5). This is the first attempt at the target.

.. list-table:: Stuck-at testability, one capture, seed 2021
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1
   * - Estimate, off the scan shift path
     - 92.93% +/- 0.43%
     - 94.93% +/- 0.33%
   * - With the scan shift path counted as not detected
     - 82.06%
     - 84.31%
   * - Gates held open in capture
     - 248 of 248
     - 0 of 249
   * - Enable logic behind open gates
     - 43 faults
     - 0
   * - Logic behind the macros' read data
     - 203 faults
     - 26
   * - Logic that only feeds the macros
     - 268 faults
     - 141
   * - Spare cells
     - 141 faults
     - 140
   * - ``u_row_buffer``
     - 2.2%
     - 22.4%
   * - ``u_pool_ctrl``
     - 75.2%
     - 87.0%

``scripts/capture_sim`` on the final layout (``runs/excerpts/release21_capture_final.txt``) loads
random words through all 17 chains with the SRAM arrays unknown, pulses a ``clk`` stuck-at
capture, a ``pclk`` stuck-at capture and a launch-on-capture pair 833.3 ps apart, and unloads. No
flop captured an unknown value in any of the three (10,542 ``clk`` flops, 84 on ``pclk``), and
every chain unloaded whole, with the resets released and with them held (``--resets-low``). The
read data is still unknown in some macros (86 bits of 8 macros at the at-speed capture), whose
words the load never wrote, but the bypass keeps it from every flop. Release 2.0's final netlist
captured 1,156 unknown values in the same simulation.

Sign-off
========

The record run (``signoff run signoff/layton_emb_2_1.toml --record`` in a clean checkout at 9bb8366
beside the lock, on the build in which the stages ran) gave ``SIGNOFF PASS layton_emb_2_1: 31
passed`` (``runs/excerpts/release21_summary.txt``), with ``frozen`` (ports, pins, pin order and
outline against release 2.0's final database), ``equiv``, ``crossings`` and ``rebuilt`` (the
views in ``handoff/grade_1200_test/``) passed. The release run (``--release`` in a clean checkout at f39c698, on the same build)
gave ``SIGNOFF FAIL layton_emb_2_1 (not signed off): 31 passed; failed: faults; not applicable: antenna, levels``, with ``lock``, ``record`` (19 of 19 figures), ``frozen`` and ``rebuilt`` passed and ``faults`` 6 of 7 (``runs/excerpts/release21_release_summary.txt``): every check but ``faults``
passed, and the fault ``chain_flops_swapped`` failed because ``scripts/scan_chains`` already fails
on the clean layout (below), so release 2.1 is not signed off.

.. list-table:: Release 2.1's final layout, record run (extracted, 5% OCV)
   :header-rows: 1

   * - Mode
     - Setup at SS
     - Setup at FF
     - Hold at FF
     - Hold at SS
   * - ``func``
     - +6.1 ps
     - +134.2 ps
     - +3.5 ps
     - +18.5 ps
   * - ``at_speed``
     - +6.0 ps
     - +134.2 ps
     - +3.5 ps
     - +18.5 ps
   * - ``capture``
     - +2,581.7 ps
     - +3,122.0 ps
     - +3.5 ps
     - +18.5 ps
   * - ``shift``
     - +3,611.7 ps
     - +3,757.8 ps
     - +3.5 ps
     - +18.5 ps

Power is 172.83 mW against 181.7 mW, cell area 9,777.9 um2 against 10,144 um2, and the worst rail
drops 1.33%. The clock reports of the final layout read 170.0 to 247.0 ps of insertion at SS (77.0 ps
of skew, against 61.5 ps before the routed repair's clock delay) and 115.6 to 168.1 ps at FF
(52.5 ps). Hold buffers are 1.74% of cell area (2,310, 311 of them on scan inputs only), and 9.1% of
the cells are SLVT.

The project's own checks on the same build passed except two, which stand in ``signoff/pending``:
the testability estimate (94.93%) and the chains' leaf order. The skew buffers put some flops of
four leaves on clock nets of their own, so ``scripts/scan_chains`` finds chains 2, 5 and 6
entering those leaves 2 to 5 times, and the stitch was not run again after the routed repair. The
shift mode's hold is met in sign-off (+3.5 ps at FF). The outline check's 52.42% also stays listed.

Not closed: the chains' leaf order, and with it the release run, the stuck-at target (first
attempt) and the outline figure. The leaf order needs the affected chains stitched again on the
routed database, with each delayed flop at one end of its leaf's run, and the changed scan nets
routed in the held-wire round. Not run: pattern generation, and ``.ci/run`` on a clean clone
after the ``at_speed`` fix (the early check and the floorplan check passed on the same placement
here).

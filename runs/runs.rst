===============
Layton-EMB runs
===============

Every run of the flow or of a check that decided something, newest last. Timing is at the SS corner
(0.63 V, 100 C) at 888.9 ps, and at 833.3 ps for releases 2.0 and 2.1, with OCV and uncertainty in. Placement
figures are with ideal clocks and estimated wires. The SRAM views are typical only, so every figure
that rests on them is an estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - synth-1
     - d0cb373
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 13,117 (with macros)
     - :doc:`synth-1`
   * - place-1
     - before d0cb373
     - global placement
     - -47
     - not kept
     - not kept
     - not kept
     - n/a
     - not kept
     - :doc:`place-1-2`
   * - place-2
     - 83dd352
     - detailed placement
     - -11.1
     - -54.5
     - -10.1
     - 0.193 (placement density)
     - n/a
     - 14,332 (with macros, 53%)
     - :doc:`place-1-2`
   * - cts-1
     - 2aa52ce (flow), netlist of place-2
     - global route; detailed route stopped (DRT-0255)
     - +1.5
     - 0
     - +2.3
     - 0
     - not reached
     - 14,616 (with macros, 54%)
     - :doc:`cts-1`
   * - ci-1
     - ffd0087
     - detailed placement (clean checkout, ``.ci/run``)
     - not read
     - not read
     - not read
     - 0.192 (placement density)
     - n/a
     - 204.12 x 136.08 um die, 52.5% with repair
     - this table
   * - place-3
     - 65b53b8 (flow), ffd0087's RTL
     - detailed placement, macros 36 nm off the core edge
     - not read
     - not read
     - not read
     - n/a
     - n/a
     - 52.6% with repair
     - :doc:`cts-1` (last part)
   * - synth-2
     - e80ab84 (flow), the RTL of 65b53b8
     - synthesis, and the rtl check on its database
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 13,062 (with macros)
     - :doc:`synth-2`
   * - place-4
     - 65b53b8 (flow), synth-2's netlist
     - detailed placement
     - -30.1
     - -789.4
     - -10.1
     - 0 (floorplan check passed)
     - n/a
     - 14,117 (with macros, 53%)
     - :doc:`cts-2`
   * - cts-2
     - ed80fbb (flow), place-4
     - clock tree, repair, global route
     - +5.1
     - 0
     - +9.7
     - 0
     - not reached
     - 14,649 (with macros, 54%)
     - :doc:`cts-2`

   * - route-1
     - 06000db (flow), cts-2
     - detailed route, ECO (net names only), fill, GDS
     - +8.7 (signoff-1)
     - 0
     - +3.6 (signoff-1)
     - 0
     - 0 router violations, DRC passed
     - 9,802 (56.1% with macros over the core)
     - :doc:`route-1`, :doc:`signoff-1`
   * - route-2
     - 51bfbcf, clean checkout, one ``make signoff``
     - synthesis to GDS, views, signoff-2, own checks
     - +9.9 (signoff-2)
     - 0
     - +2.8 (signoff-2)
     - 0
     - 0 router violations, DRC passed
     - 9,999.5 (56.3% with macros over the core)
     - :doc:`route-2`
   * - route-3
     - bea399d to 7fc13ea, clean checkout, one ``make signoff`` restarted at the ECO
     - synthesis to GDS, views, signoff-3 (SIGNOFF PASS), own checks
     - +6.9 (signoff-3)
     - 0
     - +1.4 (signoff-3)
     - 0
     - 0 router violations, DRC passed
     - 9,845.1 (56.3% with macros over the core)
     - :doc:`route-3`
   * - release-1.0
     - 7fc13ea, the build of route-3
     - ``signoff run --record``, then ``--release``: SIGNOFF PASS
     - +6.9
     - 0
     - +1.4
     - 0
     - 0 router violations, DRC passed
     - 9,845.1
     - :doc:`release-1.0`
   * - release-1.0.1
     - 8b2b1da, views on the build of route-3
     - ``make views``, ``make signoff`` with ``--record``, then ``--release``: SIGNOFF PASS, rebuilt passed
     - +6.9
     - 0
     - +1.4
     - 0
     - 0 router violations, DRC passed
     - 9,845.1
     - :doc:`release-1.0.1`
   * - eco-2
     - 0ee0201, route-2's routed database
     - ECO round on one slew split: stopped at DRT-1231 in the third router iteration
     - +9.9 (before the ECO)
     - 0
     - +1.1 (before the ECO)
     - 0
     - 804 router violations after iteration 1
     - n/a
     - :doc:`eco-2`

   * - eco-3
     - fda7def, copies of route-3's routed database
     - ECO routing round with held wires on eco-2's five-net change
     - n/a
     - n/a
     - n/a
     - 0
     - 0 router violations, signoff routing passed
     - n/a
     - :doc:`eco-3`
   * - release-1.1 (a52c955)
     - a52c955, route-3 changed by the READ_LIMIT ECO
     - patch, two routing rounds, repair, Vt swap, finish, sign-off
     - -16.8
     - -330
     - +1.0
     - 0
     - 0 router violations, DRC and LVS passed
     - 9,888.7
     - :doc:`release-1.1`
   * - eco-4
     - 098a61f, route-3 changed by the READ_LIMIT ECO
     - neighbour rule limited to changed cells and moved pins; rounds, repair, Vt swap, finish
     - +5.9
     - 0
     - +1.4
     - 0
     - 0 router violations; its record run failed routing, DRC and LVS on six M1 vias
     - n/a
     - :doc:`eco-4`
   * - release-1.1 (96bdf6b)
     - 96bdf6b, route-3 changed by the READ_LIMIT ECO
     - patch with the wires of 138 start nets taken off, two routing rounds, repair, Vt swap,
       decap check, finish, record and release runs
     - +2.1
     - 0
     - +1.4
     - 0
     - 0 router violations, DRC and LVS passed, SIGNOFF PASS
     - 9,888.7
     - :doc:`release-1.1`
   * - release-1.2 (placement)
     - 5e06651 (flow), release 1.1's RTL
     - global placement, 81 spare clusters, repair and legalization, tree with its repair
     - +5.3
     - 0
     - +8.0
     - n/a
     - n/a
     - 10,057.6 (1.21% spares)
     - :doc:`release-1.2`
   * - release-1.2 (global route)
     - 5e06651 (flow), release 1.1's RTL
     - global route with repair
     - +3.9
     - 0
     - +10.0
     - 0
     - n/a
     - not read
     - :doc:`release-1.2`
   * - release-1.2
     - baa07b5 (flow), release 1.1's RTL
     - detailed route, repair on extracted wires, held-wire routing round, fill, finish; record
       run at bd72226, release run at bc923e8
     - +18.7
     - 0
     - +3.2
     - 0
     - 0 router violations, DRC and LVS passed, SIGNOFF PASS (record and release runs)
     - 9,943.4
     - :doc:`release-1.2`

   * - release-1.2.1 trial 2
     - e52ca06, release 1.2's final database with the fix's edits
     - 15 nets routed whole on M2 to M4, every other wire held
     - not timed
     - n/a
     - n/a
     - n/a
     - 0 router violations in 168 s; 1 new shape 0.018 um from a clock trunk
     - unchanged
     - :doc:`release-1.2.1`
   * - release-1.2.1 trial 3
     - e52ca06, as trial 2
     - routing round with obstructions at the clock rule's spacing
     - not timed
     - n/a
     - n/a
     - n/a
     - 0 router violations, 0 shapes too close, but M5 to M7 and V4 to V6 changed
     - unchanged
     - :doc:`release-1.2.1`
   * - release-1.2.1
     - ef8948a (flow), release 1.2.1's RTL
     - fix in metal alone, 9 nets routed whole and 6 branches on M2 to M4, finish; record run at
       926448d and 32ffa23, release runs at e6c2fef and 32ffa23 (one at f5d00dc failed one item
       of faults)
     - +18.7
     - 0
     - +3.2
     - 0
     - 0 router violations, masks M1 to M4 and V1 to V3 changed, DRC and LVS passed, SIGNOFF PASS
       (record and release runs)
     - 9,943.4
     - :doc:`release-1.2.1`

   * - release-1.3 trials
     - 634df55 and later, release 1.2's tree
     - leaf stitch on a copy of release 1.2's ``4_cts.odb``, four leaf orders compared; one
       stitch crashed the following ``repair_design`` (cells removed under the resizer)
     - not timed
     - n/a
     - 258 to 334 links below 10 ps before repair
     - n/a
     - n/a
     - n/a
     - :doc:`release-1.3`
   * - release-1.3
     - a604317 (flow), release 1.2.1's RTL
     - new layout from synthesis with the chains stitched again by leaf after the tree; record
       run at a604317, release run at ed308d8 (31 passed, the power goal failed)
     - +3.9
     - 0
     - +4.7
     - 0
     - 0 router violations, DRC and LVS passed; hold buffers 2.17% of cell area (277 on ``SI``
       pins only); 30 of 31 sign-off checks passed in the record run (``rebuilt`` against the old
       views); power 162.38 mW against the goal of 162.35
     - 9,683.2
     - :doc:`release-1.3`
   * - release-1.3 dummy loads
     - 7d38a48 (flow), release 1.2.1's RTL
     - the first layout after its Vt swap with 247 of the tree's 386 dummy loads taken out and their
       247 clock nets routed again in the held-wire round, with 1,261 held neighbours; record run
       at 7d38a48
     - -0.7
     - -0.7
     - +5.1
     - 0
     - 0 router violations; power 162.26 mW; ``slack`` failed on the ``pool_ready`` port path,
       whose rerouted ``AO32x1`` net took 4.6 ps in sign-off's reading (2.9 ps in the flow's)
     - 9,661.7
     - :doc:`release-1.3`
   * - release-1.3 (final)
     - 4c41f5f (flow), release 1.2.1's RTL
     - the same with 4 cells on the paths within 8 ps swapped to SLVT on the routed database; record
       run at 4c41f5f, release run at b5bf74a (SIGNOFF PASS, 32 passed)
     - +6.8
     - 0
     - +5.1
     - 0
     - 0 router violations, DRC and LVS passed; power 162.26 mW against the goal of 162.35; skew
       56.8 ps at SS; hold buffers 2.17% of cell area
     - 9,661.7
     - :doc:`release-1.3`
   * - release-2.0 trial, tree
     - 4661f79 (flow), release 1.2.1's RTL
     - release 1.3's flow at 833.3 ps (``t2_0``) to the tree and its repair; placement parasitics
     - -8.4
     - -8.4
     - +8.3
     - n/a
     - one clock-gate enable fed by the lookup macros' read data; synthesis at 833.3 ps gives
       release 1.2.1's netlist
     - n/a
     - :doc:`release-2.0`
   * - release-2.0 trial, global route
     - 4661f79 (flow), release 1.2.1's RTL
     - the same to global route and its repair
     - -3.2
     - -3.2
     - n/a
     - 0
     - the same endpoint; 311 endpoints within 20 ps
     - n/a
     - :doc:`release-2.0`
   * - release-2.0, global route
     - e0bc9d7 (flow), release 1.2.1's RTL
     - the trial's tree with each lookup macro's ``rclk`` tapped higher (``flow/read_clock.tcl``),
       repair at global route 20 ps above the limit
     - +18.5
     - 0
     - n/a
     - 0
     - setup at the tree +4.5 ps after the read clock stage; 543 cells resized and 153 buffers
       inserted at global route
     - n/a
     - :doc:`release-2.0`
   * - release-2.0, detailed route
     - e0bc9d7 (flow), release 1.2.1's RTL
     - detailed route of the same, 2 h 6 min at 12 threads
     - +22.7
     - 0
     - -2.7
     - 0
     - 0 router violations; release 1.3's routed repair stopped on RSZ-3009 at the waiter macros'
       write data pins
     - n/a
     - :doc:`release-2.0`
   * - release-2.0 (final)
     - 8c82217 (flow), release 1.2.1's RTL
     - routed repair with the macros free and the constraints after the parasitics
       (``flow/routed_repair.tcl``), held-wire round, Vt stage and last ECO (no swap), finish;
       record run at fc1cb27
     - +22.7
     - 0
     - +4.8
     - 0
     - 0 router violations, DRC and LVS passed; power 172.59 mW; skew 54.1 ps at SS; hold buffers
       2.24% of cell area; SIGNOFF PASS (30 passed)
     - 9,794.5
     - :doc:`release-2.0`
   * - release-2.1 run 1, tree
     - b54e775
     - tree stopped in its repair
     - -295 (resets timed at 833.3 ps)
     - not kept
     - not kept
     - n/a
     - n/a
     - not kept
     - :doc:`release-2.1`
   * - release-2.1 run 2, global route
     - 3972ec1
     - global route stopped in its repair
     - -80.3 after the tree, -56.8 after the read clock, about -25 at global route
     - -46,257 after the tree
     - +10.0
     - 0
     - n/a
     - 9,701.2 at the tree, before its repair
     - :doc:`release-2.1`
   * - release-2.1 run 3, tree
     - 570ff9b
     - tree stopped in its repair
     - about -43
     - not kept
     - not kept
     - n/a
     - n/a
     - not kept
     - :doc:`release-2.1`
   * - release-2.1 run 4, global route
     - 9d62b44
     - global route; detailed route started
     - -25.2 after the tree, -14.6 at global route
     - -1,071 after the tree, -298 at global route
     - +10.1
     - 0
     - n/a
     - 9,908.5 at global route (release 2.0: 9,939.1)
     - :doc:`release-2.1`
   * - release-2.1 run 4, detailed route
     - 9d62b44
     - detailed route, 2 h 23 min at 12 threads; flow's reading on extracted wires
     - -15.6
     - not kept
     - -6.7
     - 0
     - 0 router violations
     - not kept
     - :doc:`release-2.1`
   * - release-2.1 run 4, first routed ECO
     - 8d3520e
     - routed repair for hold only, Vt stage and last ECO with Vt twins only
     - -13.9
     - -296.4
     - +2.7
     - 0
     - 0 router violations; the last ECO's check failed
     - not kept
     - :doc:`release-2.1`
   * - release-2.1 run 4, routed ECO
     - 0bb7684
     - clock delay at 155 capturing clock pins (175 buffers), sizing and hold repair, held-wire
       round of 1,691 nets; Vt stage; hold round (3 buffers); last ECO and finish
     - +6.1
     - 0
     - +3.0
     - 0
     - 0 router violations in both held-wire rounds; first record run: ``frozen`` (85 ports) and
       ``electrical`` (one net's slew) failed, the rest passed
     - 9,777.8 (sign-off)
     - :doc:`release-2.1`
   * - release-2.1 (final)
     - 9bb8366 (flow)
     - release 2.0's pins on the routed database (101 nets routed again), hold round with the
       design repair (1 buffer) and 3 hold buffers, last ECO (no swap), finish; record run at 9bb8366
     - +6.0
     - 0
     - +3.5
     - 0
     - 0 router violations, DRC and LVS passed; power 172.83 mW; skew 77.0 ps at SS; hold buffers
       1.74% of cell area; SIGNOFF PASS (31 passed)
     - 9,777.9
     - :doc:`release-2.1`
   * - release-2.1-mends, tree
     - ba332b4 (flow), release 2.1's mended RTL
     - synthesis (53.42% of the frozen core), floorplan with release 2.0's pins from its abstract,
       placement, tree with the read clock tap and repair
     - -33.3
     - n/a
     - n/a
     - n/a
     - n/a
     - not kept
     - :doc:`release-2.1-mends`
   * - release-2.1-mends, global route
     - ba332b4 (flow)
     - global route and its repair (aim +20 ps, stalled at -15.4 ps)
     - -16.2
     - -86.6
     - +10.0 (flow's repair)
     - 0
     - n/a
     - 10,208 (design area less the macros)
     - :doc:`release-2.1-mends`
   * - release-2.1-mends, detailed route
     - ba332b4 (flow)
     - detailed route, 2 h 38 min at 12 threads; extracted, repair constraints after the parasitics
     - -36.4
     - n/a
     - -2.6
     - 0
     - 0 router violations
     - not kept
     - :doc:`release-2.1-mends`
   * - release-2.1-mends, routed repair
     - b55056f (flow)
     - clock delay with up to three buffers a pin (260 buffers on 194 clock pins), sizing, hold;
       chains stitched again (9 chains, 178 scan nets); held-wire round
     - -1.0 after the held-wire round (-2.1 before it), -1.0 after the Vt stage and the hold round
     - n/a
     - +2.6
     - 0
     - 0 router violations in the held-wire round (2,512 nets)
     - not kept
     - :doc:`release-2.1-mends`
   * - release-2.1-mends (final)
     - 9243731 (flow)
     - hold round (3 cells), pin swap of one ``AND3x1`` and its held-wire round (14 nets), last ECO
       (no swap), finish
     - +2.6
     - 0
     - +2.6
     - 0
     - 0 router violations; chain check passed; clock report failed, skew 91.1 ps at SS against
       80 ps; the sign-off run is in :doc:`release-2.1-mends`
     - 10,232.3 (with taps and ties)
     - :doc:`release-2.1-mends`
   * - release-2.1-mends, second pass (routed repair)
     - ba87cd6 (flow)
     - from detailed route: leaf retap (3 leaves up one level, 2 flops joined, 5 tree nets routed
       again), routed repair with 4 series buffers out, 21 delay buffers within 72 ps of the
       earliest arrival, sizing and hold; chains stitched again (2 chains, 30 nets); held-wire
       round (1,014 nets)
     - -16.3 after the retap, -4.4 after the repair
     - n/a
     - +3.1
     - 0
     - 0 router violations in both held-wire rounds
     - not kept
     - :doc:`release-2.1-mends`
   * - release-2.1-mends, second pass (final)
     - a46d5b9 (flow)
     - Vt stage (7 cells), hold round with 2 scan enable nets split, pin swap (2 cells), routed
       sizing (``rebuffer13125`` out), last ECO (no swap), finish
     - +0.4 (sign-off, ``func``)
     - 0
     - +2.3 (sign-off)
     - 0
     - 0 router violations; clock report passed, skew 77.1 ps at SS; chain check passed;
       record run at 7bfca9b: SIGNOFF PASS (30 passed)
     - 10,215.5 (with taps and ties)
     - :doc:`release-2.1-mends`
   * - release-2.1-mends, third pass (final)
     - 22fa21e (flow)
     - from the hold round's database: pin swap (the same 2 cells) with its marks cleared, routed
       sizing (``rebuffer13125`` out), last ECO (no swap), finish; no dont_touch mark but the
       spares'
     - +0.4 (sign-off, ``func``)
     - 0
     - +2.3 (sign-off)
     - 0
     - 0 router violations; views byte for byte as committed; record run at 22fa21e: SIGNOFF PASS
       (30 passed); release run at f6b4b38: SIGNOFF PASS
       (31 passed, ``faults`` 17 of 17)
     - 10,215.5 (with taps and ties)
     - :doc:`release-2.1-mends`

Checks that are not flow runs are recorded in :doc:`checks-1`, the release 1.1 bench gaps and
surviving mutants in :doc:`bench-1`, the ``STATUS.response_error`` tests of release 1.2.1 in
:doc:`bench-2`, and the formal checks in ``make test``, the row slot claim of mutant 99 and the
release 1.2.1 tag reuse test in :doc:`bench-3`, with the induction tried again on the
``rsp_ingress`` side.

RTL freeze
==========

The RTL of release 1.0 is frozen at b372000, the last commit that changed ``rtl/``, and stays so:
``make`` rebuilds route-3 from it. Release 1.1's RTL is that RTL with ``eco/read_limit_rtl.patch``,
frozen at fbbd5d3. The reason for the change is ``READ_LIMIT`` (plan, section Read limit),
reviewed as rows Q1 to Q6 of the design review. The runs of the first full
pass (synth-2, place-4, cts-2 and later) call for no RTL change: the rtl check's failures were
fixed in synthesis (synth-2), and the clock skew, the test enable slew and the doubled names in
the flow (cts-2). A later RTL change needs a reason from a report, a review or a failing test.

At 52% starting utilization and 3:2, the synthesized area of synth-2 (13,061.9 um2 with macros)
gives a die of 202.5 x 135.0 um (27,337.5 um2) with a core of 201.42 x 133.92 um.

===========================================================
release-1.3: release 1.2.1 laid out again, chains by leaf
===========================================================

Release 1.3 is release 1.2.1's RTL (release 1.1's RTL with
``eco/response_error/response_error_rtl.patch``, unchanged) laid out again from synthesis with
release 1.2's flow. ``STATUS.response_error`` is now made by synthesis, so all 81 spare clusters
are whole again. The one change to the flow's function is the scan chain order: the chains are
stitched again after the clock tree, leaf by leaf, ahead of the repair that follows the tree. This
recovers most of the hold buffers on the scan shift paths. Two stages after the main route's Vt
swap then take out most of the tree's dummy loads for power (section Power). Ports, pins, pin order
and outline are release 1.2.1's.

The first layout (flow inputs of a604317, record run at a604317, release run at ed308d8) missed the
power target by 0.03 mW. The final layout adds the two power stages to the same build. Its figures
are from the build with the flow inputs of 4c41f5f and its record run in a clean checkout at
4c41f5f; the release run is in section Sign-off. Figures of the cause, the plan, the trials and the
tree stage are the first layout's, which the power stages do not change.

Cause
=====

We read every shift link (a flop's ``QN`` to the next flop's ``SI``) of release 1.2.1's final
database at FF with its parasitics, ``scripts/shift_hold`` on the functional constraints with
``scan_en`` freed, as the flow's repair sees them (``runs/excerpts/release121_shift_hold.txt``).
The shift constraints hold ``test_mode`` high, and OpenSTA then passes no clock through a gate
whose ``SE`` is 1, which leaves the gated flops' scan inputs untimed. The clock paths are the same
in both modes, so the hold figures are too.

Each link's slack is split as clock to Q, plus wire and cells, minus the nominal difference of the
capture and launch clocks (the mean of early and late arrival), minus the requirement. The
requirement holds the library's hold time, the 8 ps uncertainty and what the 5% derates add to
the clock paths beyond the common path's credit. Links are put in three kinds by where their clock
paths part: in one leaf (the same net on both clock pins), on two leaves of one branch of the tree
(under the same clock gate, or both ungated), and on two branches (under two clock gates, or a
gated and the ungated branch).

.. list-table:: Shift links of release 1.2.1, FF, medians in ps
   :header-rows: 1

   * - Kind
     - Links
     - Buffered
     - Cells
     - Requirement
     - Clock to Q
     - Capture - launch, 10% to 90%
     - Below 10 ps before repair
   * - One leaf
     - 5,021
     - 9
     - 9
     - 14.5
     - 33.7
     - -0.4 to 0.3
     - 1
   * - Two leaves of one branch
     - 1,481
     - 321
     - 369
     - 20.0
     - 33.6
     - -4.2 to 4.2
     - 303
   * - Two branches
     - 4,107
     - 2,746
     - 3,733
     - 24.8 (90%: 32.4)
     - 31.2
     - -10.3 to 10.1
     - 2,718
   * - All
     - 10,609
     - 3,076
     - 4,111
     - 16.6
     - 32.9
     - -4.2 to 4.3
     - 3,022

The last column estimates each link's slack before repair, with a buffered link's cells taken out
(its wire taken as the unbuffered links' median, 0.2 ps), against the repair's 10 ps hold margin.

The cause is where the links' clock paths part, not the skew between leaves. The median nominal
difference is 0 ps for every kind. What grows is the requirement: two flops on one leaf share the
whole clock path but the leaf net, so the derates cancel and a link needs 14.5 ps against 33.7 ps
of clock to Q. Two flops on two branches share only the trunk above the clock gates, and the
derates then count over almost all of both clock paths, so a link needs 24.8 ps (32.4 ps in the
worst tenth) plus the skew between the two leaves. With the 10 ps margin two thirds of those links
were buffered. The band stitch of release 1.2.1 walked columns across a band regardless of the
tree, so 5,588 of its 10,609 links left their leaf and 4,107 left their branch. Those links carried
4,102 of the 4,111 cells on shift links. Hold buffers between SRAM inputs and flops, and between
other flops, have another cause (the macros' 55 ps of derated hold), and are left as they are.

Plan
====

The chains are stitched again right after the tree is built, before the stray-sink move and the
repair that follows the tree (``flow/cts_stitch.tcl``, which runs ``flow/scan_leaf_stitch.tcl``
and then the unchanged ``flow/post_cts.tcl``). The placement's band stitch stays, so that
placement sees chain wires of about the final length. The rules are in the plan (section Test,
Chain order):

- Leaves, south to north by centre, are cut into the 16 ``clk`` chains by count, and a leaf that a
  cut falls into is split by height. The ``pclk`` flops form chain 16.
- In a chain each step goes to the leaf of least cost: distance, plus 4 um for each picosecond by
  which the leaf arrives late at the slow corner, counted from 0 ps inside a branch and from 12 ps
  earlier into another branch, plus the distance again for a step backwards. Inside a leaf the
  flops follow nearest first.
- A synchronizer's second stage follows its first. The last flop is taken from the last leaf, so
  no chain ends on a synchronizer's first stage.
- No lockup latch. All links are inside one clock, and a step that needs delay needs one or two
  buffers, which take less area than a latch.

The 12 ps of the branch rule follow from the table above. A link into another branch needs 32 ps
in the worst tenth, so with the 10 ps margin and 31 to 34 ps of clock to Q the leaf it steps into
must arrive about 8 ps earlier at FF, which is about 12 ps at the slow corner whose arrivals the
order reads (insertion at SS is about 1.5 times that at FF).

Trials on release 1.2's tree
----------------------------

The stitch ran on a copy of release 1.2's database after its tree (``4_cts.odb``), where the old
chains' hold buffers fall away with the old chain wires, and ``scripts/shift_hold`` estimated each
link's slack before repair on placement parasitics.

.. list-table::
   :header-rows: 1

   * - Leaf order
     - Steps between leaves
     - Into another branch
     - Links below 10 ps
     - Chain wire (um)
   * - Band stitch of release 1.2 (for comparison)
     - 5,588
     - 4,107
     - 3,022 (release 1.2.1, final)
     - 19,779
   * - Distance only
     - 742
     - --
     - --
     - 31,631
   * - Charged from 3 ps later, in every step
     - 742
     - 544
     - 334
     - 33,246
   * - Branch rule, 3 ps inside and -12 ps across
     - 742
     - 425
     - 251
     - 33,839
   * - Branch rule as built, 0 ps inside and -12 ps across
     - 742
     - 435
     - 258
     - 34,015

Walking leaf by leaf costs about 12 mm of chain wire over the band stitch, because a leaf's flops
lie among those of other leaves. That is 3% of the block's wire, and each flop's output gains
about 1.3 um on average. The arrival rule costs a few percent more.

The first run of the stitch in the flow stopped in the repair after the tree with a segmentation
fault in ``repair_design`` (``rsz::RepairDesign::repairDriver``). The stitch had removed the 16
buffers that the placement had put on chain wires which the new order no longer uses, while the
resizer kept its list of drivers from the tree's own repair. The same crash came back on release
1.2's tree after a ``repair_design`` ahead of the stitch, with ``sta::network_changed`` or with
OpenSTA's ``delete_instance`` in place of the database calls. The stitch now only lists those
buffers, and ``flow/cts_stitch.tcl`` removes them after the repair, when only the database write
follows.

At the tree
-----------

On the v1_3 database after the tree and its repair (``4_cts.odb``, placement parasitics with the
clock wires estimated on M5 as in the flow), 750 leaves gave 747 steps between leaves, 430 of them
into another branch (``runs/excerpts/release13_cts_shift_hold.txt``,
``runs/excerpts/release13_cts_hold_buffers.txt``):

.. list-table:: Shift links after the tree's repair, FF
   :header-rows: 1

   * - Kind
     - Links
     - Buffered
     - Cells
     - Below 10 ps before repair
   * - One leaf
     - 9,861
     - 4
     - 4
     - 0
   * - Two leaves of one branch
     - 318
     - 20
     - 24
     - 18
   * - Two branches
     - 430
     - 186
     - 209
     - 186
   * - All
     - 10,609
     - 210
     - 237
     - 204

The repair after the tree inserted 2,801 hold buffers, against 6,483 at the same step of release
1.2. By the clock report's breakdown 250 reach only ``SI`` pins (18.2 um2) and 8 more reach ``SI``
pins and other endpoints, against 114 such in release 1.2.1. All hold buffers are 204.2 um2 of
9,640.4 um2 of cells (2.12%). The plan was judged on these figures before global routing was
started.

Final layout
============

The flow ran on to GDS with release 1.2's stages in the variant ``v1_3``: global route without
overflow (worst setup +5.5 ps, 54 hold buffers added), detailed route in 1 h 45 min at 12 threads
to 0 violations, the routed database's repair on extracted wires (setup -9.9 to +2.3 ps, hold -1.7
to +3.0 ps, 11 hold buffers and 2 swaps) with its held-wire routing round (175 nets, 0
violations), fill, a Vt swap of 2 cells (setup -0.9 to +5.3 ps) and the finish. That first
layout missed the power target. The final layout adds two stages after the Vt swap: 247 of the
tree's 386 dummy loads taken out, with their clock nets routed again in the held-wire round, and a
Vt swap of 4 cells on the paths that the round slowed (section Power).

Hold buffers
------------

From the clock report at FF on the final layouts (``handoff/layton_emb_clock_fast.txt`` of each
release):

.. list-table::
   :header-rows: 1

   * - Endpoints reached
     - 1.2.1 buffers
     - 1.2.1 um2
     - 1.3 buffers
     - 1.3 um2
   * - SRAM input pins
     - 1,182
     - 86.2
     - 1,019
     - 74.4
   * - Flops fed from SRAM
     - 5
     - 0.4
     - 1
     - 0.1
   * - Other flop to flop
     - 1,154
     - 84.2
     - 1,090
     - 79.5
   * - Scan shift (``SI`` pins only)
     - 4,021
     - 293.2
     - 277
     - 20.3
   * - Mixed
     - 512
     - 37.3
     - 479
     - 35.0
   * - of which reach an ``SI`` pin
     - 114
     -
     - 9
     -
   * - All
     - 6,874
     - 501.3 (5.06%)
     - 2,866
     - 209.3 (2.17%)

Cell area fell from 9,907.3 to 9,647.1 um2 in the first layout and to 9,625.6 um2 in the final
one, whose power stages added and removed no hold buffer. The SRAM-input and other flop-to-flop
buffers differ by the new placement and tree, not by a change of method.

Chains
------

From the stitch (wire as the sum of distances between neighbours, from the scan input's pin to
the last flop) and ``scripts/shift_hold`` on the final layout:

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Inverts
     - Wire (um)
     - Steps between leaves
     - Into another branch
     - Buffered links
     - Cells on links
     - Worst link hold (ps)
   * - 0
     - clk
     - 658
     - no
     - 1,586
     - 50
     - 28
     - 9
     - 11
     - 9.2
   * - 1
     - clk
     - 659
     - yes
     - 1,461
     - 42
     - 24
     - 8
     - 11
     - 9.9
   * - 2
     - clk
     - 659
     - yes
     - 1,687
     - 41
     - 23
     - 7
     - 9
     - 9.4
   * - 3
     - clk
     - 659
     - yes
     - 1,519
     - 50
     - 32
     - 7
     - 7
     - 11.3
   * - 4
     - clk
     - 659
     - yes
     - 2,160
     - 66
     - 37
     - 15
     - 17
     - 10.0
   * - 5
     - clk
     - 659
     - yes
     - 2,099
     - 51
     - 23
     - 17
     - 19
     - 10.6
   * - 6
     - clk
     - 659
     - yes
     - 1,797
     - 37
     - 13
     - 12
     - 14
     - 9.2
   * - 7
     - clk
     - 659
     - yes
     - 1,709
     - 33
     - 18
     - 15
     - 17
     - 8.1
   * - 8
     - clk
     - 658
     - no
     - 1,722
     - 36
     - 18
     - 11
     - 12
     - 9.8
   * - 9
     - clk
     - 659
     - yes
     - 2,000
     - 42
     - 17
     - 11
     - 12
     - 11.3
   * - 10
     - clk
     - 659
     - yes
     - 1,724
     - 38
     - 23
     - 12
     - 15
     - 11.3
   * - 11
     - clk
     - 659
     - yes
     - 1,944
     - 44
     - 23
     - 16
     - 19
     - 9.6
   * - 12
     - clk
     - 659
     - yes
     - 1,917
     - 35
     - 17
     - 14
     - 16
     - 9.3
   * - 13
     - clk
     - 659
     - yes
     - 3,633
     - 50
     - 41
     - 20
     - 22
     - 7.2
   * - 14
     - clk
     - 659
     - yes
     - 3,071
     - 48
     - 42
     - 29
     - 35
     - 9.3
   * - 15
     - clk
     - 659
     - yes
     - 2,990
     - 78
     - 51
     - 27
     - 29
     - 5.2
   * - 16
     - pclk
     - 84
     - no
     - 508
     - 7
     - 0
     - 0
     - 0
     - 13.9
   * - All
     -
     - 10,626
     -
     - 33,527
     - 748
     - 430
     - 230
     - 265
     - 5.2

The worst link hold is ``scripts/shift_hold``'s figure on the functional constraints with
``scan_en`` freed, at FF with the final parasitics. Every leaf is one run of its chain, the three
synchronizer first stages each shift into their own second stage, and no chain ends on a first
stage (``scripts/scan_chains``). Of the 10,609 links 9,861 stay in one leaf and none of those needs
a buffer. Five links carry three or more cells, the most that a lockup latch would replace. The
northern chains 13 to 15 are the longest, because their scan ports are on the south edge.

Timing and clocks
-----------------

From the record runs (``runs/excerpts/release13_summary.txt`` for the final layout), against
release 1.2.1's:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2.1
     - 1.3, first layout
     - 1.3, final
   * - Setup at SS, func (shift)
     - +18.7 ps (+3,534.8 ps)
     - +3.9 ps (+3,636.7 ps)
     - +6.8 ps (+3,636.5 ps)
   * - Hold at FF, both modes
     - +3.2 ps
     - +4.7 ps
     - +5.1 ps
   * - Worst shift link hold at FF (``scripts/shift_hold``)
     - +3.2 ps
     - +5.2 ps
     - +5.6 ps
   * - ``clk`` insertion at SS, skew
     - 182.9 to 247.2 ps, 64.2 ps
     - 174.0 to 231.8 ps, 57.8 ps
     - 174.0 to 230.8 ps, 56.8 ps
   * - ``clk`` insertion at FF, skew
     - 123.2 to 164.4 ps, 41.1 ps
     - 116.3 to 159.5 ps, 43.2 ps
     - 116.4 to 159.7 ps, 43.3 ps
   * - Clock sinks
     - 10,578 (the fix's spare flop among them)
     - 10,578 (the register made by synthesis), 81 spare flops off the tree
     - the same
   * - Cell area (sign-off), wire
     - 9,943.4 um2, 393,277 um
     - 9,683.2 um2, 410,269 um
     - 9,661.7 um2, 410,574 um
   * - IR drop, worst rail
     - 1.35%
     - 1.36%
     - 1.36%
   * - SLVT share (clock report)
     - 7.0%
     - 7.4%
     - 7.3%

In the final layout the worst setup path at SS runs from the ``pool_ready`` port into
``u_pool_egress.output_data_q[204]`` in the egress under the port's budget
(``runs/excerpts/release13_func_setup_SS.txt``), as in the first layout, where release 1.2's ran
from a lookup macro into a retry queue clock gate. The worst hold at FF, in both modes, is the path
from the ``rsp_data[92]`` port into ``u_rsp_ingress.skid_q[101]``, which the port's budget bounds
(``runs/excerpts/release13_func_hold_FF.txt``, ``runs/excerpts/release13_shift_hold_FF.txt``); in
the first layout it was the path from ``scan_in[9]`` to the first flop of chain 9, at +4.7 ps. The
worst flop-to-flop shift link holds with +5.6 ps, a step between two branches
(``runs/excerpts/release13_shift_hold.txt``; +5.2 ps in the first layout).

Skew at SS fell from 64.2 ps to 57.8 ps in the first layout, by the new tree and not by the
chains, which the stitch changed only after the tree was built. The tree on the new placement has
1,097 buffers against 1,088, and its earliest sink at SS comes 174.0 ps after the clock pin, 8.9
ps sooner than before, while the latest comes 15.4 ps sooner. Taking out the dummy loads made the
latest sink 1.0 ps sooner again (56.8 ps). At FF skew rose from 41.1 ps to 43.2 ps in the first
layout and is 43.3 ps in the final one.

Power
-----

``scripts/power_groups`` splits the per-instance power of a sign-off run
(``runs/excerpts/release13_power_groups.txt``). Its clock tree group counts the tree builder's
buffers, latency buffers (``delaybuf_*``) and dummy loads (``clkload*``), the clock input buffer,
the SRAMs' clock drivers and the clock gates. The first version of the script left the latency
buffers (77 and 68 cells, 0.90 and 0.80 mW) and the SRAM clock drivers in the combinational group,
which made the first layout's tree look 0.15 mW dearer than release 1.2.1's instead of 0.05 mW.
The table is read again with the corrected groups.

.. list-table:: Power at the workload, mW
   :header-rows: 1

   * - Group
     - 1.2.1
     - 1.3, first layout (a604317)
     - 1.3, final (4c41f5f)
   * - Clock tree (buffers, latency buffers, dummy loads, SRAM clock drivers, clock gates)
     - 10.24
     - 10.29
     - 10.16
   * - Hold buffers
     - 0.48
     - 0.37
     - 0.37
   * - Other sequential
     - 10.14
     - 10.16
     - 10.17
   * - Combinational
     - 5.12
     - 5.19
     - 5.19
   * - Macros (Liberty)
     - 105.58
     - 105.58
     - 105.58
   * - Macros (stated, 1.8 and 1.0 mW)
     - 30.80
     - 30.80
     - 30.80
   * - Total (``power_mw``)
     - 162.35
     - 162.38
     - 162.26

First attempt: the new layout
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The first layout missed the target by 0.03 mW. Recovering 58% of the hold buffers saved 0.11 mW.
Against that, the tree cost 0.05 mW more: 9 more leaf buffers and 22 more dummy loads, and 9 fewer
latency buffers. The combinational logic cost 0.07 mW more, and the other sequential cells 0.02 mW
more, where the leaf order's longer chain wire adds 3.3 pF of wire to flop outputs that toggle in
function (63.6 to 66.9 pF).

Second attempt: the tree's dummy loads
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The tree builder hangs dummy loads (``clkload*``, inverters whose output drives nothing) on clock
nets to even out the load of their drivers. The first layout has 386 of them, which draw 0.22 mW
of their own and load their drivers' nets, which switch every cycle. Taking them out moves the
clock at the registers below by about a picosecond, so the choice was made on the routed tree by
timing, in a stage after the Vt swap (``flow/eco_power.tcl``, ``flow/eco_power_apply.py``,
``make r13_power``):

- The routed database was extracted once, and every endpoint within 25 ps of its limit was read at
  both corners with ``scan_en`` free, so that functional and shift paths were both seen.
- The same was read with all 386 dummies taken out. 349 endpoints lost more than 0.5 ps. Each such
  endpoint keeps every dummy above the launch or capture register of its worst path, through
  buffers and clock gates. That kept 139 dummies, among them the larger ones on upper nets (0.17 mW
  of the 0.22 mW), and left 247 to remove (0.05 mW of their own).
- The 247 were removed, their sites covered by plain fillers of their flavour, and their 247 clock
  nets lost their wires. The held-wire routing round (``flow/eco_route.tcl``, unchanged) routed
  them again. By its rule for unchanged cells it also freed the 1,261 held nets that touch the
  2,582 pins of those nets on M1 or M2, and routed all 1,508 nets in 1,664 s at 12 threads to 0
  violations.

In the flow's own extraction the worst setup fell from +5.3 to +2.4 ps and the worst hold from
+0.9 to +0.8 ps. A check of power and goals alone on this layout read 162.26 mW. The record run of
that layout (a clean checkout at 7d38a48) then failed ``slack``: setup at SS in ``func`` read -0.7
ps on one endpoint, the port path from ``pool_ready`` into ``u_pool_egress.output_data_q[205]``
under its budget. On that path an ``AO32x1`` drives a net that the round routed again, now
10.1 fF, and its delay rose from 112.7 to 118.0 ps in the flow's reading, while the dummies moved
the path's clock by about a picosecond in its favour. Sign-off extracts each corner on its own, and
there the path lost 4.6 ps (+3.9 to -0.7 ps), against 2.9 ps in the flow's reading.

A second stage (``flow/eco_power_vt.tcl``, ``make r13_power_vt``) therefore swaps cells of the paths
within 8 ps of setup in the flow's reading to their SLVT twins of the same footprint, and records
the swaps, which ``flow/eco_vt_apply.py`` applies to the routed database, as after the main route.
Registers, macros, clock gates, the tree's cells, and every cell on the nets of hold paths within
20 ps (5,399 cells) keep their masters. It swapped 4 ``AO32x1`` cells, and the flow's worst setup
rose from +2.4 to +9.9 ps with hold unchanged at +0.8 ps. The stage fails below the 8 ps margin or
on a hold miss.

The record run of the final layout, ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=14`` in a
clean checkout at 4c41f5f, read 162.26 mW, 0.12 mW under the first layout and 0.09 mW under release
1.2.1, with setup +6.8 ps at SS and hold +5.1 ps at FF (section Sign-off). The whole saving is in
the clock tree (10.29 to 10.16 mW); the four swapped cells changed no group's figure at two
decimals. Cell area fell by 21.5 um2 to 9,625.6 um2 in the clock report. The power target is met
at the second attempt.

The stage's own checks were seen to fail: on the power stage's first run the check read the
routed database with an extraction made in the same session, which left the timer without
parasitics (hold -31.4 ps), and stopped the stage; the extraction now runs in a session of its
own. ``flow/eco_power_apply.py`` refused a list that named a hold buffer and one that named a
clock buffer.

Review
======

The new Test section was reviewed by a reader who had no part in the change and had only the
requirements and that section. Twelve findings (design review, T1 to T12) were worked through. The
section now states the capture procedure (one clock a capture), the scan ports' budgets and the
three test-mode paths that no mode times. The stitch gained the branch rule and the rule that a
synchronizer's second stage follows its first. The chain description gained the shift and capture
conditions. The test enable of the clock gates and the SRAMs' unknown read data in capture are RTL
matters and stay open for a later release.

Sign-off
========

First layout
------------

The record run, ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=14`` in a clean checkout at
a604317, found every stage of release 1.3 up to date by content hash and took 29 min with the
views and the project's own checks::

   SIGNOFF FAIL layton_emb_1_3 (not signed off): 30 passed; failed: rebuilt; not applicable: antenna, levels, record

``rebuilt`` compared the views then committed, which were release 1.2.1's. The goals for cell area
and power were added to the configuration after that run, and the power goal failed at 162.38 mW in
a run with ``--only power,goals``. The release run at ed308d8 on the same build gave ``SIGNOFF FAIL
layton_emb_1_3 (not signed off): 31 passed; failed: goals``, on ``power_mw`` alone, which stood in
``signoff/pending``.

Final layout
------------

With the dummy loads taken out (7d38a48), a run of ``--only power,goals`` read 162.26 mW, so the
pending row was removed. The record run in a clean checkout at 7d38a48 then failed ``slack`` on
one endpoint at -0.7 ps (section Power), which the Vt stage at 4c41f5f mends.

The record run, ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=14`` in a clean checkout at
4c41f5f, found every stage up to date by content hash and took 37 min with the views and the
project's own checks (``runs/excerpts/release13_summary.txt``)::

   SIGNOFF PASS layton_emb_1_3: 31 passed; not applicable: antenna, levels, record

``rebuilt`` compared the views of this build, committed at 4c41f5f. ``frozen`` (ports, pins, pin
order and outline against release 1.2.1's final database), ``equiv`` (against release 1.2.1's
synthesized netlist, which release 1.3 copies), ``rtl``, ``gatesim``, ``goals`` (power 162.26 mW,
cell area 9,661.7 um2) and ``faults`` (10 of 10 outside a release, the chain swap among them)
passed. The project's own checks passed: the scan shift simulation through all 17 chains with the
resets released and with both held asserted, ``scripts/scan_chains``, both clock reports, the view
check, utilization (55.6%), the spare map (81 whole clusters, 1.24%, 17.85 um at most) and the
four-state reset check on the RTL and the netlist.

The release run, ``signoff run signoff/layton_emb_1_3.toml --release -j 14`` in a clean checkout
at b5bf74a on the same build, with ``signoff/pending`` empty, took 24 min
(``runs/excerpts/release13_release_summary.txt``)::

   SIGNOFF PASS layton_emb_1_3: 32 passed; not applicable: antenna, levels

``record`` compared the figures of the record run at 4c41f5f, and ``faults`` ran 14 of 14, the
four release faults among them. In that checkout ``make final``, ``make release``, ``make
release12`` and ``make release121`` found every stage up to date by content hash, so building
release 1.3 changed none of their inputs.

Not run or not checked
======================

- The power stages judge timing on the flow's single extraction. It read the routing round's loss
  on the worst port path 1.7 ps smaller than sign-off did, and the Vt stage's 8 ps margin rests on
  that one path.
- The held-wire round also routed again 1,261 signal nets whose M1 or M2 wires pass over pins of
  the 247 clock nets, which its rule for unchanged cells frees; the round's script is shared with
  releases 1.1 and 1.2 and was not changed.
- 139 dummy loads stay (0.17 mW). Each was kept because some endpoint within 25 ps lost more than
  0.5 ps with every dummy out; which of the dummies above it caused the loss was not read.
- The copies ``5_4_vt.odb`` and ``5_5_power.odb`` that the Vt and power stages' recipes now end
  with were made by hand in this build, since a recipe's text is not part of a stage's hash; a
  build from scratch makes them.
- Pattern generation was not run, so the chain description has not been read by a pattern tool,
  and capture (one clock a pulse) was not simulated.
- ``scan_en``, ``test_mode`` and the raw resets are not timed to the flops in test mode.
- The flop order within a leaf breaks ties of distance by the order of the chain file that the
  stitch reads, which is the placement's on a first run and the previous run's on a rerun of the
  tree stage. A rerun can then give another, equally valid order.
- The shift link figures come from the functional constraints with ``scan_en`` freed, since
  OpenSTA passes no clock through a clock gate whose ``SE`` is held at 1. Sign-off's shift mode
  times the same paths and read +4.7 ps at worst, on a scan input port.
- The estimate of a buffered link's slack before repair takes its wire as the median of the
  unbuffered links'.
- The trials on release 1.2's tree and the judgement at the tree used placement parasitics.

===========================================================
release-1.3: release 1.2.1 laid out again, chains by leaf
===========================================================

Release 1.3 is release 1.2.1's RTL (release 1.1's RTL with
``eco/response_error/response_error_rtl.patch``, unchanged) laid out again from synthesis with
release 1.2's flow. ``STATUS.response_error`` is now made by synthesis, so all 81 spare clusters
are whole again. The one change to the flow is the scan chain order: the chains are stitched again
after the clock tree, leaf by leaf, ahead of the repair that follows the tree. This recovers most
of the hold buffers on the scan shift paths. Ports, pins, pin order and outline are release
1.2.1's.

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
     - about 33,800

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

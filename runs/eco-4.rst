===========================================================
eco-4: a neighbour rule that frees only what a change needs
===========================================================

Release 1.1's first record run (a52c955) missed setup at SS in ``func`` by 16.8 ps on the lookup
loop (release-1.1, first build). eco-4 finds the cause in the routing rounds of
``flow/eco_route.tcl`` (eco-3), narrows the rule that frees held nets before the first attempt,
and rebuilds release 1.1 from the same patch. Every run here is at 12 threads.

The cause
=========

We compared the wires of the nets driven by the 50 cells of the five worst paths of that record
run with route-3's (``base/6_final.odb``), and with the database after each round. Seven nets had
new wires, all of them from the repair round, and none of them was a net that the round had to
route: the neighbour rule had freed them. The longest two are on the lookup loop::

   net            route-3 (um)   after the patch round   after the repair round
   net8572          103.4            103.4                  108.9
   net8299           87.6             87.6                   91.2

The rule freed every held net whose M1 to M3 wires came within 0.3 um of any cell on a net to
route. A cell is 0.27 um tall, so M2 wires cross every cell, and each cell freed about four to six
nets. The repair round's nets include the 162 start nets that got load buffers, with all their
unchanged loads, so the round took in 1,573 cells and freed 6,711 held nets, and their detours
cost the loop its margin.

The rule now
============

A pin of an unchanged cell was reached by the wire its net had before the change, and that wire
is gone, so its access is free again. Only a pin that a change added or moved needs room. The
rule is now:

- for each cell listed in ``ECO_ROUTE_CELLS`` (the patch's cells in the patch round; the repair's
  added, resized or moved cells and the patch's cells in the repair round), every held wire on M1
  to M3 within one M2 pitch of the cell is freed;
- for each other pin on a net to route, only a held wire or via on M1 or M2 within the pin's
  outline is freed: a wire left on a pin that the change moved to another net, or an M2 wire
  right over the pin.

The attempts and their marker and DRT-1231 retries are unchanged. A count-only phase
(``ECO_ROUTE_PHASE=count``) prints the nets that the rule frees and stops. On the inputs of
a52c955's rounds it gave:

.. list-table::
   :header-rows: 1

   * - Round
     - Nets to route
     - Freed by the old rule
     - Freed by the new rule
     - Lookup-loop nets freed (of the seven above)
   * - Patch round
     - 324
     - 2,128 (352 cells)
     - 828 (324 cells, 28 other pins)
     - 0
   * - Repair round
     - 684
     - 6,711 (1,573 cells)
     - 1,591 (497 cells, 1,314 other pins)
     - 1 (``net11526``, 14.6 um)

The rebuild
===========

``make release`` from the unchanged patch, with the new rule, at 12 threads:

.. list-table::
   :header-rows: 1

   * - Step
     - Nets routed
     - Time
     - Result
   * - Patch round
     - 1,152 (324 and 828 freed)
     - 19 min 40 s (router 18 min 19 s), 16.6 GB
     - 0 violations on attempt 1
   * - Repair (``flow/eco_repair.tcl``)
     - none
     - about 4 min with its extraction
     - 165 load buffers, 176 cells added, resized or moved; the stage's own session read setup
       -133.5 ps before and +2.2 ps after
   * - Repair round
     - 2,152 (696 and 1,456 freed)
     - 21 min 8 s (router 19 min 43 s), 16.5 GB
     - 0 violations on attempt 1
   * - Vt swap
     - none
     - about 8 min with its extraction
     - 11 cells from LVT to SLVT; the stage's session read -17.6 ps before and +5.9 ps after

The rounds of a52c955's build took 30 min 33 s (2,452 nets, 17.7 GB) and 32 min 19 s (7,395
nets, 24.4 GB). ``signoff run signoff/layton_emb_1_1.toml --only slack`` on the new database::

   figures: period_ns=0.8889 setup_slack_ns=0.005889 hold_slack_ns=0.001437

Setup at SS is +5.9 ps and hold at FF +1.4 ps, against +6.9 and +1.4 ps on route-3. The Vt
stage's own figure, +5.9 ps, equals sign-off's here.

The Vt trial's reading
======================

The earlier trial with a 25 ps Vt margin read +22.3 ps in its session and -10.8 ps in sign-off
(release-1.1). Its final database has ``place8573`` as a BUFx12f where the stage's input had a
BUFx6f: ``repair_timing -sequence vt_swap -match_cell_footprint`` also offers larger drive
strengths of the same footprint class, whose outline (0.972 um against 0.54 um) and pins differ,
so the cell overlaps its neighbours and its pins leave the wires. Rerun on a52c955's database with
the same margin, without the hold guard, the selection held 519 swaps, four of them such size
changes (``place8193``, ``place8573``, ``_108868_``, ``rebuffer11527``). ``flow/eco_vt_apply.py``
now stops on any swap whose master differs in size or pin shapes. It stopped on that selection::

   eco_vt_apply: place8193 would change from BUFx2_ASAP7_75t_SL to BUFx3_ASAP7_75t_SL, whose outline or pins differ

and applied this build's 11 swaps. A fresh session reading that trial selection's database with
the stage's extraction read +28.5 ps; why sign-off read -10.8 ps on the trial's own database was
not traced further, beyond the size changes.

The first record run of the rebuild
===================================

The record run of that build (098a61f, clean checkout, every stage up to date) passed ``slack``
and failed three checks, all on M1, at vias left on empty sites::

   FAIL  routing      5 of 9 items passed
           fail rules/Min_Area/M1: 10 ... _038472_ at 124.389 90.837 um, _040028_ at 134.595 83.349 um, ...
           fail rules/Short/M1: 1 ... _040286_ and inst:FILLER_334_2300 at 125.037 90.909 um
   FAIL  drc          3 of 4 items passed
           fail rule/M1.A.1: 6 of 'Min. area of M1 : 504nm2' at (124.39, 90.84) ...
   FAIL  lvs          6 of 7 items passed
           fail shorts: 1 shorts: _040286_ to the inside of FILLER_334_2300

Each spot is a VIA12 of a start net on an empty site, with a decap fill cell over it. The start
nets there (``_038472_``, ``_040286_``, ``_053449_``, ``net9595``, ``_048835_``, ``net783``) kept
route-3's wires through both rounds, and in route-3 each of those vias landed on a pin of a cell
that the patch swept (``_087226_``, ``_105823_``, ``_105824_``, ``_111652_``, ``_111920_``,
``hold18155``). A net that loses a load keeps the wire branch to that load's pin: with the cell
gone, the branch ends in a via whose M1 is a 18 x 22 nm island (the minimum-area faults), and the
flow's fill step, which does not look at wires, put decap cells over such islands, some with M1
within spacing of them or on them (the spacing faults and the short). a52c955's build passed
these checks; its repair round's wider rule freed the held nets over 1,573 cells, which we take to
be why, without having checked it net by net.

Two changes followed:

- ``flow/patch.py`` now takes the wire off every start net that loses a pin, to a reconnection or
  to a swept cell, so that the patch round routes it again: 138 nets on this patch.
- ``flow/eco_decap.py``, after the Vt swaps, replaces any decap whose M1 comes within the M1
  spacing of a signal wire's M1 or via by plain fillers of the same width, which carry only the
  rails. On the failing database it replaced six decaps, at vias of ``_048835_``, ``net9595``,
  ``net10171``, ``_040028_``, ``_040286_`` and ``_053449_``; on route-3's final database it found
  none. It does not mend a minimum-area island; only the patch's rule above removes those.

The release build
=================

96bdf6b rebuilt release 1.1 from the patch with both changes, at 12 threads:

.. list-table::
   :header-rows: 1

   * - Round
     - Nets without wires
     - Held nets freed
     - Time
     - Result
   * - Patch round
     - 462 (324 new nets and 138 unwired start nets)
     - 1,243 (324 cells, 1,098 other pins)
     - 20 min 28 s (router 19 min 14 s), 14.6 GB
     - 0 violations on attempt 1
   * - Repair round
     - 691
     - 1,442 (498 cells, 1,290 other pins)
     - 18 min 31 s (router 17 min 12 s), 16.9 GB
     - 0 violations on attempt 1

Of the seven lookup-loop nets above, only ``net11526`` (14.6 um) was freed, in the repair round;
the other six kept route-3's wires. The repair stage's
session read setup -152.4 ps before and +4.2 ps after; the Vt stage's read -30.3 ps before and
+2.1 ps after its 23 swaps, and ``signoff --only slack`` read +2.1 ps of setup and +1.4 ps of hold.
The decap check found no decap over a routed M1 shape. The record and release runs are in
release-1.1.

What is left
============

- The patch round still leaves the new registers' pins on start nets that kept their wires; the
  repair round connects them (release-1.1).
- A pin that the rule leaves blocked costs a full attempt before the marker retry frees its held
  net. Neither round needed a retry here.
- The router never raised DRT-1231, so that retry still ran only on a stand-in message (eco-3).
- The window of one M2 pitch around a changed cell and the M1 to M2 test on other pins were chosen
  by reasoning about pin access on ASAP7's cells, not by trials of other sizes.

======================================================
eco-3: an ECO routing round that holds the other wires
======================================================

The ECO stage's routing round had never finished on a real change (eco-2: the ECO's routing
round on a change). eco-3 is a new flow script, ``flow/eco_route.tcl``, which routes only the
signal nets of a routed database that have no wires and holds every other wire as it is. It
follows the recipe in ``signoff help closing``, section ECOs: in a scratch run read from the
DEF, every held net becomes a special net whose shapes are its wire's rectangles and vias, the
changed nets are routed, and their wires are copied back. The ECO stage itself is unchanged.
Every trial ran on copies of route-3's routed database at 6 threads, in a folder of its own.

Settings of the routing round
=============================

We compared the ECO stage's router run (eco-2's log and the stage script) with the main route of
route-3 (its ``5_2_route`` log and the flow's detailed-route script).

.. list-table::
   :header-rows: 1

   * - Setting
     - Main route
     - ECO stage
     - eco_route.tcl
   * - Signal layers
     - M2 to M7, stored in the block at the floorplan by the platform's fastroute script
     - the same stored values
     - the DEF holds no layer range, so the scratch run sources the platform's fastroute
       script (GRT-0020, GRT-0021: M2, M7)
   * - Clock layers
     - M4 to M7 for the global router; the detailed router follows the guides
     - the same stored values
     - the same, from the fastroute script
   * - Layer adjustments
     - 0.65, 0.5, 0.3 and 0.15 (``flow/grt.tcl``)
     - none: the stage's global routing runs in a new process without the hook
     - the hook is sourced
   * - Global route
     - ``pin_access``, then ``global_route -congestion_iterations 30
       -congestion_report_iter_step 5 -verbose -resistance_aware``
     - ``-start_incremental`` and ``-end_incremental``, not resistance-aware
     - the main route's arguments, without the separate ``pin_access``
   * - Via-in-pin layers, process node, seed, via generation, PDN via repair
     - none set, none passed
     - none passed
     - passed when set, as the flow does (checked with ``VIA_IN_PIN_*`` set)
   * - Detailed route
     - ``-output_drc -output_maze -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5``
     - ``-output_drc -verbose 1``; the end iteration is the router's default
     - the main route's arguments
   * - Threads
     - 12
     - 10
     - 6

Only the global router's settings differed in substance, and only for the five changed nets. The
guides did not differ: eco-2 ran on route-2's database, whose main route read 665,555 guides, and
its round read 665,603, so the incremental global route kept the stored guides and added 48 for
the rerouted nets. The 737,863 guides belong to route-3's main route. The cost of eco-2's round
came from the router itself: nets with wires are kept, but every region of the die is loaded and
checked in each iteration.

The stored routing in a new process
===================================

The router's checker runs in tiles of 7 global-routing cells, 3.99 um, from the die's corner.
All 796 faults that ``drt::check_drc`` reads on route-3's stored routing lie within 75 nm of a
tile edge (630 within 25 nm), where about 7% would by chance. We then checked the strip from 40 to
80 um twice, once with the tiles moved by 1.71 um::

   grid at 0 um       MARKERS 176      all within 42 nm of a tile edge
   grid at 1.71 um    MARKERS 174      all within 36 nm of a tile edge
   in both                   0

So the faults are false markers at the tiles' edges, as ``signoff help layout`` (section routing)
says of a bare ``drt::check_drc``. The metal spacing faults of eco-2's rounds (691 on M2, 113 on
M1) are another matter: they stayed in place through a shifted second iteration, and we have not
traced them.

How the script works
====================

- It reads the input database and lists the signal nets with two pins or more and no wire. It
  writes the DEF of the database and starts the scratch run as a child process, with its own
  log for each attempt.
- The scratch run reads the LEFs and the DEF, decodes each held wire into the shapes that the
  database's shape iterator would give (stored extensions, wrong-way widths, patches, vias), makes
  them special boxes of type COREWIRE and the net special. The router extends both ends of a box of
  type NONE by half the width, which would move every held wire end.
- It then runs the main route's global and detailed route and writes its database.
- The flow process copies the routed nets' wires into the input database with a wire decoder and
  encoder, maps layers, vias and rules by name, checks each copy against the scratch wire, copies
  the new guides of those nets, and writes the output.
- A failed attempt frees more held nets for the next one, up to three attempts. After DRT-1231 the
  pin is read from the log, and the nets of the cells within 2 um of it and the nets whose M2 or M3
  wires cross that window are freed. Markers left against held wires free the held nets that they
  name. Clock nets are never freed.
- It stops with an error on any violation left, any net left without a wire, any other router
  error, or nothing left to free.
- During the trials the script gained a first step, NEIGHBOURS: before the first attempt it frees
  every held net whose M1 to M3 wires cross, within 0.3 um, a cell of a net to route. eco-3a to
  eco-3d ran without that step, eco-3f with it, and eco-3e both ways.

Trials
======

eco-3a is eco-2's change on route-3: ``net8608`` split behind four BUFx4f, legalized with every
other cell locked (0.7 um at most), and five nets without wires::

   ECO ROUTE: 72502 nets held as 1397201 special boxes, 5 nets to route
   [INFO DRT-0199]   Number of violations = 23.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 0.
   Elapsed time: 2:05.24[h:]min:sec. CPU time: user 319.32 sys 11.29 (263%). Peak memory: 3899864KB.
   ECO ROUTE: 5 nets routed in 132 s on attempt 1, 0 violations

Pin access took under a second and the detailed route 69 s. signoff's routing check on the result
(``signoff run --only routing``, 488 s)::

   PASS  routing      6 of 6 items passed, 488 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

.. list-table::
   :header-rows: 1

   * - Figure
     - eco-2 (route-2, ECO stage)
     - eco-3a (route-3, eco_route.tcl)
   * - Time
     - stopped after 1 h 24 min (pin access, two iterations and part of a third)
     - 2 min 12 s
   * - CPU time
     - over 12 h 16 min
     - 5.5 min
   * - Peak memory
     - 28.8 GB
     - 3.9 GB
   * - Nets with changed wires
     - n/a
     - 5: ``net8608`` and the four new nets (179 um, 442 vias)
   * - Other wires, guides, cells, NDRs, pins, supply wiring
     - n/a
     - unchanged (compared net by net and cell by cell)
   * - Router violations at the end
     - 804, then DRT-1231
     - 0
   * - signoff routing
     - not run
     - pass: 0 violations, 0 shorts, 0 of 72,662 signal nets open

Against route-3's own routed database, the only wire that differs is ``net8608``'s.

The other trials test the retries:

- eco-3b puts one BUFx2 on a free site where held M2 wires cross all four tracks over its A pin.
  The router found an access point anyway and left one M2 short against a held net through 64
  iterations (12 min 28 s). Attempt 2 freed that net and routed three nets clean: 867 s in all.
- eco-3c covers a buffer pin of eco-3a with an M2 obstruction. One violation stayed, it names no
  net, and the script stopped with ``attempt 1 left 1 violations, 0 more nets to free`` and exit 1.
- eco-3d exercises the DRT-1231 branch. We could not make the router raise DRT-1231 on a held
  layout, so a stand-in for the router printed eco-2's message for a pin beside eco-3a's change
  on attempt 1, and the real router ran attempt 2::

     ECO ROUTE: attempt 1 stopped at u_cfg_regs.base_low\[6\]\[11\]$_SDFFCE_PN0P_/D, window
       (139.858 87.37) (145.208 91.64) um; 201 held nets freed: ...
     ECO ROUTE: 206 nets routed in 742 s on attempt 2, 0 violations

  138 of the 206 nets came out with different wires. The first window rule, which freed nets crossing
  the window on any layer, freed 232 (237 nets routed, 861 s).
- eco-3e puts forty BUFx2 in front of the loads of two-pin nets between 140 and 160 um, 90 and
  110 um: 80 nets without wires. Without NEIGHBOURS, three M2 shorts against held nets stayed
  through 64 iterations (35 min 54 s); attempt 2 freed the three held nets named in the markers
  and routed 83 nets clean in 3 min 31 s. That run then stopped on a Tcl parse
  error, because the script file changed under it: the flow process reads its script as it runs.
  With NEIGHBOURS, 228 nets were freed up front and the first attempt routed 308 nets clean::

     ECO ROUTE: 228 held nets cross the 84 cells of the nets to route: ...
     ECO ROUTE: 308 nets routed in 1112 s on attempt 1, 0 violations

- eco-3f is eco-3a's change with NEIGHBOURS: 785 held nets freed, 790 nets routed clean on the
  first attempt in 1215 s at 11.0 GB, and 576 wires changed where eco-3a changed five. signoff's
  routing check passed it too (582 s; 397,110 um of signal wire against eco-3a's 396,970).

Neighbours freed up front
=========================

On release 1.1's patch (324 nets) the script without the rule below reached 17 violations against
held wires after about 25 minutes, and each stubborn iteration then took over 11 minutes, so one
attempt would have run for hours before its marker retry. We stopped it. The script now frees,
before the first attempt, every held net whose M1 to M3 wires cross a cell of a net to route
(0.3 um margin), since the router cannot move a held wire off a pin. On the patch that freed 2,128
nets, and the round routed 2,452 nets to 0 violations in 30 min 33 s at 12 threads
(release-1.1). On eco-3a's five nets the same rule frees 785 nets, reroutes 790 and changes 576
wires in 20 min, where the marker retry alone needed five. The rule takes every cell on a net to
route, also start cells whose pins already have their access, and so frees more than the router
must move.

What failed or was left unchecked
=================================

- DRT-1231 itself was never raised by the router on a held layout. By the router's source it
  fires when a pin inside a worker has no access point in that worker's box. The retry's parsing,
  window and rerun ran only on a stand-in message.
- A held wire that the router cannot avoid costs the full 64 iterations before the retry (12 to
  15 min in eco-3b and eco-3c).
- The DRT-1231 window frees whole nets: 201 for one pin, 12 min. Clock nets are kept, and a pin
  blocked only by a clock net fails the round.
- Held nets lose their NDR spacing as special wires, and signoff's routing check holds NDR nets to
  the LEF's spacing only. The router's own checker with the database's NDRs, run before and after
  with two tilings in an 18.6 um box around eco-3a's nets, found no new marker. That covers eco-3a only.
- The scratch run skips the ``pin_access`` step that precedes the main global route.
- eco-3e without NEIGHBOURS routed clean on attempt 2, but its splice and output were never reached:
  two runs stopped when the script file changed under them (STA-0341, then a Tcl parse error). An
  earlier version of the script, with no marker retry, was stopped at iteration 28.
- With NEIGHBOURS, a small change reroutes hundreds of nets (eco-3f: 576 changed wires for five
  changed nets, 20 min). That step trades the held wires for a round without stuck markers; eco-3a
  shows the round without it.
- The release 1.0 ECO stage (``flow/eco.tcl``) is unchanged and does not call the script; the
  release 1.1 stages do. Antenna checking was left out: ASAP7 has no antenna rules.
- The up-front neighbour rule frees more nets than the router must move (see above). eco-4 narrows
  it to changed cells and moved pins.

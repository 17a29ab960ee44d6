=====================================================
release-1.1: READ_LIMIT by functional ECO on route-3
=====================================================

Release 1.1 adds ``READ_LIMIT``, a programmable cap on the fabric reads outstanding (interface,
sections Fabric request and Registers; plan, section Read limit). It is release 1.0's routed
database (route-3) changed by ECO alone: no floorplan, placement, clock tree or main route ran
again. The release 1.0 sources and flow stay as they are, so ``make`` still rebuilds route-3's
database, and the change is the patches in ``eco/``, which ``make eco_sources`` applies to a copy
of ``rtl/``, ``tb/`` and ``model/`` in ``build/eco``. Figures are from the build at 96bdf6b and its record
and release runs.

What changed from 1.0.1
=======================

- One RW register at 0x008 in ``cfg_regs`` (9 flops) and a signed count of reads outstanding in
  ``req_issue`` (10 flops). The request valid and its skid valid wait for room under the limit.
  No port, pin, other register, counter or figure changes.
- The change was reviewed before the RTL by a reader who had only the requirements, the plan, the
  interface and the proposed change (design review, rows Q1 to Q6). Q1 made the count signed, Q4
  corrected the stated rate, and Q5 put the limit into the enable sequence.
- The testbench and the reference model learn the register from the specification, with a new
  run ``+test=read_limit`` and an assertion in every run that no request is first offered with
  the limit's worth of reads outstanding. Six planted faults of the new logic are listed as
  ``[[fault]]`` entries.
- The release has its own sign-off configuration, ``signoff/layton_emb_1_1.toml``, with the same
  limits, ``eco/design.json`` (the patched copies) and a ``[frozen]`` table against route-3's
  routed database.

The patch
=========

``flow/patch.py`` takes route-3's routed database, the netlist that route-3 was synthesized from
and the new RTL synthesized with the flow's settings. ABC maps the whole block at once, so 6,511
of the 24,600 register inputs came out with a different structure although only a few changed.
The script therefore simulates both netlists from the same random leaf values (registers, ports,
macro outputs and constants, at several densities of ones), takes each input whose value differs
as changed, and proves the rest equal with ABC's combinational check. Each counterexample joins
the simulation and the check runs again. The proof held after 8 rounds::

   patch: proof 1: 45 endpoints changed, 335 cells to copy, 105 start nets reused, 24556 points proved
   patch: proof 8: 50 endpoints changed, 305 cells to copy, 127 start nets reused, 24573 points proved
   patch: 324 cells added, 122 removed, 89 start nets reused, 50 endpoints reconnected, 735 s

The 50 changed inputs are the 19 new registers' D and clock pins, ``cfg_read_data[8:0]``,
``cfg_error``, ``out_valid_q`` and ``skid_valid_q``. Read data bits 31:9 are unchanged in
function, since 0x008 still reads 0 there. Each changed input gets the new netlist's fan-in cone,
down to registers and ports, or to a net of the start proved equal, and the gates that fed only
the old inputs are swept (122, one of them a hold buffer). New registers are SDFH scan flops on
the leaf net of the nearest register with the same clock root, and each joins the chain of its
nearest flop, right after it. The chain list gains them, and the later entries flip parity.
Chains 5 to 9 grew by 1, 2, 7, 8 and 1. New cells were legalized with every other cell locked
(2.7 um at most).

Repair and routing
==================

The routing round (``flow/eco_route.tcl``, records eco-3 and eco-4) holds every other wire as a
special wire in a scratch session and routes the nets without wires, with the main route's router
settings. Before the first attempt it frees the held wires that a change needs moved: those on M1
to M3 over an added or resized cell, and those on M1 or M2 within the outline of another pin of a
net to route. The patch takes the wire off every start net that lost a pin (138), so the patch
round routes those too. Figures of the build at 96bdf6b, at 12 threads:

.. list-table::
   :header-rows: 1

   * - Step
     - Nets routed
     - Time
     - Result
   * - Patch (``flow/patch.py``)
     - none
     - 9 min 36 s
     - 324 cells added, 122 swept, 138 start nets unwired
   * - Patch round
     - 1,705: 462 without wires and 1,243 freed
     - 20 min 28 s (router 19 min 14 s), 14.6 GB
     - 0 violations on attempt 1
   * - Repair (``flow/eco_repair.tcl``)
     - none
     - about 4 min with its extraction
     - 165 load buffers, 10 cells swapped to SLVT; the stage's own session read setup -152.4 ps
       before and +4.2 ps after, hold +2.2 ps
   * - Repair round
     - 2,133: 691 without wires and 1,442 freed
     - 18 min 31 s (router 17 min 12 s), 16.9 GB
     - 0 violations on attempt 1
   * - Vt swap (``flow/eco_vt.tcl``, ``flow/eco_vt_apply.py``)
     - none
     - about 8 min with its extraction
     - 23 cells from LVT to SLVT, no wire changed; the stage's session read setup -30.3 ps before
       and +2.1 ps after
   * - Decap check (``flow/eco_decap.py``)
     - none
     - 20 s
     - no decap over a routed M1 shape

The patch read 162 nets of the start, and its loads there, far from the start's own, broke the
slew limit and the setup. The repair moves those loads behind 165 buffers placed at the nets'
drivers, and ``repair_timing`` then swaps cells in place. ``repair_design`` was left out, because
it cannot see SPEF parasitics (EST-0027), judges the start's nets on wire load models and stops at
their locked cells (RSZ-3006). The patch round leaves the start nets that the new registers joined
(clock leaves, scan enables, chain links) with their old wires, so the repair stage takes those
wires as well and the repair round connects them. The Vt stage's figure equals sign-off's on this
build (+2.1 ps).

First build (a52c955)
---------------------

The first build freed, before each round, every held net whose M1 to M3 wires came within 0.3 um
of any cell on a net to route: 2,128 nets in the patch round (2,452 routed, 30 min 33 s, 17.7 GB)
and 7,042 in the repair round (7,395 routed, 32 min 19 s, 24.4 GB), whose cells included every
unchanged load of the 162 buffered start nets. Their detours lengthened the lookup loop's wires
(``net8572`` from 103.4 to 108.9 um, eco-4), and sign-off read setup at SS of -27.8 ps before the
Vt stage and -16.8 ps after it.

Two faults of that build's stages were found on the way and fixed:

- A first Vt stage swapped 67 cells and left hold at FF at -9.9 ps on four inputs of the lookup
  macros, which its own session read as +1.2 ps. The stage now keeps every cell on the nets of
  hold paths within 20 ps.
- A record run then failed LVS (``opens``) on 289 nets: the global router's database callbacks,
  opened so that a swap would not crash in them, dropped the routed wires of the swapped cells'
  nets. The Vt session now only writes the list of swaps, and ``flow/eco_vt_apply.py`` applies
  it in a plain database session, and fails if any signal net loses its wire or if a swap would
  change a cell's outline or pins.

098a61f, with the narrower rule, read +5.9 ps of setup, but its record run failed routing, DRC
and LVS on M1 at vias that start nets kept on the sites of swept cells (eco-4). 96bdf6b takes
those nets' wires off in the patch.


Frozen figures
==============

``[frozen]`` in ``signoff/layton_emb_1_1.toml`` keeps ports, pins, pin order, outline, placement
and the clock tree against route-3's routed database (``base/5_2_route.odb``), with the 19 new
sinks and the 122 swept gates under ``except``, and passed in the record run of 96bdf6b::

   PASS  frozen       7 of 7 items passed, 313 s
           note: placement: frozen.except allows 122 changes
           note: clock_tree: frozen.except allows 19 changes

.. list-table::
   :header-rows: 1

   * - Figure
     - 96bdf6b
     - a52c955 (first build)
   * - cells_added
     - 489 (324 of the patch, 165 load buffers; fill is counted apart)
     - 489
   * - cells_removed
     - 122
     - 122
   * - cells_resized
     - 31 start cells (9 by the repair and 22 by the Vt stage; one more swap of each stage was on a
       cell that the patch added)
     - 118
   * - cells_moved
     - 0
     - 0
   * - nets_rerouted
     - 2,401
     - 5,421

Timing before and after
=======================

.. list-table::
   :header-rows: 1

   * - Database
     - Setup at SS
     - Hold at FF
     - Read by
   * - route-3 (release 1.0)
     - +6.9 ps
     - +1.4 ps
     - signoff-3
   * - a52c955, after the repair round, before the Vt stage
     - -27.8 ps, 262 endpoints, -1.983 ns
     - +1.0 ps
     - ``signoff --only slack``
   * - a52c955, release candidate
     - -16.8 ps, 46 endpoints, -0.330 ns (``func``); ``shift`` met
     - +1.0 ps
     - its record run
   * - 96bdf6b, after the repair round, before the Vt stage
     - -30.3 ps
     - +2.2 ps
     - the Vt stage's own session
   * - 96bdf6b, release 1.1
     - +2.1 ps (``func``), +3,636.9 ps (``shift``)
     - +1.4 ps in both modes
     - the record run

The worst setup path at SS now runs inside ``rsp_ingress`` (``main_q[2]`` to
``slot_free_index_q[1]``, ``excerpts/release11_func_setup_SS.txt``); the lookup loop of the first
build's miss no longer leads. The insertion at every flop and SRAM clock pin is 190.6 to 243.5 ps
at SS with 52.9 ps of skew, and 128.0 to 167.6 ps at FF with 39.6 ps (clock report, 10,577 sinks,
19 more than route-3, which had 190.0 to 242.9 ps and 127.6 to 167.5 ps). Hold buffers are 5.10%
of the cell area and SLVT cells 7.0% of the cells (route-3: 5.13% and 6.9%).

Bench
=====

The release 1.1 bench (``signoff/layton_emb_1_1.toml``) passes all 12 runs. The three figures of
release 1.0 are unchanged at the limit's reset value of 0: ``cycles_per_row`` 8.00,
``cycles_per_lookup`` 1.000, ``lookup_latency`` 5. The new figure ``read_limit_rate`` is 8.01
reads per round trip of R + 4 cycles at a limit of 8 and a mean round trip of about 154 cycles.
The six planted faults in the new logic are each caught by the bench.

Sign-off
========

The record run (``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=14``) in a clean checkout of
96bdf6b, whose ``make`` found every stage up to date by content hash, ran sign-off
and then the project's own checks::

   PASS  slack        36 of 36 items passed, 220 s
   PASS  equiv        6 of 6 items passed, 233 s
   PASS  frozen       7 of 7 items passed, 313 s
   PASS  lvs          7 of 7 items passed, 451 s
   PASS  rtl          6 of 6 items passed, 742 s
   PASS  drc          3 of 3 items passed, 748 s
   PASS  routing      6 of 6 items passed, 875 s
   PASS  rebuilt      7 of 7 items passed, 3 s
   PASS  faults       6 of 6 items passed, 143 s
   SIGNOFF PASS layton_emb_1_1: 31 passed; not applicable: antenna, levels, record

The release run (``signoff run signoff/layton_emb_1_1.toml --release -j 14``) in a clean checkout
of bd6788f, on the same build (every flow stage up to date by content hash)::

   PASS  rebuilt      7 of 7 items passed, 3 s
   PASS  frozen       7 of 7 items passed, 352 s
   PASS  faults       7 of 7 items passed, 148 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS layton_emb_1_1: 32 passed; not applicable: antenna, levels

A first release run at 1a553a7 failed ``faults`` on the clean run of the view check fault::

   ERROR faults       6 of 7 items passed, 158 s
           error model_without_margins: the command fails without the fault: CHECK VIEWS FAIL

The fault's command left ``scripts/check_views`` at its default database, release 1.0's, which a
fault's copy of the project does not hold (the copy lacks built files over 1 MB but those named
under ``needs``). bd6788f passes the release database's ``--odb`` and ``--spef``, the same as
``make signoff`` does; no check or limit changed.

The summary and the worst setup and hold paths are in ``excerpts/release11_summary.txt``,
``excerpts/release11_func_setup_SS.txt`` and ``excerpts/release11_func_hold_FF.txt``, and the
release run's summary in ``excerpts/release11_release_summary.txt``. The patch's cells are
highlighted in ``patch.png``. The other figures of the record run: hold +1.4 ps at FF in both
modes, setup +3,636.9 ps in ``shift``, IR drop 1.51% at 164.9 mW, 406,967 um of signal wire,
0 router violations, DRC and LVS passed, utilization 56.5%. The project's own checks passed on the
same build: the scan shift simulation through all 17 chains (10,625 scan flops), the clock report
of both corners, the view check, utilization, and the four-state reset check on the RTL and on the
netlist. ``signoff/pending`` is empty.

The first build's record run (a52c955) failed ``slack`` only, by 16.8 ps (above); the second
build's (098a61f) failed ``routing``, ``drc`` and ``lvs`` (eco-4). ``runs/signoff.csv`` holds the
record of 96bdf6b.

What failed or went unchecked
=============================

- The first build (a52c955) missed setup at SS in ``func`` by 16.8 ps on 46 endpoints, and a trial
  with the Vt stage's margin at 25 ps (618 swaps, not committed) read +22.3 ps in its session and
  -10.8 ps in ``signoff --only slack``. That trial's database held swaps to larger drive strengths
  of the same footprint class (eco-4), which the apply script now refuses; why sign-off read
  -10.8 ps there was not traced further.
- The second build (098a61f) failed routing, DRC and LVS on M1 at vias left on swept cells' sites
  (eco-4); its record is not kept in ``signoff.csv``.
- The patch round alone does not connect the new registers' pins on start nets that kept their
  wires (clock leaves, scan enables, chain links); only the repair round does.
- The router never raised DRT-1231 in these rounds, so the retry that reads its pin from the log
  ran only on a stand-in message (eco-3).
- The neighbour rule's window (one M2 pitch around a changed cell, the pin's outline on M1 and M2
  elsewhere) was chosen by reasoning about pin access, not by trials; a blocked pin would cost a
  full attempt before the marker retry. ``flow/eco_route.tcl``'s comment calls the second kind a
  wire that "touches the pin itself"; it also takes an M2 wire right over the pin.
- Setup (+2.1 ps) and hold (+1.4 ps) have little margin left.
- The repair and Vt sessions read one extraction for both corners, which read hold at FF about
  11 ps better than sign-off in the first build. The Vt stage keeps 20 ps around hold paths for
  that reason.
- ``repair_design`` was not run on the patch (EST-0027, RSZ-3006). Slew and capacitance are judged
  by sign-off's electrical check.
- Held nets are routed around as special wires without their NDR spacing, and sign-off's routing
  check holds NDR nets to the LEF's spacing only (eco-3).
- The Murphi models were not changed (plan, section Read limit). A request queue held full by the
  limit is covered by the bench only.
- Bench gaps on the new logic: a limit of 256 or more is only read back, not run under traffic; a
  row that closes the entry of a request queued behind the one on offer (the case where the cap
  can be passed by one) is not tested; an APB reset that cuts a ``READ_LIMIT`` write is not tested;
  the older runs keep the limit at 0, so the new assertion checks only the new run.
- Mutant 99 (``rsp_ingress`` ``tag_pending`` stuck at 1, release 1.0 logic) survives the mutant
  draw, as do 24 and 103. The bars are met (29 of 30, 18 of 20).

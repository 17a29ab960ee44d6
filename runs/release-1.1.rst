=====================================================
release-1.1: READ_LIMIT by functional ECO on route-3
=====================================================

Release 1.1 adds ``READ_LIMIT``, a programmable cap on the fabric reads outstanding (interface,
sections Fabric request and Registers; plan, section Read limit). It is release 1.0's routed
database (route-3) changed by ECO alone: no floorplan, placement, clock tree or main route ran
again. The release 1.0 sources and flow stay as they are, so ``make`` still rebuilds route-3's
database, and the change is the patches in ``eco/``, which ``make eco_sources`` applies to a copy
of ``rtl/``, ``tb/`` and ``model/`` in ``build/eco``. Figures are from the build at a52c955 and its record run.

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

The routing round (``flow/eco_route.tcl``, record eco-3) holds every other wire as a special wire
in a scratch session and routes the nets without wires, with the main route's router settings.
Held nets whose M1 to M3 wires cross a cell of the nets to route are routed again with them,
since the router cannot move a held wire off a pin.

.. list-table::
   :header-rows: 1

   * - Step
     - Nets routed
     - Time
     - Result
   * - Patch round
     - 324 patch nets and 2,128 neighbours
     - 30 min 33 s (pin access 7 min 33 s) at 12 threads, 17.7 GB
     - 0 violations after 7 iterations
   * - Repair (``flow/eco_repair.tcl``)
     - none
     - about 7 min with its extraction
     - setup -137.4 to +3.5 ps, hold +2.2 ps (the stage's own session)
   * - Repair round
     - 353 nets and 7,042 neighbours
     - 32 min 19 s (child run 30 min 39 s) at 12 threads, 24.4 GB
     - 0 violations after 6 iterations
   * - Vt swap (``flow/eco_vt.tcl``)
     - none
     - about 5 min with its extraction
     - 111 cells from LVT to SLVT, no wire changed

The patch read 162 nets of the start, and its loads there, far from the start's own, broke the
slew limit (788 ps against 320) and the setup: -137.4 ps. The repair moved those loads behind 165
buffers placed at the nets' drivers, and ``repair_timing`` then resized 8 cells of the start in
place. ``repair_design`` was left out, because it cannot see SPEF parasitics (EST-0027), judges
the start's nets on wire load models and stops at their locked cells (RSZ-3006).

The patch round left the start nets that the new registers joined (clock leaves, scan enables,
chain links) with their old wires, so their new pins were not connected after it. The repair
stage now takes those nets' wires as well and the repair round connects them. That round's
neighbour rule freed every held net over a cell of its 353 nets, and those include the start
cells on the 162 buffered nets, so it rerouted 7,042 nets of the start, among them wires of the
lookup loop. Sign-off then read -27.8 ps of setup at SS::

   fail setup/func/SS: -0.027806 ns (at least 0), u_merge_table.g_lookup[0].u_lookup.u_macro/rdata_out[26]
        to u_merge_table.g_drain[0].u_drain.u_macro/wdata_in[11]; 262 of 23236 endpoints miss, by 1.983 ns in all

The Vt stage swaps cells on the failing paths from LVT to SLVT on the routed, filled database,
which keeps every footprint and wire. A first version swapped 67 cells and left hold at FF at
-9.9 ps on four inputs of the lookup macros, which the stage's own session, with one extraction
for both corners, read as +1.2 ps. The stage now keeps every cell on the nets of hold paths within
20 ps (5,430 cells), and swaps 111.

A record run on that database then failed LVS (``opens``) and parasitics on 289 nets::

   fail opens: 289 of 73027 nets open: _035047_ (_081633_/A1 on M1 at 98.371 90.918 um does not reach _081401_/A), ...

They were the nets of the swapped cells. The global router's database callbacks, opened so that a
swap would not crash in them, dropped those nets' routed wires when the masters changed. The Vt
session now only writes the list of swaps, and ``flow/eco_vt_apply.py`` applies it to the routed
database in a plain database session, where no callback is attached, and fails if any signal net
loses its wire.

Frozen figures
==============

``[frozen]`` in ``signoff/layton_emb_1_1.toml`` keeps ports, pins, pin order, outline, placement
and the clock tree against route-3's routed database (``base/5_2_route.odb``), with the 19 new
sinks and the 122 swept gates under ``except``, and passed in the record run::

   PASS  frozen       7 of 7 items passed, 476 s
           note: placement: frozen.except allows 122 changes
           note: clock_tree: frozen.except allows 19 changes

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells_added
     - 489 (324 of the patch, 165 load buffers; fill is counted apart)
   * - cells_removed
     - 122
   * - cells_resized
     - 118 (8 by the repair, 111 by the Vt stage, counted once each)
   * - cells_moved
     - 0
   * - nets_rerouted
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
   * - after the repair round, before the Vt stage
     - -27.8 ps, 262 endpoints, -1.983 ns
     - +1.0 ps
     - ``signoff --only slack``
   * - first Vt swap (67 cells)
     - +7.9 ps
     - -9.9 ps, 4 endpoints
     - ``signoff --only slack``
   * - release 1.1
     - -16.8 ps, 46 endpoints, -0.330 ns (``func``); ``shift`` met
     - +1.0 ps
     - the record run

The insertion at every flop and SRAM clock pin is 193.3 to 246.3 ps at SS with 53.0 ps of skew,
and 129.9 to 168.3 ps at FF with 38.4 ps (clock report, 10,577 sinks, 19 more than route-3, which
had 190.0 to 242.9 ps and 127.6 to 167.5 ps). Hold buffers are 5.10% of the cell area and SLVT
cells 7.1% of the cells (route-3: 5.13% and 6.9%).

Bench
=====

The release 1.1 bench (``signoff/layton_emb_1_1.toml``) passes all 12 runs. The three figures of
release 1.0 are unchanged at the limit's reset value of 0: ``cycles_per_row`` 8.00,
``cycles_per_lookup`` 1.000, ``lookup_latency`` 5. The new figure ``read_limit_rate`` is 8.01
reads per round trip of R + 4 cycles at a limit of 8 and a mean round trip of about 154 cycles.
The six planted faults in the new logic are each caught by the bench.

Sign-off
========

The record run (``signoff run signoff/layton_emb_1_1.toml --record -j 14``, 17 min 30 s) in a
clean checkout of a52c955, whose ``make`` found every stage up to date by content hash::

   FAIL  slack        35 of 36 items passed, 312 s
           fail setup/func/SS: -0.01676 ns (at least 0), u_merge_table.g_lookup[0].u_lookup.u_macro/rdata_out[33]
                to u_merge_table.g_retry[5].u_list_gate.u_icg/ENA; 46 of 23236 endpoints miss, by 0.3295 ns in all
   PASS  equiv        6 of 6 items passed, 324 s
   PASS  rtl          6 of 6 items passed, 932 s
   PASS  frozen       7 of 7 items passed, 476 s
   PASS  rebuilt      7 of 7 items passed, 4 s
   PASS  faults       6 of 6 items passed, 157 s
   SIGNOFF FAIL layton_emb_1_1 (not signed off): 30 passed; failed: slack; not applicable: antenna, levels, record

The summary and the worst setup and hold paths are in ``excerpts/release11_summary.txt``,
``excerpts/release11_func_setup_SS.txt`` and ``excerpts/release11_func_hold_FF.txt``. The patch's
cells are highlighted in ``patch.png``. The setup miss stands in ``signoff/pending``. The other figures: hold +1.0 ps at FF in both modes,
IR drop 1.51% at 164.9 mW, 406,586 um of signal wire, 0 router violations, DRC and LVS passed.
The project's own checks passed on the same build: the scan shift simulation through all 17
chains, the view check, utilization (56.5%), and the four-state reset check on the RTL and on the
netlist. The release run (``--release``) was not made: signoff refuses ``--record`` and
``--release`` in one run, and the record run ended too late in the session for a second one.

What failed or went unchecked
=============================

- Setup at SS in ``func`` misses by 16.8 ps on 46 endpoints (above). The Vt stage's own session
  read +2.2 ps on the same database, about 19 ps better than sign-off. A trial with the stage's
  margin at 25 ps swapped 618 cells and read +22.3 ps in its session, and ``signoff --only slack``
  then read -10.8 ps on 26 endpoints, so Vt swaps alone do not close the loop that the repair
  round's detours slowed. The trial is not part of the release. The next step is a neighbour rule
  that takes only new and resized cells, so that the round leaves the loop's wires alone.
- The release run was not made.

- The neighbour rule of the routing round frees far more than the router must move: 2,128 nets
  in the patch round and 7,042 in the repair round, whose detours cost 27.8 ps of setup that the
  Vt stage then recovered. A rule that takes only the new and resized cells, not every cell on a
  net to route, was not tried for lack of time. ``nets_rerouted`` is therefore large.
- The patch round alone does not connect the new registers' pins on start nets that kept their
  wires (clock leaves, scan enables, chain links); only the repair round does. ``flow/patch.py``
  should take those wires itself.
- The router never raised DRT-1231 in these rounds, so the retry that reads its pin from the log
  ran only on a stand-in message (eco-3).
- The repair and Vt sessions read one extraction for both corners, which read hold at FF about
  11 ps better than sign-off. The Vt stage keeps 20 ps around hold paths for that reason.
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

===============================================================
release-1.2.1: STATUS.response_error in metal alone on spares
===============================================================

Release 1.2.1 adds ``STATUS.response_error``, a sticky bit set by the first response row counted
in ``DROPPED`` or ``PROTOCOL_ERRORS`` since the core reset (*Layton-EMB interface*, section
Registers). The RTL change is ``eco/response_error/response_error_rtl.patch`` on release 1.1's
RTL. The layout is release 1.2's final database with six spare cells of one cluster connected and
seven wiring masks changed: no cell was added, removed, moved or resized. Figures are from the
build of the fix stage at ef8948a (flow inputs unchanged since), and the sign-off figures from
the record run named under Sign-off.

The change
==========

In RTL, ``cfg_regs`` gains one register and one read term::

   response_error <= core_rst_n & (response_error | count_drop | count_protocol_error)
   STATUS[2]       = response_error

In the layout the same logic is made from spares and existing nets. The count pulses come from
flops with QN only, so the event is a NAND of the two inverted pulses, and the next state is an
AOI22 of the core reset and the held value. The read term joins the held response register's
data path at an OR input of the read mux's last gate for bit 2. That register loads its data only
on a read taken without error, so the term needs only the STATUS decode.

``flow/response_error_fix.toml`` is the mapping, written by hand and read by
``flow/spare_fix.py``. ``scripts/spare_map --near 124.2 105.2``, at the held response register's
bit 2, gives cluster 062 first for every kind, 2.2 to 4.0 um away. ``--net`` on the two count
pulses and the STATUS decode gives clusters 047 and 058, 12 to 17 um from the centre of those nets' pins
(``runs/excerpts/release121_spare_queries.txt``). The register and the read term must sit by the
held response register, so all six cells come from cluster 062: the nets between them stay under
5 um, at the cost of two branches of about 22 um from the count pulses, where a NAND in cluster
047 would have needed one new net of about 20 um instead. Each tap is found by a query on the netlist, and the net names
below are what the queries found in release 1.2's final database:

.. list-table::
   :header-rows: 1

   * - Tap
     - Query
     - Net found
   * - drop count pulse, inverted
     - QN of register ``u_rsp_ingress.count_drop_q``
     - ``_001127_``
   * - framing error pulse, inverted
     - QN of register ``u_rsp_ingress.count_error_q``
     - ``_000978_``
   * - synchronized core reset, high in reset
     - the net, of 39 that compute ``test_mode ? !rst_n : !u_core_reset.stage2``, whose driver is
       nearest the AOI22
     - ``net9698``
   * - STATUS decode
     - the net that computes ``cfg_address == 0x004`` over all 4,096 addresses (one exists)
     - ``_037900_``
   * - read mux bit 2, an OR term
     - the input of the D driver's private data input's driver (``AO221x1``) that alone forces
       its output high and that no other cell reads: pin ``C``
     - ``_039698_``
   * - clock
     - the ungated leaf that clocks 4 of the 5 ``cfg_regs`` flops nearest the spare flop
     - ``clknet_leaf_85_clock_root_regs``
   * - scan enable
     - the net, of 817 that compute ``scan_en``, whose driver is nearest the spare flop
     - ``net10970``
   * - chain hop
     - the hop between two flops of that clock leaf nearest the spare flop: before
       ``u_cfg_regs.cfg_read_data[7]``, chain 12, position 453
     - ``_005140_``

Spares used
===========

All six are in cluster ``spare_062`` (124.5, 103.3 um), within 3 um of the held response
register's bit 2.

.. list-table::
   :header-rows: 1

   * - Spare
     - Function
     - Nets on its pins
   * - ``spare_062_nand2_0``
     - a row dropped or framed wrongly this cycle
     - A ``_001127_``, B ``_000978_``, Y ``response_error_event``
   * - ``spare_062_inv_0``
     - no such row this cycle
     - A ``response_error_event``, Y ``response_error_quiet``
   * - ``spare_062_aoi22_0``
     - next state, cleared by the core reset
     - A1 and A2 ``net9698``, B1 ``response_error_n``, B2 ``response_error_quiet``, Y
       ``response_error_next``
   * - ``spare_062_flop_0``
     - the register, in chain 12 before ``cfg_read_data[7]``
     - D ``response_error_next``, CLK ``clknet_leaf_85_clock_root_regs``, SE ``net10970``, SI
       ``_005140_``, QN ``response_error_n``
   * - ``spare_062_inv_1``
     - the bit in true polarity
     - A ``response_error_n``, Y ``response_error``
   * - ``spare_062_ao22_0``
     - STATUS bit 2 into the read data
     - A1 and A2 ``_039698_``, B1 ``_037900_``, B2 ``response_error``, Y ``read_term_status``

Two existing pins moved: ``C`` of the read mux gate ``_086140_`` to ``read_term_status``, and
``SI`` of ``u_cfg_regs.cfg_read_data[7]`` to ``response_error_n``. The cluster's flop tie
(``spare_062_tie_flop``) is left with no load and stays, with its output net and no wire. The
NOR2, OAI22, XNOR2 and BUFx8 of the cluster stay free on their tie.

Routing
=======

Release 1.1's held-wire round (``flow/eco_route.tcl``, phase ``scratch``) routes every net
without a wire in a scratch design where each other wire is a special wire that the router
cannot move. ``flow/fix_route.py`` writes that scratch design and splices the result back.

- A net that lost a pin (and every new net) is routed again whole: 9 nets.
- A net that only gained loads keeps its wire. Its new pins form a branch net whose other pin is
  a free stretch of the old wire (three pitches clear of the net's other shapes), and the branch
  is appended to the net's wire: 6 nets.
- Wires of nets with a non-default rule (the clock trunks) become obstructions as wide as the
  rule's spacing exceeds the layer's, since a special wire loses its net's rule.
- Signal layers M2 to M4 only (``MAX_ROUTING_LAYER = M4``, clock layers from M2).

::

   ECO ROUTE: 72403 nets held as 1389850 special boxes, 15 nets to route
   ECO ROUTE: 0 violations
   ECO ROUTE: 0 nets left without wires

.. list-table::
   :header-rows: 1

   * - Net
     - Routed
     - Shapes
     - Length (um)
   * - ``_005140_`` (chain hop, before the spare)
     - whole
     - 17
     - 3.6
   * - ``_039698_`` (read term)
     - whole
     - 138
     - 61.0
   * - ``read_term_status``
     - whole
     - 31
     - 27.8
   * - ``response_error``, ``_event``, ``_n``, ``_next``, ``_quiet``
     - whole
     - 10, 10, 25, 13, 10
     - 2.6, 0.5, 4.6, 2.5, 1.7
   * - ``spare_062_tie_logic_net``
     - whole
     - 33
     - 3.8
   * - ``_001127_``, ``_000978_`` (count pulses)
     - branch
     - 22, 30
     - 21.0, 22.7
   * - ``_037900_`` (STATUS decode)
     - branch
     - 39
     - 19.0
   * - ``net9698`` (core reset)
     - branch
     - 46
     - 13.2
   * - ``clknet_leaf_85_clock_root_regs``
     - branch
     - 10
     - 1.3
   * - ``net10970`` (scan enable)
     - branch
     - 8
     - 3.9

Lengths are the sums of the routed shapes' long sides, vias' pads included.

The fix stage (``make r121_fix``) took 2 min 50 s from the database edit to the spliced wires
(edit 25 s, scratch design 5 s, routing round 2 min 10 s, splice 7 s), and 10 min with the final
report and the GDS.

Masks
=====

``scripts/mask_diff`` against release 1.2's final database:

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes added
     - Shapes removed
     - Mask
   * - M1, V1
     - 25, 25
     - 20, 20
     - changed, only at the V1 vias on the pins of the 15 changed nets
   * - M2, V2
     - 240, 140
     - 63, 24
     - changed
   * - M3, V3
     - 293, 55
     - 54, 10
     - changed
   * - M4
     - 83
     - 15
     - changed
   * - V4 to V8, M5 to M9
     - 0
     - 0
     - unchanged

Seven masks change: M1, V1, M2, V2, M3, V3 and M4. The sign-off configuration holds every layer
from V4 up under ``[frozen]`` ``layers``, with ``base_layers``, ports, pins, pin order and outline.

GDS comparison
--------------

``scripts/gds_xor OLD NEW TOP`` compares two GDS files mask by mask. It flattens both from the top
cell and XORs every layer and datatype found in either file with KLayout's tiling processor, on 8
threads and 20 um tiles. It compares each layer's texts by string and position, since texts have
no area. Layer names come from the platform's KLayout technology and layer properties. The script
fails on a missing or unreadable file, a missing top cell or a layer it cannot process. It also
fails on a placed cell without geometry unless ``--allow-empty`` names it. The fake memories have
no GDS by design (``GDS_ALLOW_EMPTY = fake.*`` in the flow configuration), so we pass
``--allow-empty 'fake.*'`` and the script compares the 18 macros' placements instead.

Release 1.2 against release 1.2.1, ``6_final.gds`` of each, took 71 s wall and 312 s of CPU, with
880 MB at most (``runs/excerpts/release121_gds_xor.txt``):

.. list-table::
   :header-rows: 1

   * - Layer
     - XOR area (um2)
     - XOR polygons
   * - M1 (19/0), V1 (21/0)
     - 0.0015, 0.0107
     - 10, 33
   * - M2 (20/0), V2 (25/0)
     - 0.8101, 0.0531
     - 91, 164
   * - M3 (30/0), V3 (35/0)
     - 2.1846, 0.0281
     - 109, 65
   * - M4 (40/0)
     - 1.2410
     - 32

The other 35 layers and datatypes are the same. These are the cells' own layers from well to V0,
the threshold and SDT layers, the boundary and die area, V4 to V8, M5 to M9, and the pin and label
layers with their texts. The 18 macro placements are the same.

The GDS XOR and ``scripts/mask_diff`` (above) name the same seven masks, M1, V1, M2, V2,
M3, V3 and M4, and nothing from V4 up. No layer differs in one and not the other. The layers that
only the GDS holds are all unchanged, as a fix without added, moved or resized cells and with the
same ports should leave them. The counts differ because the XOR counts merged polygons of the
difference, while ``scripts/mask_diff`` counts boxes with their nets. Counted without nets by a
one-off script on the two databases, V1 has 19 boxes added and 14 removed, which makes the XOR's
33. The 6 other boxes stay in place and change net where a pin moved. V2 (140 and 24) and V3 (55
and 10) match the XOR's 164 and 65 in the same way. The M1 difference is 10 slivers of 0.0015 um2
in all, because most of the new and removed V1 pads lie on the cells' M1 pins, which stay on the
mask.

A flat XOR without tiles, on one thread, gave the same area and polygon count on all 42 layers in
287 s.

Faults of the GDS comparison
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tests/faults/plant_gds_shape.py`` writes a copy of release 1.2's GDS with one M6 box of 0.5 by
0.064 um at the die's centre, 0.020704 um2 of it clear of the existing M6. Against release 1.2 the
script reports M6 (60/0) alone as differing, with 0.020704 um2 in 1 polygon, and exits 0. A missing
file, the first 20 MB of the GDS, the wrong top cell and the run without ``--allow-empty`` each
print ``FAIL`` with the reason and ``GDS XOR FAIL`` and exit 1.

Not run in the GDS comparison
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- A layer that the tiling processor cannot process is reported as ``FAIL layer``. The path was
  seen in development on an earlier form of the script, and not on this one.
- The text comparison was not seen to fail on a planted label.
- The check is not part of the sign-off configuration or of a make target.

Clock-net spacing
=================

``scripts/clock_spacing`` counts new wire shapes closer to a wire of a net with a non-default rule
than that rule's spacing (0.036 um on M2 and M3, 0.048 um on M4 for the tree's trunks)::

   641 new wire shapes on 15 nets, against 498 nets with a non-default rule
   new shapes closer than a non-default spacing: 0
   CLOCK SPACING PASS

On the planted fault (``tests/faults/plant_clock_neighbour.py``, a wire beside a trunk at M3's
own spacing) it reads ``new shapes closer than a non-default spacing: 1`` and fails; that fault
is the ``[[fault]]`` ``clock_neighbour_planted`` of the release.

Timing
======

Setup at SS and hold at FF, both modes, from sign-off's timing of release 1.2 (its record run) and
of release 1.2.1 (its record run, below):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup at SS, 1.2
     - Setup at SS, 1.2.1
     - Hold at FF, 1.2
     - Hold at FF, 1.2.1
   * - ``func``
     - +18.7 ps
     - +18.7 ps
     - +3.2 ps
     - +3.2 ps
   * - ``shift``
     - +3,534.8 ps
     - +3,534.8 ps
     - +3.2 ps
     - +3.2 ps

The worst paths through the fix's cells (``make r121_fix_timing``, one corner a session):

- Setup at SS: +140.1 ps, from ``u_apb_bridge.cfg_address[4]`` (``pclk``) through the STATUS
  decode's old gates, ``spare_062_ao22_0`` and the read mux to ``cfg_read_data[2]``, under the
  crossing's 888.9 ps maximum delay. The same endpoint had +209.4 ps on release 1.2, so the spare
  AO22 and the 89 um of the read term's two nets cost 69 ps there. The worst path of ``clk``
  alone through the fix ends at the same register at +329.0 ps (1.2: +341.6 ps).
- Hold at FF: +15.5 ps, the scan shift hop from ``cfg_read_data[22]`` into the spare flop's SI.
  The hop out of the spare flop into ``cfg_read_data[7]`` has +21.3 ps (1.2, the same hop
  without the spare: +14.7 ps). The spare flop's D has +30.6 ps. No path needed hold delay, so
  no spare buffer was used.

Clock and power
===============

- ``clk`` has 10,578 sinks and 80 spare flops stay off the tree. Insertion is 182.9 to 247.2 ps at
  SS and 123.2 to 164.4 ps at FF, skew 64.2 and 41.1 ps, as on release 1.2.
- The spare flop's clock arrives at 215.2 ps at SS (145.7 ps at FF). The ``cfg_regs`` flops on
  its leaf arrive at 214.5 to 215.4 ps (144.9 to 145.8 ps), and the whole leaf at 212.1 to
  216.3 ps (142.4 to 146.6 ps).
- Hold buffers 5.06% and SLVT 7.0%, as before.
- Power 162.35 mW (release 1.2: 162.39 mW), from the workload's activity. IR drop 1.17% on VDD
  and 1.35% on VSS, the worst rail (release 1.2: 1.35%), both static with ideal supplies.

Scan and spares
===============

``scripts/scan_shift_sim`` passes through all 17 chains. Chain 12 has 660 flops (659 before) and
its parity turned from 1 to 0 with the spare's inverting QN; the other chains are as before. The
spare map marks cluster 062's six spares used: 80 clusters stay whole. The largest distance from a
standard cell to a whole cluster stays 18.09 um (at 77.17, 134.32 um). Near cluster 062 it rose
by at most 9.99 um, at 122.04, 104.36 um, to 15.34 um.

Trials
======

Four routing trials on a copy of the fix's database decided the method.

1. Release 1.1's round as it stands freed 63 held nets that touched pins of the 15 changed nets,
   which a metal-only fix must not do. Stopped after the count.
2. Every other wire held (a guarded change to ``flow/eco_route.tcl``) and the 15 nets routed
   whole on M2 to M4: 0 violations in 168 s, but ``scripts/clock_spacing`` found one new M3 shape
   0.018 um from ``clknet_0_pclk``, whose rule asks for 0.036 um.
3. The same with obstructions at the rule's spacing: 0 violations and 0 shapes too close, but
   ``scripts/mask_diff`` showed M5 to M7 and V4 to V6 changed. Two of the nets routed whole had
   wires above M4 before (the clock leaf on M5 to M7, the read mux's bit 2 net on M5), and the
   leaf's 30 old sinks had new wires.
4. Branches for the nets that only gained loads, the read term moved down to an OR input whose
   wire stays on M2 to M4, and the obstructions: 0 violations, masks M1 to M4 only, 0 shapes too
   close. Its first run left 8 violations where the branch pins touched the held wire's vias, and
   the three-pitch clearance removed them.

The guarded change to ``flow/eco_route.tcl`` went back out, so that release 1.2's stages keep their
inputs. Its rebuild of release 1.2's tail with that change gave ``6_final.def`` and
``6_final.v`` identical to the signed-off ones.

Sign-off
========

The first record run, ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=14`` in a clean
checkout at 926448d, found every flow stage up to date by content hash and took 27 min 48 s with
the views::

   PASS  rebuilt      8 of 8 items passed, 3 s
   PASS  equiv        6 of 6 items passed, 218 s
   PASS  frozen       15 of 15 items passed, 300 s
   PASS  gatesim      24 of 24 items passed
   PASS  faults       10 of 10 items passed, 206 s
   SIGNOFF PASS layton_emb_1_2_1: 31 passed; not applicable: antenna, levels, record

``gatesim`` ran the bench, with the ``STATUS.response_error`` tests, on the fixed netlist. Its
figures in ``runs/signoff.csv``: setup +18.688 ps, hold +3.234 ps, wire 393,277 um (release 1.2:
393,127 um), cell area 9,943.4 um2 as before, 62,446 cells synthesized from release 1.2.1's RTL
(release 1.1's: 62,344). The project's checks after it all passed: scan shift, both clock reports,
the view check, utilization (56.7%), the spare map, the clock-net spacing count and the four-state
reset check on the RTL and on the synthesized netlist.

The first release run, ``signoff run signoff/layton_emb_1_2_1.toml --release -j 14`` in a clean
checkout at f5d00dc on the same build, passed every check but one item of ``faults``::

   ERROR faults       12 of 13 items passed, 257 s
           error clock_neighbour_planted: the command prints 'closer than a non-default spacing' without the fault too
   SIGNOFF FAIL layton_emb_1_2_1 (not signed off): 31 passed; failed: faults; not applicable: antenna, levels

The clock-net spacing check prints its count, ``new shapes closer than a non-default spacing: 0``,
in a passing run too, so the fault's text was no sign of the fault. The fault now looks for the
check's verdict, ``CLOCK SPACING FAIL`` (e6c2fef), which a passing run never prints.

The second release run, in a clean checkout at e6c2fef on the same build, took 18 min 48 s::

   PASS  frozen       15 of 15 items passed, 326 s
   PASS  faults       13 of 13 items passed, 218 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS layton_emb_1_2_1: 32 passed; not applicable: antenna, levels

``frozen`` held base layers, ports, pins, pin order, outline and the layers V4 to V8 and M5 to M9
against release 1.2's final database. ``faults`` caught all 13 plants: the six ``READ_LIMIT`` and
four ``STATUS.response_error`` patches (bench), the model without margins (view check), the
removed spare clusters (spare map) and the clock wire's neighbour (clock-net spacing).
``signoff/pending`` is empty. In the same checkout ``make final``, ``make release``,
``make release12`` and ``make release121`` found every stage up to date.

32ffa23 then took the file headers out of ``flow/spare_fix.py``, ``flow/fix_route.py`` and the
mapping, a change of comments alone. The fix stage ran again on it (10 min 46 s) and gave
``6_final.def``, ``6_final.v`` and the chain list byte for byte as before. The record run in a
clean checkout at 32ffa23 gave ``SIGNOFF PASS layton_emb_1_2_1: 31 passed`` with the same
figures (``runs/signoff.csv`` unchanged) and every project check passed, in 31 min 35 s
(``runs/excerpts/release121_summary.txt``). The release run in a clean checkout at 32ffa23, on
that build, gave ``SIGNOFF PASS layton_emb_1_2_1: 32 passed; not applicable: antenna, levels`` in 20 min 57 s.

Not run or not checked
======================

- ``flow/spare_fix.py`` refuses a spare that is not free: run again on release 1.2.1's own final
  database it stops with ``SPARE FIX FAIL: spare spare_062_nand2_0/A is not on a tie``. Its check
  that no cell moved, and the splice's check that each spliced wire is the held wire and the
  routed one together, were not seen to fail.

- The scan shift hop into the spare flop has +15.5 ps of hold at FF with no spare buffer; nothing
  was added, since no path failed.
- ``scripts/mask_diff`` compares the wiring of two databases; the GDS was not compared mask by mask.
- The clock-net spacing count covers new shapes against wires of nets with a rule. A net with a
  rule that gets new wires fails the check unread, since its spacing to other wires is not
  counted.

=============================
Layton-EMB integration notes
=============================

Layton-EMB is one hard macro in ASAP7 that gathers embedding rows from the memory fabric and
pools them into bags. The accelerator places 32 of them, one on each fabric port. These notes give
what the chip needs to place, clock, reset and drive one instance. The ports, registers and
transfer rules are in *Layton-EMB interface*, and the derivations in *Layton-EMB plan*.

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Function
     - Scan shift
     - Pin
   * - ``clk``
     - 888.9 ps (1.125 GHz)
     - 10 ns
     - south edge, M5, in the accumulator channel nearest the middle
   * - ``pclk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns
     - north edge, with the APB pins

Inside the block the insertion from the ``clk`` pin to every flop and SRAM clock pin is at most
350 ps, and the skew at most 80 ps. Port delays count from the mean clock arrival at the block's
port registers, so the chip's tree must bring its own launching and capturing flops to that same
arrival. The block's Liberty arcs include its own insertion. The neighbours' trees are balanced to
these figures, measured on the final layout with extracted wires (route-3). The sink figures are
from the clock report, with no driver on the clock pin, as in the Liberty model. The port
register mean is signoff-3's and includes the BUFx2 that the SDC puts on the pin.

.. list-table::
   :header-rows: 1

   * - Pin
     - Corner
     - Earliest sink
     - Latest sink
     - Mean at the port registers, with the SDC's driver
   * - ``clk``
     - SS
     - 190.0 ps
     - 242.9 ps
     - 224.5 ps
   * - ``clk``
     - FF
     - 127.6 ps
     - 167.5 ps
     - 150.5 ps
   * - ``pclk``
     - SS
     - 44.0 ps
     - 49.9 ps
     - 67.9 ps
   * - ``pclk``
     - FF
     - 29.3 ps
     - 34.9 ps
     - 41.9 ps

``test_mode`` is static. It is 0 in function and 1 in scan, where it bypasses the reset
synchronizers (and, up to release 2.0, enables the clock gates). Releases up to 2.0 have two timed
modes, ``func`` and ``shift``, each with its own SDC, and release 2.1 adds ``capture`` and
``at_speed`` (section Scan).

Resets
======

``rst_n`` resets the core domain and ``presetn`` the APB domain. Both are active low and are
sampled by the clock of their domain, so their assertion and release are synchronous inside the
block.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n``
     - 64 ``clk`` cycles (56.9 ns at 888.9 ps, 53.3 ns at 833.3 ps)
     - all work in flight abandoned, counters, bases and enable cleared
   * - ``presetn``
     - 4 ``pclk`` cycles
     - APB bridge to idle, core keeps running with its configuration
   * - Both
     - 64 ``clk`` cycles and 4 ``pclk`` cycles
     - both of the above, released in either order

Both clocks must run during either reset. The 64 cycles of ``clk`` assume ``pclk`` at its 10 ns
period and cover a ``pclk`` period of up to about 27 ns at 888.9 ps and about 25 ns at 833.3 ps. The core ports (``idx_ready``,
``rsp_ready``, ``pool_valid``, ``req_valid``) are low from the second ``clk`` edge after ``rst_n``
falls to the second edge after it rises. An APB access while the block sees its core in reset
ends with ``apb_pslverr``.

Enable sequence
===============

After every core reset the index stream stays closed until software has set it up:

#. Start the first access with ``rst_n`` high for the 2 ``pclk`` cycles before its setup cycle.
   An earlier access may end with ``apb_pslverr``.
#. Write ``BASE_LO[t]`` and ``BASE_HI[t]`` for every table t in use. Bases are 128-byte aligned.
#. Write ``READ_LIMIT`` with this engine's share of the fabric's reads (0 for no cap). A core
   reset clears it.
#. Write 1 to ``CTRL.enable``.

To change a base in operation, clear ``CTRL.enable``, wait until ``STATUS.idle`` reads 1, write
the base and set the enable again. A base write while enabled or busy ends with ``apb_pslverr``
and changes nothing. Clearing the enable stops the index stream at the next bag boundary.

Fabric port
===========

- Every read is 128 bytes at ``req_addr`` with tag ``req_tag``. At most one read per tag is
  outstanding and at most 256 in all. The block takes responses in any order.
- A response row is four beats with the tag of its read, beat 0 first and ``rsp_last`` on beat 3.
  Rows are not interleaved. A row whose tag is not pending, or whose framing is wrong, is taken
  as four beats and counted.
- The fabric port must be flushed with a core reset of the block. No response to a read issued
  before the reset may arrive after it, because its tag may be reissued and the stale row would
  be taken for the new read.
- ``READ_LIMIT`` (release 1.1) caps the reads outstanding, so that software can share the
  fabric's read capacity between the 32 engines. It can be written at any time. At a limit L and
  a round trip of R cycles an engine starts at most L reads in any R + 4 cycles, and the cap
  never withdraws a request on offer (interface, section Fabric request). Release 1.1 changes no
  port, pin or timing budget of release 1.0.
- Full rate (one pooled row every 8 cycles) holds within the range of round trips and bag sizes
  in the plan, section Supported range, from release 2.1. Releases 1.0 to 2.0 can run up to about
  8.03 cycles a row at its edges. At a round trip of 500 cycles it needs bags of 3 rows or
  more, and at 950 cycles bags of 10 rows or more. Outside that range the block stays correct
  and runs slower.

Dispatcher and consumer
=======================

- The indices of one bag are sent back to back on the index stream and the last one carries
  ``last``. Other bags' indices must not come between them.
- After a core reset the dispatcher restarts at a bag boundary. The rest of a bag cut by the
  reset is never sent.
- Bags leave in the order in which they finish, not in index order, each as four beats with
  ``pool_bag`` on every beat and ``pool_last`` on beat 3.
- The consumer drops a bag that ends without ``pool_last``, since a core reset can cut a bag
  after any beat.

Pins
====

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
   * - West
     - index stream (top, under the north-west macros), pooled output (below)
     - M4
   * - East
     - fabric response (upper part), fabric request (below)
     - M4
   * - North
     - APB, ``pclk``, ``presetn``
     - M5
   * - South
     - ``clk`` (middle), ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in`` (west part),
       ``scan_out`` (east part)
     - M5

Port budgets, counted from the mean clock arrival at the block's registers, are 355 ps on the
index stream, 400 ps on the pooled output, 480 ps on the fabric ports, 5 ns on APB, and 30% of
the period on reset, test and scan ports. The chip must meet them outside the block.

Power
=====

The block's supply pins ``VDD`` and ``VSS`` are M9 straps, 1.6 um wide at a 10.8 um pitch, that
run the full height of the block. Measured from the block's lower left corner, the ``VDD`` straps
start at x = 6.612 um (18 straps) and the ``VSS`` straps at x = 1.212 um (19 straps). The chip's
M9 mesh continues these straps at the same pitch and offsets, or its bumps land on them. The block
uses M1 to M7 for signals and M8 and M9 for its own grid.

The block holds its static IR drop to 3% of the supply on each rail, measured from its M9 pins.
On the final layout (route-3) it is 1.19% on ``VDD`` and 1.51% on ``VSS`` at
164.8 mW (the workload at TT). The chip's drop to the pins adds to it, so the chip grid must stay within what its own
budget leaves for this level.

Keep-outs
=========

- The abstract obstructs M1 to M8 over the whole outline, because the block's cells, signal
  wires and M8 mesh fill it. The chip routes over the block on M9 only, between the supply
  straps.
- Signal pins sit on the block's edges, on M4 (west and east) and M5 (north and south). The chip
  reaches them from outside the outline, on the same layer.
- The block has no placement halo of its own. The rows of chip cells may abut it, but the chip
  should leave room outside the edges for its own repeaters on the 787 signal pins.

Scan
====

There are 17 chains, 16 on ``clk`` (``scan_in[15:0]`` to ``scan_out[15:0]``, 678 flops each in
release 2.1, 658 or 659 in earlier releases) and one on ``pclk`` (``scan_in[16]`` to ``scan_out[16]``, 84 flops). Chains shift at 100 MHz
with ``test_mode`` and ``scan_en`` at 1, and invert because ASAP7 scan flops have QN only. The four
reset synchronizer flops are the only flops not on a chain. ``rst_n`` and ``presetn`` may be at
either level during shift. A capture pulses one clock only, never ``clk`` and ``pclk`` together,
since the paths between them are asynchronous crossings.

``handoff/layton_emb_scan_chains.txt`` describes the chains for pattern generation: the shift and
capture conditions, then for each chain its ports, clock and length, and its cells in shift order
from ``scan_in``, each with its polarity (the inversion from ``scan_in`` to the cell's input). Hold
buffers on a chain are listed as buffers. There are no lockup latches. ``scripts/scan_chains``
writes it from the final database.

From release 1.3 the order within the chains is new. The chains are stitched again after the clock
tree, so that each walks the flops of one clock leaf before it moves on, and the flops of each
chain differ from release 1.2.1's. Patterns made for release 1.2.1 do not apply to release 1.3.

Test modes of release 2.1
-------------------------

Release 2.1 is the part that a new chip takes. It has four modes, each with its own SDC and its
own timing models at SS and FF.

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 16 46

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``clk``, ``pclk``
     - Port budgets
   * - ``func``
     - 0
     - 0
     - 833.3 ps, 10 ns
     - functional
   * - ``shift``
     - 1
     - 1
     - 10 ns, 10 ns
     - 3 ns (30%) on every port
   * - ``capture``
     - free
     - free
     - 10 ns, 10 ns
     - 3 ns (30%) on every port
   * - ``at_speed``
     - 1
     - 0
     - 833.3 ps, 10 ns
     - functional, resets held released

The clock gates' test enable is ``scan_en``, so every gate is open in shift and follows its
functional enable in capture. With ``test_mode`` = 1 each reset synchronizer passes its raw pin and
every SRAM wrapper returns a bypass word built from logic beside the macro, so no SRAM's unknown
contents reach a capture. The chain description gives the two procedures. In short, ``scan_en``
must settle within one 10 ns shift cycle after each change, a stuck-at capture pulses ``clk`` or
``pclk`` once, and a launch-on-capture pulses ``clk`` twice 833.3 ps apart with both resets
released.

No unknown source is left in capture on the block's own logic. The four reset synchronizer flops
are not loaded by the chains, but with ``test_mode`` = 1 nothing reads them. The SRAM arrays
themselves are tested neither by scan nor by a memory test inside the block, so their test is the
chip's, through the block's function or a memory test of the chip's own.

Releases 1.3 and 2.0 keep the test enable on ``test_mode`` and have no SRAM bypass. In their
capture every clock gate is open, the SRAM read data is unknown and pattern generation must treat
it so, and ``scan_en``, ``test_mode`` and the resets are not timed to the flops in test mode and
must settle within a shift cycle before capture.

The chip times shift through the ``shift`` model (see Timing models below), or with the block's
``shift`` SDC on the netlist: both clocks at 10 ns, and 3 ns (30% of the period) outside the block
on every port. Chain 16 shifts on ``pclk``, and its ``scan_in[16]`` and ``scan_out[16]`` are timed
against ``pclk``. In function, ``scan_en`` and ``test_mode`` are held at 0.

Spare cells
===========

From release 1.2 the base layers hold spare clusters for fixes made in metal alone. Each cluster
has a NAND2, a NOR2, two inverters, an AOI22, an OAI22, an XNOR2, an AO22, a BUFx8 and one scan
flop (``SDFHx1``), with every input on one of the cluster's two ``TIELOx1`` cells and every
output open. The clusters are spread so that every standard cell has a whole cluster within
20 um along the axes. The cell list, the reasons and the amount are in *Layton-EMB plan*, section
Spare cells.

The spare map, ``handoff/layton_emb_spares.txt``, lists every spare with its kind, master, centre,
orientation, state (free or used) and tie cell, then the count and area of each kind and the
figures. ``scripts/spare_map`` writes it from a database and finds the spares for a fix::

   scripts/spare_map build/flow/results/asap7/layton_emb/v1_2/6_final.odb --near 120.5 64.0
   scripts/spare_map build/flow/results/asap7/layton_emb/v1_2/6_final.odb --net req_valid

Both list the nearest free spares of each kind, by distance along the axes from the point or from
the centre of the net's pins (for ``req_valid`` on release 1.2, cluster ``spare_042`` at 11.6 to
13.4 um). The map of release 1.2 holds 81 clusters of 12 cells, 121.6 um2 in all (1.21% of the
standard cell area), and the largest distance from a standard cell to a whole cluster is 18.09 um.

Release 1.2.1 took six spares of cluster ``spare_062`` (124.5, 103.3 um) for
``STATUS.response_error``: the NAND2, both inverters, the AOI22, the AO22 and the scan flop. The
map marks them used, and the cluster is no longer whole. The largest distance from a standard cell
to a whole cluster stays 18.09 um, and the use raised it by at most 9.99 um, at 122.04, 104.36 um
(to 15.34 um).

A metal-only fix changes the signal wiring on M1 to M7 and the vias V1 to V6, and nothing else:
no cell, no cell-internal shape, no via V0 and no power rail or strap. It takes each chosen spare
input off its tie net, connects it and the spare's output to the logic, and routes those nets
again while every other wire is held. A spare flop also goes onto the nearest ``clk`` leaf net
(its ``CLK`` then counts in the clock report) and, for full scan, onto the nearest ``scan_en``
net and into a chain between two neighbours, as the plan describes. The fix is then signed off
like any release: timing at both corners on the new extraction, DRC, LVS and the spare map.

Masks of release 1.2.1
----------------------

Release 1.2.1 is release 1.2 with new M1, V1, M2, V2, M3, V3 and M4 masks, seven in all. Every
mask below M1 (the base layers) and every mask from V4 up (V4 to V8, M5 to M9) is release 1.2's,
as ``scripts/mask_diff`` shows against release 1.2's final database. M1 and V1 change only at the
vias on the pins of the changed nets. A chip that already holds release 1.2's base layers takes
release 1.2.1 with those seven masks.

Release 1.3
-----------

Release 1.3 is a new base. Its layout was made again from synthesis, so every mask changes and the
spare mapping of release 1.2.1 (``flow/response_error_fix.toml``) does not apply to it.
``STATUS.response_error`` is made by synthesis, and all 81 spare clusters are whole. A fix to
release 1.3 finds its spares again in release 1.3's spare map. After routing, 247 of the clock
tree's 386 dummy loads were taken out for power and 4 cells swapped to SLVT; no port, pin, function
or spare changed, and the views and clock reports in ``handoff/`` are those of this final layout
(``clk`` insertion 174.0 to 230.8 ps at SS, skew 56.8 ps).

The next fix
------------

The next fix starts from release 1.3's final database in a flow variant of its own, in the same
way as release 1.2.1's:

- Write a mapping file like ``flow/response_error_fix.toml``: each tap as a query (a register's
  pin, a function of ports and registers, an OR input of a register's data path, a clock leaf or a
  chain hop), and for each spare its cluster, its function and the net on each pin. Find the spares
  with ``scripts/spare_map --near`` and ``--net``, and take free ones from a cluster near the
  logic.
- ``flow/spare_fix.py`` checks each spare free, makes the connections and checks that no cell moved.
  A net that only gains loads keeps its wire, and every other changed net loses it.
- ``flow/fix_route.py`` and release 1.1's held-wire round route the changed nets on M2 to M4, with
  every other wire held. A net that kept its wire gets a branch from a free stretch of it to its
  new pins, so the wires above M4 and every other net's wires stay as they were.
- ``scripts/clock_spacing`` must read 0 new shapes closer to a clock net than its rule's spacing,
  and ``scripts/mask_diff`` lists the masks that changed.
- Sign off with a configuration of its own, whose ``[frozen]`` table starts from the previous
  release's final database and holds ``base_layers`` and the layers above the change.

A fix that needs a layer above M4, for a long net or a crowded area, changes more masks. The
record of the fix names them.

1.2 GHz grade
=============

Release 2.0 is the block's 1.2 GHz grade, for the accelerator's faster bin. It takes the same slot
as release 1.3: outline, pins, pin order, supply pins and keep-outs are release 1.3's, and the
abstract differs only where the layout under it does. What changes for the chip:

- ``clk`` runs at 833.3 ps at SS (1.2 GHz), with the same uncertainty and OCV. ``pclk`` and the
  shift clock stay at 100 MHz.
- The port budgets outside the block are the same in ps (index 355 ps, pooled output 400 ps,
  fabric request and response 480 ps, APB 5 ns). The reset, test and scan ports on ``clk`` take
  30% of the shorter period, 250 ps.
- The RTL is release 1.2.1's, so every port event falls in the same cycle as in release 1.3, and
  the chip's dispatcher, consumer and fabric see no change of protocol.
- The macro powers for IR drop are 1.92 mW for each regfile and 1.07 mW for each RAM, scaled by
  the clock.
- Each lookup macro's read clock is tapped higher in the tree, inside the flops' own range of
  insertion (*Layton-EMB plan*, section 1.2 GHz grade). The insertion and skew that the neighbours'
  trees are balanced to are in the grade's clock reports.

The grade's views are in ``handoff/grade_1200/`` beside release 1.3's, and ``make views20``
builds them into ``build/views_1200/``. Its timing models carry the block's own derated timing at
every port, as release 1.3's do. The slacks below are the block's own in the ``func`` mode at
833.3 ps, on release 2.0's final layout with extracted wires, as the view check of its record run
read them (setup at SS, hold at FF, worst port of each interface).

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget outside the block
     - Input setup
     - Output setup
     - Input hold
     - Output hold
   * - Index stream
     - 355 ps
     - 202.8 ps
     - 180.0 ps
     - 12.2 ps
     - 61.1 ps
   * - Pooled output
     - 400 ps
     - 39.3 ps
     - 171.8 ps
     - 13.2 ps
     - 43.4 ps
   * - Fabric request
     - 480 ps
     - 54.0 ps
     - 83.5 ps
     - 10.2 ps
     - 48.3 ps
   * - Fabric response
     - 480 ps
     - 22.7 ps
     - 87.3 ps
     - 7.3 ps
     - 55.9 ps
   * - APB
     - 5 ns
     - 4,520.2 ps
     - 4,799.3 ps
     - 8.8 ps
     - 42.8 ps
   * - Reset, test, scan
     - 250 ps on ``clk``, 3 ns on ``pclk``
     - 339.4 ps
     - 206.2 ps
     - 6.3 ps
     - 73.4 ps

Inside the block the grade's ``clk`` insertion is 190.6 to 244.7 ps at SS and 125.7 to 167.7 ps at
FF, with 54.1 and 42.1 ps of skew (the clock reports in ``handoff/grade_1200/``). In release 2.1
it is 172.7 to 249.9 ps at SS and 117.9 to 176.4 ps at FF, with 77.1 and 58.4 ps of skew
(``handoff/grade_1200_test/``): three leaves of the register tree that clock the index ingress
register are tapped one level higher, about 20 ps earlier at SS, and 21 retry-queue gates and
registers are clocked late by a buffer of their own, to give their enables and data more time.
Every flop and SRAM clock pin with its insertion is in the clock pin tables.

Port timing
===========

Port budgets count from the mean clock arrival at the block's port registers. The slacks below
are the block's own in the ``func`` mode, on its final layout with extracted wires (route-3), for
paths between the ports and the block's registers, as ``make check_views`` read them in
release-1.0.1 (setup at SS, hold at FF, worst port of each interface).

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Budget outside the block
     - Input setup
     - Output setup
     - Input hold
     - Output hold
   * - Index stream
     - ``idx_*``
     - 355 ps
     - 245.8 ps
     - 234.8 ps
     - 14.5 ps
     - 54.7 ps
   * - Pooled output
     - ``pool_*``
     - 400 ps
     - 31.6 ps
     - 189.9 ps
     - 18.3 ps
     - 46.5 ps
   * - Fabric request
     - ``req_*``
     - 480 ps
     - 60.5 ps
     - 98.0 ps
     - 12.5 ps
     - 45.7 ps
   * - Fabric response
     - ``rsp_*``
     - 480 ps
     - 100.3 ps
     - 105.4 ps
     - 11.3 ps
     - 56.6 ps
   * - APB
     - ``apb_*``
     - 5 ns
     - 4,579.7 ps
     - 4,805.1 ps
     - 8.0 ps
     - 41.5 ps
   * - Reset, test, scan
     - ``rst_n``, ``presetn``, ``test_mode``, ``scan_*``
     - 30% of the period
     - 393.4 ps
     - 369.9 ps
     - 3.2 ps
     - 53.0 ps

The tightest hold is 3.2 ps on ``scan_in[14]``, the same figure that signoff reads for that port.
The port budgets take their reference register from the clock arrivals at the moment the SDC is
read, so any session that times the block must read the SPEF first. Read the other way round, the
reference comes from arrivals without wire delay, and that port read -2.0 ps in release 1.0's view
check.

Views delivered
===============

The Makefile builds every view from the routed block (``make views``). The abstract, the four
timing models, the two clock reports (with release 2.1 their two clock pin tables), the spare map
and the scan chain description are also committed in ``handoff/``, and the release run
compares them with a new build. The GDS, netlist and SPEF are built only, because of their size.
Release 1.1's views came from its ECO layout, release 1.2's and 1.2.1's from their layouts, and
release 1.3's, now in ``handoff/``, from its new layout. The port figures
in this document are route-3's, and release 1.1's are in its record (``runs/release-1.1.rst``).

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - GDS
     - ``layton_emb.gds``
     - the full layout with the SRAM macros
   * - LEF
     - ``layton_emb.lef``
     - outline, signal pins on M4 and M5, supply pins on M9, obstructions on M1 to M8
   * - Liberty
     - ``layton_emb_func_slow.lib``, ``layton_emb_func_fast.lib``
     - timing model of the ``func`` mode at SS and at FF
   * - Liberty
     - ``layton_emb_shift_slow.lib``, ``layton_emb_shift_fast.lib``
     - timing model of the ``shift`` mode at SS and at FF
   * - Netlist
     - ``layton_emb.v``
     - the final Verilog netlist with scan chains
   * - SPEF
     - ``layton_emb.spef``
     - extracted parasitics of the final netlist
   * - SDC
     - ``func.sdc``, ``shift.sdc``
     - the constraints of each mode
   * - Clock report
     - ``layton_emb_clock_slow.txt``, ``layton_emb_clock_fast.txt``
     - insertion range and skew of each clock at SS and at FF, each SRAM clock pin, and hold buffer
       area against cell area
   * - Clock pin table (release 2.1)
     - ``layton_emb_clock_pins_slow.txt``, ``layton_emb_clock_pins_fast.txt``
     - every flop and SRAM clock pin with its clock and insertion at SS and at FF, tab-separated
       under one line that names the database and parasitics it was read from
   * - Spare map
     - ``layton_emb_spares.txt``
     - every spare cell with its place, state and tie, and the spare figures
   * - Scan chains
     - ``layton_emb_scan_chains.txt``
     - the shift and capture conditions, and each chain's ports, clock, length and cells in shift
       order with their polarity

Timing models
=============

Each model is written by OpenROAD's ``write_timing_model`` from the routed and extracted block,
in a session with one corner and one mode loaded, and then corrected port by port. The model
writer sets the block's derates aside, so its arcs alone read better than the block. For every
port we take the block's worst setup and hold slack under its own SDC (OCV of 5% on cells and
wires, 10% on the SRAM arcs, uncertainty in), time the raw model in a wrapper under the same
budgets without derates, and add the difference to that port's arcs. Each model then gives:

- setup and hold of every input against ``clk`` or ``pclk``, with the block's insertion, OCV and
  SRAM derate in,
- a late and an early delay arc to every output, from ``clk`` or ``pclk`` and, in ``shift``, from
  ``rst_n`` through its test bypass to the four handshake outputs. The late arc gives the block's
  latest arrival for setup, the early arc its earliest for hold,
- the clock tree path (insertion) of ``clk`` and ``pclk``, as the model writer measured it
  without derates,
- the input capacitance of every pin, and no driving cell on the clock pins, so the chip's own
  driver is not counted twice.

The margins added to the raw arcs were, in release-1.0.1, 2 to 46 ps on input setup, 3 to 22 ps
on input hold, 2 to 20 ps on the late output arcs and 13 to 172 ps on the early ones.

The models carry neither the block's clock uncertainty nor the chip's OCV. The chip adds both as
for any path. The chip's cell derate then also reaches the model's delay arcs, which already hold
the block's OCV, so those arcs are counted pessimistically unless the chip sets the derate of the
model's cell to 1.

The late and early arcs carry conditions on ``test_mode`` and ``scan_en``. A reader would otherwise
merge them into one. The ``func`` model's arcs hold with ``test_mode`` at 0 (the early arc also
with ``scan_en`` at 0), and the ``shift`` model's with both at 1. The chip must time function with
the ``func`` model and both pins held at 0, or left free, and shift with the ``shift`` model and
both pins at 1 or free. In the wrong mode the arcs to the outputs drop out.

The check arcs are scalar. They hold for the port driver and load of the block's SDC, a
``BUFx2_ASAP7_75t_L`` on every input and 4 fF on every output. A slower input edge at the chip
moves the block's first gate by a few ps that the model does not show. The delay arcs follow the
output load.

The models do not cover:

- the function or any state, so the reset lengths, the enable sequence and the stream rules above
  are not checked by timing,
- the crossing between ``clk`` and ``pclk``, which is synchronized inside the block and has no
  arc,
- the TT corner,
- power, signal integrity or IR drop.

Every figure in them rests on SRAM macros that have a typical view only and carry a 10% derate,
so their arcs are estimates.

How the views were checked
==========================

``make check_views`` reads each of the four models into OpenROAD under a wrapper that drives
every port with the budgets of its mode, and compares the worst setup and hold slack at every
port, and on every combinational arc, with the block's own timing on its routed database in a
session of its own. It fails where a model reads more than 0.5 ps better or 10 ps worse than the
block at any port. In release-1.0.1 every port of every model read within 0.01 ps of the block,
on 6,136 comparisons. The check was run once on the raw ``func`` model at SS, without its
margins, and failed on 1,530 port checks, the worst 37.6 ps optimistic on input setup at
``pool_ready`` and 171.7 ps on output hold at ``rsp_ready``. Each release run of ``signoff`` plants
that fault again. The check also holds the abstract's pin sides and layers to the Pins table, the
supply pins to M9 and the obstructions to M1 to M7 at least.

Not checked: the TT corner, the models against a chip-level timing run of the netlist and SPEF,
input edges other than the SDC's driver, the GDS against the abstract, and the models'
capacitances against the block's.

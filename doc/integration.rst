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
synchronizers and enables the clock gates. The block has two timed modes, ``func`` and
``shift``, each with its own SDC.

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
     - 64 ``clk`` cycles
     - all work in flight abandoned, counters, bases and enable cleared
   * - ``presetn``
     - 4 ``pclk`` cycles
     - APB bridge to idle, core keeps running with its configuration
   * - Both
     - 64 ``clk`` cycles and 4 ``pclk`` cycles
     - both of the above, released in either order

Both clocks must run during either reset. The 64 cycles of ``clk`` assume ``pclk`` at its 10 ns
period and cover a ``pclk`` period of up to about 27 ns. The core ports (``idx_ready``,
``rsp_ready``, ``pool_valid``, ``req_valid``) are low from the second ``clk`` edge after ``rst_n``
falls to the second edge after it rises. An APB access while the block sees its core in reset
ends with ``apb_pslverr``.

Enable sequence
===============

After every core reset the index stream stays closed until software has set it up:

#. Wait until ``rst_n`` has been high for 2 ``clk`` cycles and 3 ``pclk`` cycles. Earlier
   accesses may end with ``apb_pslverr``.
#. Write ``BASE_LO[t]`` and ``BASE_HI[t]`` for every table t in use. Bases are 128-byte aligned.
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
- Full rate (one pooled row every 8 cycles) holds within the range of round trips and bag sizes
  in the plan, section Supported range. At a round trip of 500 cycles it needs bags of 3 rows or
  more, and at 1,000 cycles bags of 10 rows or more. Outside that range the block stays correct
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

There are 17 chains, 16 on ``clk`` (``scan_in[15:0]`` to ``scan_out[15:0]``, about 530 flops
each) and one on ``pclk`` (``scan_in[16]`` to ``scan_out[16]``). Chains shift at 100 MHz with
``test_mode`` and ``scan_en`` at 1, and invert because ASAP7 scan flops have QN only. The four
reset synchronizer flops are the only flops not on a chain.

No shift-mode timing model is written. The chip times shift with the block's ``shift`` SDC: both
clocks at 10 ns, and 3 ns (30% of the period) outside the block on every scan, reset and test port
and on the APB pins. Chain 16 shifts on ``pclk``, and its ``scan_in[16]`` and ``scan_out[16]`` are
timed against ``pclk``. In function, ``scan_en`` and ``test_mode`` are held at 0.

Port timing
===========

Port budgets count from the mean clock arrival at the block's port registers. The slacks below
are the block's own, on its final layout with extracted wires (route-3), for paths between the
ports and the block's registers, as ``make check_views`` read them with the ``func`` SDC.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Budget outside the block
     - Input setup at SS
     - Output setup at SS
     - Input hold at FF
   * - Index stream
     - ``idx_*``
     - 355 ps
     - 242.6 ps
     - 238.0 ps
     - 9.3 ps
   * - Pooled output
     - ``pool_*``
     - 400 ps
     - 28.4 ps
     - 193.1 ps
     - 13.0 ps
   * - Fabric request
     - ``req_*``
     - 480 ps
     - 57.3 ps
     - 101.2 ps
     - 7.2 ps
   * - Fabric response
     - ``rsp_*``
     - 480 ps
     - 97.1 ps
     - 108.6 ps
     - 6.0 ps
   * - APB
     - ``apb_*``
     - 5 ns
     - 4,581.8 ps
     - 4,803.0 ps
     - 6.4 ps
   * - Reset, test, scan
     - ``rst_n``, ``presetn``, ``test_mode``, ``scan_*``
     - 30% of the period
     - 390.2 ps
     - 373.1 ps
     - -2.0 ps

The reset, test and scan row reads -2.0 ps of hold at FF in that session, on a ``scan_in``
input. signoff-3 reads every hold path at FF in both modes as met (+1.4 ps worst, a scan shift
path between flops), and the difference between the two sessions has not been traced.

Views delivered
===============

The Makefile builds every view from the routed block.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - the full layout with the SRAM macros
   * - LEF
     - outline, signal pins on M4 and M5, supply pins on M9, obstructions on M1 to M8
   * - Liberty
     - timing model of the ``func`` mode at SS and at FF, one file a corner
   * - Netlist
     - the final Verilog netlist with scan chains
   * - SPEF
     - extracted parasitics of the final netlist
   * - SDC
     - the ``func`` and ``shift`` constraints of the block
   * - Clock report
     - insertion at every flop and SRAM clock pin at SS and at FF, skew, and hold buffer area
       against cell area

What the Liberty models
=======================

The Liberty model is written from the routed and extracted block, one corner a session. It gives:

- setup and hold of every input against ``clk`` or ``pclk``, and clock to output of every
  output, with the block's clock insertion included,
- the input capacitance of every pin, the clock pins included,
- no driving cell on the clock pins, so the chip's own driver is not counted twice.

It does not model:

- the block's OCV derates, which the model writer does not carry into the arcs,
- the function or any state, so the reset lengths, the enable sequence and the stream rules above
  are not checked by timing,
- the crossing between ``clk`` and ``pclk``, which is synchronized inside the block and has no
  arc,
- scan shift, whose timing the ``shift`` SDC gives,
- power, signal integrity or IR drop.

The chip applies its own OCV to the model's arcs as to any cell. That reaches the clock to output
arcs, but not the setup and hold checks at the inputs, which are check arcs. Those read better
through the model than on the block by up to 36.1 ps at SS and 21.8 ps at FF, so the chip
must keep 40 ps of slack on every path into the block beyond what the model shows.

Every figure in it rests on SRAM macros that have a typical view only and carry a 10% derate, so
its arcs are estimates.

How the views were checked
==========================

``make check_views`` reads the abstract and the model of each corner into OpenROAD under a
wrapper that drives every port with the ``func`` budgets and the chip's OCV, and compares the worst
slack of each interface (input setup, output setup, input hold) with the block's own timing on
its routed database at the same ports. On route-3 the largest difference was 36.1 ps at SS and
21.8 ps at FF, both on input setup, where the model is the more optimistic. The check fails
when the model reads more than 40 ps better than the block, and it failed on the FF model read at
SS. It also holds the abstract's pin sides and layers to the Pins table, the supply pins to M9 and
the obstructions to M1 to M7 at least.

Not checked: the TT corner, the ``shift`` mode through the model, the GDS against the abstract,
the netlist and SPEF in a chip-level timing run, and the model's capacitances against the block's.

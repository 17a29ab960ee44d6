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
350 ps, the figure that the neighbours' trees are balanced to, and the skew at most 80 ps. Port
delays count from the mean clock arrival at the block's registers, so the chip's tree must bring
its own launching and capturing flops to that same arrival. The block's Liberty arcs include its
own insertion.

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

The block's supply pins ``VDD`` and ``VSS`` are M9 straps (1.6 um wide, 10.8 um pitch) across the
whole block. The chip grid connects to them from above. The block uses M1 to M7 for signals and
M8 and M9 for its own grid, so no chip wiring crosses it below M9.

The block holds its static IR drop to 3% of the supply on each rail, measured from its M9 pins
at about 130 mW. The chip's drop to those pins adds to it, so the chip grid must stay within what
its own budget leaves for this level.

Scan
====

There are 17 chains, 16 on ``clk`` (``scan_in[15:0]`` to ``scan_out[15:0]``, about 530 flops
each) and one on ``pclk`` (``scan_in[16]`` to ``scan_out[16]``). Chains shift at 100 MHz with
``test_mode`` and ``scan_en`` at 1, and invert because ASAP7 scan flops have QN only. The four
reset synchronizer flops are the only flops not on a chain.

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
     - outline, signal pins on M4 and M5, supply pins on M9, obstructions on M1 to M9
   * - Liberty
     - timing model at SS, TT and FF, one file a corner
   * - Netlist
     - the final Verilog netlist with scan chains
   * - SPEF
     - extracted parasitics of the final netlist
   * - SDC
     - the ``func`` and ``shift`` constraints of the block

What the Liberty models
=======================

The Liberty model is written from the routed and extracted block, one corner a session, with the
block's derates. It gives:

- setup and hold of every input against ``clk`` or ``pclk``, and clock to output of every
  output, with the block's clock insertion included,
- the input capacitance of every pin, the clock pins included,
- no driving cell on the clock pins, so the chip's own driver is not counted twice.

It does not model:

- the function or any state, so the reset lengths, the enable sequence and the stream rules above
  are not checked by timing,
- the crossing between ``clk`` and ``pclk``, which is synchronized inside the block and has no
  arc,
- scan shift, whose timing the ``shift`` SDC gives,
- power, signal integrity or IR drop.

Every figure in it rests on SRAM macros that have a typical view only and carry a 10% derate, so
its arcs are estimates.

========================
Layton-EMB design review
========================

The plan was reviewed twice before design work by readers who had only the requirements and the
plan, each finding shown with a failing case. The plan was then fixed. Rows R1 to R11 are the
first review and S1 to S5 the second, which reviewed the plan as fixed after the first. Rows Q1 to
Q6 review the ``READ_LIMIT`` change of release 1.1 (plan, section Read limit), read by a reviewer
who had only the requirements, the plan, the interface and the proposed change with its RTL.
Rows T1 to T12 review the chain order of release 1.3 (plan, section Test), read by a reviewer who
had only the requirements and that section, and the section was then fixed as listed. Release
2.0, the 1.2 GHz grade, changes no RTL, pipeline or port cycle (plan, section 1.2 GHz grade), so
it adds no rows. Rows U1 to U5 review release 2.1's test logic, the constraints of its four modes
and the testability method (plan, section Test), read by a reviewer who had only the requirements,
the plan, the RTL change and the constraints, while the layout was at synthesis. U1 was fixed
before the layout that was kept. Rows V1 to V3 are three faults of every release's RTL, each shown
at the ports, and release 2.1 mends them (plan, sections Retry queue, Response and drain, Pooling
and output). A reviewer who had only the plan, the interface and the RTL change then worked the
mends through cycle by cycle, in simulation with a checker of the new retry places, tag test and
finish queue on every run of the bench, and found no fault (row V4).

Bench runs are named by their plusarg. The Murphi models run with ``make model``. A run marked
"to come" has not been made yet, and the row stays open until it passes. Rows U2 and U5 stay open
with their misses, which release 2.1's record lists.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 32 27

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Random unique rows over 128 two-way sets. A third live key in one set stalled the index at
       L2 and every index behind it until the set's list had been walked. At a 500-cycle round
       trip the rate fell to one row in 10 cycles, with about 48 reads live.
     - high
     - The way is freed on the row's last beat, after head and count move into the row slot's
       ready queue entry from the drain copy. An index that finds its set full parks in a retry
       queue and later indices go on (now 32 entries, S4 and S5).
     - ``+test=workload`` (``cycles_per_row`` at a 500-cycle round trip), ``+test=set_full``
       (later indices pass parked ones), the Murphi message model (a free that wakes no parked
       row fails it)
   * - R2
     - One-row bags hold a bag slot for about L + 35 cycles, so 32 slots keep one bag every 8
       cycles only up to a round trip of about 220 cycles, and one every 17 cycles at 500.
     - medium
     - None in the design, since the 32 bags are a requirement. The plan states the supported
       range of round trips and bag sizes (section Supported range).
     - ``+test=one_row_bags`` (rate at round trips of 500 and 200 against the stated limit)
   * - R3
     - At 16 lanes every accumulator read cycle went to pooling, so finished bags kept their
       slots and ingress starved.
     - low
     - At 16 lanes ``pool_egress`` takes the read port whenever a finished bag waits. Forwarding
       covers every write in the add pipeline whatever its depth.
     - ``+test=capacity`` (back-to-back jobs of one bag). The workload at 16 lanes only if 16 is
       chosen at the first synthesis (to come).
   * - R4
     - ASAP7 scan flops have no reset pin, so about 2,000 flops with an asynchronous reset stayed
       off the chains. A reset in the D path instead let ``idx_ready`` stay high in the cycle
       where ``rst_n`` fell, and the index was lost.
     - high
     - Only the reset synchronizer flops stay unscanned. Every other flop has a synchronous reset
       or none, the four handshake outputs are ANDed with the synchronized reset after their
       flops, and clock gates are forced on in reset.
     - ``scripts/scan_shift_sim`` on the global-route database of cts-2 (17 chains, only the four
       reset synchronizer flops unscanned), ``+test=core_reset``
       (``rst_n`` asserted with ``idx_valid`` high), ``scripts/reset_x_check``
   * - R5
     - Accumulators were never cleared. After reset the first job of a slot added to the macro's
       start content (all ones gives NaN), and bag 33 summed onto bag 1 in slot 0.
     - high
     - An empty bit per bag slot, set by reset and on allocation. The slot's first job adds to
       zero and clears it.
     - ``+test=capacity`` (every slot reused), every bench run from random memory content, the
       bench on the netlist: signoff's gatesim on the synthesized and global-route netlists of
       cts-2 (22 of 22 runs, random and all-ones starts)
   * - R6
     - A core reset alone let a cut bag leave as a well-framed smaller bag, let a consumer join
       two bags' beats, and sent the first reads after it to ``row * 128`` with cleared bases.
     - high
     - ``CTRL.enable``, cleared by the core reset, holds ``idx_ready`` low until software has
       written the bases. The integration rules flush the fabric with the reset, restart the
       dispatcher at a bag boundary and have the consumer drop a bag without ``pool_last``.
     - ``+test=core_reset`` (reset in mid-traffic, an index in the first cycle after, nothing
       taken before the enable), ``+test=reset_sweep``
   * - R7
     - ``presetn`` alone cleared the held address and data just before the core wrote them, so
       register 0 was written with 0. ``rst_n`` alone cleared the held read data before the
       bridge sampled it, so a read returned 0 without ``apb_pslverr``.
     - medium
     - The held address, data, direction and read data have no reset and load only on a new
       access. A cut write takes effect whole or not at all.
     - ``+test=apb_reset`` (APB reset in each ``pclk`` cycle of a write and a read),
       ``+test=reset_sweep``
   * - R8
     - The 34 SRAM clock pins (850 fF) joined the tree after CTS. One regfile on a leaf raised its
       slew from 34 to 128 ps against 60 ps, and the repair left the macros 30 to 64 ps behind
       their flops.
     - high
     - The SRAM clock pins are sinks of the register tree during CTS, or each macro gets a driver
       placed and balanced before CTS. Nothing joins after.
     - clock report at every flop and SRAM clock pin on the first tree of the committed RTL
       (cts-2: the 34 SRAM pins at 252.1 to 281.8 ps among flops at 232.6 to 299.7 ps at SS). On the
       routed layout (signoff-1) 21 of 10,610 clock pins missed the clock slew check at TT (96.0
       ps against 60 ps). On the final layout (signoff-3) none does, and the worst is 34.5 ps
   * - R9
     - With the clock pin mid-south and the north macros' clock pins at the top of their pin
       fields, the trunk was about 200 um and insertion 300 to 335 ps before imbalance and
       derate.
     - medium
     - North pairs are R180 and MX so their clock pins face south. The clock pin sits in a middle
       accumulator channel, and every path has one clock gate level. The router takes one layer
       range for every clock net, and two trials that gave the trunk its own range failed
       (route-2). Resistance-aware global routing takes the trunk up to M6 and M7 instead.
     - clock report on the first tree (cts-2: 232.6 to 299.7 ps at SS, 67.1 ps of skew at SS and
       60.0 ps at FF, after the lane gates were split). On the final layout with extracted wires
       (route-3): 190.0 to 242.9 ps at SS with 52.9 ps
       of skew, 127.6 to 167.5 ps at FF with 39.9 ps, so 107 ps stay under the 350 ps limit. With
       resistance-aware global routing, 8.4 mm of the trunk's 10.8 mm lie on M6 and M7 (0.7 mm on
       route-2), read from the final DEF
   * - R10
     - 8,500 scan flops at 0.36 um2 left 0.067 um2 for each other cell, and lane columns under the
       north-west macros overlapped the lookup logic by 5 to 13 um.
     - medium
     - The outline is set from the first synthesis with scan flops and clock gates mapped. The
       waiter pair stays out of lane columns and shared columns keep 57 um between macros.
     - the first synthesis's cell area (13,117 um2 with macros, 202.5 x 135.0 um die),
       ``scripts/check_floorplan`` in CI (51.9% at placement), the macro placement script's
       column checks
   * - R11
     - The lanes were 51% of the estimated cells, not well over half, and below 1,900 cells a
       lane the sizing rule picks 16 lanes, where egress had no read slot.
     - medium
     - The first synthesis gives the lane share, which is recorded with the run. The sizing rule
       stands and 16 lanes get the egress priority of R3.
     - the first synthesis's per-unit cell report: the lanes are 19,221 of 63,869 cells (30%),
       so the estimate's lane share does not hold. ``LANES`` is 8, since 16 lanes would give
       about 83,000 cells
   * - S1
     - No stall was defined for exhausted waiters. An L2 stall would outlive the forwarding of the
       two updates in the write path, and a lookup would compare against a stale word.
     - high
     - Admission at L1 reserves a waiter, a request queue place and a retry entry, so L2 never
       stalls. The drain yields a cycle when the append needs its bank.
     - the lookup pipeline model (admission counting only L1 fails it), ``+test=capacity`` (all
       512 waiters in use),
       ``+test=workload`` (burst of duplicates with responses held back)
   * - S2
     - The core reset changed valid and ready at the ports asynchronously, between clock edges.
     - high
     - The core reset is synchronized on assertion as well as release, so the port gates change
       only after a clock edge.
     - ``+test=core_reset``, ``+test=reset_sweep``, ``scripts/reset_x_check``
   * - S3
     - A table base rewritten during operation sent reads already queued to a mix of old and new
       addresses.
     - medium
     - Base writes are taken only while the enable is clear and the core is idle, otherwise they
       end with ``apb_pslverr``. Clearing the enable stops at a bag boundary.
     - ``+test=core_reset`` (base writes while enabled, then after disabling and idle),
       ``+test=stray_responses`` (base writes raced by stray rows that keep the core busy)
   * - S4
     - Duplicates of one parked row each took a retry entry and filled the retry queue.
     - high
     - One retry entry per row with its own waiter list. Later duplicates join it, and its
       re-entry takes its current head and count.
     - ``+test=set_full`` (duplicates join parked rows), the lookup pipeline model (at 4 waiters
       the two wrong orders fail it, but the search of the design's own order stops unfinished
       after 4.03 million states, so that case is open)
   * - S5
     - The full-rate limits at a 1,000-cycle round trip left out the time rows spend parked. A
       parked row also holds its bag slot.
     - medium
     - The retry queue is enlarged to 32 entries. The plan states the range with parked time
       included (bags of 10 rows or more at 1,000 cycles), and the bench measures parked counts.
     - ``+test=round_trip_1000`` (rate and largest parked count), ``+test=workload``
   * - Q1
     - A row for tag t arrives while t's request is still held by the limit (a row the fabric was
       never asked for). With a count that stopped at zero the free was lost, t's later transfer
       added one that was never taken off, and at ``limit`` 1 no read was offered again until a
       core reset. With one read outstanding the count fell to 0 and t was offered beside it.
     - medium
     - The count is signed and never stops at zero, so it is right again once the held request
       has been taken. The interface states that the cap can be passed by one for each such row
       until then (section Where requests meet).
     - ``+test=read_limit`` (a row sent for a held request at ``limit`` 1, then traffic that must
       still finish)
   * - Q2
     - The plan said that the lookup pipeline never sees the limit, but admission and re-entry
       read the request queue's room flags, and the limit makes a full request queue a normal
       state. The pipeline model leaves out ``req_ready`` low, so that state was never model
       checked.
     - medium
     - No model change. The limit holds requests exactly as ``req_ready`` low does, which release
       1.0 allows, and the plan now states that the pipeline model leaves the state out and that
       the testbench covers it.
     - ``+test=read_limit`` (``limit`` 1 behind a full request queue and parked rows),
       ``+test=backpressure``
   * - Q3
     - Open from the diff alone: a request held with the skid empty might be sent later with the
       previous request's address and tag, if the skid payload loaded only when the output did not.
     - high if so
     - None needed. The skid payload loads whenever the skid is empty (release 1.0 logic), so it
       holds the held request's own address and tag.
     - ``+test=read_limit`` (every request's address and tag checked against the model with the
       limit at 1)
   * - Q4
     - At ``limit`` 1 and a round trip of R the next request came later than R + 2 cycles after
       the one before, as the interface stated, since the free comes a cycle after beat 3 is
       handled and the count falls a cycle later. The reviewer found R + 3 from the documents, and
       the testbench then measured R + 4, because the response port is registered before beat 3 is
       handled.
     - low
     - The interface now says the next request can be offered from the fourth cycle after beat 3,
       and at most ``limit`` reads start in any R + 4 cycles.
     - ``+test=read_limit`` (rate below the round trip, ``FIGURE read_limit_rate``)
   * - Q5
     - A core reset clears the limit, and the enable sequence after a reset did not name
       ``READ_LIMIT``, so reads ran uncapped until it was written.
     - low
     - The plan's enable sequence writes ``READ_LIMIT`` with the bases, before the enable.
     - ``+test=read_limit`` (core reset with reads outstanding, the limit written again before the
       enable)
   * - Q6
     - The documents did not say that the 19 new flops are scanned, nor where the change lives.
     - low
     - The plan states that each new flop joins the chain of its nearest flop. The change is the
       patches in ``eco/``, applied to a copy of the release 1.0 sources, with a sign-off
       configuration of its own.
     - the scan shift simulation on the release 1.1 layout, the release 1.1 sign-off run
   * - T1
     - In capture both ``clk`` and ``pclk`` run at 100 MHz. A ``pclk`` register feeds a ``clk``
       flop (a base read by the core, a synchronizer's first stage) and the counters feed the
       ``pclk`` read mux. Pulsed in one capture cycle, the result depends on the skew between the
       two trees, which nothing bounds, so a flop may take the new value where the patterns
       expect the old.
     - high
     - None in the design, since the crossing is asynchronous by design. The plan and the chain
       description state the capture procedure: one clock pulsed per capture, never ``clk`` and
       ``pclk`` together.
     - The chain description's header (``handoff/layton_emb_scan_chains.txt``). Pattern
       generation and its simulation are integration's and were not run here.
   * - T2
     - ``scan_en`` to the ``SE`` pins, ``test_mode`` through the gates and the raw reset pins
       through the ``reset_sync`` bypass are constant in both modes, so no mode times them.
     - medium
     - None in releases 1.3 and 2.0, whose modes are the specification's two. Release 2.1 adds
       the ``capture`` mode, which leaves ``scan_en`` and ``test_mode`` free at 10 ns and so times
       ``scan_en`` at every ``SE`` pin and gate, ``test_mode`` itself and the resets through the
       bypass, and the ``at_speed`` mode at 833.3 ps (plan, section Test modes).
     - Release 2.1's record and release runs of sign-off: ``slack`` and ``corners`` in all four
       modes at SS, TT and FF (``runs/release-2.1.rst``)
   * - T3
     - The reviewer found no budget on the scan ports, so a chip-level neighbour clocked later
       could take ``scan_out`` a bit early, and proposed a lockup latch at each ``scan_out``.
     - medium
     - None needed inside the block. The shift mode gives every scan port 30% of the 10 ns period
       from the mean clock arrival, with a minimum of 0, which the plan now states. A lockup latch
       between two blocks is the integration's, from those budgets.
     - Sign-off timing of the shift mode at SS and FF (port budgets and output hold)
   * - T4
     - The gates' test enable is ``test_mode``, so in capture every gate is open and a stuck-at
       fault on a functional enable, or in logic that only feeds enables, is not detected.
     - medium
     - None in releases 1.3 and 2.0. In release 2.1 the test enable is ``scan_en``, so the gates
       follow their enables in capture.
     - ``scripts/testability`` on release 2.0's and release 2.1's final netlists (no gate held
       open, 0 faults behind open gates, against 43), and ``scripts/capture_sim`` on release 2.1's
       final layout (``runs/release-2.1.rst``)
   * - T5
     - In shift the SRAM clock pins toggle with random inputs, so their read data is unknown at
       capture and the logic that only feeds the macros is not observed.
     - medium
     - None in releases 1.3 and 2.0, where the macros' outputs are unknown sources for pattern
       generation. In release 2.1 every SRAM wrapper returns a bypass word in test mode, taken from
       the macro's write data or, for the lookup copies, from the L2 and L1 keys (plan, section
       SRAM read bypass).
     - ``scripts/capture_sim`` on release 2.1's final layout (0 unknown captures of 10,542, every
       chain whole) and ``scripts/testability`` before and after (macro read data 203 faults to 26);
       ``tests/formal/test_logic_equiv``
   * - T6
     - The leaf order charged a step only when the next leaf was more than 3 ps later, but a step
       into another branch at equal arrival needs about 25 ps against 21 ps that a link may need
       without a buffer, so most such steps were buffered.
     - low
     - The order charges a step into another branch unless that leaf arrives 12 ps earlier, and a
       step inside a branch from 0 ps. On release 1.2's tree this took the links below the repair
       margin from 334 to 258.
     - ``scripts/shift_hold`` on release 1.3 after the tree and on its final layout, hold buffers
       by kind of link (``runs/release-1.3.rst``)
   * - T7
     - Nothing bounds a step's skew, and a latch (0.22 um2) equals three hold buffers in area, so
       a step that needs three or more buffers would be better with a lockup latch.
     - low
     - None needed. After the tree's repair 237 cells sit on 210 of the 10,609 links, and 4 links
       have three or more.
     - ``scripts/shift_hold`` (``runs/release-1.3.rst``)
   * - T8
     - Within a leaf a synchronizer's second stage need not follow its first, so the first
       stage's output, which may go metastable, also drives another flop's scan input.
     - low
     - A second stage follows its first in the chain, from another leaf too.
     - ``scripts/scan_chains`` (first stages), release 1.3
   * - T9
     - The chain description gave neither each chain's clock, the shift and capture conditions
       nor the capture procedure.
     - low
     - The description's header gives the shift and capture conditions and the procedure, and
       each chain's line its clock.
     - ``handoff/layton_emb_scan_chains.txt``, compared by the sign-off's ``rebuilt``
   * - T10
     - A leaf split at a chain cut lies in two chains, which the rule "every leaf one run of its
       chain" seemed to forbid.
     - low
     - None needed. The rule is per chain, and a split leaf is one run in each chain. The plan
       says so.
     - ``scripts/scan_chains`` (leaf order)
   * - T11
     - The RTL ties ``scan_out`` low and the netlist drives it from the chains, so equivalence
       and the netlist bench would see 17 outputs differ.
     - low
     - None needed. The sign-off configuration lists the scan ports as inserted, with ``scan_en``
       held at 0.
     - Sign-off ``equiv``, ``rtl`` and ``gatesim``, release 1.3
   * - T12
     - A spare flop taken into use by a metal fix joins a leaf but not a chain, and becomes an
       unscanned flop.
     - low
     - None needed. A fix puts the spare flop into the chain between two neighbours on its clock
       and updates the chain list (plan, section Spare cells), as release 1.2.1 did in chain 12.
     - ``scripts/scan_shift_sim`` on release 1.2.1
   * - U1
     - In ``at_speed`` the raw ``rst_n`` passes the bypass with a 250 ps budget, so every
       synchronous reset, port gate and gate enable became an 833.3 ps path from the pin. On
       release 2.0's final layout 1,463 endpoints failed (-214.9 ps at the enable of
       ``g_lane[0]``), and ``rst_n`` to ``rsp_ready`` has 76 ps for two port buffers, the reset mux
       and the AND. The launch-on-capture procedure never toggles the resets.
     - high
     - ``at_speed`` holds ``rst_n`` and ``presetn`` at 1 by case analysis, with the procedure as
       its reason, and the raw resets are timed in ``capture``. The flow's repair constraints cut
       the resets' setup. The first tree of the layout, which repaired these paths, was stopped and
       the layout started again from synthesis.
     - Release 2.1's record and release runs of sign-off, ``at_speed`` at SS, TT and FF
       (``runs/release-2.1.rst``)
   * - U2
     - Release 2.1's netlist fills 52.42% of the frozen core against the 52% that the outline was
       derived from, 113 um2 over. About 944 bypass bits are used, and no gate per bit fits in the
       79.5 um2 left.
     - medium
     - None in the design, since the outline and pins are release 2.0's and the bypass needs a gate
       on every bit. The outline check's result is kept with the floorplan and listed as a miss.
     - ``outline.txt`` of release 2.1's floorplan, ``runs/release-2.1.rst``
   * - U3
     - With ``scan_en`` held at 1 OpenSTA disables the gates' clock arcs, so in a plain STA
       session of ``shift`` the gated flops are unclocked.
     - low
     - None needed. Sign-off times the registers behind a gate held open, as it did for releases
       1.3 and 2.0, and ``capture`` times the same chain links with ``scan_en`` free.
     - Release 2.1's sign-off timing of ``shift`` and ``capture``
   * - U4
     - With ``scan_en`` at 0 a fault on a cell that only feeds scan inputs, or ``SE`` stuck at 0,
       cannot be seen in one capture, though the chain test finds it (342 cells of release 2.0),
       and a small unit's sample has about 10 faults.
     - low
     - The estimate follows the specification's one capture and lists these faults as a group of
       their own, and the report gives each unit's sample size beside its coverage.
     - ``scripts/testability`` report of release 2.1's final netlist
       (``runs/excerpts/release21_testability_after.txt``)
   * - U5
     - The bypass words observe no logic whose only loads are macro address and enable pins
       (the accumulator read address, the row buffer's write slot, the waiter banks' address
       muxes), nor the macro side of each bypass mux.
     - low
     - None in the design, since folding them into the bypass words costs area that U2 does not
       have. The faults stand in the report's group of logic that only feeds the macros, and the
       plan says that the paths to and from the arrays are covered by no manufacturing test
       inside the block.
     - ``scripts/testability`` report of release 2.1's final netlist (141 faults behind logic
       that only feeds the macros, ``runs/excerpts/release21_testability_after.txt``)
   * - V1
     - ``rsp_ingress`` tested a row's tag only when beat 0 got a row slot. With all 32 slots held,
       a stray row's beat 0 waited, the free way of its set was allocated again on the stray
       row's tag, and the stray row was then pooled into the new key's bag while the key's own row
       was dropped. A pending row's entry also stayed open to merges while its beat 0 waited.
     - high
     - The tag is tested in the cycle after beat 0 is taken, and the outcome is kept until the
       beat gets a slot. The close and the ``DROPPED`` count follow the test.
     - ``stray_tag_taken_late`` and ``close_at_first_beat`` in ``+test=stray_responses``
   * - V2
     - Ready retry entries re-entered lowest index first, and a park took the lowest free entry,
       so a row parked later in a lower entry won every free of its set. A parked row could wait
       without bound, and at the range's three outer edges 4 of 12 runs of the range test missed
       8.00.
     - medium
     - Each entry keeps its place among the live entries of its set, and only the first may
       re-enter. At 1,000 cycles with bags of 10 rows one run in 16 still misses (8.03), so the
       range ends at 950 cycles (plan, section Supported range).
     - ``retry_set_order`` in ``+test=set_full``, ``make range21``
   * - V3
     - ``bag_table`` offered the lowest finished slot, so with the consumer stalled, bags finished
       5 4 3 2 1 0 left 5 4 0 1 2 3, and a bag could wait without bound behind lower slots.
     - medium
     - Finished slots queue in finish order, one entry per slot.
     - ``finish_order`` in ``+test=backpressure``
   * - V4
     - None found. The cases worked included a park in the cycle after a re-entry of its set, a
       failed re-entry, a free while the first entry is ready or in flight, two frees of one set
       close together, a full queue, a core reset in traffic, a stray row whose tag becomes
       pending while its beat 0 waits, protocol errors, and the finish queue against the old
       finish rule with the consumer stalled.
     - -
     - None needed. Without contention every port event falls in the same cycle as before.
     - A checker on every run of the bench, seeds 1 to 5, and a random bench of ``bag_table``
       alone (four seeds of 200,000 cycles), neither kept in the project

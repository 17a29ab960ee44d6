# Layton-EMB

Layton-EMB is an embedding gather and pooling engine for a recommendation inference accelerator,
delivered as one hard macro in ASAP7 at 1.125 GHz (888.9 ps at SS, 0.63 V, 100 C). Index lists
arrive on a 64-bit stream from the west. Each index is hashed to a set of a two-way merge table,
joins the waiter list of a row read already in flight or issues a 48-bit read to the memory fabric
in the east, and each returned row (64 BF16 elements in four 256-bit beats) is added by eight
BF16-into-FP32 lanes into its bags' accumulators. Finished bags leave to the west as four BF16
beats. An APB slave on its own clock holds the table bases, a cap on the reads outstanding and the
counters. The block has about 63,000 cells and 18 SRAM macros, placed flat, in a 202.5 x 135.0 um
outline.

![Final layout, release 1.1](runs/routed.png)

The specification is `doc/plan.rst` with `doc/interface.rst`, the integration notes are
`doc/integration.rst`, and the design review is `doc/design_review.rst`. Runs and their records
are in `runs/`.

## Targets

Figures are from release 1.1: route-3's routed database changed by the READ_LIMIT ECO, built by
`make` in a clean checkout at 96bdf6b with every stage up to date by content hash, its sign-off
run with `--record` there and its `--release` run at bd6788f on the same build (record
`runs/release-1.1.rst`). The bench
figures are from the same record run. The SRAM views are typical only, so timing that rests on
them is an estimate. The RTL of release 1.0 stays frozen at b372000, and release 1.1's RTL is that
RTL with `eco/read_limit_rtl.patch`, frozen at fbbd5d3, for `READ_LIMIT` (`doc/plan.rst`, Read
limit).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Pooled rows | at most 8 cycles a row | 8.00 | bench `+test=workload`, release-1.1 |
| Lookups while duplicates merge | 1 a cycle | 1.000 | bench `+test=workload`, release-1.1 |
| Lookup latency, uncontended | at most 6 cycles | 5 | bench `+test=workload`, release-1.1 |
| Reads under `READ_LIMIT` 8 | at most 8 a round trip of R + 4 cycles | 8.01 | bench `+test=read_limit`, release-1.1 |
| Setup at SS, 888.9 ps, both modes | WNS >= 0 | +2.1 ps | release-1.1 |
| Hold at FF, both modes | >= 0 | +1.4 ps | release-1.1 |
| Outline | 3:2 at 52%, fixed at RTL freeze | 202.5 x 135.0 um, unchanged, 56.5% final | release-1.1 |
| SLVT share | at most 35% of cells | 7.0% | release-1.1, clock report |
| Clock insertion, every flop and SRAM clock pin | at most 350 ps | 190.6 to 243.5 ps at SS, 128.0 to 167.6 ps at FF (extracted) | release-1.1, clock report |
| Clock skew, same points | at most 80 ps | 52.9 ps at SS, 39.6 ps at FF | release-1.1, clock report |
| Hold buffers | under 10% of cell area | 5.10% | release-1.1, clock report |
| IR drop | at most 3% per rail | 1.51% worst rail at 164.9 mW | release-1.1 |
| Signal layers | M1 to M7, power on M8 and M9 | M7 top, 0 router violations, DRC and LVS passed | release-1.1 |
| ECO routing rounds | well under the main route's 2 h 8 min | 20 min 28 s (1,705 nets) and 18 min 31 s (2,133 nets), 0 violations each | release-1.1, eco-4 |

## Closed and open

Release 1.1 is signed off. Its record run (`make signoff SIGNOFF_FLAGS=--record` in a clean
checkout at 96bdf6b) gave `SIGNOFF PASS layton_emb_1_1: 31 passed; not applicable: antenna,
levels, record`, and the project's own checks passed on the same build. The release run
(`signoff run signoff/layton_emb_1_1.toml --release`, clean checkout at bd6788f, on the same build)
gave `SIGNOFF PASS layton_emb_1_1: 32 passed; not applicable: antenna, levels`, with `frozen`,
`equiv`, `rtl`, `rebuilt` and `faults` passed and `signoff/pending` empty. bd6788f changes only the
view check fault's command, which named release 1.0's database (`runs/release-1.1.rst`,
Sign-off). Release 1.0 (route-3) stays signed off with SIGNOFF PASS.

Closed: `READ_LIMIT` in the specification, reviewed (design review, Q1 to Q6), in the RTL as the
patch in `eco/`, and tested from the specification by the bench with a new run, an assertion in
every run and six planted faults, all caught; the release 1.0 bench figures unchanged; coverage and
mutants; the functional patch with its proof (`flow/patch.py`), `equiv` against the resynthesized
RTL and `rtl` against the new RTL; `frozen` against route-3 on ports, pins, pin order, outline,
placement and the clock tree, with the new sinks and swept gates listed; the ECO routing rounds at
0 violations in about 20 minutes each, freeing only the held wires at changed cells and pins
(`runs/eco-4.rst`); setup and hold in both modes at every corner; routing, DRC, LVS, gatesim,
power, IR, the clock report, the views rebuilt and compared, the scan shift simulation through all
17 chains with the 19 new flops, the view check, utilization and the four-state reset check on
the RTL and the netlist.

Open:

- The patch round does not connect the new registers' pins on start nets that kept their wires
  (clock leaves, scan enables, chain links); the repair round does (`runs/release-1.1.rst`).
- The router never raised DRT-1231 in these rounds, so its retry ran only on a stand-in message
  (`runs/eco-3.rst`). Neither round of the release needed a retry.
- Setup and hold margins of release 1.1 are small (+2.1 and +1.4 ps at sign-off).
- Detailed routing of the main flow is still half of its run time.
- The timing models have scalar input checks, which hold for the SDC's port driver only, no TT
  corner, and were not read into a chip-level timing run (`doc/integration.rst`, Timing models).
- Bench gaps and surviving mutants of release 1.1 are listed in `runs/release-1.1.rst`.

## Tools and commands

The project needs the installed `signoff` command, which is the project's sign-off: only its
SIGNOFF PASS counts as signed off. It also needs OpenROAD-flow-scripts in `$FLOW_HOME` with the
ASAP7 platform, Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and
Python 3. `make model` also needs Debian's `rumur`.

| Command | What it does |
|---|---|
| `make test` | the test command: `signoff run signoff/layton_emb_1_1.toml --only lock,design,bench,coverage,mutants`, then the bench of release 1.0 (`signoff/layton_emb.toml --only lock,design,bench`) |
| `make eco_sources` | the release 1.1 sources: `rtl/`, `tb/` and `model/` with the patches in `eco/`, in `build/eco` |
| `make place` | synthesis, floorplan, scan swap, power grid, placement and scan stitching in `build/flow/` |
| `make early` | `signoff run --early` on the placed database |
| `make check_floorplan`, `make scan_shift` | the project's floorplan and scan checks |
| `make ci` | what `.ci/run` runs: test, place, early and the floorplan check |
| `make model` | the Murphi models (outside CI) |
| `make final` | release 1.0's flow to GDS (route-3), the start of the release 1.1 ECO |
| `make release`, `make views` | the release 1.1 ECO on that database (patch, routing rounds, repair, Vt swap, decap check, finish), and the hand-off views in `build/views/` |
| `make check_views` | the abstract, and every port of the four timing models under a wrapper with the port budgets, against the block's own timing |
| `make routed_image` | the pictures of the final layout and of the patch's cells |
| `make signoff` | the whole flow to GDS with the release 1.1 ECO, the views, the full sign-off run of `signoff/layton_emb_1_1.toml` and the project's own checks (scan shift, clock report, view check, utilization, four-state reset); `SIGNOFF_FLAGS=--record` writes the figures to `runs/signoff.csv` |

The flow runs at 12 threads and `signoff` at 8 jobs, both pinned. `build/` may be a link to a
cache folder. A flow stage reruns when the content of its inputs changes, not their dates.

## Release 1.1

Release 1.1 adds `READ_LIMIT` at 0x008, a cap on the fabric reads outstanding, so that software
can share the fabric between the 32 engines (`doc/interface.rst`, Fabric request and Registers;
`doc/plan.rst`, Read limit). It is route-3's routed database changed by ECO alone, with no new
floorplan, placement, clock tree or main route: no port, pin or timing budget changes. The change
was reviewed before the RTL (design review, Q1 to Q6), and it lives in `eco/` as patches to the
release 1.0 RTL and tests, which `make eco_sources` applies to a copy. Release 1.1 has its own
sign-off configuration, `signoff/layton_emb_1_1.toml`, with the same limits and a `[frozen]` table
against route-3. The record is `runs/release-1.1.rst`, and the ECO routing round's own records are
`runs/eco-3.rst` and `runs/eco-4.rst`.

The patch was found by simulating the route-3 netlist and the resynthesized one from the same
leaf values and proving the rest equal with ABC: 50 of 24,600 register inputs changed, and the
patch added 324 cells, swept 122, took the wires off the 138 start nets that lost a pin and
stitched the 19 new flops into chains 5 to 9. The ECO then routed it in a round that holds every
other wire, repaired it on extracted wires (165 buffers that keep the patch's loads off the
start's nets), routed the repair and swapped 23 cells to SLVT on the routed database. Each routing
round ended at 0 violations in about 20 minutes, at 12 threads, against 2 h 8 min for route-3's
main route. The views were rebuilt and committed in `handoff/`. The abstract is that of release
1.0 byte for byte. On that build the release run gave `SIGNOFF PASS layton_emb_1_1: 32 passed`
(`runs/excerpts/release11_release_summary.txt`).

![The patch's cells highlighted in the final layout](runs/patch.png)

## Release 1.0.1

Release 1.0.1 is the layout of release 1.0 (route-3, flow inputs of 7fc13ea) with new hand-off
views, built at 8b2b1da. Its models carry the block's own derated timing at every port, in
both modes, so the chip keeps no extra margin on them. On that build `signoff run
signoff/layton_emb.toml --release` gave `SIGNOFF PASS layton_emb: 31 passed; not applicable: frozen, antenna, levels`, with
`rebuilt` and `faults` passed, after a `--record` run (record
`runs/release-1.0.1.rst`).

The delivery is what `make views` writes into `build/views/`: the GDS, the abstract LEF, Liberty
models of the `func` and `shift` modes at SS and FF, the final netlist with scan chains, SPEF, the
SDC of each mode and the clock report of each corner, with the integration notes in
`doc/integration.rst`. The abstract, the four models and the two clock reports are also committed
in `handoff/`, and every release run compares them with a new build. The GDS, netlist and SPEF
are built only, because of their size.

Release 1.0 (`runs/release-1.0.rst`) had the same layout with a `func` model only, whose input
checks read up to 36.1 ps better than the block.

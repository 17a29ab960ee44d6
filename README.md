# Layton-EMB

Layton-EMB is an embedding gather and pooling engine for a recommendation inference accelerator,
delivered as one hard macro in ASAP7 at 1.125 GHz (888.9 ps at SS, 0.63 V, 100 C). Index lists
arrive on a 64-bit stream from the west. Each index is hashed to a set of a two-way merge table,
joins the waiter list of a row read already in flight or issues a 48-bit read to the memory fabric
in the east, and each returned row (64 BF16 elements in four 256-bit beats) is added by eight
BF16-into-FP32 lanes into its bags' accumulators. Finished bags leave to the west as four BF16
beats. An APB slave on its own clock holds the table bases and the counters. The block has about
63,000 cells and 18 SRAM macros, placed flat.

![Routed design, route-1](runs/routed.png)

The specification is `doc/plan.rst` with `doc/interface.rst`, the integration notes are
`doc/integration.rst`, and the design review is `doc/design_review.rst`. Runs and their records
are in `runs/`.

## Targets

Figures are from the runs named (records in `runs/`, with the commit of each). The SRAM views
are typical only, so timing that rests on them is an estimate. The RTL is frozen at b372000.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Pooled rows | at most 8 cycles a row | 8.00 | bench `+test=workload`, signoff-1 |
| Lookups while duplicates merge | 1 a cycle | 1.000 | bench `+test=workload`, signoff-1 |
| Lookup latency, uncontended | at most 6 cycles | 5 | bench `+test=workload`, signoff-1 |
| Setup at SS, 888.9 ps, both modes | WNS >= 0 | +9.9 ps | signoff-2 on route-2 |
| Hold at FF, both modes | >= 0 | +2.8 ps | signoff-2 on route-2 |
| Outline | 3:2 at 52% | 202.5 x 135.0 um = 27,337.5 um2, 51.0% before repair, 56.1% final | place-4, route-1 |
| Cells | planned 48,000, ceiling 96,000 | 62,532 synthesized | signoff-1 |
| SLVT share | at most 35% of cells | 6.9% | route-1, clock report |
| Clock insertion, every flop and SRAM clock pin | at most 350 ps | 194.2 to 247.4 ps at SS, 132.7 to 175.4 ps at FF (extracted) | route-2, clock report |
| Clock skew, same points | at most 80 ps | 53.2 ps at SS, 42.7 ps at FF (extracted) | route-2, clock report |
| Clock pin slew at TT | at most 60 ps | 66.2 ps on 1 pin: missed | signoff-2 |
| Hold buffers | under 10% of cell area | 5.19% | route-2, clock report |
| IR drop | at most 3% per rail | 1.20% VDD, 1.51% VSS at 165.0 mW | signoff-2 |
| Signal layers | M1 to M7, power on M8 and M9 | M7 top, 0 router violations, DRC and LVS passed | signoff-2 |

## Closed and open

The figures above come from route-2: one `make signoff` in a clean checkout of 51bfbcf, which built
the layout from synthesis to GDS, wrote the views, ran the full sign-off (signoff-2) and the
project's own checks. Older figures name route-1 and signoff-1 (flow of 06000db). signoff-2 gave
SIGNOFF FAIL with 26 checks passed. ir and electrical failed partly because their pending rows for
the IR drop and the port buffers no longer matched a miss, and those rows have since been removed.

Closed: the full RTL at `LANES = 8`, frozen at b372000; the bench, coverage and mutants; the Murphi
models of the merge table (`make model`); gatesim on the synthesized and final netlists, equiv,
rtl, structure, crossings; setup and hold in both modes at every corner; placement, grid, routing,
DRC on the windows drawn, LVS by trace, power; static IR drop (1.20% and 1.51%); port buffers; the
scan shift simulation through all 17 chains; the clock report (insertion, skew, hold buffers, SLVT
share); the four-state reset check; utilization (56.3%).

Open (listed in `signoff/pending`):

- 22 pins at SS exceed the 320 ps slew limit (worst `_098657_/C`, 337.8 ps). Their nets have not
  been read (electrical).
- One clock pin reaches 66.2 ps of slew at TT, against 60 ps (clocks).
- The clock trunk is not held to M6 and M7 (`doc/design_review.rst`, R9).
- The ECO's routing round stops with DRT-1231, so the ECO only renames nets.
- The design is not signed off. The routed picture is still route-1's.

## Tools and commands

The project needs the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts
in `$FLOW_HOME` with the ASAP7 platform, Yosys with `read_slang`, OpenROAD, Verilator, Icarus
Verilog, KLayout and Python 3. `make model` also needs Debian's `rumur`.

| Command | What it does |
|---|---|
| `make test` | the test command: `signoff run signoff/layton_emb.toml --only lock,design,bench,coverage,mutants` |
| `make place` | synthesis, floorplan, scan swap, power grid, placement and scan stitching in `build/flow/` |
| `make early` | `signoff run --early` on the placed database |
| `make check_floorplan`, `make scan_shift` | the project's floorplan and scan checks |
| `make ci` | what `.ci/run` runs: test, place, early and the floorplan check |
| `make model` | the Murphi models (outside CI) |
| `make final`, `make views` | the flow to GDS with the ECO stage, and the hand-off views (LEF, Liberty at both corners, netlist, SPEF, SDC, GDS) in `build/views/` |
| `make signoff` | the whole flow to GDS, the views, the full sign-off run and the project's own checks (scan shift, clock report, utilization, four-state reset) |

`build/` may be a link to a cache folder. A flow stage reruns when the content of its inputs
changes, not their dates.

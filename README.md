# Connection state engine (cse)

The connection state engine keeps the transport state of 2,048 RDMA
connections for an 800 Gb/s SmartNIC and updates it once per event. Three
128-bit event streams enter at the north edge, a steering table and a
credit-based crossbar deliver each event to one of eight update tiles, and
each tile reads the connection's 128-bit context from its own SRAM bank,
updates it and emits a 96-bit action. Actions leave on two streams at the
south edge, and firmware can move a bucket of connections between tiles
while traffic runs. The design is built in ASAP7 at 1.0 GHz as two levels:
the update tile `cse_tile`, hardened once and placed eight times, and the
top `cse` with the steering logic and the eight `fakeram_256x128` context
banks.

![routed update tile, 60.97 x 84.24 um](runs/cse_tile_route.png)

![engine top, run I after fill (sources of commit dc0e7b8), 681.8 x 136.4 um: signal wires M2 to M7 over the cell outlines](runs/cse_route.png)

## Status

The update tile is signed off: the full run of the sign-off command on
`signoff/cse_tile.toml` gives **SIGNOFF PASS** in all three modes. It was
last rebuilt from the sources of commit `129b13d` and signed off again on
commit `8bd3f5e` with the same figures (setup +91.7 ps at SS, hold +5.3 ps
at FF; records *Engine top, third pass* and *fourth pass*).

The engine as a whole is **not signed off**. Run I took the current sources
(commit `dc0e7b8`) through the committed flow to detailed routing, the
routed ECO, fill and GDS, and ran the full sign-off of `signoff/cse.toml`
on it (record *Engine top, fourth pass*). That run ends SIGNOFF FAIL: 15
checks failed only on rows of `signoff/pending` written before the route,
whose items all pass (removed here), and 9 are open misses. The detailed
router ended with no violation and no antenna violation, and the top's
function checks pass on the
final netlist (bench, gate-level runs, coverage, mutants, structure,
crossings), as do placement, macros, grid, drop, power, corners,
parasitics and the constraint checks. It misses timing: setup -379.6 ps at
SS in func (1,231 endpoints: the hold queues' read pointers through the
crossbar grant into the steering head and look-up registers, and the core
reset into the action merge), and hold -60.4 ps at SS and -75.8 ps at FF
(event data ports into the ingress, and the head and look-up registers
into the next flops' scan inputs). 658 pins break the slew limit at SS. The ECO
saved its database after extraction, which drops the router's patches, so
the routing check reads 37,000 rule misses (Min_Area and Corner_Spacing)
and the layout rules 28,900 on the windows read; the script now saves
first. The flow's own sessions had read the routed
top without wire parasitics (+16.6 ps where sign-off reads -379.6 ps); the
flow now reads its extraction back for each corner and agrees with
sign-off. Every open item stands in `signoff/pending` with its figure.
Of the project's own checks on run I, the drop at 1.25 times the heavier
load (1.14%, estimate), the SLVT share (4.9%), the chain lengths and shift
edges, the four-state run and the scan shift simulation of all 32 chains
(reset released and held low) pass; flat timing fails in all six runs (its
port budgets do not follow the tree, and across the tiles' boundary it
reads -409.1 ps of setup on the core reset and -60.8 ps of hold at FF into
tile 4).
The top's RTL is not frozen: sign-off's worst family calls for the head
register's load to come off the grant.

## Targets and results

| target | required | measured | run |
|---|---|---|---|
| clock, func and capture | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV | tile: setup +91.7 ps at SS, hold +5.3 ps at FF (sources of `129b13d`, signed off) | tile sign-off |
| | | top, run I routed: setup -379.6 ps at SS (1,231 endpoints), hold -60.4 ps at SS and -75.8 ps at FF in func; capture setup -379.6 ps, hold -116.9 ps at SS (sources of `dc0e7b8`, estimate) | top sign-off, fourth pass |
| shift | four 200 MHz phases, 150 ps uncertainty | tile: setup +2,663 ps, hold +5.3 ps at FF | tile sign-off |
| | | top, run I routed: hold -75.8 ps at FF (1,330 endpoints), output hold -5.8 ps at FF (estimate) | top sign-off, fourth pass |
| tile throughput | one event every two cycles (495 per kcycle) | 500 per kcycle | tile bench, `+test=workload` |
| engine throughput | two events per cycle (1,980 per kcycle) | 2,000 per kcycle | engine bench, `+test=workload` |
| credit loop to tiles 0 and 7 | 8 cycles or fewer | tiles 0 and 7 each take 500 and 499 events per kcycle (a longer loop would throttle them) | engine bench, `+test=credit_end` |
| outline | about 5:1, tiles in one row | 681.8 x 136.4 um, 5.00:1 | top second pass |
| tile utilization | 58% | 58.7% routed | tile sign-off |
| channels between tiles | at most 12 um | 4.53 um | top second pass |
| layers | tile M1 to M6, top to M7, M8 and M9 power | tile routes M2 to M6; top, run I, routes M2 to M7 | tile sign-off, top fourth pass |
| SLVT share | at most 25% of cells | tile 4.1%; engine 4.9% (10,095 of 206,138 cells, run I) | `make check-vt-share-tile`, `make check-vt-share-top` |
| static IR drop | 3% per rail at 1.25 times the heavier load | tile 0.29% (sign-off, limit 0.5%); top and tile together 1.14% (VSS in shift; top's worst 1.39%, VSS in func; run I, estimate: the bank's power is an assumed 5 mW) | tile sign-off, `make ir-heavy` |
| scan: flops per shift edge | at most 30% | 25.3% (10,558 of 41,680 on phase 1, run I) | `make check-shift-edges`, top fourth pass |
| scan: chain lengths | within 5% | 1,281 to 1,320 flops, 3.0% (run I) | `make check-shift-edges`, top fourth pass |
| scan: shift hold | met at SS and FF across phases | tile met; top missed, -75.8 ps at FF (run I, estimate); all 32 chains shift in simulation of the final netlists | tile sign-off, top fourth pass, `make scan-shift-top` |
| cells | about 24,000 per tile, 16,000 top | tile 14,016 synthesized, 19,802 routed; top 37,201 synthesized at `6cf4b49` (sign-off's bar is 1.5 times the 32,000 of its limits) | tile sign-off, top third pass |
| coverage and mutants | 90% lines and branches; 26 of 30 and 14 of 20 mutants | tile 100%, 100%, 27/30, 16/20; top 100%, 99.5%, 29/30, 18/20 | CI function runs |

Figures marked as estimates rest on the tile's abstract and Liberty or on
the bank's typical-only model. The top's figures of run I come from the
sign-off run on its routed database (commit `dc0e7b8` sources; flow scripts
of this pass as the record names them). The run records in `runs/`
give the reports behind each figure, and `runs/runs.csv` has one row per
stage of each run.

## Building and testing

The test command is `make ci` (`.ci/run` installs what is missing and calls
it). It runs the lock check, the function group of the sign-off command
with coverage and mutants at both levels, the tile through global
placement, `signoff run --early` on both levels, the floorplan and scan
check, the four-state runs and the negative test of each of the project's
own checks. It took 15 minutes on 6 threads in a clean clone with an empty HOME (commit `9a61c71`, 14 passed, 0 failed, with other runs beside it).

The project needs these tools on the machine: the sign-off command
`signoff` (the project's sign-off; only SIGNOFF PASS is signed off), Yosys
with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout,
Python 3 and the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME/platforms/asap7`. The protocol models need `rumur` (Debian
package).

| command | what it does |
|---|---|
| `make ci` | the CI checks above |
| `make model` | both Murphi models and their fault runs, about 5 minutes, outside CI |
| `make cse_tile-views` | the tile from RTL to GDS and its hand-off views, about 25 minutes |
| `make signoff-tile` | the full sign-off of the tile |
| `make signoff` | every level to GDS, the sign-off command on each and the project's own checks; hours, outside CI. It has not been run as one call from a clean checkout: run I ran its steps one by one (record *Engine top, fourth pass*) |
| `make cse-cts` | the top through its clock tree |
| `make checks` | four-state runs and the scan shift simulation of the routed tile |
| `make cse-scan-view`, `make scan-shift-top`, `make check-shift-edges`, `make check-vt-share-top` | the engine's chain description from the routed top, its shift simulation and its chain, edge and Vt checks |
| `make flat-timing`, `make ir-heavy` | flat timing of the engine and the drop at 1.25 times the heavier load; both need the routed top and fail plainly without it |

Each flow stage saves a database under `build/` and runs again only when
the content of its inputs changes. The thread count is part of that
content, so keep `THREADS` fixed (6 by default, as in every run recorded
here). Even at a fixed count the routing does not repeat to the bit: the
tile, routed twice from the same clocked database, gave the same netlist
and abstract but Liberty arcs up to 0.5 ps apart (record *Engine top,
third pass*). `build/` is never committed, and make rebuilds every result
from the committed files.

## Documents

- `doc/plan.rst`: the specification, with the pipeline, migration,
  floorplan, clocking, test architecture and budgets.
- `doc/interface.rst`: ports, registers, field layouts, event rules, order
  rules and resets, enough to verify from.
- `doc/design_review.rst`: the review findings and what covers each.
- `doc/integration.rst`: hand-off views, modes, budgets, power and scan for
  chip integration.
- `runs/`: the run table and a record of each run that decided something.

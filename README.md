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

![engine top, run O after fill (RTL of commit c093e68), 681.8 x 136.4 um: signal wires M2 to M7 over the cell outlines](runs/cse_route.png)

## Status

The update tile is signed off: the full run of the sign-off command on
`signoff/cse_tile.toml` gives **SIGNOFF PASS** in all three modes. It was
last rebuilt from RTL to views by make on a new machine with the committed
flow (sources of commit `5615d9b`, six threads) and signed off with the
record renewed: setup +91.7 ps at SS, hold +5.3 ps at FF. The first full
run on that build failed only the record item, against the +119.1 ps of
the fifth pass's build from the same sources (record *Engine top, sixth
pass*).

The engine as a whole is **not signed off**. Its RTL took run I's
sign-off paths in commit `c093e68`, and run K2 (record *Engine top, fifth
pass*) left the top's clock tree as the cause of what stayed open: phase
trees built over both bands at once, and long clock and data wires from
the global route. This pass (record *Engine top, sixth pass*) split each
phase tree by band (commit `5615d9b`), rebuilt both levels by make from an
empty build folder on a new machine (run M: the tile, then the top to its
detailed route, whose placement and tree gave run K's and run L's figures to the
tenth of a picosecond), and found the global route's cause: it held back
a quarter of every layer's tracks on top of the straps and obstructions
that it sees, and its 26 extra rounds laid the north band's long nets and
clock wires round its full horizontal layers (setup -786.9 ps, hold
-264.5 ps on run M's global route). With a tenth held back the same tree
routes with 16% less wire at setup -93.0 ps (trial T3), and the flow now
gives the top's global route and ECO that tenth (commit `29b61fd`).

Run O is run M's tree routed with that tenth, detailed routing without
violation and fill, without the routed ECO, run by hand with the flow's
scripts of commit `09965f9`. Its full sign-off run of `signoff/cse.toml`
passes lock, size, placement, structure, design, grid, equivalence, bench,
crossings, macros, coverage, parasitics, corners, power, lvs, gatesim,
routing, the RTL check, ir, exceptions, constrained and sdc. Open, with
their figures in `signoff/pending`: slack (func setup -107.1 ps at SS over
673 endpoints, 23.1 ns in all, against run K2's -562.1 ps over 1,233; func
hold -92.6 ps at FF over 2,133 endpoints; shift hold -174.0 ps at SS;
capture setup -565.0 ps from the configuration port), clocks (port
register skew 97.5 ps at SS, 3 of 1,599 over, against 287.9 ps; clock slew
220.1 ps at TT), electrical (277 slew pins at SS on the scan enable
leaves, 208 ports without a buffer), drc (66 M4 spacing markers on the
west edges of five banks, as many as run K2 had) and the record; the verdict was
SIGNOFF OPEN, every failed item on a pending row. The routed
clock tree spreads from 479.2 to 838.3 ps at SS (run K2: 321 to 1,022 ps).
No routed ECO has run on run O; the flow's ECO with the tenth is the next
step, from a make rebuild of the top with the committed flow.

Of the project's own checks on run O, the chain lengths (1,307 to 1,339
flops, 2.4%), the shift edges (largest 25.2%), the SLVT share (5.0%) and
the four-state run of the final netlists pass, as do the scan shift
simulation of all 32 chains (42,452 flops, reset released and held low)
and the drop at 1.25 times the heavier load (1.14%, estimate); flat timing
fails (func setup -718.0 ps at SS on the phase gates' enables from the
scan phase port, shift hold -343.6 ps; record).
`make signoff` as one call has still not been run: run M ran its tile
steps by make and its top by `make cse-final` (stopped in the ECO), and
run O's steps and checks were run one by one.

The RTL of both levels was frozen at commit `c093e68`
(*Connection state engine plan*, after the table of levels): a later RTL change needs
a reason from a report, a review or a failing test. One has been made: the
APB slave registers every input before any logic (commit `a6e20f3`), since
run O's capture-mode sign-off put the APB address into the read data
register at -565.0 ps; a plain APB transfer now has one wait state.

## Targets and results

| target | required | measured | run |
|---|---|---|---|
| clock, func and capture | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV | tile: setup +91.7 ps at SS, hold +5.3 ps at FF (sources of `5615d9b`, signed off) | tile sign-off, sixth pass |
| | | top, run O routed, no ECO: setup -107.1 ps at SS (673 endpoints), hold -13.6 ps at SS and -92.6 ps at FF (2,133 endpoints) in func; capture setup -565.0 ps at SS from the configuration port (RTL of `c093e68`, estimate) | top sign-off, sixth pass |
| shift | four 200 MHz phases, 150 ps uncertainty | tile: setup +2,662.6 ps, hold +5.3 ps at FF | tile sign-off, sixth pass |
| | | top, run O: setup -22.5 ps at SS (43 endpoints), hold -174.0 ps at SS and -154.1 ps at FF (673 endpoints) (estimate) | top sign-off, sixth pass |
| tile throughput | one event every two cycles (495 per kcycle) | 500 per kcycle | tile bench, `+test=workload` |
| engine throughput | two events per cycle (1,980 per kcycle) | 2,000 per kcycle | engine bench, `+test=workload` |
| credit loop to tiles 0 and 7 | 8 cycles or fewer | tiles 0 and 7 each take 500 and 499 events per kcycle (a longer loop would throttle them) | engine bench, `+test=credit_end` |
| outline | about 5:1, tiles in one row | 681.8 x 136.4 um, 5.00:1 | top second pass |
| tile utilization | 58% | 58.7% routed | tile sign-off |
| channels between tiles | at most 12 um | 4.53 um | top second pass |
| layers | tile M1 to M6, top to M7, M8 and M9 power | tile routes M2 to M6; top, run O, routes M2 to M7 (281 um on M7; routing check passes) | tile sign-off, top sixth pass |
| SLVT share | at most 25% of cells | tile 4.1%; engine 5.0% (10,492 of 209,191 cells, run O) | `make check-vt-share-tile`, `make check-vt-share-top` |
| static IR drop | 3% per rail at 1.25 times the heavier load | tile 0.29% (sign-off, limit 0.5%); top and tile together 1.14% (VSS in shift; top's worst 1.61%, VSS in func; run O, estimate: the bank's power is an assumed 5 mW) | tile sign-off, `make ir-heavy` |
| scan: flops per shift edge | at most 30% | 25.2% (10,709 of 42,452 on phase 2, run O) | `make check-shift-edges`, top sixth pass |
| scan: chain lengths | within 5% | 1,307 to 1,339 flops, 2.4% (run O) | `make check-shift-edges`, top sixth pass |
| scan: shift hold | met at SS and FF across phases | tile met; top missed, -174.0 ps at SS and -154.1 ps at FF (run O, estimate); all 32 chains shift in simulation of the final netlists of run O | tile sign-off, top sixth pass, `make scan-shift-top` |
| cells | about 24,000 per tile, 16,000 top | tile 14,016 synthesized, 19,802 routed; top 38,085 synthesized at `c093e68`, 50,775 placed (sign-off's bar is 1.5 times the 32,000 of its limits); engine 209,191 cells without fill, decap and taps (run O) | tile sign-off, top sixth pass |
| coverage and mutants | 90% lines and branches; 26 of 30 and 14 of 20 mutants | tile 100%, 100%, 27/30, 16/20; top 100%, 99.5%, 26/30, 17/20 (one survivor shown unreachable, record *Engine top, fifth pass*; the same in run O's sign-off) | CI function runs, top sixth pass |

Figures marked as estimates rest on the tile's abstract and Liberty or on
the bank's typical-only model. The top's figures of run O come from the
sign-off run on its routed database and from the project's checks on it
(RTL of commit `c093e68`, stitching of `6d64432`; run M's stages of commit
`5615d9b` to the clock tree, trial T3's global route, and the detailed
route and final stage of commit `09965f9`, as the record *Engine top,
sixth pass* names them); the tile's from its sign-off at commit `5615d9b`.
README and records as of the commit that carries them. The run records in `runs/`
give the reports behind each figure, and `runs/runs.csv` has one row per
stage of each run.

## Building and testing

The test command is `make ci` (`.ci/run` installs what is missing and calls
it). It runs the lock check, the function group of the sign-off command
with coverage and mutants at both levels, the tile through global
placement, `signoff run --early` on both levels, the floorplan and scan
check, the four-state runs and the negative test of each of the project's
own checks. It took 11 minutes on 6 threads in a clean clone with an empty HOME (commit `7903d83`, 14 passed, 0 failed).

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
| `make signoff` | every level to GDS, the sign-off command on each and the project's own checks; hours, outside CI. It has not been run as one call from a clean checkout: runs I, K2 and O ran its steps one by one (records *Engine top, fourth pass* to *sixth pass*) |
| `make cse-cts` | the top through its clock tree |
| `make checks` | four-state runs and the scan shift simulation of the routed tile |
| `make cse-scan-view`, `make scan-shift-top`, `make check-shift-edges`, `make check-vt-share-top` | the engine's chain description from the routed top, its shift simulation and its chain, edge and Vt checks |
| `make flat-timing`, `make ir-heavy` | flat timing of the engine and the drop at 1.25 times the heavier load; both need the routed top and fail plainly without it |

Each flow stage saves a database under `build/` and runs again only when
the content of its inputs changes. The thread count is part of that
content, so each level's stages run at a count of their own, fixed in the
`Makefile`: the tile at 6 threads (`cse_tile_THREADS`), the top at 12
(`cse_THREADS`), as in the runs recorded from the fourth pass on; `THREADS`
(6) sets the sign-off command's jobs and the stages of any other level.
Even at a fixed count the routing does not repeat to the bit: the
tile, routed twice from the same clocked database, gave the same netlist
and abstract but Liberty arcs up to 0.5 ps apart (record *Engine top,
third pass*), and the tile rebuilt on another machine from the same
sources signed off with setup 27 ps below its record (record *Engine top,
sixth pass*). `build/` is never committed, and make rebuilds every result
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

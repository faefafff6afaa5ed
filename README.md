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

![engine top, run P after fill (RTL of commit a6e20f3), 681.8 x 136.4 um: signal wires M2 to M7 over the cell outlines](runs/cse_route.png)

## Status

The update tile is signed off: the full run of the sign-off command on
`signoff/cse_tile.toml` gives **SIGNOFF PASS** in all three modes (28
items passed, rerun at commit `ef3dbed` on the tile built from the sources
of commit `5615d9b`, six threads): setup +91.7 ps at SS, hold +5.3 ps at FF.

The engine as a whole is **not signed off**. Run P (record *Engine top,
seventh pass*) rebuilt the top by make from its floorplan at commit
`737c560`, with a port buffer at every switching port, the APB slave's new
input register, the test clock trunk delayed to the core registers' mean
arrival, the global route's tenth held back and the routed ECO. Its full
sign-off run of `signoff/cse.toml` gives **SIGNOFF OPEN**: 25 items pass
(lock, size, placement, design, structure, bench, grid, equiv, coverage,
crossings, macros, gatesim, rtl, power, mutants, parasitics, corners, lvs,
ir, routing, exceptions, constrained, sdc, levels, goals), and every open
item stands in `signoff/pending` with its figure:

- slack: func setup -130.6 ps at SS over 485 endpoints (20.8 ns in all;
  run O: -107.1 ps over 673, 23.1 ns); func hold -54.6 ps at FF over 986
  endpoints (run O: -92.6 ps over 2,133); shift setup met, shift hold
  -29.4 ps at SS and -54.6 ps at FF (run O: -174.0 and -154.1 ps); capture
  setup -130.6 ps on the func paths, with no APB path left (run O:
  -565.0 ps from the APB address), capture hold -41.9 ps at SS and
  -55.7 ps at FF (run O: -192.6 ps at SS). The routed ECO repairs hold in
  the flow's mode only, which does not time the configuration domain on
  the core clock as shift and capture do.
- clocks: port register skew 57.7 ps at SS (34 of 1,599 over; run O
  97.5 ps), 57.9 ps in capture (run O 166.4 ps); clock slew 219.8 ps at
  TT against 60 ps, on 243 clock pins.
- electrical: 70 pins over the slew limit at SS (run O 277), worst on
  the scan enable tree's leaves; every port now meets a buffer.
- drc: 66 M4 spacing markers, each inside a bank's streamed LEF body,
  between its pin shape and its obstruction; the bank has no GDS in the
  kit.
- record: no row for the top until it passes a whole run.

Of the project's own checks on run P, the chain lengths (1,311 to 1,339
flops), the shift edges (largest 25.2%), the SLVT share (4.9%), the
four-state run of the final netlists and the scan shift simulation of all
32 chains (42,482 flops, reset released and held low) pass, as does the
drop at 1.25 times the heavier load (1.15% for top and tile together,
estimate). Flat timing fails on the same misses as sign-off (func setup
-130.6 ps, TNS -20.8 ns at SS, as sign-off; hold -54.6 ps at FF): it now
takes off the checks that the constant scan enable removes, as sign-off
does. It reads shift hold at SS 21 ps better than sign-off, on an APB port
path, for a reason not yet found.
`make signoff` as one call has still not been run: run P's make built the
top, and the sign-off runs and checks were started one by one.

The RTL of both levels was frozen at commit `c093e68`
(*Connection state engine plan*, after the table of levels): a later RTL change needs
a reason from a report, a review or a failing test. One has been made: the
APB slave registers every input before any logic (commit `a6e20f3`), since
run O's capture-mode sign-off put the APB address into the read data
register at -565.0 ps; a plain APB transfer now has one wait state.

## Targets and results

| target | required | measured | run |
|---|---|---|---|
| clock, func and capture | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV | tile: setup +91.7 ps at SS, hold +5.3 ps at FF (sources of `5615d9b`, signed off at `ef3dbed`) | tile sign-off, seventh pass |
| | | top, run P routed with the ECO: setup -130.6 ps at SS (485 endpoints), hold -4.7 ps at SS and -54.6 ps at FF (986 endpoints) in func; capture setup -130.6 ps on the same paths, hold -41.9 ps at SS and -55.7 ps at FF (RTL of `a6e20f3`, estimate) | top sign-off, seventh pass |
| shift | four 200 MHz phases, 150 ps uncertainty | tile: setup +2,662.6 ps, hold +5.3 ps at FF | tile sign-off, seventh pass |
| | | top, run P: setup +6.5 ps at SS, hold -29.4 ps at SS and -54.6 ps at FF (330 endpoints) (estimate) | top sign-off, seventh pass |
| tile throughput | one event every two cycles (495 per kcycle) | 500 per kcycle | tile bench, `+test=workload` |
| engine throughput | two events per cycle (1,980 per kcycle) | 2,000 per kcycle | engine bench, `+test=workload` |
| credit loop to tiles 0 and 7 | 8 cycles or fewer | tiles 0 and 7 each take 500 and 499 events per kcycle (a longer loop would throttle them) | engine bench, `+test=credit_end` |
| outline | about 5:1, tiles in one row | 681.8 x 136.4 um, 5.00:1 | top second pass |
| tile utilization | 58% | 58.7% routed | tile sign-off |
| channels between tiles | at most 12 um | 4.53 um | top second pass |
| layers | tile M1 to M6, top to M7, M8 and M9 power | tile routes M2 to M6; top, run P, routes M2 to M7 (69 um on M7; routing check passes) | tile sign-off, top seventh pass |
| SLVT share | at most 25% of cells | tile 4.1%; engine 4.9% (10,455 of 213,927 cells, run P) | `make check-vt-share-tile`, `make check-vt-share-top` |
| static IR drop | 3% per rail at 1.25 times the heavier load | tile 0.29% (sign-off, limit 0.5%); top and tile together 1.15% (VSS in shift; top's worst 1.74%, VSS in func; run P, estimate: the bank's power is an assumed 5 mW) | tile sign-off, `make ir-heavy` |
| scan: flops per shift edge | at most 30% | 25.2% (10,709 of 42,482 on phase 2, run P) | `make check-shift-edges`, top seventh pass |
| scan: chain lengths | within 5% | 1,311 to 1,339 flops, 2.1% (run P) | `make check-shift-edges`, top seventh pass |
| scan: shift hold | met at SS and FF across phases | tile met; top missed, -29.4 ps at SS and -54.6 ps at FF (run P, estimate); all 32 chains shift in simulation of the final netlists of run P | tile sign-off, top seventh pass, `make scan-shift-top` |
| cells | about 24,000 per tile, 16,000 top | tile 14,016 synthesized, 19,802 routed; top 37,751 synthesized at `a6e20f3`, 55,511 placed (sign-off's bar is 1.5 times the 32,000 of its limits); engine 213,927 cells without fill, decap and taps (run P) | tile sign-off, top seventh pass |
| coverage and mutants | 90% lines and branches; 26 of 30 and 14 of 20 mutants | tile 100%, 100%, 27/30, 16/20; top 100%, 99.5%, 27/30, 17/20 (run P's sign-off, RTL of `a6e20f3`) | CI function runs, top seventh pass |

Figures marked as estimates rest on the tile's abstract and Liberty or on
the bank's typical-only model. The top's figures of run P come from the
sign-off run on its routed database and from the project's checks on it
(RTL of commit `a6e20f3`, flow of commit `737c560`, built by make from the
top's floorplan; record *Engine top, seventh pass*); the tile's from its
build of the sources of commit `5615d9b` and its sign-off at commit
`ef3dbed`. README and records as of the commit that carries them. The run
records in `runs/` give the reports behind each figure, and
`runs/runs.csv` has one row per stage of each run.

## Building and testing

The test command is `make ci` (`.ci/run` installs what is missing and calls
it). It runs the lock check, the function group of the sign-off command
with coverage and mutants at both levels, the tile through global
placement, `signoff run --early` on both levels, the floorplan and scan
check, the four-state runs and the negative test of each of the project's
own checks. It took 11 minutes on 6 threads in a clean clone with an empty HOME (commit `798adf0`, 14 passed, 0 failed).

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
| `make signoff` | every level to GDS, the sign-off command on each and the project's own checks; hours, outside CI. It has not been run as one call from a clean checkout: runs I, K2, O and P ran its steps one by one (records *Engine top, fourth pass* to *seventh pass*) |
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

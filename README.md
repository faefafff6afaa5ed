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

![engine top, run Q after fill (RTL of commit a6e20f3), 681.8 x 136.4 um: signal wires M2 to M7 over the cell outlines](runs/cse_route.png)

## Status

The update tile is signed off: the full run of the sign-off command on
`signoff/cse_tile.toml` gives **SIGNOFF PASS** in all three modes (28
items passed, rerun at commit `3d84ec9` on the tile built from the sources
of commit `5615d9b`, six threads): setup +91.7 ps at SS, hold +5.3 ps at FF.

The engine as a whole is **not signed off**. Run Q (record *Engine top,
eighth pass*) took run P's routed top (built by make from its floorplan at
commit `737c560`, record *Engine top, seventh pass*) through the new mode
ECO stage and the final stage at commit `3d84ec9`. The stage times the
routed top in every sign-off mode at every corner, each in a session of
its own, with every clock gate passing its clock as sign-off times it, and
puts delay strings at the hold misses where setup pays, takes hold buffers
off setup misses where hold allows, and sizes or splits the nets over the
slew limit; then it routes the top again. The flow's own repairs time
the flow's mode only, and its shift repair and its reports in the sign-off
modes leave the registers behind held clock gates untimed. Run
Q's full sign-off run of `signoff/cse.toml` gives **SIGNOFF FAIL**: 24
items pass (lock, size, placement, design, structure, bench, grid, equiv,
coverage, crossings, macros, gatesim, rtl, power, mutants, parasitics,
corners, lvs, ir, routing, exceptions, constrained, sdc, goals); levels
fails, since the tile's final stage ran again when the final stage's
script changed and wrote a new tile GDS that no tile run had judged
(the tile's full sign-off then passed again on that GDS with the same
figures, and a run of the levels item alone passed); every open item
stands in `signoff/pending` with its figure:

- slack: hold at SS is met in every mode (run P: -29.4 ps in shift,
  -41.9 ps in capture). Hold at FF -30.5 ps over 560 endpoints in func and
  capture (run P: -54.6 ps over 986, -55.7 ps over 1,088) and -21.2 ps
  over 207 in shift; at TT -4.7 ps over 3. The worst new misses come from
  the ECO's own reroute, which routed the tree's long nets in the north
  band again and clocked stream 2's hold queue data registers 40 ps later.
  Func and capture setup -128.9 ps at SS over 481 endpoints, 16.3 ns in
  all (run P: -130.6 ps, 485, 20.8 ns); shift setup -43.0 ps over 8
  endpoints (run P: met).
- clocks: port register skew met at SS, 59.4 ps at TT and 65.9 ps at FF
  on one register (run P: 57.7 ps at SS, 34 registers); clock slew
  222.6 ps at TT against 60 ps, on 237 clock pins, behind the tree's long
  nets of up to 140 um after one buffer.
- electrical: 40 pins over the slew limit at SS (run P: 70), worst
  370.7 ps.
- drc: 66 M4 spacing markers, each inside a bank's streamed LEF body,
  between its pin shape and its obstruction; the bank has no GDS in the
  kit.
- record: no row for the top until it passes a whole run.

Of the project's own checks on run Q, the chain lengths (1,311 to 1,339
flops), the shift edges (largest 25.2%), the SLVT share (4.8%), the
four-state run of the final netlists, the scan shift simulation of all 32
chains (42,482 flops, reset released and held low) and the drop at 1.25
times the heavier load (1.15% for top and tile together, estimate) pass.
Flat timing fails on the same misses as sign-off, and also reads hold
-7.8 ps at SS on bank 6's read data into a register inside tile 6, which
the top's sign-off reads through the tile's Liberty view.
`make signoff` as one call has still not been run: run P's make built the
top to its routed stage, run Q's make added the mode ECO and the final
stage, and the sign-off runs and checks were started one by one.

The RTL of both levels was frozen at commit `c093e68`
(*Connection state engine plan*, after the table of levels): a later RTL change needs
a reason from a report, a review or a failing test. One has been made: the
APB slave registers every input before any logic (commit `a6e20f3`), since
run O's capture-mode sign-off put the APB address into the read data
register at -565.0 ps; a plain APB transfer now has one wait state.

## Targets and results

| target | required | measured | run |
|---|---|---|---|
| clock, func and capture | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV | tile: setup +91.7 ps at SS, hold +5.3 ps at FF (sources of `5615d9b`, signed off at `3d84ec9`) | tile sign-off, eighth pass |
| | | top, run Q with the mode ECO: setup -128.9 ps at SS (481 endpoints), hold met at SS, -4.7 ps at TT and -30.5 ps at FF (560 endpoints) in func; capture the same (RTL of `a6e20f3`, estimate) | top sign-off, eighth pass |
| shift | four 200 MHz phases, 150 ps uncertainty | tile: setup +2,662.6 ps, hold +5.3 ps at FF | tile sign-off, seventh pass |
| | | top, run Q: setup -43.0 ps at SS (8 endpoints), hold met at SS, -21.2 ps at FF (207 endpoints) (estimate) | top sign-off, eighth pass |
| tile throughput | one event every two cycles (495 per kcycle) | 500 per kcycle | tile bench, `+test=workload` |
| engine throughput | two events per cycle (1,980 per kcycle) | 2,000 per kcycle | engine bench, `+test=workload` |
| credit loop to tiles 0 and 7 | 8 cycles or fewer | tiles 0 and 7 each take 500 and 499 events per kcycle (a longer loop would throttle them) | engine bench, `+test=credit_end` |
| outline | about 5:1, tiles in one row | 681.8 x 136.4 um, 5.00:1 | top second pass |
| tile utilization | 58% | 58.7% routed | tile sign-off |
| channels between tiles | at most 12 um | 4.53 um | top second pass |
| layers | tile M1 to M6, top to M7, M8 and M9 power | tile routes M2 to M6; top, run Q, routes M2 to M7 (55 um on M7; routing check passes) | tile sign-off, top eighth pass |
| SLVT share | at most 25% of cells | tile 4.1%; engine 4.8% (10,455 of 219,991 cells, run Q) | `make check-vt-share-tile`, `make check-vt-share-top` |
| static IR drop | 3% per rail at 1.25 times the heavier load | tile 0.29% (sign-off, limit 0.5%); top and tile together 1.15% (VSS in shift; top's worst 1.81%, VSS in func; run Q, estimate: the bank's power is an assumed 5 mW) | tile sign-off, `make ir-heavy` |
| scan: flops per shift edge | at most 30% | 25.2% (10,709 of 42,482 on phase 2, run Q) | `make check-shift-edges`, top eighth pass |
| scan: chain lengths | within 5% | 1,311 to 1,339 flops, 2.1% (run Q) | `make cse-check-scan`, top eighth pass |
| scan: shift hold | met at SS and FF across phases | tile met; top met at SS, missed by -21.2 ps at FF (run Q, estimate); all 32 chains shift in simulation of the final netlists of run Q | tile sign-off, top eighth pass, `make scan-shift-top` |
| cells | about 24,000 per tile, 16,000 top | tile 14,016 synthesized, 19,802 routed; top 37,751 synthesized at `a6e20f3`, 55,511 placed (sign-off's bar is 1.5 times the 32,000 of its limits); engine 219,991 cells without fill, decap and taps (run Q) | tile sign-off, top eighth pass |
| coverage and mutants | 90% lines and branches; 26 of 30 and 14 of 20 mutants | tile 100%, 100%, 27/30, 16/20; top 100%, 99.5%, 27/30, 17/20 (run Q's sign-off, RTL of `a6e20f3`) | CI function runs, top eighth pass |

Figures marked as estimates rest on the tile's abstract and Liberty or on
the bank's typical-only model. The top's figures of run Q come from the
sign-off run on its routed database and from the project's checks on it
(RTL of commit `a6e20f3`; run P's routed top, built by make from its
floorplan at commit `737c560`, through the mode ECO and final stages of
commit `3d84ec9`; record *Engine top, eighth pass*); the tile's from its
build of the sources of commit `5615d9b` and its sign-off at commit
`3d84ec9`. README and records as of the commit that carries
them. The run records in `runs/` give the reports behind each figure, and
`runs/runs.csv` has one row per stage of each run.

## Building and testing

The test command is `make ci` (`.ci/run` installs what is missing and calls
it). It runs the lock check, the function group of the sign-off command
with coverage and mutants at both levels, the tile through global
placement, `signoff run --early` on both levels, the floorplan and scan
check, the four-state runs and the negative test of each of the project's
own checks. It took 10 minutes on 6 threads in a clean clone with an empty HOME (commit `3d84ec9`, 14 passed, 0 failed).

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
| `make signoff` | every level to GDS, the sign-off command on each and the project's own checks; hours, outside CI. It has not been run as one call from a clean checkout: runs I, K2, O, P and Q ran its steps one by one (records *Engine top, fourth pass* to *eighth pass*) |
| `make cse-cts` | the top through its clock tree |
| `make cse-eco` | the top's mode ECO on its routed database: timing tables in every sign-off mode and corner, hold strings, hold buffers off setup misses, slew fixes and a new route (`flow/scripts/eco_time.tcl`, `eco_modes.tcl`), about an hour |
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

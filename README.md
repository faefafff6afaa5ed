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

![engine top, run V after fill (RTL of commit c283950, flow of commit b6f54f6), 681.8 x 136.4 um: signal wires M2 to M7 over the cell outlines](runs/cse_route.png)

## Status

The update tile is signed off: the full run of the sign-off command on
`signoff/cse_tile.toml` gives **SIGNOFF PASS** in all three modes (28
items passed) on the tile built by make from the sources unchanged since
commit `3d84ec9` (six threads), run by `make signoff` at commit `b6f54f6`:
setup +119.1 ps at SS, hold +4.1 ps at FF, the figures that
`runs/signoff.csv` holds (records *Engine top, eleventh pass* and
*twelfth pass*). Rebuilt by make from an empty build folder on a new
machine at commit `31747d8`, the tile gives SIGNOFF PASS again with the
same figures (record *Engine top, thirteenth pass*).

The engine as a whole is **not signed off**. Run V (record *Engine top,
twelfth pass*) is the top rebuilt by make from its floorplan with the RTL
of commit `c283950` and the flow of commit `b6f54f6`, through the route
stage, the two-round mode ECO and the final stage. Against run U it has
three flow changes: each chain ends on a core register, each tie-low load
has a tie of its own, and a register more than 30 ps from its clock tree's
median moves to a nearby leaf of the same tree. `make signoff` ran its
sign-off and checks as one call. There the full sign-off of
`signoff/cse.toml` gave **SIGNOFF FAIL** with 24 items passed, crossings
failing only on its pending row, which no longer had a miss under it. With
that row removed, `make signoff-top` on the same database at commit
`5f83ced` gives **SIGNOFF OPEN** (not signed off): 25 items pass (lock,
size, placement, structure, bench, grid, equiv, design, coverage, rtl,
macros, gatesim, parasitics, corners, power, mutants, lvs, ir, routing,
exceptions, constrained, sdc, levels, goals, crossings), none fails, and
five are open, each in `signoff/pending` with its figure:

- slack: func and capture setup -40.5 ps at SS over 53 endpoints, 744.5
  ps in all (run U: -40.0 ps over 125, 1,811 ps); the worst is logic, a
  stream's bucket through the owner table into the look-up owner's
  one-hot copy. Shift setup -15.1 ps on 13 endpoints. Hold is met in
  every mode at every corner (worst +2.1 ps at FF).
- clocks: port register skew 69.1 ps at SS on 1 of 1,599 port registers
  (`tile_act_credit[4]` clocked late; run U: 79.7 ps on 2); clock slew
  85.8 ps at TT on 22 clock pins (run U: 87.7 ps on 15), limit 60 ps.
- electrical: 10 pins over the slew limit at SS, worst 359.7 ps on a data
  net (limit 320 ps); the phase gate's test enable (run U: 502.2 ps) is
  no longer among them.
- drc: 70 M4.S.2 markers at the banks' west edges. The kit's bank LEF
  puts 67 signal pins 24 nm from the end of an M4 supply pin on the same
  track, and sign-off, which judges the bank's LEF pins since the kit has
  no GDS of it, counts the rule as one that stock blocks (none of which
  has this bank) do not break. No wire of the design can move them, so
  the row is a `tool:` row, and `make check-bank-pin-gaps` stands in: it
  places every M4.S.2 marker of the top's sign-off run in such a gap and
  fails on any other. It has run on its test cases in CI, not yet on a
  sign-off run's markers.
- record: no row for the top until it passes a whole run.

What is left of the setup misses (record *Engine top, twelfth pass*):
besides the owner-table family, which is all logic, the misses run
between clock trees. On run V's global route the trees' medians move by
-50 to +51 ps from the tree builder's estimate (it balances on an M5
wire estimate for every clock wire), which undoes the balance the tree
stage reached, and the specification's 5% derate acts on about 600 ps of
insertion delay on each side of a path between trees, since the top's
registers are balanced with the tiles' flops, which the tile's own tree
clocks 206 to 237 ps after its clock pin at SS. Delaying the early registers on the global route (a
scratch trial, not adopted) gained 6.6 ps for 2,450 buffers. Open next
steps: balancing the trees on the global route's parasitics or with the
global router's layers in the estimate, and less insertion delay; the
RTL change for the owner-table path has been made since (below).

Since run V the RTL has had two changes and the flow two (records
*Engine top, thirteenth pass* and *fourteenth pass*). Each stream's head
register first kept its bucket's class and entry one-hot (commit
`a00fe9b`), taking the 5-to-32 decode off run V's worst path, and the
flow's repairs keep nets to 32 loads (commit `31747d8`,
`flow/cse/repair.sdc`, not read by sign-off). Runs W and A built with the
one-hot register overflowed the north band's global route over tile 2,
where the steering table sits, and cleared it only by sending nets down
the channels beside tile 2 and back (-449.0 ps in func with sign-off's
constraints at SS on run W's global route). The head register now keeps
the class predecoded (commit `11d87fe`, 12 bits a stream), which still
overflowed there in the 36 um band (run X: 25 extra rounds, 31 nets
detoured, -345.6 ps in the flow's own mode). Run V's RTL built again on
this machine (run B2) reproduces run V's global route to the micrometre,
so the head register change, not the machine, crowds the band. The north
band is now 42 um and the outline 683.0 x 142.3 um at 4.8:1 with 4.69 um
channels (commit `039b025`). Run Y, the engine rebuilt by make with both,
reads -93.1 ps over 308 endpoints in func with sign-off's constraints at
SS on its global route (7 extra rounds, 876,357 um; run V: -63.0 ps over
344); its worst paths are logic from stream 0's hold queue turn into the
ingress count and the grant into the look-up data, with no detour. Its
route stage was still in its first detailed route after two and a half
hours (180 violations after 16 iterations; run V's whole route stage took
58 minutes) and was stopped when this was landed, so no database with
the current RTL and floorplan has been routed or signed off. `make
cse-final` takes it up again from the global route.

Run V's route stage took 3,494 s and its mode ECO 3,225 s; from its
floorplan to the end of the checks the top took three and a quarter
hours at twelve threads (the checks at fourteen).

Of the project's own checks on run V, run by the same `make signoff`
call, the chain lengths (1,312 to 1,343 flops), the shift edges (largest
25.2%), the SLVT share (4.3%), the four-state run of the final netlist
and the scan shift simulation of all 32 chains (42,556 flops, reset
released and held low) pass; so do the tile's four-state, scan shift and
SLVT checks. Flat timing fails on the sign-off's setup miss and also reads
hold -10.4 ps at SS on bank 6's read data into tile 6's registers (run U:
-11.7 ps), a path that the top's sign-off reads through the tile's
Liberty view; at FF it passes (+0.6 ps). The drop at 1.25 times the
heavier load (shift, 113.2 mW) is 1.18% for top and tile together (VSS in
shift; the top's worst 1.69%, VSS in func; estimate, the bank's power an
assumed 5 mW) against 3%: pass. The call ended with `signoff: failed:
signoff-top flat-timing`.

The RTL of both levels was frozen at commit `c093e68`
(*Connection state engine plan*, after the table of levels): a later RTL change needs
a reason from a report, a review or a failing test. Five have been made.
The APB slave registers every input before any logic (commit `a6e20f3`),
since run O's capture-mode sign-off put the APB address into the read data
register at -565.0 ps; a plain APB transfer now has one wait state. The
crossbar's requests are registered one-hot tile masks and each hold queue
entry's bucket bits have a clock gate of their own (commit `d6ffd81`), for
the request and grant loop of run R's sign-off (-82.5 ps) and of every
global-route trial of the tenth pass, and for run S's latest registers.
A stream's hold queue turn and the migration controller's look-up of a
command are registers (commit `c283950`), for the two worst paths on run
T's global route (record *Engine top, eleventh pass*). Each stream's head
register keeps its bucket's class and entry one-hot beside the event
(commit `a00fe9b`), so that the owner table's read has no decoder after
the register, for run V's worst setup family at sign-off, where the
5-to-32 class decode took about 480 ps (record *Engine top, thirteenth
pass*). Since commit `11d87fe` the head register keeps the class
predecoded instead (bits 4:3 and 7:5, each one-hot, 12 bits a stream) and
the entry binary, because the full one-hot form (40 bits a stream)
overflowed the north band's global route. None of them
changes what the engine does on any cycle: `make lockstep` runs every
test of the top's testbench on the RTL of commit `dda658c` and on the
current RTL side by side and finds every output and every probed register
equal on every cycle.

## Targets and results

| target | required | measured | run |
|---|---|---|---|
| clock, func and capture | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV | tile: setup +119.1 ps at SS, hold +4.1 ps at FF (sources unchanged since `3d84ec9`, signed off by `make signoff` at `b6f54f6`) | tile sign-off, twelfth pass |
| | | top, run V with the two-round mode ECO: setup -40.5 ps at SS (53 endpoints), hold met at every corner (+3.4 ps at FF) in func; capture the same but hold +2.1 ps at FF (RTL of `c283950`, flow of `b6f54f6`, estimate) | top sign-off, twelfth pass |
| shift | four 200 MHz phases, 150 ps uncertainty | tile: setup +2,663.3 ps, hold +4.1 ps at FF | tile sign-off, twelfth pass |
| | | top, run V: setup -15.1 ps at SS (13 endpoints), hold met at every corner (+4.1 ps at FF) (estimate) | top sign-off, twelfth pass |
| tile throughput | one event every two cycles (495 per kcycle) | 500 per kcycle | tile bench, `+test=workload` |
| engine throughput | two events per cycle (1,980 per kcycle) | 2,000 per kcycle | engine bench, `+test=workload` |
| credit loop to tiles 0 and 7 | 8 cycles or fewer | tiles 0 and 7 each take 500 and 499 events per kcycle (a longer loop would throttle them) | engine bench, `+test=credit_end` |
| outline | about 5:1, tiles in one row | 681.8 x 136.4 um, 5.00:1 | top second pass |
| tile utilization | 58% | 58.7% routed | tile sign-off |
| channels between tiles | at most 12 um | 4.53 um | top second pass |
| layers | tile M1 to M6, top to M7, M8 and M9 power | tile routes M2 to M6; top, run V, routes M2 to M7 (372 um on M7; routing check passes) | tile sign-off, top twelfth pass |
| SLVT share | at most 25% of cells | tile 4.1%; engine 4.3% (9,267 of 216,695 cells, run V) | `make check-vt-share-tile`, `make check-vt-share-top` |
| static IR drop | 3% per rail at 1.25 times the heavier load | tile 0.29% (sign-off, limit 0.5%); top and tile together 1.18% (VSS in shift; top's worst 1.69%, VSS in func; run V, estimate: the bank's power is an assumed 5 mW) | tile sign-off, `make ir-heavy` |
| scan: flops per shift edge | at most 30% | 25.2% (10,740 of 42,556 on phase 2, run V) | `make check-shift-edges`, top twelfth pass |
| scan: chain lengths | within 5% | 1,312 to 1,343 flops, 2.3% of the longest (run V) | `make cse-check-scan`, top twelfth pass |
| scan: shift hold | met at SS and FF across phases | tile met; top met at every corner (run V, estimate); all 32 chains shift in simulation of the final netlists of run V | tile sign-off, top twelfth pass, `make scan-shift-top` |
| cells | about 24,000 per tile, 16,000 top | tile 14,016 synthesized, 19,802 routed; top 40,208 synthesized at `c283950`, 58,279 placed (sign-off's bar is 1.5 times the 32,000 of its limits); engine 216,695 cells without fill, decap and taps (run V) | tile sign-off, top twelfth pass |
| coverage and mutants | 90% lines and branches; 26 of 30 and 14 of 20 mutants | tile 100%, 100%, 27/30, 16/20; top 100%, 99.5%, 27/30, 17/20 (run V's sign-off, RTL of `c283950`) | CI function runs, top twelfth pass |

Figures marked as estimates rest on the tile's abstract and Liberty or on
the bank's typical-only model. The top's figures of run V come from the
sign-off run on its final database and from the project's checks on it
(RTL of commit `c283950`, flow of commit `b6f54f6`, built by make from
its floorplan through the final stage, synthesis unchanged; sign-off and
checks by `make signoff` at commit `b6f54f6`, the top's sign-off again at
`5f83ced`; record *Engine top, twelfth pass*); the tile's from its build of the sources unchanged since commit
`3d84ec9` and its sign-off in the same `make signoff` call. The figures
of runs W and A (RTL of commit `a00fe9b`, flow of commit `31747d8`) stop
at the global route and are in the thirteenth pass's record; those of runs
X, B2 and Y (RTL of commit `11d87fe`, of `c283950` for B2, floorplan of
commit `039b025` for Y) stop at the global route too and are in the
fourteenth pass's record. README and
records as of the commit that carries them. The run records in `runs/`
give the reports behind each figure, and
`runs/runs.csv` has one row per stage of each run.

## Building and testing

The test command is `make ci` (`.ci/run` installs what is missing and calls
it). It runs the lock check, the function group of the sign-off command
with coverage and mutants at both levels, the tile through global
placement, `signoff run --early` on both levels, the floorplan and scan
check, the four-state runs and the negative test of each of the project's
own checks, and the lock-step RTL comparison with its negative run. It took 17 minutes on 6 threads in a clean clone with an empty HOME, beside the route stage of the top (commit `adc7190`, 18 passed, 0 failed).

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
| `make signoff` | every level to GDS, the sign-off command on each and the project's own checks, in that order, since flat timing and the drop check read the top's sign-off run; hours, outside CI. Run V's sign-off and checks were run by one call on a build that make had just brought up to date (49 minutes at fourteen jobs, record *Engine top, twelfth pass*); it has not been run as one call from an empty build folder, which takes the tile's and the top's whole flows first (on the machine of the thirteenth pass the tile took about 30 minutes, and the top from its floorplan to its global route about 72) |
| `make cse-cts` | the top through its clock tree |
| `make cse-eco` | the top's mode ECO on its routed database, in two rounds (`cse_ECO_ROUNDS`): timing tables in every sign-off mode and corner, hold strings, hold buffers moved off setup misses, slew fixes and a new route of the signal nets, the clock nets keeping their wires (`flow/scripts/eco_time.tcl`, `eco_modes.tcl`), about 27 minutes a round on run V |
| `make checks` | four-state runs and the scan shift simulation of the routed tile |
| `make lockstep`, `make lockstep-negative` | every test of the top's testbench on the current RTL and on the RTL of commit `dda658c` side by side, outputs and probed registers compared on every cycle; and the same check failing on a fault put in by hand (both in CI) |
| `make cse-scan-view`, `make scan-shift-top`, `make check-shift-edges`, `make check-vt-share-top` | the engine's chain description from the routed top, its shift simulation and its chain, edge and Vt checks |
| `make check-bank-pin-gaps` | the stand-in for the top's drc row: every M4.S.2 marker of the top's sign-off run between a signal pin and a supply pin of the kit's bank LEF (`scripts/check_bank_pin_gaps.py`); its negative run is in CI |
| `make flat-timing`, `make ir-heavy` | flat timing of the engine and the drop at 1.25 times the heavier load; both need the routed top and fail plainly without it, and fail when the sign-off run they read judged another database |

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
sixth pass*); rebuilt from an empty build folder on another machine in
the thirteenth pass, it gave the same sign-off figures. `build/` is never committed, and make rebuilds every result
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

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

![engine top, run Z after fill (RTL of commit 73c1b65, mode ECO of commit c96ab6e), 681.8 x 136.4 um: signal wires M2 to M7 over the cell outlines](runs/cse_route.png)

## Status

The update tile is signed off: the full run of the sign-off command on
`signoff/cse_tile.toml` gives **SIGNOFF PASS** in all three modes on the
tile built by make from the sources of commit `7fad575` (six threads):
setup +124.1 ps at SS, hold +2.6 ps at FF, the figures that
`runs/signoff.csv` holds since commit `bd58adf` (27 items passed with the
record written; the run before it on the same build failed only the
record, against the earlier tile's figures), and again in run Z's `make
signoff` (28 items passed). This tile carries the
configuration copy per operation and the bank budgets derived from the
top's clocking (below). Its routed utilization is 59.6%, 1.6 points over
the specification's 58%: the read hold against the bank's lead added
hold buffers, and the outline's growth factor was not raised for them
(record *Engine top, fifteenth pass*).

The engine as a whole is **not signed off**. Run Z (records *Engine top,
fifteenth pass* and *sixteenth pass*) is the top rebuilt by make from
synthesis with the RTL of commit `73c1b65`, run V's steering RTL and
floorplan and the tile above, at twelve threads, through its route stage
with the flow of commit `7e4aa84` and through its mode ECO and final stage
with the flow of commit `c96ab6e`. `make signoff` at commit `c96ab6e` ran
the tile's sign-off (**SIGNOFF PASS**, 28 items), the top's, and the
project's own checks on it. The top's run gave **SIGNOFF FAIL**: 25 items
pass (lock, size, placement, bench, design, structure, grid, coverage,
equiv, crossings, rtl, macros, gatesim, mutants, power, parasitics,
corners, lvs, ir, routing, exceptions, constrained, sdc, levels, goals),
and slack failed only on its pending row, since nothing under it failed:
setup and hold are met in every mode at every corner, setup +23.1 ps at
SS (func and capture; shift +83.3 ps) and hold +2.6 ps at FF (capture and
func; shift +5.9 ps), estimates. The row is removed, and a run of sign-off
with `--only slack` on the same database afterwards passed it (54 of 54
items).
Four items stay open, each in `signoff/pending` with its figure:

- clocks: port register skew 60.9 ps at SS in func (limit 50 ps; 3 of
  1,599 port registers over, `tile_act_credit[4]` clocked late), 52.8 ps
  at TT and 53.2 ps at FF; clock slew 77.0 ps at TT on 37 of 11,684 clock
  pins (limit 60 ps).
- electrical: 7 pins over the slew limit at SS, worst 364.5 ps on a data
  net (limit 320 ps); the mode ECO's last tables read them, and no round
  followed to repair them.
- drc: 64 M4.S.2 markers at the banks' west edges, still counted by
  sign-off 1.6d. The kit's bank LEF puts 67 signal pins 24 nm from the
  end of an M4 supply pin on the same track, and sign-off, which judges
  the bank's LEF pins since the kit has no GDS of it, counts the rule as
  one that stock blocks (none of which has this bank) do not break. No
  wire of the design can move them, so the row is a `tool:` row, and
  `make check-bank-pin-gaps` stands in: on run Z's sign-off run it placed
  all 64 markers in gaps between a bank's signal pin and an M4 supply
  pin, and it
  fails on any other marker (its negative run is in CI).
- record: no row for the top until it passes a whole run.

The setup misses that run V left (-40.5 ps) and that run Z read after its
route (-43.2 ps) and after the mode ECO's first new route (-64.3 ps)
started from registers clocked 66 to 110 ps after those they reach. The
mode ECO now gives every cell on a setup path with less than 20 ps of
slack its SLVT twin, where no hold path with less than 25 ps to spare
runs through it (commit `c96ab6e`): 1,729 cells in run Z's first round,
after which the second round's tables read setup met. The SLVT share of
the engine is 5.1% (limit 25%).

Flat timing on run Z (`make flat-timing`, both netlists flat with their
parasitics) meets setup and hold in every mode at SS, among them bank 6's
read data into tile 6's registers, which missed hold by 10.4 ps on run V
before the tile's bank budgets were derived from the top's clocking
(commit `7fad575`). It fails at FF: hold -5.7 ps in func and -5.8 ps in
capture (TNS -300.9 and -311.6 ps; shift met). The five worst paths of
each are input ports (`ack_evt_data`, `tx_evt_data`) into the ingress
entries, whose budgets count from the registers' mean clock arrival: run
flat, that mean takes in the tiles' flops too (its reference pin at
396.3 ps at FF, against the 440.2 ps that the top's sign-off, which meets
these paths, reads). The item stays in `signoff/pending` under
`flat-timing`. Run Z's other own checks pass: chain lengths (1,330 to
1,361 flops), shift edges (largest 25.2%), SLVT share (5.1%), the
four-state runs of the final netlists, and the scan shift simulation of
all 32 chains. The drop at 1.25 times the heavier load (`make ir-heavy`)
failed first because it still read the bump feed points from
`signoff/cse.flow.toml`, which no longer holds them; it now reads
`signoff/cse.bumps.toml`, and run again it passes: 1.19% for top and tile
together (VSS in func; the top's worst 1.84%, VSS in func; estimate, the
bank's power an assumed 5 mW).


The fifteenth pass mended three RTL faults, each with a test that fails on the
RTL of commit `67bd384` and passes on `73c1b65` (commit `eb81a5a`):

- tile: an operation took a configuration field from two different
  cycles, so a doorbell of 6 packets could be answered with a count of
  0xEFC0. Stage 1 now keeps one copy of the configuration for the whole
  operation (tile run `+test=config_change`).
- APB slave: an APB reset that cut a `MIG_CMD` or `OWNER` handshake short
  let the core's late answer complete the next transfer, and
  `MIG_STATUS.busy` could read 0 while a migration that the cut command
  started was running. After an APB reset the slave now answers no
  transfer until a flush handshake shows the core's command port idle,
  and busy is restored before the first answer (sweeps in the engine's
  `+test=reset_apb` and `+test=test_mode`).
- migration controller: a command accepted in the cycle the previous
  migration ended lost its busy (a sweep in `+test=migrate_refuse`).

The RTL of both levels was frozen at commit `c093e68` (*Connection state
engine plan*, after the table of levels): a later RTL change needs a
reason from a report, a review or a failing test. The APB slave registers
every input before any logic (commit `a6e20f3`), for run O's capture-mode
miss into the read data register (-565.0 ps). The crossbar's requests are
registered one-hot tile masks and each hold queue entry's bucket bits
have a clock gate of their own (commit `d6ffd81`), for run R's request
and grant loop (-82.5 ps). A stream's hold queue turn and the migration
controller's look-up of a command are registers (commit `c283950`), for
the two worst paths on run T's global route. The head register's
predecoded bucket class (commits `a00fe9b` and `11d87fe`) crowded the
north band's global route and, in run Y's 42 um band, routed far slower
and read 30 ps worse than run V; commit `7110fdf` returns to run V's
steering RTL and floorplan (record *Engine top, fourteenth pass*). None
of these changes what the engine does on any cycle: `make lockstep` runs
every test of the top's testbench on the RTL of commit `dda658c`, with the
three fault mends applied to it (`tests/cases/lockstep_fixes.patch`), and
on the current RTL side by side, and finds every output and every probed
register equal on every cycle. The mends themselves change what the
engine does, as their tests show.

The top's power grid stage now writes the bump feed points that sign-off's
drop analysis reads and stops while `signoff/cse.bumps.toml` holds others
(commit `74632ea`); for run V's outline, which run Z has again, the two
are equal.

Run V's route stage took 3,494 s and its mode ECO 3,225 s. Run Z's route
stage took 6,441 s (each detailed route about 50 minutes; why twice run
V's was not read), its mode ECO 8,221 s and its final stage 1,167 s; the
sign-off of both levels and the checks took about 95 minutes in one call
at fourteen jobs.

## Targets and results

| target | required | measured | run |
|---|---|---|---|
| clock, func and capture | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV | tile: setup +124.1 ps at SS, hold +2.6 ps at FF (sources of `7fad575`, signed off at `bd58adf`) | tile sign-off, fifteenth pass |
| | | top, run Z after the mode ECO: setup +23.1 ps at SS, hold +2.6 ps at FF in func and capture, met at every corner (RTL of `73c1b65`, mode ECO of `c96ab6e`, estimate) | top sign-off, sixteenth pass |
| shift | four 200 MHz phases, 150 ps uncertainty | tile: setup +2,650.2 ps, hold +2.6 ps at FF | tile sign-off, fifteenth pass |
| | | top, run Z: setup +83.3 ps at SS, hold +5.9 ps at FF (estimate) | top sign-off, sixteenth pass |
| tile throughput | one event every two cycles (495 per kcycle) | 500 per kcycle | tile bench, `+test=workload` |
| engine throughput | two events per cycle (1,980 per kcycle) | 2,000 per kcycle | engine bench, `+test=workload` |
| credit loop to tiles 0 and 7 | 8 cycles or fewer | tiles 0 and 7 each take 500 and 499 events per kcycle (a longer loop would throttle them) | engine bench, `+test=credit_end` |
| outline | about 5:1, tiles in one row | 681.8 x 136.4 um, 5.00:1 | top second pass |
| tile utilization | 58% | 59.6% routed: missed by 1.6 points (hold buffers for the bank's lead) | tile sign-off, fifteenth pass |
| channels between tiles | at most 12 um | 4.53 um (run V); 3.62 um with the wider tile (run Z) | top second pass, fifteenth pass |
| layers | tile M1 to M6, top to M7, M8 and M9 power | tile routes M2 to M6; top, run Z, routes M2 to M7 (739.5 um on M7; routing check passes) | tile sign-off, top sixteenth pass |
| SLVT share | at most 25% of cells | tile 4.2%; engine 5.1% (11,445 of 226,194 cells, run Z) | `make check-vt-share-tile`, `make check-vt-share-top` |
| static IR drop | 3% per rail at 1.25 times the heavier load | tile 0.23% (sign-off, limit 0.5%); top and tile together 1.19% (VSS in func; top's worst 1.84%, VSS in func; run Z, estimate: the bank's power is an assumed 5 mW); the top's sign-off drop 1.50% | tile sign-off, `make ir-heavy`, top sixteenth pass |
| scan: flops per shift edge | at most 30% | 25.2% (10,882 of 43,132 on phase 2, run Z) | `make check-shift-edges`, top sixteenth pass |
| scan: chain lengths | within 5% | 1,330 to 1,361 flops, 2.3% of the longest (run Z) | `make cse-check-scan`, top sixteenth pass |
| scan: shift hold | met at SS and FF across phases | tile met; top met at every corner (run Z, estimate); all 32 chains shift in simulation of the final netlists of run Z | tile sign-off, top sixteenth pass, `make scan-shift-top` |
| cells | about 24,000 per tile, 16,000 top | tile 14,213 synthesized, 20,735 routed; top 40,537 synthesized at `73c1b65`, 60,314 placed (sign-off's bar is 1.5 times the 32,000 of its limits); engine 226,194 cells without fill, decap and taps (run Z) | tile sign-off, top sixteenth pass |
| coverage and mutants | 90% lines and branches; 26 of 30 and 14 of 20 mutants | tile 100%, 100%, 27/30, 16/20 (tile sign-off at `bd58adf`); top 100%, 99.8%, 27/30, 16/20 (run Z's sign-off, RTL of `73c1b65`) | tile sign-off, fifteenth pass; CI function runs, top sixteenth pass |

Figures marked as estimates rest on the tile's abstract and Liberty or on
the bank's typical-only model. The top's sign-off figures are run Z's:
the sign-off run on its final database and the project's checks on it
(RTL of commit `73c1b65`, built by make from synthesis, through the route
stage with the flow of commit `7e4aa84` and through the mode ECO and
final stage with the flow of commit `c96ab6e`; sign-off and checks by
`make signoff` at commit `c96ab6e`, the drop check again after its mend;
records *Engine top, fifteenth pass* and *sixteenth pass*). The tile's
figures come from its build of the sources of commit `7fad575` and its
sign-off runs of the fifteenth pass (record at `bd58adf`), and again in
run Z's `make signoff`. Run V's figures are in the twelfth pass's record;
those of runs W, A, X, B2 and Y stop at the global route and are in the
thirteenth and fourteenth passes' records. README and records as of the commit that carries them. The run
records in `runs/` give the reports behind each figure, and
`runs/runs.csv` has one row per stage of each run.

## Building and testing

The test command is `make ci` (`.ci/run` installs what is missing and calls
it). It runs the lock check, the function group of the sign-off command
with coverage and mutants at both levels, the tile through global
placement, `signoff run --early` on both levels, the floorplan and scan
check, the four-state runs and the negative test of each of the project's
own checks, and the lock-step RTL comparison with its negative run. It took 22 minutes on 6 threads in a clean clone with an empty HOME (commit `1da1903`, 18 passed, 0 failed).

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
| `make cse-bumps` | copies the bump feed points that the top's power grid stage wrote into `signoff/cse.bumps.toml`; the stage fails while the committed points differ from its grid's |
| `make cse-eco` | the top's mode ECO on its routed database, in two rounds (`cse_ECO_ROUNDS`): timing tables in every sign-off mode and corner, hold strings, hold buffers moved off setup misses, slew fixes, cells on setup paths under 20 ps to their SLVT twin, and a new route of the signal nets, the clock nets keeping their wires (`flow/scripts/eco_time.tcl`, `eco_modes.tcl`), about 27 minutes a round on run V; then a flavour pass (`cse_ECO_SWAP`): new tables and the SLVT swaps alone, in place, every wire kept |
| `make checks` | four-state runs and the scan shift simulation of the routed tile |
| `make lockstep`, `make lockstep-negative` | every test of the top's testbench on the current RTL and on the RTL of commit `dda658c` with the fault mends of `tests/cases/lockstep_fixes.patch` applied, side by side, outputs and probed registers compared on every cycle; and the same check failing on a fault put in by hand (both in CI) |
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

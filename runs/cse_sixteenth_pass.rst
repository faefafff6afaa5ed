Engine top, sixteenth pass: setup by threshold flavour, run Z to sign-off
=========================================================================

This record covers run Z's mode ECO, now with a fourth edit that gives
cells on setup paths their SLVT twin and a flavour pass after the last
round, its final stage, and the sign-off and own checks of both levels on
it. Run Z is the top rebuilt by make in the fifteenth pass with the RTL of
commit ``73c1b65``, run V's steering RTL and floorplan and the tile signed
off at ``bd58adf``; its stages through the route stage are those of the
fifteenth pass, and the mode ECO was started again from the routed
database with the flow of commit ``c96ab6e``. Figures of the top rest on
the tile's hand-off views and on the bank's typical-only model, so every
timing figure of the top is an estimate.

Why the setup misses stayed
---------------------------

The second round's tables of the fifteenth pass read func setup -64.3 ps
at SS over 380 endpoints. The worst path, read in a scratch session on
the first round's database with sign-off's constraints
(``mode_timing.tcl``) and the flow's extraction at SS, runs from stream
2's ``hq_head_valid`` register, clocked at 699.2 ps, to its
``lookup_data[46]`` register, clocked at 588.5 ps: the hold queue's gated
branch comes 110.7 ps after the look-up registers, and the data path
(905 ps) ends in a buffer tree of five stages with fan-outs of up to 32
(by the RTL, the look-up registers' load enable). The second family, stream 1's head
bucket into its look-up owner's one-hot copy, starts 66.1 ps late
(676.8 against 610.7 ps). Of the cells on these paths about a third were
RVT. The mode ECO repaired hold and slew only; the route stage's own
repair had brought func from -87.0 to -43.2 ps in the flow's own mode,
and the first round's new route lost 21 ps of that again.

Edit 4 and the flavour pass
---------------------------

Commit ``c96ab6e`` adds a fourth edit to ``flow/scripts/eco_modes.tcl``:
every cell with an input under 20 ps of setup slack, the worst over the
modes at SS in the round's tables, takes the SLVT cell of its own name,
unless one of its inputs lies on an endpoint's worst hold path under
25 ps (any mode, any corner), or it is a register, a clock gate, a
hardened block, a hold buffer or a cell that drives a clock net. The
three flavours of a cell have the same footprint and pin shapes; the
script compares them and, in the flavour pass, leaves a cell whose twin
differs. With ``FLOW_ECO_SWAP_ONLY = 1`` the script makes this edit alone
and saves ``5_eco`` with every wire as routed, and ``flow/flow.mk`` runs
that pass on new tables after the last round for a level with
``LEVEL_ECO_SWAP = 1`` (the top).

A trial in a scratch folder, on a copy of the first round's database with
the second round's tables, swapped 2,065 cells and kept every wire; timed
again in separate sessions, one mode and corner each:

.. list-table::
   :header-rows: 1

   * - mode and corner
     - before (round 2 tables)
     - after the swaps
   * - func, setup at SS
     - -64.3 ps, 380 endpoints
     - +21.1 ps
   * - shift, setup at SS
     - -11.3 ps, 1 endpoint
     - +96.2 ps
   * - hold at FF (func, capture, shift)
     - -8.0 ps
     - -8.0 ps
   * - hold at SS (func, capture, shift)
     - +28.1, +4.8, +0.5 ps
     - +28.1, +4.8, +0.5 ps

The SLVT share rises by about one point (2,065 of about 217,000 cells;
run V had 4.3% against the limit of 25%).

The tile's timing views
-----------------------

A fast view written with the slow corner loaded in the same session gets
the slow clock-to-output and hides hold misses at the top. The tile's
views are written one corner a session (``flow/scripts/views.tcl``, since
the tile's first hand-off), from constraints without a driving cell on
the clock port. Read from the views that run Z uses, the clock-to-output
of ``act_valid`` at the smallest load is 474.5 ps at SS, 348.7 ps at TT
and 276.6 ps at FF, so the fast view has the fast corner's delays.

The tile and bank clock pins
----------------------------

The flow's own reading of clock-pin slew on run Z's first-round database,
at TT in func with the flow's extraction (scratch session), puts 50 of
11,845 register, clock gate, tile and bank clock pins over sign-off's
60 ps, the worst tile 1's (197.9 ps) and bank 1's (178.0 ps), then tile
6's (118.9 ps); run V's sign-off found 22, the worst 85.8 ps, none of them
a tile's. The top's tree puts tile 1 and bank 1 on one leaf net with tile
0's delay buffer, driven by a BUFx12f at x = 79 um, beside tile 0; tile
1's pin is 51 um and bank 1's 83 um away. At SS on the routed database
that driver's output slew is 29 ps and tile 1's pin reads 189 ps; tile
6's net (driver slew 51 ps, pin 128 ps over about 55 um) has the same
shape. ``cts_after.tcl`` repairs long clock wires (70 um) before it hangs
each bank on its tile's net, so the bank's wire is never repaired. Moving
that repair after the banks are hung, tried on run Z's detailed placement
in a scratch worktree (the tree stage up to legalisation, placement
estimates, the worse of SS and FF), took tile 1 under 60 ps and bank 1 from 196.7 to
79.9 ps, but left tile 6 at 128.4 ps and bank 7 at 102.7 ps: 17 pins over
60 ps against 31 in the same reading of run Z's tree. Neither change is
in run Z, whose tree the mode ECO keeps.

Run Z's mode ECO with edit 4
----------------------------

``make cse-final`` at commit ``c96ab6e`` started the eco stage again from
run Z's routed database (the fifteenth pass's second round was lost with
its stop). The first round's tables are those of the fifteenth pass (func
setup -43.2 ps at SS over 295 endpoints, hold up to -54.9 ps at FF in
capture). On them the first round took 50 hold buffers out of chains on
setup misses, put 4,794 delay buffers in 3,592 strings, sized up 15 slew
drivers as before, and swapped 1,729 cells to SLVT (817 left as they lie
on hold paths, 275 registers, clock cells, hold buffers or cells that are
SLVT already): 6,538 new or resized cells. Its detailed route ended with 0
violations after 9 iterations (818,421 um) and 0 antenna violations; the
round took about 71 minutes with its tables.

The second round's tables, on that route:

.. list-table::
   :header-rows: 1

   * - mode
     - setup at SS
     - hold at SS / TT / FF
   * - func
     - +20.3 ps
     - +28.5 / +16.7 / -4.3 ps (3 endpoints)
   * - capture
     - +20.3 ps
     - +9.6 / +7.2 / -4.3 ps (3)
   * - shift
     - +100.3 ps
     - +21.4 / +16.7 / -4.3 ps (1)

Every setup miss of the fifteenth pass's second round (-64.3 ps over 380
endpoints) is gone. With no pin under 20 ps of setup slack the second
round swapped nothing; it put 651 delay buffers in 650 strings, at every
endpoint under the hold target of 10 ps, sized up 5 slew drivers and split
3 nets (658 new or resized cells), and routed again.

The second round's detailed route ended with 0 violations after 7
iterations (820,319 um) and 0 antenna violations. The flavour pass's
tables, on that route:

.. list-table::
   :header-rows: 1

   * - mode
     - setup at SS
     - hold at SS / TT / FF
   * - func
     - +23.1 ps
     - +28.3 / +17.4 / +0.03 ps
   * - capture
     - +23.1 ps
     - +28.3 / +12.7 / +2.6 ps
   * - shift
     - +83.3 ps
     - +28.3 / +17.4 / +5.9 ps

Setup and hold are met in every mode at every corner by the flow's
extraction, with 7 pins over the slew limit at SS. No input was under
20 ps of setup slack, so the flavour pass swapped nothing and saved the
second round's database as it was. The eco stage took 8,221 s.

The final stage took 1,167 s. Its own per-mode reports still time func
and capture with the registers unclocked and the flow's own mode with
``scan_en`` free (-53.6 ps into clock gates' test enables, which no
sign-off mode times), as in every pass since the eighth.

Sign-off of run Z
-----------------

``make signoff THREADS=14`` at commit ``c96ab6e`` (working tree with
only this record and README changed) ran the tile's sign-off, the top's
and the project's own checks, in that order.

The tile: **SIGNOFF PASS**, 28 items, on the tile of the fifteenth pass.

The top: **SIGNOFF FAIL**, 25 items passed. Slack passed 54 of its 55
items; the one that failed was its pending row, since nothing under it
failed. With the row removed, ``signoff run signoff/cse.toml --only slack
--out build/signoff/cse-slack`` on the same database passed slack (54 of
54 items; verdict PARTIAL, since the other checks were left out).

.. list-table::
   :header-rows: 1

   * - figure
     - run Z
     - run V
   * - setup at SS, func and capture
     - +23.1 ps
     - -40.5 ps (53 endpoints)
   * - setup at SS, shift
     - +83.3 ps
     - -15.1 ps (13)
   * - hold at FF, func and capture / shift
     - +2.6 / +5.9 ps
     - +3.4 (+2.1 capture) / +4.1 ps
   * - hold at SS and TT
     - +28.3 and +17.3 ps
     - met
   * - port register skew, func (limit 50 ps)
     - 60.9 ps at SS (3 of 1,599 over, ``tile_act_credit[4]`` late), 52.8 at TT, 53.2 at FF (``tile_in_data[920]``)
     - 69.1, 58.6, 52.0 ps
   * - clock slew at TT (limit 60 ps)
     - 77.0 ps, 37 of 11,684 pins (``stream_bus[365]`` of crossbar port 0)
     - 85.8 ps, 22 pins
   * - data slew at SS (limit 320 ps)
     - 7 pins, worst 364.5 ps at ``_50943_/Y``
     - 10 pins, worst 359.7 ps
   * - drc
     - 64 M4.S.2 markers, all at the banks' west edges
     - 70
   * - IR drop (sign-off, its own sources)
     - 1.50%
     -
   * - power (sign-off's workload)
     - 128.5 mW (estimate), 106.1 mW of it in the tiles and banks: each tile at the 5.409 mW of its own run, each bank at what its Liberty gives and an assumed 5 mW
     -
   * - cells placed at the top, utilisation
     - 60,314, 67.2%
     -
   * - wire length, vias
     - 820,319 um (739.5 um on M7), 711,774
     -

Sign-off's clock slew item counts 11,684 clock pins, its figure for the
top's registers; the tile and bank clock pins over 60 ps in the flow's
reading above are not among its 37. The open items are clocks, electrical, drc (a ``tool:`` row, still
counted by sign-off 1.6d) and record, each in ``signoff/pending`` with the
figures above; the slack row is removed.

``make check-bank-pin-gaps`` ran for the first time on a sign-off run's
markers: all 64 M4.S.2 markers lie in the 536 gaps between a bank's
signal pin and an M4 supply pin (the first three between ``rd_out[4]``
or ``rd_out[8]`` and a supply pin of bank 1): **BANK PIN GAPS PASS**.

Own checks on run Z
-------------------

In the same ``make signoff`` call, after the top's sign-off:

- ``check-bank-pin-gaps``: pass (above).
- ``cse-check-scan``: 32 chains, 43,132 scan flops, 1,330 to 1,361 flops a
  chain: pass.
- ``checks``: four-state runs of the tile's RTL and final netlist and of
  the engine's RTL, scan shift of the tile's 4 chains, the tile's SLVT
  share (4.2%): pass.
- ``fourstate-engine-netlist``: the engine's final netlists, 757 cycles,
  0 unknown control outputs: pass.
- ``scan-shift-top``: all 32 chains shift zero, one and random patterns
  through the final netlists, reset released and held low: pass.
- ``check-vt-share-top``: 11,445 SLVT of 226,194 cells, 5.1% (limit
  25%): pass.
- ``check-shift-edges``: largest share 25.2% (10,882 of 43,132 flops on
  phase 2; limit 30%): pass.
- ``flat-timing``: fail, below.
- ``ir-heavy``: fail before any analysis: "signoff/cse.flow.toml gives no
  [power] sources for VDD". The bump feed points moved to
  ``signoff/cse.bumps.toml`` in the fifteenth pass, and the check still
  read the old file. It now reads ``signoff/cse.bumps.toml`` (option
  ``--sources-toml``), and was run again on its own (below).

Drop at the heavier load
~~~~~~~~~~~~~~~~~~~~~~~~

``make ir-heavy`` after the mend, on the same databases and sign-off runs
(shift is the heavier load, 114.5 mW against 105.7 mW; both analysed at
1.25 times, TT):

.. list-table::
   :header-rows: 1

   * - load and rail
     - top's worst
     - top at the tiles
     - tile
     - sum (limit 3%)
   * - func VDD
     - 1.671%
     - 0.729%
     - 0.283%
     - 1.012%
   * - func VSS
     - 1.843%
     - 0.960%
     - 0.233%
     - 1.193%
   * - shift VDD
     - 1.344%
     - 0.785%
     - 0.130%
     - 0.915%
   * - shift VSS
     - 1.557%
     - 1.038%
     - 0.136%
     - 1.174%

**ir-heavy: PASS** (estimate: the bank's power is an assumed 5 mW). Its
negative run, ``make ir-heavy-negative`` with the renamed option, still
fails the top fed from one bump per rail (96.5% in func and 103.5% in
shift on VDD) and so passes.

Flat timing
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - mode
     - SS setup / hold
     - FF setup / hold
   * - func
     - +23.1 / +17.2 ps
     - +247.0 / -5.7 ps (TNS -300.9 ps)
   * - shift
     - +83.3 / +17.2 ps
     - +396.7 / +0.9 ps
   * - capture
     - +23.1 / +17.1 ps
     - +247.0 / -5.8 ps (TNS -311.6 ps)

Bank 6's read data into tile 6's registers, -10.4 ps at SS on run V, no
longer misses: the tile's bank budgets of commit ``7fad575`` hold in the
flat netlist. The five worst hold paths at FF in func and in capture (the
report lists five a mode) all start at input ports, ``ack_evt_data[95]``
and ``tx_evt_data[104]``, ``[17]`` and ``[20]``, and end at the ingress
entries through their port buffer and five hold buffers. Their budgets
count from the registers' mean clock arrival (sign-off's
``at_mean_arrival``), and in the flat netlist that mean takes in the
tiles' flops: the chosen reference pin arrives at 396.3 ps at FF, where
the top's sign-off, with the tiles as blocks, reads a mean of 440.2 ps and
meets these paths. The report of paths through the tiles' pins (five a
mode) starts at FF with ``scan_in[24]`` into tile 6's ``act_data[0]``
register, -2.2 ps in func and capture, another input port path, and
goes on at +0.8 ps and more, so every bank read into a tile meets hold
at FF by at least 0.8 ps. Whether the other failing endpoints are all
port paths was not read. The row ``flat-timing`` in ``signoff/pending`` holds these
figures.

What this pass leaves
---------------------

- The engine is not signed off. The top's sign-off has four open items:
  clocks (port register skew 60.9 ps at SS on 3 of 1,599 port registers,
  clock slew 77.0 ps at TT on 37 pins), electrical (7 data pins over the
  slew limit at SS), drc (a ``tool:`` row that sign-off 1.6d still
  counts) and record. The mode ECO read the 7 slew pins in its last tables
  but had no round left to repair them; a third round costs about an hour
  and a new route of the signal nets.
- Flat timing misses hold at FF on input port paths by up to 5.8 ps,
  against a budget reference that differs between the flat netlist and the
  top's sign-off (above); which reference the port budgets should have
  for the engine as a whole is not settled here, and whether every failing
  endpoint is a port path was not read.
- The macro clock nets: moving the long-wire repair after the banks are
  hung halved the tile and bank pins over 60 ps in a scratch trial, but
  left tile 6 and bank 7; the change is not in the flow, since it rebuilds
  the top from its tree.
- The tile's utilization is 1.6 points over the specification's 58%.
- Why run Z's detailed routes take twice run V's time was not read.

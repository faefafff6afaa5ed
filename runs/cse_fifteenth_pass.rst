Engine top, fifteenth pass: three RTL faults, the tile's bank budgets, run Z
============================================================================

This record covers three RTL faults and their tests, the tile's bank port
budgets, the bump feed points, the tile rebuilt and signed off with all of
them, and run Z, the top rebuilt by make with the mended RTL and the new
tile. Figures of the top rest on the tile's hand-off views and on the
bank's typical-only model, so every timing figure of the top is an
estimate.

RTL faults
----------

*Tile, configuration per operation* (commit ``73c1b65``). Stage 1 of
``cse_tile_update`` registered two sums from the configuration inputs,
and the send update compared and selected with the configuration of the
following cycles, so one operation could mix two values of a field. A
doorbell of 6 packets with a full window of 0x40 gave ``TX_SEND`` with
count 0xEFC0 and moved ``tx_nxt`` by the new window of 0xF000. Stage 1
now keeps a copy of all six fields, loaded with the operation, and both
update cycles use it (71 flops a tile).

*APB slave, command handshake across an APB reset.* The reset withdrew
``cmd_req``, but the core answered the command it had started and held
``cmd_ack`` while the next request was up, so the next transfer took that
answer. The core now raises no acknowledge for a command whose request
fell before its answer. After an APB reset the slave answers nothing until
a flush handshake (``flush_req`` and ``flush_ack``, each through
``cse_sync``) shows that the core has no command requested, running or
acknowledged, and busy is restored from the synchronised migration-active
bit during the reset. The testbench's sweep then still failed with a
one-cycle reset: the bus drops ``apb_psel`` two cycles before the
synchronised reset acts, and an answer raised in that window completed the
next transfer with no wait state. A command transfer whose ``apb_psel``
falls is now given up into the flush, and an answer raised for a transfer
whose ``apb_psel`` has gone is taken back. The first transfer after a
one-cycle reset has eight wait states at 100 MHz (two before), measured
in a scratch simulation of the slave alone.

*Migration controller, busy in the cycle of done.* ``busy`` left out the
cycle in which ``mig_done`` is high, so a command answered in that cycle
was accepted before ``done_pending`` was set, and the first migration's
done then cleared ``MIG_STATUS.busy`` while the second ran. ``busy`` now
includes ``mig_done``.

Each fault has a test in the project's testbench (commit ``eb81a5a``)
that fails on the RTL of commit ``67bd384`` and passes on ``73c1b65``:

.. list-table::
   :header-rows: 1

   * - fault
     - run
     - RTL of ``67bd384``
     - RTL of ``73c1b65``
   * - tile configuration
     - tile ``+test=config_change`` (new): 182 events, changes at offsets -4 to +8 in both issue parities
     - fails at cycle 734 (``TX_SEND``, count 0xEFC0); 2 of 26 offsets a parity hit the window
     - passes
   * - APB handshake, functional mode
     - ``+test=reset_apb``, sweeps added at its end
     - fails at cycle 5214 (busy rose after reading 0)
     - passes
   * - APB handshake, test mode
     - ``+test=test_mode``, sweeps added at its end
     - fails at cycle 10282 (``OWNER[0x85]`` read 7, the cut read's answer)
     - passes
   * - migration busy
     - ``+test=migrate_refuse``, a sweep added
     - fails at cycle 15157 (first poll 0x2, ``OWNER[0x2D]`` still 5)
     - passes

The engine's bench already had twelve runs, the sign-off command's
limit, so the sweeps extend the runs whose subject they are. ``make
lockstep`` now applies the three mends to the reference RTL of
``dda658c`` (``tests/cases/lockstep_fixes.patch``) and passes all 12
tests with every probe equal on every cycle. A patch that does not apply
makes it fail.

Tile bank budgets
-----------------

The top clocks each bank from the net that drives its tile's clock pin,
so the bank's edge leads the tile's flops by the tile's whole insertion
delay. The tile's constraints assumed a lead of 45 ps at most, which let
the tile pass its own sign-off with read data that change 160 to 190 ps
earlier than the top delivers them. Flat timing showed the result (hold
-10.4 ps at SS on run V, bank 6 into tile 6). Commit ``7fad575`` derives
the budgets from the lead. ``bank_rdata`` may change 45 ps before the
tile's edge (minimum input delay -45 ps, was +150 ps), and bank address
and data must arrive 300 ps before it (maximum output delay, was 150 ps).
The tile rebuilt with it has 207.0 to 236.1 ps of insertion delay at SS,
mean 221.0 ps, which the derivation assumed (206 to 237 ps).

.. list-table:: Tile, sign-off figures
   :header-rows: 1

   * - figure
     - signed-off tile (``3d84ec9``)
     - this tile
   * - die (um)
     - 60.966 x 84.24
     - 61.884 x 84.24
   * - cells synthesized / placed
     - 14,016 / 19,802
     - 14,213 / 20,735
   * - utilization, sign-off
     - 58.7%
     - 59.6%
   * - setup WNS, func, SS (ps)
     - 119.1
     - 124.1
   * - hold WNS, func, SS / TT / FF (ps)
     - 20.8 / 11.4 / 4.1
     - 17.6 / 13.0 / 2.6
   * - wire (um)
     - 117,130
     - 124,907
   * - power (mW)
     - 4.8
     - 5.4
   * - static IR drop
     - 0.29%
     - 0.23%

The first full sign-off run on this tile (``make signoff-tile``, three
jobs) gave SIGNOFF FAIL with 27 items passed and only ``record`` failing,
on cell area, power and wire length against the record of the earlier
tile. The run with ``--record`` on the same build gave SIGNOFF PASS. The
tile's own checks (``make checks``) pass: the four-state runs, the scan
shift simulation of its 4 chains (3,931 flops) and the SLVT share (4.2%).

The single minimum input delay serves every corner, and SS sets it. At FF
the tile's insertion delay is 132 ps (mean), so the read data change
about 110 ps later than the budget says, and the tile's hold repair sized
its read paths for that case. A scratch session on the tile's routed
netlist and SPEF, with the bank's edge at the tile's clock pin and its
data changing 196 ps after it, reads the read hold at +193.3 ps at SS
and +159.2 ps at FF: bank_rdata[124] passes eight ``BUFx2`` (seven hold
buffers and the port buffer, 187 ps at SS) before its register. The
margin comes from the budget: the tree stage added 5,046 hold buffers
(4,386 on the earlier tile), and the routed utilization is 59.6%, 1.6
points over the specification's 58%. Clocking each bank later than its
tile's pin, so that the lead is small at every corner, would let the
budget return towards the bank's own delay; it was not tried.

Bump feed points
----------------

The feed points that sign-off's drop analysis reads were written by a
hand-run target and had stayed at the earlier outline's grid after run Y's
floorplan change, with nothing to fail on it. The top's power grid stage
now writes them and stops while ``signoff/cse.bumps.toml`` holds others
(commits ``74632ea`` and ``7e4aa84``). With run V's floorplan back, the
outline is 681.8 x 136.4 um again and the stage's 126 VDD and 126 VSS
points equal the committed ones. In a scratch session on the same grid, a
copy of the file with one point moved 3 um stopped it.

Run Z: the top with the mended RTL and the new tile
---------------------------------------------------

Run Y's predecoded head register in its 42 um band read 30 ps worse than
run V on the global route and had not finished its first detailed route
after two and a half hours (record *Engine top, fourteenth pass*).
Commit ``7110fdf`` therefore returns to run V's steering RTL and
floorplan. Run Z is the top rebuilt by make from synthesis with that RTL,
the three mends and the tile above, at twelve threads. The wider tile
keeps the outline at 681.8 x 136.4 um and narrows the channels from
4.53 to 3.62 um.

.. list-table::
   :header-rows: 1

   * - stage
     - run Z
     - run V
   * - tree, flow's own mode at SS after repair
     - -24.1 ps, hold -15.2 ps (-62.9 ps at FF, APB-domain paths)
     - -4.1 ps, hold +2.4 ps
   * - hold buffers of the tree stage
     - 5,330 + 44 (shift)
     - 4,226
   * - insertion delay at SS
     - 416.3 to 737.9 ps
     - 376.6 to 709.7 ps
   * - global route
     - 4 extra rounds, 900,488 um
     - 889,206 um
   * - global route, func at SS with sign-off's constraints
     - -49.9 ps, 218 endpoints, TNS -3,959 ps
     - -63.0 ps, 344 endpoints, TNS -10,004 ps
   * - first detailed route
     - 0 violations after 8 iterations (34,893 after the first), about 50 minutes
     - part of a 58-minute route stage

The global route was judged in a scratch session with the sign-off
constraints (``mode_timing.tcl``) and the global router's parasitics.
Its worst paths are the family that was third on run V, stream 1's
``hq_head_valid`` into its look-up data (-49.9 ps), and the owner-table
family that led run V is no longer among the first thirty. The flow's
own mode reads -76.1 ps there, on ``scan_en`` into clock gates' test
enables, which no sign-off mode times. The detailed router's first
iteration left 34,893 violations, most of them end-of-line keep-outs and
shorts on M2; why it takes twice as long as run V's was not read. The
route stage's own timing ECO found func at SS at -87.0 ps (flow's
constraints) and hold at -40.3 ps at FF, added 157 hold buffers and 2,591
new or resized cells, and routes every signal net again.

The route stage took 6,441 s (run V: 3,494 s), since both of its
detailed routes took about 50 minutes. The mode ECO's first round timed
the routed database in every sign-off mode and corner, one corner a
session with the flow's extraction, before its edits:

.. list-table::
   :header-rows: 1

   * - mode
     - setup at SS
     - hold at SS / TT / FF
   * - func
     - -43.2 ps, 295 endpoints, TNS -4,433 ps (run V: -56.8 ps over 66)
     - +7.5 / -13.8 / -28.3 ps (970 endpoints at FF)
   * - capture
     - as func
     - -37.3 ps (72) / -46.6 ps (158) / -54.9 ps (1,064)
   * - shift
     - +8.4 ps (run V: -20.0 ps)
     - -20.0 ps (12) / -13.8 ps (9) / -24.9 ps (650)

The hold misses are what the mode ECO's two rounds are for; on run V the
first round's tables read hold -78.9 ps in capture at SS and the second
round met hold in every mode.

On these tables the first round took 50 hold buffers out of chains on
setup misses, put 4,794 delay buffers in 3,592 strings (3,438 hold
endpoints repaired at their pin, 154 on their path) and sized up 15 slew
drivers, 4,809 new or resized cells in all, and routed the signal nets
again in about 47 minutes, with 0 violations and 0 antenna violations.
The second round's tables, on that route, read hold met at SS and TT in
every mode and -8.0 ps at FF (13 endpoints), but func setup at SS fell to
-64.3 ps over 380 endpoints (TNS -5,881 ps; run V at the same point:
-39.3 ps over 58), and shift setup to -11.3 ps on one endpoint. The
misses are the streams' look-up data and look-up owner registers (worst
stream 2's ``lookup_data[46]``, -64.3 ps, then -46.0 ps); which of their
paths the first round's delay strings and new route lengthened was not
read. The second round was routing when this was landed.

What this pass leaves
---------------------

- The engine is not signed off, and every figure of the top's sign-off is
  still run V's. Run Z's mode ECO was in its first round when this was
  landed; ``make cse-final`` takes it up from its saved stages, and
  ``make signoff`` then runs both levels' sign-off, flat timing and the
  other checks. Whether flat timing's bank read hold passes is known only
  from the scratch session on the tile's views above.
- The tile's utilization is 1.6 points over the specification's 58%,
  which the single SS-set read hold budget causes.
- Why run Z's detailed routes take twice run V's time was not read. Runs Y
  and Z both have the flow's fanout limit of commit ``31747d8``, which run
  V did not, and run Z's channels are 3.62 um against run V's 4.53 um;
  neither was tested.
- ``make check-bank-pin-gaps`` has still run only on its test cases, and
  the drc ``tool:`` row has not been tried with sign-off 1.6d.

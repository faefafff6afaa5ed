Engine top, third pass
======================

This record covers the top's runs after the clock tree and global route of
the second pass (commit 55efbb4, record *Engine top, second pass*). Its
figures rest on the tile's abstract and Liberty and on the bank's
typical-only model, so they are estimates. Every run here used six threads
unless it says otherwise.

What the global route of 55efbb4 showed
---------------------------------------

The worst path at global route (-241 ps at SS) ran from the ACK ingress
read pointer through the entry select, the owner table look-up and the flip
fix into a look-up owner register: 947 ps of data path, launched 245 ps
later than it was captured. Both halves were read off the path:

- Data path. Twenty cells from the read pointer to the owner register: the
  three-way entry select of the ingress, the 32-way row select and the 8-way
  entry select of the table, then the flip fix and the load select.
- Clock. The launching register sat at the end of a level-2 net of the
  phase 3 register tree that ran from the north band to the south band and
  over 220 um of width (fanout 9, 86 fF, about 500 um of wire). Its leaf
  buffer took 106 ps on the tree's own estimate and 224 ps on global-route
  parasitics.

Phase trees
-----------

Each phase tree spans the whole outline, since every phase has registers in
both bands and beside its two tiles. Three trees were built on the same
detailed placement (55efbb4) in a scratch session and globally routed
without repair, to judge the tree builder's options on global-route
parasitics. Figures are SS, flow mode, all register clock pins of the top
and the tiles' and banks' clock pins.

.. list-table::
   :header-rows: 1

   * - tree builder options
     - insertion, tree estimate
     - insertion, global route
     - worst setup before repair
     - worst hold before repair
   * - as before
     - 266.9 to 582.8 ps
     - 293.4 to 705.7 ps
     - -402.4 ps
     - -207.6 ps
   * - with repair of long clock nets
     - 282.0 to 542.0 ps
     - 306.7 to 688.0 ps
     - -356.8 ps
     - -173.4 ps
   * - buffers every 50 um
     - 288.3 to 575.4 ps
     - 302.1 to 835.7 ps
     - -415.0 ps
     - -339.1 ps

The top now builds its tree with the tree builder's repair of long clock
nets (``cts_options`` in the top's settings). Buffers at a fixed distance
made the late end later. All three still read 100 to 150 ps later at the late
end on global-route parasitics than on the tree's own estimate; the tiles'
clock pins spread from 307 to 445 ps.

The same trial showed the configuration registers in the test modes at
1,031 to 1,033 ps, against a phase 0 mean of 372 ps: the test input of the
configuration clock mux sat on the phase 0 tree as a sink and was delayed
like one. It is now taken off the tree and fed from the phase 0 gate by a
trunk of five root buffers over 367 um.

Run G: steering head register and the test clock trunk
------------------------------------------------------

Sources of commit 6cf4b49: each steering stream takes the ingress head into a
head register and looks it up from there; in shift the event and action
ports count from the phase that clocks their registers; the configuration
clock mux's test input hangs on its own trunk from the phase 0 gate; hold
is repaired once more in shift after the tree; the top's tree repairs long
clock nets. The top was placed on the tile's hand-off views of the sign-off
run (the tile run of this pass, below, gave the same abstract and netlist).

.. list-table::
   :header-rows: 1

   * - stage
     - flow mode, SS setup
     - hold (worst corner)
     - shift, SS setup / worst hold
     - note
   * - synthesis
     -
     -
     -
     - 37,201 cells, 5,532 um² (36,061 before: the head registers)
   * - detailed placement, after repair
     - +7.5 ps
     - -5.3 ps
     - +137.5 ps / +27.9 ps
     - ideal clocks; func and capture untimed by OpenSTA behind the held
       gates, so the flow's own mode is the figure
   * - clock tree, repair session
     - -42.7 ps (TNS -2,316 ps)
     - -21.1 ps
     - +123.4 ps / -41.9 ps before the shift repair, +10.7 / +5.0 ps after
     - M5 clock wires, as the tree was built
   * - clock tree, report sessions
     - -154.1 ps (TNS -17,391 ps)
     - -64.8 ps at FF
     - +101.9 ps / -61.5 ps at FF
     - the platform's average clock wire; insertion 266.8 to 622.6 ps at
       SS (mean 513.2, spread 355.9; was 301.4 to 743.6)

The shift hold misses of the second pass are gone: the configuration
registers behind the test clock mux no longer come 600 ps after phase 0, and
the ports no longer count from the stopped pin clock. The worst flow-mode
paths after the tree are the shift phase select into the phase gates
(-154 ps: the hold buffers that shift needs there, timed in the flow's own
mode against the registers' mean arrival, where shift times them against
the pin clock) and ``act0_ready`` into the action output register
(-109 ps).

Tile rebuilt twice
------------------

The shared global-route script changed twice in this pass, so the tile was
routed again each time from its unchanged clocked database. The first run
(sources of commit 6cf4b49, where the change did not reach the tile) gave
the same abstract, netlist, scan description and constraints as the sign-off
run, but different routing: its Liberty arcs moved by up to 0.5 ps and its
global route read 19.4 ps of setup slack at SS against 19.7 before. The
tool runs at a fixed thread count are therefore not repeatable to the bit
on this machine. The full sign-off of that tile passed (setup +113.5 ps at
SS, hold +5.0 ps at FF). The second run (commit 129b13d) starts the
antenna step's incremental route before its legalisation, which does change
the tile: global route -6.1 ps at SS before detailed routing. Its full
sign-off failed only the record (setup +91.7 ps against +112.5 ps recorded,
2% of the period allowed); the record was renewed with ``--only
slack,record --record``, and the next full run gave SIGNOFF PASS over 28
checks (setup +91.7 ps at SS, hold +5.3 ps at FF).

Global route of run G
---------------------

The first global route with repair (commit 6cf4b49) repaired inside the
incremental bracket after the antenna step, and setup repair stopped after
36 minutes with RSZ-0074 (a net's parasitics could not be built from the
restored routes: 19 of 20 pins reached). The stage saved nothing. Commit
129b13d repairs straight after the route and brackets only the
legalisations, and the antenna step now starts its incremental route
before its legalisation.

The route itself ends without overflow after 18 rounds. Setup repair on its
parasitics took about 40 minutes over 2,494 endpoints and ended at
-214.9 ps, TNS -98,858 ps, on the shift phase select into the phase 3 gate:
the hold buffers that shift needs on ``scan_phase`` are timed in the flow's
own mode against the registers' mean arrival (586 ps at SS), where shift
times them against the pin clock. The flow's own mode should take the pin
clock for ``scan_phase`` as shift does; this is not yet changed.

A second global route of the same clocked database without the repair
(scratch copy, four threads) read -997.2 ps at SS: a 40 um net in the north
band behind a 130 um one took 1,147 ps on global-route parasitics, which no
wire of that length can take. That figure is not trusted; the routed
database is judged on extracted parasitics instead.

Detailed routing trial
----------------------

To learn the router's run time on the top before the committed flow gets
there, the scratch copy above (run G's clocked database, no global-route
repair) was detailed-routed with four threads, then filled and reported
with the flow's final script in a scratch folder. It is a trial, not the
committed flow's result, and its figures are estimates (the tile's abstract
and Liberty, the bank's typical-only model).

.. list-table::
   :header-rows: 1

   * - pass
     - router violations
   * - 1
     - 30,148 (35 minutes)
   * - 2
     - 5,572
   * - 3
     - 4,005
   * - 4
     - 162
   * - 5
     - 0

The route ended clean after 1 h 47 min (6 h 52 min of CPU), 901,457 um of
wire and 682,133 vias, with no antenna violation. On extracted parasitics
the filled database reads, in the flow's own mode, +41.4 ps of setup at SS
(TNS 0) and +266.0 ps at FF, and -87.4 ps of hold at SS and -54.3 ps at FF.
The worst hold paths enter the top's chain segments from ``scan_in`` ports
(timed here against the core clock's mean arrival) and run from the APB
write data into the configuration registers (-15.8 ps at FF in func). In
shift the trial reads +305.5 ps of setup at SS and -22.0 ps of hold at SS
(-20.6 ps at FF). The
global route of the same database had read -997.2 ps, so its parasitics
are far more pessimistic than extraction here. The trial's setup margin
and its hold misses are what the routed ECO stage is for; neither the ECO
nor the sign-off command has been run on it.

Correction (record *Engine top, fourth pass*): the flow's sessions of this
pass read extraction without writing it out and reading it back, and STA then
carried no wire parasitics. The figures above on "extracted parasitics"
(+41.4 ps setup, -87.4 ps hold, and the shift figures) rest on pin loads
alone and are wrong; the same reading of run I gave +16.6 ps where sign-off
reads -379.6 ps. The global-route figure (-997.2 ps) was not affected.

.. image:: cse_route_trial.png
   :alt: routed top of the trial, 681.8 x 136.4 um

Hold repair on global-route parasitics was still running when the session's
runs stopped, more than an hour after the setup repair had ended. Both
repairs at global route are too slow at this size with this many
endpoints (2,494 for setup, 3,501 for hold), so the next run should reach
global routing with far fewer of them: the merge change and the flow's own
budget for ``scan_phase`` (commits 71019b9 and dc0e7b8) both remove
families of paths that dominated the repair here.

Changes after run G
-------------------

- Action merge: a two-entry output buffer, so that ``act_ready`` drives 8
  flops instead of 202 and the round-robin pointer reaches the data select
  through fewer gates (unplaced at SS: ``act_ready`` from 349 to 128 ps
  inside, the pointer to the data registers from 726 to 471 ps). Bench,
  coverage and mutants pass; a side-by-side run against the old merge
  matched at the pins for about 124,000 cycles. Not yet placed.
- The flow's own mode counts ``scan_phase`` from the pin clock, as shift
  does: on run G's clocked database the worst such path reads +446 ps
  instead of -154 ps. Sign-off's modes are unchanged.
- The routed ECO stage (``flow/scripts/eco.tcl``) was tried on a scratch
  copy of the routed tile. With only the changed nets' wires cleared, the
  detailed router found broken connections on untouched nets and crashed;
  with every signal net routed again from the guides it ended with no
  violations, SS setup +223.5 ps and FF hold +3.7 ps (from -22.0 ps), in
  20 minutes on four threads. (These timing figures were read without wire
  parasitics too; see the correction above.)

Run H: the merge change through the clock tree
-----------------------------------------------

Sources of commit dc0e7b8 (the merge's output buffer, and ``scan_phase``
counted from the pin clock in the flow's own mode), on the tile views of
the rebuilt tile. Synthesis gives 36,743 cells (458 fewer than run G).

.. list-table::
   :header-rows: 1

   * - stage
     - run G (6cf4b49)
     - run H (dc0e7b8)
   * - detailed placement, flow mode at SS
     - +7.5 ps
     - +10.4 ps
   * - clock tree, repair session, setup at SS
     - -42.7 ps (TNS -2,316 ps)
     - -84.5 ps (TNS -38,227 ps)
   * - clock tree, repair session, hold
     - -21.1 ps
     - -17.9 ps
   * - clock tree, report sessions, flow mode
     - -154.1 ps at SS, hold -64.8 ps at FF
     - -127.1 ps at SS, hold -74.1 ps at FF
   * - clock tree, shift
     - +101.9 ps setup, +5.0 ps hold after repair
     - +34.4 ps setup at SS, +5.1 ps hold after repair (-48.3 ps at FF
       in the report session)
   * - insertion at SS
     - 266.8 to 622.6 ps
     - 303.7 to 668.7 ps

The merge's paths have left the worst list: ``act0_ready`` now reaches only
the read pointer and the credit registers. The worst paths after the tree
now run from a hold queue's read pointer through the request, the crossbar's
grant and the head and look-up registers' load enables (-127 ps): each
stream now loads two 128-bit registers on the grant where it loaded one
before the head register. The next change is to take the head register's
load off the grant, as the merge's buffer did for ``act_ready``. The repair
session's setup came out worse than in run G, with the same family
ahead, so run H was not taken on to global routing.

After the trial, the top's settings stop repairing on global-route
parasitics (commit 7313ecf): the flow now repairs after the tree and again
in the ECO on the routed database, as the trial suggests.

What is open
------------

The committed flow has not routed the top, so there is no GDS of the top, no
full sign-off run of ``signoff/cse.toml``, no flat timing, no scan shift
simulation of the final netlists and no drop analysis of the routed grid.
Every open item stands in ``signoff/pending``.

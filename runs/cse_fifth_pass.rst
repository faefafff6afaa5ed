Engine top, fifth pass: RTL for run I's paths, the tile rebuilt by make, run K
==============================================================================

This record covers the RTL changes that run I's sign-off paths called for,
the tile rebuilt from RTL to views by make with the committed flow, its full
sign-off, and run K, the top from synthesis to GDS on the new RTL. Figures
of the top rest on the tile's hand-off views and on the bank's
typical-only model, so every timing figure of the top is an estimate.

RTL changes
-----------

Each change answers a family of run I's sign-off paths (record *Engine top,
fourth pass*, func at SS):

.. list-table::
   :header-rows: 1

   * - run I's family
     - worst, endpoints
     - change (commit c093e68)
   * - core reset into the tiles, the crossbar ports, the ingress and the
       merge
     - -379.6 ps (core_rst_n_reg into tile 7), about 150 endpoints
     - the synchroniser's output registered once more in each region: 8
       tile slots (tile and crossbar port) and 9 units of the bands, each
       on its region's phase clock; synthesis keeps registers whose wire
       the RTL marks ``(* keep *)`` apart (17 registers in the netlist)
   * - hold queue read pointer through the request, the crossbar grant and
       the steering head and look-up enables
     - -208.4 ps (into the stream buses), about 880 endpoints
     - the hold queue's oldest event in an output register that loads only
       while empty, so the request starts from registers
   * - copy returns of the eight ports into the migration buffer's gate
     - -246.0 ps, 4 endpoints
     - the OR of the returns registered in the crossbar's centre
   * - configuration into the far tiles
     - -106.3 ps (cfg_rate_max into tile 7), about 30 endpoints
     - a register per tile pair (phase), 284 flops
   * - (RTL check) the ports' operation registers without an RTL partner
     -
     - the migration bus operation gets a reset: synthesis had replaced its
       constant bits

The engine's bench passes 16 of 16 items on the new RTL, coverage passes
(lines 100%, branches 99.5%) and the mutants pass (all 26 of 30, control
17 of 20). One survivor is new: the hold queue output register's compare
against the second flipped bucket stuck at 1 (``cse_hold_queue.v``, the
owner fix of the output register). It changes the design only if a flip
comes while the output register holds an event of neither flipped bucket,
and that cannot happen: only events of the two held buckets enter a hold
queue, nothing leaves while the hold is on, and the migration reports done,
and takes a new command, only once every hold queue is empty. A simulation
probe over all bench runs saw the output register hold only the two buckets
at every flip, and a property check of the steering and migration logic
(a model written for it outside the repository, clock gates as enables,
``abc pdr``) proved the condition; neither is part of the project's checks.
The bench has its twelve runs already, so no case was added for it.

The plan (*Connection state engine plan*, sections *Steering and hold
queues*, *Clocks and resets*, *Reset of one domain alone* and the migration
steps) describes the changes.

Scan stitching now runs each chain from its port into the tile's chain and
then through the top's segment (commit 6d64432), so the tile's scan inputs
stay on their ports as in the RTL.

Tile rebuilt by make
--------------------

``make BUILD=... cse_tile-views`` rebuilt the tile from RTL to views with
the committed flow of this pass (sources of commit 69ac1e3 for every file
that the tile's stages read), on six threads, in a build folder of its own.
The first attempt stopped at the final stage: make took the ``#`` of the
picture height's shell expansion for a comment (fixed in commit c8f127c).

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis to detailed placement
     - 5 min
     - 14,016 cells synthesised
   * - clock tree
     - 6 min 25 s
     - insertion 220.5 to 249.2 ps at SS (spread 28.7 ps) on placement
       parasitics
   * - global and detailed route
     - 15 min 42 s
     - 4,693 / 665 / 369 / 10 / 1 / 1 / 0 violations
   * - final, views
     - 8 min 15 s
     - flow report with extraction read back: setup +6.6 ps at SS in the
       flow's own mode (scan enable free), +119.1 ps in func and capture;
       hold +4.1 ps at FF; insertion 206.2 to 237.0 ps at SS

The abstract and the netlist are identical to those of the tile signed off
before (commit 129b13d sources); the Liberty views and the GDS differ. The
flow's reports of the earlier build were read without wire parasitics
(record *Engine top, fourth pass*) and are not comparable.

The full sign-off run of ``signoff/cse_tile.toml`` on this build gives
SIGNOFF PASS with every check but ``record``, whose setup figure (119.1 ps)
lay more than 2% from the recorded 91.7 ps. The run was repeated with
``--record`` and gave SIGNOFF PASS (27 checks; ``record`` not compared in
that run, ``runs/signoff.csv`` renewed): setup +119.1 ps at SS, hold
+4.1 ps at FF, 117,128 um of wire, 4.79 mW. The hold margin is within the
4 to 6 ps by which a block's hold reads worse in flat timing. This build
is the tile under run K's top from its routed ECO on (run K's earlier
stages read the earlier build's views, whose abstract is the same).

.. image:: cse_tile_route.png
   :width: 180

Run K
-----

Run K took the top from synthesis through detailed routing on the new RTL
and stitching (sources of commit 6d64432 for every file that the top's
stages before the ECO read, with the ECO of commit cb14fa2), by hand with
the committed scripts on twelve threads in a build folder of its own. It
read the tile's earlier build (same abstract) until detailed routing and
the rebuilt tile from then on.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 53 s
     - 38,101 cells, 5,775.4 um2 of the top's own cells; the 17 reset copies
       and the 284 configuration registers kept apart
   * - floorplan to global placement
     - 12 min
     - 32 chains of 1,307 to 1,339 flops (2.4%), each from its port
       through its tile's chain into the top's segment; -954.5 ps at SS on
       placement parasitics with ideal clocks and no repair (run H: -934.0)
   * - detailed placement
     - 5 min 30 s
     - flow mode +14.7 ps at SS, hold -5.5 ps
   * - clock tree
     - 23 min 40 s
     - repair session: setup -574.2 ps before repair (the migration bus's
       cloned gate enable), -117.0 ps after (995 endpoints, the steering
       look-up register), 3,684 hold buffers, 66% utilization; shift hold
       session +11.1 ps at SS and +5.0 ps at FF (67 buffers). The report
       session, which estimates clock wires with the platform's 51 ohm/um
       rather than the tree's M5 setting, read -219.3 ps at SS (a hold
       queue's occupancy at 765.7 ps of clock against the steering head at
       457.4 ps) and -101.6 ps of hold at FF
   * - global route
     - 36 min 41 s
     - 25 extra rounds to no overflow (run I: 13), 1,110,558 um (run I:
       982,942 um); not judged on its parasitics
   * - detailed route
     - 43 min 56 s
     - 29,868 / 5,928 / 4,080 / 144 / 1 / 1 / 0 violations
   * - extracted, before the ECO
     -
     - flow mode: setup -562.1 ps at SS (TNS -532.3 ns) and -210.3 ps at FF;
       hold -372.3 ps at SS and FF
   * - routed ECO
     - stopped after 30 min
     - slew repair of 631 nets (757 slew and 12 load misses); setup repair
       from -562.1 to -538.2 ps; hold repair to -367.1 ps with 259 buffers,
       229 endpoints left for want of setup slack, 13,034 new or resized
       cells. Stopped during its global route: its repairs could not
       mend the clock skew below, and its route would have left no time
       for sign-off in this pass
   * - final on the route before the ECO (run K2)
     - 20 min
     - 144,941 fill cells; GDS of 200 cells; insertion 321.1 to 1,021.8 ps
       at SS (spread 700.7 ps; run I: 311.4 to 668.7 ps), 221.6 to 789.0 ps
       at FF

The routed clock tree decides run K. The worst path starts at the stream 2
hold queue's occupancy register, on phase 3, clocked at 1,084.2 ps at SS,
and ends at the migration bus's clock gate on phase 2 at 434.8 ps: 649 ps
of the period are lost to clock skew before any logic. Phase 3's branch to
the steering area passes a 305 ps stage (``clkbuf_0_u_bank6.clk_regs``
driving 67.9 fF towards ``clkbuf_1_0_0``) and a 171 ps wire-repair buffer,
both long clock wires, after a global route that needed twice the rounds
of run I and 13% more wire. The same branch gives the -372.3 ps hold miss
(the crossbar's pointer on phase 2 at 301.7 ps into the hold queue's output
valid on phase 3 at 835.5 ps, at FF). The tree builder's estimate of the
same branch was about 400 ps. Of the families that the RTL changes were
for, in sign-off's func paths at SS: no core reset path misses, and the copy
returns miss by at most 31.7 ps (tile 3's copy valid into the crossbar
port's return register, 4 endpoints); but the configuration pair register
of phase 2 misses into tile 4 by up to 472.3 ps (13 endpoints), and the
hold queue's read pointer now reaches its output register's data with
-484.0 ps (125 endpoints), both on the same skewed branches.

What the next run needs, from these paths: the phase trees balanced to one
another and their long wires held to the tree's estimate (clock nets
routed first or with their own layer rule, and the long wires buffered
after global routing), and the report sessions reading clock wires as the
tree builder does.

Sign-off of run K2
------------------

The full run of ``signoff/cse.toml`` (``-j 8``) on run K2, the route
before the ECO with fill and GDS, with the rebuilt tile's views:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, size, placement, structure, design, grid, bench, coverage,
       mutants, macros, crossings, parasitics, corners, power, gatesim, ir,
       exceptions, constrained, sdc
     - pass
   * - equiv, rtl, routing, lvs
     - pass; failed only on the rows that run I had left in
       ``signoff/pending`` (removed). The tiles' scan inputs now match the
       synthesised netlist, the ports' operation registers have their RTL
       partner, and the GDS holds every wire of the database
   * - slack
     - open: func setup -562.1 ps at SS (1,233 of 27,120 endpoints, 525.7 ns
       in all), -305.1 ps at TT, -210.3 ps at FF; output setup -68.7 ps at
       SS (act1_data); func hold -301.5 ps at SS, -341.3 ps at TT, -372.3 ps
       at FF (2,401 endpoints); shift setup -427.9 ps at SS (11 endpoints),
       shift hold -348.1 ps at FF (1,125 endpoints)
   * - clocks
     - open: port register skew 287.9 ps at SS (951 of 1,599 port
       registers over 50 ps); clock slew 249.1 ps at TT (151 of 11,572
       clock pins over 60 ps)
   * - electrical
     - open: 1,027 slew pins at SS (worst 1,726 ps) and 22 load pins
       (worst 105.4 fF); the ECO's slew repair did not run on this route
   * - drc
     - open: 66 markers of M4.S.2 (horizontal M4 spacing, 40 nm) around
       (410.9, 16.3) um in the south band, on 194 of the die's 966 windows;
       no other judged rule. Run I's Min_Area and spacing misses, from the
       router's patches dropped before the ECO's save, are gone
   * - record
     - open: no row for the top until it passes a whole run

Verdict: SIGNOFF FAIL (21 passed; failed equiv, rtl, routing and lvs on
stale pending rows; open drc, slack, clocks, electrical, record), in 59 min
28 s. ``signoff/pending`` now holds the five open items with these figures.

The project's own checks on run K2:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make cse-scan-view`` (scan_view.tcl by hand, as make would
       rebuild the final stage first), ``make check-shift-edges``
     - 32 chains, 42,452 scan flops, 1,307 to 1,339 flops a chain (2.4%);
       phases 24.6%, 25.0%, 25.2%, 25.1% of the flops (limit 30%): pass
   * - ``make scan-shift-top``
     - all 32 chains shift zero, one and random patterns with reset
       released and with reset held low, 0 mismatches: pass (25 min)
   * - ``make check-vt-share-top``
     - 10,554 SLVT of 207,240 cells, 5.1%: pass
   * - ``make fourstate-engine-netlist``
     - no control output unknown from the fifth clk edge: pass
   * - ``make ir-heavy``
     - shift is the heavier load (114.1 mW against 100.9 mW, each times
       1.25); top and tile together 1.14% (VSS in shift), the top's worst
       1.67% (VSS in func), limit 3%: pass (estimate; the bank's 5 mW is
       assumed)
   * - ``make checks``
     - the rebuilt tile's four-state run, its scan shift simulation and its
       Vt share: pass
   * - ``make flat-timing``
     - fail in all six runs. Func at SS: setup -868.2 ps, hold -301.5 ps;
       func at FF: setup -359.8 ps, hold -372.3 ps; shift at SS: setup
       -427.9 ps, hold -249.8 ps; shift at FF: setup +68.6 ps, hold
       -348.1 ps; capture as func. The top's hold figures now equal
       sign-off's, since the port budgets count from the registers' mean
       arrival (commit 4f24b5a). The worst setup path runs from the
       configuration pair register of phase 2 into tile 4's register
       through an inverter driving 1,355 ps of wire, one of the slew
       misses that only the ECO would have repaired; sign-off, which stops
       at the tile's pin, reads -472.3 ps on it

Not done in this pass: the routed ECO on run K's route (stopped), the hold
ECO in shift, the timing views of the top, ``make signoff`` as one call
from a clean checkout, and the RTL freeze.

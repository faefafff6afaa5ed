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

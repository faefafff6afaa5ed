Engine top, second pass
=======================

This record covers the top's runs after the steering fix: placement with two
floorplans, a clock tree, and the changes that the tree's timing called
for. The tile was rebuilt first from the same sources and gave the same
figures as its recorded sign-off run, and its full sign-off passed again
(*Update tile sign-off*). The top's figures rest on the tile's abstract and
Liberty and on the bank's typical-only model, so they are estimates.

Steering fix
------------

The longest placed path of the top ran from the hold buckets through the
bucket compare, the crossbar arbiter and the grant to the ingress ready
(-171 ps after repair, record *Engine top through global placement*). The
held flag of each look-up register is now a register of its own, loaded
from the hold after the coming edge, and the ingress ready no longer waits
for the pop, with a third entry for the event that arrives meanwhile. The
top's functional sign-off group passed with the change (design, bench,
coverage, mutants 28 of 30 and 18 of 20).

North band
----------

Both placements below use the new RTL (33,174 cells at synthesis, 5,005
um²) and are judged by a global route of the placed database with five
rounds against overflow.

.. list-table::
   :header-rows: 1

   * - north band
     - outline
     - overflow
     - at zero capacity over the tile row
     - north units' cells in the south band
   * - 24 um
     - 661.5 x 124.5 um, 5.31:1
     - 9,874
     - 5,885
     - steering 108, crossbar 103, migration 59, APB 192
   * - 30 um
     - 661.5 x 130.4 um, 5.07:1
     - 1,495
     - 298
     - none

At 24 um the north band held less than the steering side's cells at the
placer's target density of 0.35 with one site of padding each side, and the
placer put the rest in the south band. Every net between the bands then
crosses the tile row, where the top has no horizontal track. At 30 um every
north unit stays in the north band and the end column, and what overflow
is left sits round the crossbar centre (x = 360 to 400 um). The taller band
also brings the outline nearer 5:1, since the width is fixed by the slots.

An inclusive region for the steering side's named cells was tried first,
with the 30 um band. The placer put the region's members in the south band
instead of keeping them in it, so the region was dropped.

At 30 um the placed top meets the placed-timing target of review finding R7
(WNS of -50 ps or better at SS with ideal clocks, after repair):

.. code-block:: text

   4_detail  SS: setup WNS 10.2 ps  (flow's own mode, scan_en free)
   4_detail func SS: setup WNS 515.3 ps
   4_detail capture SS: setup WNS 861.5 ps
   4_detail shift SS: setup WNS 146.9 ps

Note that OpenSTA passes no edge through a clock gate whose enable is held
at 1. In func and capture the phase gates' enables are, so these two modes
time only the registers outside the phase trees, and the flow's own mode
(scan_en free) is the one that times every register. The func figure of
515 ps therefore stands for few paths. The flow's own mode times every
register and every path of func and capture, and more besides (from scan_en
and along the chains), so its +10.2 ps is the figure that meets R7.

First clock tree
----------------

.. code-block:: text

   [INFO CTS-0036]  inserted 345 delay buffers
   4_cts SS: 9705 register clock pins, insertion delay 526.9 to 898.3 ps, mean 776.8 ps, spread 371.4 ps
   [INFO RSZ-0032] Inserted 12130 hold buffers.

The tree builder put every clock gate on the phase's macro tree beside the
tile pins, and the tile pins came out at about 457 ps against 835 ps at the
top's latest flops. It also cloned ten clock gates whose sinks lay far
apart, among them the phase 1 gate, which again left part of the phase on
the pin clock in shift mode (shift setup -912 ps, hold -657 ps).

In the flow's own mode setup missed by 314.6 ps at SS, but the worst paths
were ones that never run at 1 GHz: scan_phase to the phase gates, scan_en
and the chains into the configuration domain. With those taken out of the
setup check (a session of its own on the same database), the top missed by
152 ps over 83 endpoints:

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - paths
   * - -152.4
     - ``act0_ready`` to the merge output register's clock gate
   * - -121.3
     - hold queue pointer, through the grant, to the look-up register's gate
   * - -102.4
     - ``act0_ready`` to the merge skid register's gate
   * - -80.0
     - ingress entries through the table look-up to the look-up owner
   * - -65.1
     - a tile's ``copy_valid`` to the migration buffers
   * - -52.4
     - ``tx_evt_valid`` to ``tx_evt_ready``

Changes for the next run
------------------------

* The merge's skid and output registers and the look-up registers load on
  plain enables instead of clock gates. Their enables come late in the
  cycle (from the ``act_ready`` pins and from the crossbar's grant), and a
  gate's clock runs ahead of its registers by the branch below it.
* The four phase gates are placed side by side under the clock pin before
  the tree and made firm, so that each phase tree is half the outline wide
  and the tree builder does not clone them. ``scan_phase`` moves to the
  north edge beside ``clk``.
* In the flow's own mode the shift paths and scan_en into the configuration
  domain keep their hold check but lose their setup check, which sign-off
  makes in shift mode on the phase clocks.

Second clock tree
-----------------

Two runs took the changes above through the tree, the second with the
top's chains stitched by clock net (each segment takes the flops of one
clock net together), the first by location as before. Both have the same
RTL, constraints and tree settings. With the phase gates under the clock
pin, the tree builder cloned none of them (``clk`` has four sinks) and the
insertion delay fell by about 220 ps:

.. code-block:: text

   clock tree: phase gate 0 at 328.428 126.630 um
   [INFO CTS-0010]  Clock net "clk" has 4 sinks.
   4_cts SS: 9705 register clock pins, insertion delay 327.0 to 717.6 ps, mean 559.9 ps, spread 390.6 ps

.. list-table::
   :header-rows: 1

   * - chains stitched
     - hold buffers
     - setup WNS, flow's mode, SS (ps)
     - setup TNS (ps)
     - hold WNS SS / FF (ps)
     - shift setup / hold, SS (ps)
     - global route probe overflow
   * - by location
     - 8,465
     - -377.7
     - -218,824
     - -61.0 / -140.8
     - -326.7 / -605.1
     - 6,861
   * - by clock net
     - 3,694
     - -334.4
     - -214,843
     - -46.0 / -127.6
     - -330.5 / -593.6
     - 8,866

The timing figures come from each stage's report session, which estimates
clock wires with the platform's resistance, while the tree and its repair
used M5's. The repair session ended at -281 ps (setup) and +1.8 ps (hold)
on the second run, so part of the difference is the estimate, and routed
parasitics will decide. The probe is a global route of the clocked
database with five rounds against overflow.

What is still wrong:

* Skew between branches. The latest registers sit on long unbuffered leaf
  wires (a 332 ps wire from ``clkbuf_2_1_0_u_bank6.clk_regs`` to its leaf
  buffer on the first run), and the tree builder hangs every clock gate on
  the phase's macro tree beside the tile pins, then delays the register
  trees to match the tiles' insertion delay with 262 delay buffers. A
  path from a hold queue (phase 3, 779 ps) to the look-up register (phase
  1, 496 ps) loses the difference.
* The look-up load still follows the crossbar's grant, and the load now
  drives about 150 enable muxes: -105 ps after repair with ideal clocks,
  where the gated version met timing before the tree. Placed timing at
  this commit therefore misses the R7 target by 55 ps, on that path.
* Shift mode: the functional outputs keep their budgets against the pin
  clock (``ack_evt_ready`` -330 ps), and hold from the APB inputs into the
  configuration domain on phase 0 (-594 ps) and from tile 3 into its merge
  queue (-532 ps) miss.
* Both probes overflow in the middle of the north band (x = 320 to 480 um),
  where the crossbar's source buses fan out. The overflow counted inside
  the tile row there (over tile 4) is on 48 nets whose pins all lie in the
  north band, which the router pushed through zero-capacity cells over the
  tile rather than round the full band.

North band at 36 um
-------------------

The overflow of both second-tree runs sits where the crossbar's source
buses fan out in the middle of the north band. The band was raised from 30
to 36 um, which the slot arithmetic turns into 4.53 um channels and an
outline of 681.8 x 136.4 um at exactly 5.00:1. The same probe, five
rounds, at two stages:

.. list-table::
   :header-rows: 1

   * - north band
     - after placement repair
     - after the tree and hold repair
   * - 30 um (chains by clock net)
     - 1,700
     - 8,866
   * - 36 um
     - 1
     - 38

The taller band also shortened the tree and eased timing, since the
crossbar centre is less crowded:

.. code-block:: text

   4_cts SS: 9705 register clock pins, insertion delay 313.1 to 686.0 ps, mean 533.2 ps, spread 372.9 ps
   [INFO RSZ-0032] Inserted 3438 hold buffers.
   4_cts  SS: setup WNS -210.8 ps, TNS -76178.4 ps, hold WNS -91.4 ps
   4_cts  FF: setup WNS 130.9 ps, TNS 0.0 ps, hold WNS -148.5 ps
   4_cts shift SS: setup WNS -193.1 ps, TNS -5600.9 ps, hold WNS -547.8 ps

The flow's own global route of this database, with up to 50 rounds, ended
without overflow after eleven:

.. code-block:: text

   Total          6374805       1428519           22.41%             0 /  0 /  0
   global route SS: setup WNS -400.1 ps, TNS -203138.7 ps, hold WNS -12.1 ps
   global route FF: setup WNS -31.9 ps, TNS -31.9 ps, hold WNS -86.1 ps

.. image:: cse_groute_map.png

The picture (``make cse-map``) shows that database: tiles and banks in
grey, the top's cells by density from white to red. The steering side
spreads over the middle two thirds of the north band and the merge halves
over the south band under their tiles.

Detailed routing was not started, because setup at global route misses by
400 ps. In a session of its own on the clocked database (flow's mode, SS),
the misses fall into a few families, all of them paths that the RTL must
shorten:

.. list-table::
   :header-rows: 1

   * - worst (ps)
     - endpoints
     - paths
   * - -210.8
     - about 300
     - hold queue head or ``hold_active`` through the crossbar arbiter and
       the grant to the look-up load, the ingress pop and the crossbar's
       bus gates
   * - -172.3
     - about 250
     - a tile's ``copy_valid`` and ``copy_data`` across the band into the
       migration buffers
   * - -144.4
     - 216
     - ``act0_ready`` and ``act1_ready`` into the merge's skid and output
       registers

At global route the first family reads -400 ps (``hold_active`` to the
migration bus gate of the crossbar). The grant decides in the same cycle
which source loads and whether its stream's look-up register takes the next
event, so its fanout spans the band. Cutting it needs a look-up stage that
loads from registered state (two look-up registers a stream, one requesting
while the other loads), a register at each tile on the copy return, and a
registered ``act_ready`` with a second skid entry. Hold at FF (-86 ps) is
on merge queue to skid paths, which the repair at global route, not yet in
the flow, would take.

Not run
-------

Detailed routing, fill, GDS, the final netlist, the top's chain description
from a routed database and the scan shift simulation of the top, flat
timing, the drop at 1.25 times the load on the routed top, and the full
sign-off of the top. Probes of the sign-off command on the clocked
database of the 30 um run (placement, size, macros, crossings, and
structure with the unused APB bits listed) pass; its timing checks need an
extracted routed database.

Copy return at the tile
-----------------------

The second family above, a tile's copy return going straight across the
band into the migration buffers, now passes a register in each tile's
crossbar port first, and the controller takes the OR of the eight
registers a cycle later. The migration of the workload run takes 301
cycles instead of 271. The engine bench caught every mutant it caught
before once the old tile's stalled actions in ``+test=migrate_again`` are
released one cycle in a hundred rather than at random (a drain counter
mutant of tile 0 had slipped through the random release).

With the same floorplan and flow, the placed top now meets R7 in the
flow's own mode, which times every path of func and capture:

.. code-block:: text

   4_detail  SS: setup WNS 11.9 ps, TNS 0.0 ps, hold WNS -4.4 ps
   4_detail capture SS: setup WNS 914.0 ps
   4_detail shift SS: setup WNS 141.9 ps

The look-up path that set the -84.3 ps of the run before (``hold_active``
through the grant to the look-up register) came out at +13.2 ps here. That
path is not shorter in the RTL; its placement and repair came out better,
so its margin after the tree is still the first thing to fix.

After the tree, the tree's own repair session ended with setup at -24.7 ps
on three endpoints, against -208.8 ps on 787 for the run before, but hold
repair stopped early with -68.1 ps left (RSZ-0064). The report sessions,
with the platform's clock wire estimate, read:

.. code-block:: text

   4_cts SS: 10225 register clock pins, insertion delay 301.4 to 743.6 ps, mean 549.6 ps, spread 442.1 ps
   4_cts  SS: setup WNS -136.1 ps, TNS -16027.1 ps, hold WNS -155.8 ps
   4_cts  FF: setup WNS 105.8 ps, TNS 0.0 ps, hold WNS -223.4 ps
   4_cts shift SS: setup WNS -298.6 ps, TNS -15459.5 ps, hold WNS -598.1 ps

Its global route also ended without overflow (after 16 rounds):

.. code-block:: text

   Total          6371661       1492052           23.42%             0 /  0 /  0
   global route SS: setup WNS -241.0 ps, TNS -210504.0 ps, hold WNS -133.7 ps
   global route FF: setup WNS -39.5 ps, TNS -8334.4 ps, hold WNS -192.1 ps

The worst setup path is now an ingress pointer through the owner table
look-up into the look-up owner register, and the worst hold paths are
shift paths inside a merge half, left by the early end of hold repair.
Detailed routing was again not started. The next pass has to take the
grant and the table look-up out of the look-up register's cycle, finish
hold repair (and repair once more at global route), and mend the shift
hold of the configuration domain and of tile 3's merge queue.

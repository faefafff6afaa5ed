Engine top, eleventh pass: the request and grant loop in the logic, runs T and U
================================================================================

This record covers the tile rebuilt on a new machine, two changes to the
top's RTL for the request and grant loop (commits ``d6ffd81`` and
``c283950``), the lock-step check that compares the changed RTL with the
RTL before them, run T (the first change) and run U (both) through global
routing, run U's route stage, and two runtime trials of the routing
stages. Figures of the top rest on the tile's hand-off views and on the
bank's typical-only model, so every timing figure of the top is an
estimate; figures at global route rest in addition on the global route's
parasitics.

The tile on a new machine
-------------------------

The build folder did not survive from the tenth pass, so ``make`` rebuilt
the tile from synthesis with the flow of commit ``dda658c`` (tile sources
unchanged since ``3d84ec9``), at six threads: synthesis 10 s, floorplan
6 s, power grid 11 s, placement 54 s, detail 46 s, tree 164 s, global route
26 s, route 343 s, final 187 s, views 67 s; about 15 minutes in all.

The tile's full sign-off (``make signoff-tile``) on that build passed 27
items and failed one, ``record``: the setup slack was +119.1 ps where
``runs/signoff.csv`` held +91.7 ps (tolerance 20 ps). The tile has the same
19,802 cells and cell area as before, but its route differs: 117,128 um of
wire against 117,227 um, hold +4.1 ps against +5.3 ps at the fast corner,
4.790 mW against 4.789 mW. The OpenROAD and Yosys version strings are the
ones that the stages' hashes hold; what else differs on this machine was
not found. The tile's rows of ``runs/signoff.csv`` now hold this build's
figures, and the full sign-off run again on the same build (two jobs) gives
**SIGNOFF PASS**, 28 items passed (frozen, macros, antenna, rebuilt, levels
and faults not applicable), at commit ``c283950`` with those rows.

Changes to the RTL
------------------

The RTL has been frozen since commit ``c093e68``; each change below names
its reason (*Connection state engine plan*, RTL freeze).

*Registered one-hot requests* (``d6ffd81``). Run R's sign-off missed setup
by up to 82.5 ps at SS on the request and grant loop (record Engine top,
ninth pass), and on every placement trial of the tenth pass the loop was
the worst path on the global route, with its 27 cells close together. The
loop began with the migration controller's choice of source or target tile
and each arbiter's decode of a 3-bit tile number. The controller now loads
an 8-bit tile mask on each change of state; each owner register of the
steering (look-up and hold queue output) has a one-hot copy that loads with
it; the crossbar takes masks. The same commit gives the bucket bits of each
hold queue entry a clock gate of their own: run S's tree clocked them last
of all the top's registers, behind a gate shared with the entry's data
(record Engine top, tenth pass).

*Registered selects* (``c283950``). On run T's global route (below) the
worst func paths at SS started at the command bucket register (through the
owner look-up and ``start`` into each stream's ``lookup_held``, -53.7 ps)
and at a hold queue's count (through the queue's turn into the ingress
count, -43.7 ps). A stream's ``hq_first`` is now a register loaded with the
queue's occupancy and the hold after the edge; the migration controller
registers the bucket's owner, whether the command moves it, the target's
buckets and the partner in step 1, from the table's read. The one-hot owner
copies decode ahead of their select, which follows the grant.

*Checks.* ``make lockstep`` (``scripts/lockstep/lockstep.py``) runs every
test of the top's testbench on the work tree's RTL and on the RTL of commit
``dda658c`` side by side, drives both with the same inputs and compares
every output of the two on every cycle after reset, and the probes of
``tests/cases/lockstep_probes.txt``: the masks against the old decode of
valid and tile, ``hq_first`` against ``hq_nonempty & ~hold_active``, and the
controller's new registers against the old decode in every answer step.
On ``c283950``: 12 of 12 tests pass, 4,409 to 59,274 compared cycles each.
``make lockstep-negative`` runs the migration test with a fault put in the
controller's mask by hand (``tests/cases/lockstep_fault.json``, applied to a copy) and
fails, as it must, on probe 0 at cycle 3,559. Both are CI steps. The top's
function run (``make ci-function-top``) on ``c283950``: bench 16 of 16,
lines 100% (873 of 873), branches 99.5% (406 of 408), mutants 27 of 30 and
control 17 of 20, the survivors being the ones listed since the fifth
pass; the bench figures are unchanged (2,000 events per thousand cycles,
migration 322 cycles).

Run T: the first change through global route
---------------------------------------------

``make cse-groute`` from synthesis with commit ``d6ffd81`` at twelve
threads: placement 292 s, detail 108 s, tree 663 s, global route 141 s.

.. list-table::
   :header-rows: 1

   * - stage
     - flow's own mode, SS setup (TNS)
     - func at SS, sign-off's constraints
     - note
   * - detail (ideal clocks)
     - +11.5 ps
     -
     - worst: ``scan_en`` into the merge queues' clock gates
   * - tree
     - -116.9 ps (-4,671 ps)
     -
     - 4,680 hold buffers; insertion delay 387.6 to 729.3 ps at SS (tiles
       and banks at the low end by design)
   * - global route
     - -107.9 ps (-6,452 ps)
     - -53.7 ps, 226 endpoints, TNS -3,681 ps; hold -24.1 ps
     - 890,454 um, no overflow

The flow's own mode leaves ``scan_en`` free, and its worst paths run from
that port into the test enables of the phase and data clock gates, which no
sign-off mode times (``scan_en`` is constant in each). The func figures
come from a scratch session on ``5_groute`` with the mode's constraints read
as sign-off reads them (``mode_timing.tcl``) and the global route's
parasitics. Failing func endpoints by family, worst first:

.. list-table::
   :header-rows: 1

   * - from
     - to
     - worst
     - endpoints
   * - command bucket register (owner look-up, ``start``)
     - each stream's ``lookup_held``
     - -53.7 ps
     - 3
   * - a hold queue's count (queue's turn, grant, pop)
     - an ingress count
     - -43.7 ps
     - 1
   * - ``hold_active`` (queue's turn, grant, load)
     - head data and ``bucket_in``
     - -42.0 ps
     - 122
   * - ``bucket_in`` (table read)
     - the look-up owner's one-hot copy
     - -38.7 ps
     - 15
   * - a merge queue's count
     - merge entry data
     - -36.7 ps
     - 10

Run U: both changes through global route
----------------------------------------

``make cse-groute`` from synthesis with commit ``c283950``, twelve threads:
placement 598 s (other runs shared the machine), detail 134 s, tree 778 s,
global route 141 s.

.. list-table::
   :header-rows: 1

   * - stage
     - flow's own mode, SS setup (TNS)
     - func at SS, sign-off's constraints
     - note
   * - tree
     - -37.3 ps (-102.5 ps)
     -
     - 4,184 hold buffers; insertion delay 376.7 to 709.7 ps at SS
   * - global route
     - -68.6 ps (-3,100 ps); hold -31.8 ps at FF
     - -54.9 ps, 229 endpoints, TNS -5,843 ps; hold +0.2 ps at SS, -39.8 ps
       at FF
     - 888,575 um, no overflow

.. list-table:: Run U, failing func endpoints at SS on the global route
   :header-rows: 1

   * - from
     - to
     - worst
     - endpoints
   * - the crossbar's arbiter pointers
     - the look-up data of streams 1 and 2
     - -54.9 ps
     - 157
   * - ``bucket_in`` (table read)
     - the look-up owner's one-hot copy
     - -43.0 ps
     - 8
   * - a stream's ``hq_first``
     - hold queue count, migration bus, ingress pointers, look-up data
     - -34.6 ps
     - 34
   * - a merge queue's count
     - merge entry data
     - -15.8 ps
     - 3

The command look-up and the hold queue count no longer head any family;
``hold_active`` into the head data is gone. What is left of the loop starts
at the arbiters' round-robin pointers: the worst path has 928 ps of data
(pointer, arbitration, the grant's OR over eight tiles, the stream's load,
and a fan-out of 46 to the look-up data's enables) and is launched 84 ps
after it is captured: the pointer (crossbar, phase 2 tree) at 616.3 ps and
stream 2's ``lookup_data[21]`` (steering, phase 1 tree) at 531.7 ps.

*Five per cent of two separate trees.* The constraints derate every delay
by 5% (``set_timing_derate``, the specification's OCV). A path between two
registers on different phase trees shares only the root of the pin clock
with its capture, about 56 ps above the four phase gates: the
reconvergence credit on the worst path is 5.6 ps. Launch and capture each
sit about 580 ps below the root, so the derate moves them apart by about
60 ps, which is the miss: the pointer's clock pin is at 577 ps and the
look-up data's at 560 to 590 ps without the derate, on the same global
route (scratch latency table of all 11,448 register clock pins in the
flow's own mode). Of the 229 failing func endpoints on run U's global
route, 204 are launched on one phase tree and captured on another (174
from phase 2 to phase 1, the crossbar into the steering); the worst path
within one tree is -43.0 ps (``bucket_in`` into the one-hot owner copy,
all of it logic). The phase gates sit together at the middle of the north
band, and each phase tree spans the outline below its gate, so almost all
of a register's insertion delay is its own tree's.

Run U's route stage
-------------------

``make cse-route`` on run U's global route, twelve threads: 3,338 s in
all, against 11,920 s for run S's route stage. The detailed route took 24
minutes (798,707 um, no violation after 8 iterations); the ECO in the
flow's own mode then read setup -132.9 ps (TNS -8,321 ps) at SS and hold
-35.4 ps at FF on extraction, added 160 buffers and resized 140 cells for
slew, repaired setup to -10.1 ps on its estimates, added 163 hold buffers
(1,992 new or resized cells), and routed every signal net again: 901,635
um of global route and 805,220 um of detailed route, no violation, no
antenna violation. After it, in the flow's mode on extraction: setup
-88.4 ps (TNS -28,303 ps) at SS, hold -2.3 ps at SS and -23.9 ps at FF.
The flow's mode counts the ports' paths into the clock gates; func with
sign-off's constraints on the same extraction (scratch session on a copy
of ``5_route``) reads -50.1 ps at SS over 138 endpoints, TNS -1,996 ps
(run R's sign-off: -124.9 ps over 498, 14.5 ns):

.. list-table:: Run U after the route stage, failing func endpoints at SS
   :header-rows: 1

   * - from
     - to
     - worst
     - endpoints
   * - the crossbar's arbiter pointers
     - streams' look-up data
     - -50.1 ps
     - 27
   * - ``bucket_in`` (table read)
     - the look-up owner's one-hot copy
     - -33.2 ps
     - 24
   * - a stream's ``hq_first``
     - ingress pointers and counts, migration bus gate, hold queue count
     - -29.6 ps
     - 13
   * - a stream's ``hq_first``
     - the stream's look-up data
     - -18.3 ps
     - 70

Runtime trials
--------------

A whole top run from synthesis to sign-off has to fit in one working
session when the build folder does not survive, as happened before this
pass. Two trials looked at the routing stages, which dominate.

*Detailed route alone.* Run T's global route, routed by ``route.tcl`` in a
scratch folder at eight threads: iteration 0 in 11 minutes with 27,241
violations, then 7,714, 7,288, 652, 121 and 46, and none after the 12th
iteration, 800,427 um; 46 minutes in all. Run U's at twelve
threads took 24 minutes. A full detailed route is therefore well under an
hour, and the stage time of run S (11,920 s) is not the router's alone;
run U's whole route stage, two detailed routes with the ECO between them,
took 3,338 s.

*Keeping the wires of unchanged nets through the ECO* (not adopted). The
route-stage ECO takes every signal wire off before its repair and routes
every net again. A variant held the wires off their nets during the repair
(``dbWire`` detach) and put them back, after the new global route, on
every net whose pins, cells and places were unchanged, so that the
detailed router would route only the changed nets. On the routed tile with
a hold margin of 16 ps (1,334 new or resized cells; wires put back on
18,552 nets and dropped on 1,322) the detailed router reported broken
connectivity on 1,780 kept nets and ended with a segmentation fault; the
same ECO with every wire taken off, as the flow does, routed in about 20
minutes at two threads with no violation. This is the failure the ECO
script's comment already records from an earlier tile trial. Not pursued;
the route stage stays as it is.

Run U's mode ECO
----------------

``make cse-final`` on run U's routed top: the mode ECO in two rounds took
3,197 s (run R's: 6,106 s). Worst slack in each round's timing tables
(every endpoint of every mode at every corner, extraction of the round's
starting database; estimates):

.. list-table::
   :header-rows: 1

   * - tables of
     - func setup at SS
     - hold at FF (func, capture, shift)
     - other
   * - round 1 (the route stage's database)
     - -50.1 ps, 138 endpoints
     - -23.9 ps (967), -57.1 ps (1,074), -23.9 ps (700)
     - capture hold -59.9 ps at SS (104); shift setup -7.7 ps (6)
   * - round 2 (round 1's route)
     - -42.9 ps, 144 endpoints
     - -0.2 ps (1), -11.2 ps (2), -11.2 ps (3)
     - shift setup -8.2 ps (8)

Round 1 put 4,810 delay buffers in 3,651 strings (3,524 endpoints at their
pin, 127 on their path), sized 15 drivers and split 4 nets for slew; round
2 put 835 buffers in 834 strings and took out 2 hold buffers. Every one of
the 2,020 clock nets kept its wires through both rounds. Each round left
the output ports with a hold miss to sign-off (57 after round 1's tables,
51 after round 2's, most of them ``act1_data`` bits): the stage does not
put strings in front of a port. Both new routes have no violation
(810,877 um and 812,579 um).

Run U's final stage and sign-off
--------------------------------

The final stage (fill, extraction, GDS with the tiles, 584 s) gives the
routed picture ``runs/cse_route.png``. ``make signoff-top THREADS=11`` ran
the full sign-off of ``signoff/cse.toml`` on run U's ``6_final`` in about
22 minutes: **SIGNOFF FAIL**, 24 items passed (lock, size, placement,
structure, bench, grid, equiv, design, coverage, rtl, macros, gatesim,
parasitics, corners, power, mutants, lvs, ir, routing, exceptions,
constrained, sdc, levels, goals), one failed (crossings) and five open
(electrical, slack, clocks, drc, record). Every figure below is an
estimate (tile views, typical-only bank).

.. list-table::
   :header-rows: 1

   * - item
     - run U
     - run R (ninth pass)
   * - func and capture setup at SS
     - -40.0 ps, 125 endpoints, 1.811 ns in all
     - -124.9 ps, 498 endpoints, 14.5 ns
   * - shift setup at SS
     - -3.6 ps, 2 endpoints
     - -0.2 ps, 1 endpoint
   * - hold, every mode
     - met at every corner, worst +3.9 ps at FF
     - -12.7 ps at FF, 11 endpoints
   * - port register skew (limit 50 ps)
     - 79.7 ps at SS, 62.4 ps at TT, 53.8 ps at FF; 2 of 1,597 over
     - 60.7 ps at SS; 70 of 1,599 over
   * - clock slew at TT (limit 60 ps)
     - 87.7 ps, 15 of 11,676 clock pins over
     - 201.1 ps, 250 pins over
   * - pins over the slew limit at SS
     - 7, worst 502.2 ps (phase 3 gate's scan enable pin)
     - 4, worst 341.2 ps
   * - drc
     - 70 M4.S.2 markers at the banks' streamed LEF bodies
     - 66
   * - crossings
     - fails: 2 paths from configuration registers to scan ports
     - passed

The worst setup path now runs from stream 2's ``hq_first`` through the
crossbar's arbitration (stream 2 and stream 1 asking for the same tile)
into stream 1's look-up data. Hold is met everywhere: the two ECO rounds
closed the 967 func and 1,074 capture hold misses at FF of the route
stage's database. The crossings failure is new and comes from the scan
stitch, not the RTL's domains: the stitch orders each chain by place, and
on run U chains 0 and 1 end on configuration registers (``u_apb.window``,
``u_apb.cfg_hold``), clocked by ``apb_pclk``, whose outputs reach
``scan_out[0]`` and ``scan_out[1]``, which the constraints time on
``clk``. The port register skew is two registers, ``ack_evt_ready_reg``
clocked 80 ps before the mean at SS; the slew misses are the scan enable
net into phase 3's clock gate and a slew buffer that the ECO's second round
placed.

Own checks on run U:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - chains (``make cse-check-scan``)
     - 32 chains, 42,556 flops, 1,312 to 1,343 a chain (2.4%): pass
   * - SLVT share (``make check-vt-share-top``)
     - 4.3% (9,287 of 216,758 cells): pass
   * - shift edges (``make check-shift-edges``)
     - largest 25.2% (10,740 flops on phase 2): pass
   * - four-state run of the engine's final netlist
     - no unknown control output after reset: pass
   * - scan shift simulation (``make scan-shift-top``)
     - all 32 chains, zero, one and random patterns, reset released and
       held low: pass
   * - flat timing (``make flat-timing``)
     - fails: setup -40.0 ps at SS as sign-off; hold -11.7 ps at SS (bank 6
       into tile 6's ``read_data`` registers, TNS -775 ps) and -0.2 ps at FF
       (tile 4's ``act_data[1]`` register into a merge queue), paths that
       the top's sign-off reads through the tile's Liberty view
   * - drop at 1.25 times the heavier load (``make ir-heavy``)
     - shift is the heavier load (113.3 mW against 100.2 mW; each bank an
       assumed 5 mW, so an estimate); top at the tiles' pins plus tile:
       1.18% (VSS in shift); the top's worst 1.69% (VSS in func); limit 3%:
       pass

The steps ran in sequence from one script (route stage, then ``make
cse-final``, then the sign-off run beside the checks that read only the
final netlist and chains, then flat timing and the drop check); ``make
signoff`` as one call has still not been run.

Open after run U
----------------

- Setup: -40.0 ps at SS over 125 endpoints, the loop between the
  streams and the crossbar across the phase 1 and phase 2 trees. The
  specification's 5% OCV on two trees that share only their root costs
  about 60 ps there. A shared trunk with the phase gates near their
  registers (the gate cloned per region, the shift clocks defined on every
  clone) or the loop's registers on one phase would give those paths most
  of their insertion delay in common; neither is tried yet.
- Crossings: the scan stitch must not end a chain on a configuration
  register; chains 0 and 1 do on run U.
- Port register skew (``ack_evt_ready_reg``, 80 ps early at SS), clock
  slew (15 pins at TT, worst on stream 2's ``hq_data[7]``), and the scan
  enable's slew into phase 3's clock gate (502.2 ps).
- The 70 M4 spacing markers inside the banks' streamed LEF bodies, as on
  every run since O.
- The tile's rebuild on a new machine gave another route from the same
  inputs at the same thread count; why is not known.
- ``make signoff`` as one call has not been run.

Engine top, tenth pass: placement density and long clock nets, run S
====================================================================

This record covers what was read on run R's sign-off and on run P's
placement, the placement and clock tree trials made on run P's netlist,
the flow change that came of them (commit ``f4a52ba``) and run S, the top
rebuilt from synthesis with that change. Figures of the top rest on the
tile's hand-off views and on the bank's typical-only model, so every
timing figure of the top is an estimate; figures marked *estimate* below
rest in addition on placement parasitics or the tree builder's wires.

Causes read
-----------

*The placer spread the band.* The top's movable cells fill a quarter of
the free rows: 8,163 um2 of 32,942 um2 (run P's placement log). Global
placement spreads cells to its target density, 0.35 until this pass, so
the north band's logic was laid out evenly along the whole 680 um of the
band: on run P the steering table at x 62 to 139 um, each stream's
control at 150 to 200 um, and the streams' data registers between 200
and 590 um, stream 2's 300 to 400 um from its control (10th to 90th
percentile; record Engine top, ninth pass).

*The read pointer path is lost at the tree, not at placement.* On run P's
placement without the scan stitch, with ideal clocks, stream 2's
``hq_data`` registers had +160 ps of setup at SS after the detail stage's
repair. On run R's sign-off (-124.9 ps) the same path carried eight hold
buffers (0.27 ns) and was launched 90 ps after it was captured: the read
pointer sits on the ungated branch of the band's tree, behind 15 delay
buffers that balance it against the gated branches, and ``hq_data`` on
its clock gate's tree.

*Long leaf nets.* Run R's 250 clock pins over 60 ps of slew at TT (worst
201.1 ps) hang on nets of 100 to 150 um. The hold queue entries' bucket
bits (8 of each entry's 128) feed the flip and hold compares and sit by
the stream's control, while the rest of the entry sits by the stream's
data; one clock gate drives both. The tree builder's repair of long clock
nets leaves up to 173 um of wire after a buffer (the resizer's warning
RSZ-0065 gives that length), so a buffer near the group drove the far
registers over 100 um or more.

*The request and grant loop is deep logic.* On the trials' global route
(ideal clocks) the worst path runs from the migration's flip owner
register (its tile request) through the crossbar's arbiter, the grant,
the stream's look-up and head load and the ingress pop into the ingress
queue's count: 27 cells, 0.99 ns at SS, -51.6 ps at density 0.65 and
-36.3 ps at 0.5, with the cells close together. Placement alone will not
close it.

Placement trials
----------------

Each trial ran global placement from run P's ``3_pdn`` database, without
the scan stitch, then the flow's detail stage (electrical and setup
repair at SS, ideal clocks), at five threads; then a global route of the
detail database without a tree (``groute_trial.tcl``, the level's layer
adjustment) at two to four threads. The baseline for the global route is
the ninth pass's region trial through ``dbRegion``, which the placer did
not see and which came out as run P's placement without the stitch.

.. list-table::
   :header-rows: 1

   * - trial
     - steering table x (um)
     - stream 2 control / data x (um)
     - detail stage repair
     - global route (um), overflow
     - worst setup on it (SS)
   * - density 0.35 (as run P)
     - 62.3 to 138.8
     - 158 to 198 / 482 to 581
     - 132 buffers (electrical), 63 buffers and 401 cells resized (setup)
     - 781,052, none
     - -21.7 ps
   * - seeded, incremental
     - 258.5 to 306.6
     - 160 to 306 / 534 to 665
     - stopped (RSZ-3006)
     - not run
     - not run
   * - density 0.5
     - 122.2 to 180.4
     - 200 to 221 / 412 to 504
     - 129; 6 and 98
     - 737,319, none
     - -36.3 ps
   * - density 0.65
     - 173.9 to 227.2
     - 279 to 295 / 403 to 468
     - 80; none and 66
     - 692,824, none
     - -51.6 ps

*Seeded incremental placement* (not adopted): the steering table, each
stream's control registers and the crossbar's arbitration (1,530
instances) were placed where the ninth pass's fenced region trial had put
them and the rest was placed by ``global_placement -incremental`` (seeds
held while the others are placed, then all free). The seeds held the
middle, and the ingress queues were pushed out to both ends (receive
stream 46 to 333 um, transmit stream 501 to 659 um), taking stream 2's data
further from its control than at 0.35. The detail stage then stopped:
the electrical repair could not buffer an output port's net whose load is
the port buffer, which the flow marks do-not-touch (RSZ-3006). Not pursued.

*Density 0.5 and 0.65*: each group stays over its pins and its
neighbours; the steering table moves east with the streams but remains
west of them, pulled by the configuration interface. The detail stage's
setup repair makes far fewer changes, the global route is 6% and 11%
shorter, and none of the three has overflow. The worst path on the
global route is the request and grant loop above in all three, and it is
worse at the higher densities (-21.7, -36.3 and -51.6 ps): the detail
stage's repair works on placement parasitics, on which the loop met its
margin at 0.65 (+25.8 ps), and upgraded 66 cells there against 401 at
0.35. The tree stage and the ECO repair setup again on the tree and on
the routed wires; the loop remains the case for a change to the logic
(see Open).

Clock tree trials
-----------------

The tree stage's tree builder and legalisation, without timing repair,
on a placement trial's ``4_detail`` or on run P's, at two to four
threads; clock pin slew read on placement parasitics with the tree's
wires on M5 (``cts_measure.tcl``), insertion delay by the flow's own
clock report (``clock_report.tcl``) at SS. All figures are estimates.

.. list-table::
   :header-rows: 1

   * - placement, tree
     - register clock pins over 60 ps at TT, worst
     - insertion delay at SS, spread
   * - run P, as the flow
     - 187, 159.9 ps
     - 691.7 to 991.3 ps, 299.6 ps
   * - run P, sink clusters of 10 within 20 um
     - 199, 159.9 ps
     - 681.1 to 991.3 ps, 310.2 ps
   * - density 0.5, as the flow
     - 116, 144.7 ps
     - 659.2 to 837.0 ps, 177.8 ps
   * - density 0.5, clock nets repaired again at 40 um
     - none, 34.2 ps
     - 686.7 to 1,082.5 ps, 395.8 ps
   * - density 0.5, repaired again at 70 um
     - none, 52.9 ps
     - 626.2 to 882.3 ps, 256.1 ps
   * - density 0.65, as the flow
     - 66, 157.3 ps
     - 546.9 to 713.1 ps, 166.2 ps
   * - density 0.65, repaired again at 70 um
     - none, 55.3 ps
     - 540.1 to 717.9 ps, 177.7 ps

Smaller sink clusters left the long nets as they were: they are the
connections from the tree's leaves to far clusters, not clusters. A
second ``repair_clock_nets`` after the tree with a shorter longest wire
removes them; at 40 um it adds so many buffers on the far branches that
the spread doubles, at 70 um it meets the slew with 5 ps of margin on the
estimate and widens the spread by 11.5 ps at density 0.65 (78 ps at 0.5).
Sign-off reads the slew on the routed wires; whether 5 ps of margin on
the estimate holds there is for run S's sign-off to show (on run R, 250
pins read over 60 ps on the routed wires, worst 201.1 ps; the tree
builder on run P's placement gives 187, worst 159.9 ps, in the table).

The flow change
---------------

Commit ``f4a52ba``: the top's target density is 0.65; ``cts_after.tcl``
repairs every clock net again with 70 um as the longest wire
(``cts_max_wire_length``) before the banks are hung on the tree; the hold
repair in shift mode (``repair_mode.tcl``) reads the constraints through
``mode_timing.tcl``, as the ECO's timing does, so that the registers behind
the data clock gates are clocked (tried on the density 0.65 trial's tree
before the run: it read -160.6 ps of hold at SS in shift before and +23.4
ps after); and the unused cone procedure is gone from ``eco_modes.tcl``.
The tile's stages are unchanged (its make reports every input unchanged).

Run S
-----

The top rebuilt by make from synthesis with the flow of commit
``f4a52ba`` (the top's configuration is an input of its synthesis, which
gave the same netlist), RTL of commit ``a6e20f3``, the tile's views
unchanged, 12 threads. Figures are the flow's own reports in the flow's
mode unless named otherwise; run P's from the seventh pass for
comparison.

.. list-table::
   :header-rows: 1

   * - stage
     - run S
     - run P
   * - detail stage (placement parasitics, ideal clocks)
     - setup +13.6 ps after repair; 427 electrical buffers
     - setup -6.9 ps; 459 electrical buffers
   * - tree
     - 202 delay buffers; second clock net repair 77 buffers on 57 nets;
       registers clocked 510.9 to 676.2 ps at SS (banks 369.7 to 443.9
       ps, ahead of their tiles by design); 8 register clock pins over
       60 ps at TT, worst 63.1 ps (placement parasitics, after the stage's
       repair and legalisation)
     - registers 510.1 to 990.7 ps at SS
   * - tree stage's repair
     - before: setup -217.5 ps, hold -118.6 ps; after: setup +13.5 ps,
       hold +1.9 ps, 4,102 hold buffers; shift mode: 60 more, hold +12.9
       ps at SS and +5.0 ps at FF
     - before: -340.7 ps, -238.9 ps; after: -104.8 ps, -45.6 ps
   * - global route
     - 875,938 um, no overflow; setup -99.5 ps (TNS -24,967 ps) at SS,
       hold -20.2 ps at SS and -74.6 ps at FF (global route parasitics)
     - 979,326 um; setup -120.8 ps (TNS -40,306 ps), hold -46.0 ps and
       -96.1 ps
   * - detailed route and the route stage's ECO (flow mode, extracted)
     - 787,287 um; before the ECO setup -200.9 ps at SS (the phase gate
       enable from the scan phase ports, which the flow's mode times and
       sign-off's func does not; functional worst -24.3 ps after its setup
       pass), hold -30.4 ps at SS and -78.6 ps at FF; after: 796,452 um,
       no routing violation, setup -70.1 ps (TNS -19,517 ps), hold -2.8
       ps at SS and -46.8 ps at FF; stage 11,920 s
     - 887,744 um; before the ECO -111.5 ps, hold -138.6 ps at FF

Open after run S
----------------

- Run S stops at ``5_route``: its mode ECO, final stage, sign-off and the
  project's checks are for the next session. Its routed database is the
  input; every sign-off figure in the README and in ``signoff/pending``
  is still run R's.
- The route stage took 11,920 s against about 6,800 s on run P, most of it
  in the route stage's ECO reroute; not read yet.
- Port register skew: on run S's tree the transmit ingress queue's
  registers are clocked from 510.9 ps at SS against a mean of 588.7 ps,
  78 ps early (limit 50 ps), and ``tile_act_credit`` up to 672 ps; the
  tree builder balances latency but not to the port registers' window.
  Not addressed in this pass.
- Clock slew: 8 register clock pins over 60 ps at TT on the tree stage's
  estimate (worst 63.1 ps), after its hold buffers and legalisation; the
  routed figure is sign-off's to give.
- The request and grant loop (flip owner or look-up owner, arbiter,
  grant, look-up and head load, ingress pop) is 27 cells deep and is the
  worst path on every trial's global route; a change to the logic
  (a registered one-hot tile request, for one) needs a reason from run S's
  sign-off first.
- The hold queue entries' bucket bits share their entry's clock gate
  while they sit by the stream's control; they are the latest registers
  of the tree (676 ps at SS on run S) behind the second clock net repair.
- Noticed, left alone: the detail stage's electrical repair stops with
  RSZ-3006 when an output port's net needs a buffer in front of its
  do-not-touch port buffer (seen only on the seeded placement trial).

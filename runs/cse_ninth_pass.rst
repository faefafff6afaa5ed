Engine top, ninth pass: the mode ECO in two rounds, run R
=========================================================

This record covers what stands behind the top's remaining misses on run Q
(causes read on its databases), the second version of the mode ECO stage
(commit ``9ce0e2b``), run R (run P's routed top through that stage and
the final stage), its full sign-off, the project's own checks on it, a
guard on those checks that the first attempt showed to be needed
(commit ``fd3eddc``), and three trials that were not adopted. Figures of
the top rest on the tile's hand-off views and on the bank's typical-only
model, so every timing figure of the top is an estimate.

Causes read on run Q
--------------------

Three causes stand behind the top's remaining setup and hold misses, all
read on run Q's final database or on run P's placement and tree (OpenROAD
sessions with the constraints read as sign-off times them,
``mode_timing.tcl``).

*The steering streams are split along the north band.* On run P's
placement, each stream's control registers sit beside the steering table
at the west of the band, and its data registers beside its ingress queue:

.. list-table::
   :header-rows: 1

   * - registers (run P, ``4_place``)
     - x, 10th to 90th percentile (um)
   * - steering table (768)
     - 62.3 to 138.8
   * - stream 2 hold queue control (22), look-up owner and bucket
     - 158 to 198
   * - stream 2 hold queue entries (512) and output data (128)
     - 482.4 to 580.9, 484.1 to 581.4
   * - stream 2 head and look-up data (120 each)
     - 492.4 to 582.2
   * - crossbar arbiters, credits and source buses (552)
     - 147.9 to 591.3
   * - ingress of the transmit stream (392)
     - 476.5 to 579.0

The plan puts the arbiters, grants and credits in the middle of the north
band (*Connection state engine plan*, crossbar). On run Q, stream 2's hold
queue read pointer (x 167 um) drives its 4-to-1 output select through five
buffers to the output data registers (x up to 570 um), 0.46 ns at SS; the
worst func setup path (-128.9 ps) is that path behind eleven hold buffers
(0.33 ns) that an earlier repair put on the read pointer's shared segment.
The request and grant loop of stream 2 runs from its hold queue count (x
about 200 um) to the arbitration logic (x 472 um) and back to its head
registers (x 164 um): about 600 um of wire in one cycle, with 0.96 ns of
data path at SS.

*Outliers on the data clock trees.* The hold queue's 128-bit registers are
clocked through their clock gates' trees, whose sinks span the band
(leaf nets of up to 170 um by their pins' bounding box). On the tree
built again from run P's ``4_detail`` (the first trial below; late
arrivals at SS on the tree builder's estimate), the steering's register
groups are clocked at a mean of 788 to 808 ps, but the hold queue entry and output data registers
run from 776 to 1,060 ps. Three of stream 2's output data registers
(``hq_data[0]`` to ``[2]``) hang on one 125 um net behind a long-wire
buffer and were clocked at 742.9 ps at FF on run Q, 137 ps after
``hq_data[90]``: their hold from the read pointer
needs the eleven shared hold buffers, and the other 125 registers pay for
them in setup. The tree builder balances each clock gate's tree against
the ungated registers with a chain of delay buffers (15 on phase 3's
north band, 224 ps at SS), so the two branches differ in make-up, and their
skew differs between corners.

*Windows that no buffer fits.* For an endpoint whose hold is tight at FF
and whose setup is tight at SS, a delay buffer buys 11.3 ps of hold at FF
and costs up to 34.5 ps of setup at SS. On run Q, stream 2's
``hq_data[42]`` had -1.8 ps of hold at FF and +38.8 ps of setup at SS
through the read pointer: no string fits, and none of the shared hold
buffers can come out.

The mode ECO, second version
----------------------------

Three changes to the mode ECO stage (commit ``9ce0e2b``):

1. *Clock wires kept.* Before the new route, every signal wire is taken
   off except those of clock nets that no new or resized cell touches. A
   clock net is one upstream of a register's, clock gate's or block's
   clock pin, through buffers, inverters, clock gates (their clock input)
   and the clock multiplexers (their two clock inputs). Whether the
   detailed route then takes such wires as routed was tried first on the
   tile's routed database, in a scratch session: every wire but those of
   its 653 clock nets taken off, a full global and detailed route, and the
   nets compared in DEF before and after: 649 of the 653 came out
   unchanged.
2. *Hold buffers moved off shared segments.* A chain of hold buffers on a
   setup miss is shortened one buffer at a time while every endpoint in
   its fan-out cone either keeps the hold target at every corner or can
   take the lost hold back in a string that its setup pays for: at its
   own pin, or, for an endpoint that misses setup itself, at a cell input
   on its worst hold path that its setup paths do not run through (the
   same places that the string step looks at). Each endpoint's hold is
   lowered by what comes out in front of it, so chains that share
   endpoints share the budget. A chain that stops short says at which
   endpoint and with what slacks.
3. *Rounds.* The stage runs ``cse_ECO_ROUNDS`` rounds (two for the top,
   set in the ``Makefile``): each round times the previous round's
   database in the nine sessions and edits it again. The cells of a later
   round are named apart (``eco_holdm2_...``); a round with nothing to
   change saves the database as it is.

On run P's route, the old rule took 4 buffers out of 4 chains; the new
rule, planned on the same tables, takes 50 out of 50 chains (the
steering's head registers, each behind one hold buffer at its own pin
that only its short path needed) and moves their hold to 52 endpoints'
pins or branches. The read pointer's chain still stays: the endpoint that
stops it, stream 2's ``hq_data[47]`` on run P's route, has 25.0 ps of hold
at FF and 21.4 ps of setup at SS, and one buffer out would leave it 8.5 ps
of hold, which one more buffer at its pin would cost 34.5 ps of setup to
restore.

Run R
-----

``make cse-final`` at commit ``9ce0e2b`` on run P's build (the build that
run Q had been made from): every stage up to route and the tile's stages
unchanged, then the eco stage in two rounds and the final stage. A first
start of the stage, without the branch rule for hold buffers, was stopped
in its first round's global route when its edits showed that every chain
stayed (each one's only endpoint missed setup itself); the rule was added
and the run below is the second start, from the same ``5_route``.

.. list-table::
   :header-rows: 1

   * - step
     - figures
   * - round 1, tables
     - run P's route, as run Q's first tables (the same line counts):
       func setup -130.6 ps at SS, func hold -54.6 ps at FF
   * - round 1, edits
     - 61 chains of hold buffers on setup misses: 50 buffers out of 50
       chains, their hold moved to the pins or branches of 52 endpoints;
       the read pointer's five-buffer chains stay (below); 6,125 buffers in 3,823
       strings, 3,446 at the endpoint and 377 on the path, none left for
       want of setup; one output port under the target (``scan_out[12]``),
       not repaired; 12 drivers sized up, 6 nets split; 6,137 new or
       resized cells
   * - round 1, route
     - 2,153 clock nets keep their wires, 56,290 nets taken off; global
       route 913,854 um; detailed route 32,746, 5,715, 3,641, 196, 19, 10,
       1, 1 and 0 violations, 897,999 um; no antenna violation
   * - round 2, tables (round 1's result)
     - func: setup -100.2 ps at SS (428 endpoints), hold +10.9 ps at SS,
       +3.3 ps at TT, -5.2 ps at FF (21 endpoints); shift: setup +4.1 ps
       at SS, hold -5.2 ps at FF (19 endpoints)
   * - round 2, edits
     - 14 chains: 3 buffers out of 2 chains (6 endpoints take the hold
       back); 407 buffers in 390 strings, 293 at the endpoint and 97 on
       the path; two output ports under the target (``scan_out[12]``,
       ``scan_out[1]``); 7 drivers sized up, 2 nets split; 414 new or
       resized cells
   * - round 2, route
     - 2,153 clock nets keep their wires, 62,418 nets taken off; global
       route 914,333 um; detailed route 32,054, 5,146, 3,415, 188, 16, 4,
       1 and 0 violations, 898,468 um
   * - stage
     - 6,106 s for both rounds; final stage 1,220 s; 220,414 cells in the
       engine (RVT 131,574, LVT 78,385, SLVT 10,455)

After both rounds, 2,009 of the 2,153 clock nets have the same wires as
on run P's route, net by net in DEF; the detailed route changed the other
144 while clearing its violations beside new cells.

The read pointer's five-buffer chains (from ``hold15788`` and
``hold15790``) could not be shortened in round 1; a one-buffer chain on
the same paths (``hold24411``, 30.3 ps at SS) came out. The endpoint that
stops the first in round 1, stream 2's ``hq_data[47]``, has 25.0 ps
of hold at FF and 21.4 ps of setup at SS; one buffer out would leave it
8.5 ps of hold, under the 10 ps target, and one buffer at its pin would
cost it 34.5 ps of setup at SS. In round 2 the rule took one of five
buffers off the second chain (32.2 ps back at SS) and no more.

Run R: full sign-off
--------------------

``make signoff-top THREADS=9`` on run R's routed database and GDS (the
tile's sign-off folder of its rerun at ``3d84ec9`` judged the tile's
current database and GDS). Verdict: SIGNOFF OPEN, not signed off; 25
items passed (levels among them, the tile's GDS unchanged this time), and
drc, slack, clocks, electrical and record open, each on a row of
``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - item
     - run R
     - run Q
   * - func setup at SS
     - -124.9 ps, 498 endpoints, 14.5 ns
     - -128.9 ps, 481 endpoints, 16.3 ns
   * - func hold, SS / TT / FF
     - +11.0 ps / +9.4 ps / -12.7 ps (11 endpoints, 41.2 ps in all)
     - +13.5 ps / -4.7 ps (3) / -30.5 ps (560)
   * - shift setup at SS
     - -0.2 ps, 1 endpoint (stream 2's ``bucket_in[5]``)
     - -43.0 ps, 8 endpoints
   * - shift hold, SS / TT / FF
     - +11.0 ps / +9.4 ps / -12.7 ps (4)
     - +13.5 ps / -4.7 ps (3) / -21.2 ps (207)
   * - capture setup at SS
     - -124.9 ps, 498 endpoints (the func paths)
     - -128.9 ps, 481 endpoints
   * - capture hold, SS / TT / FF
     - +11.0 ps / +9.4 ps / -12.7 ps (11)
     - +13.5 ps / -4.7 ps (3) / -30.5 ps (560)
   * - pins over the slew limit (320 ps)
     - 4 at SS, 3 at TT, 3 at FF; worst 341.2 ps at
       ``clock_band_ph2_south/A`` (the wire from phase 2's gate across the
       tile row to its south band buffer) and 329.5 ps at ``wire13872/A``
     - 40 at SS, worst 370.7 ps
   * - clock slew at TT, limit 60 ps
     - 201.1 ps at ``tile_act_credit[3]_reg/CLK``, 250 clock pins over
     - 222.6 ps, 237 over
   * - port register skew, limit 50 ps
     - func: 60.7 ps at SS (70 of 1,599 port registers, the transmit
       ingress queue's entries clocked early), 51.4 ps at TT (one,
       ``tile_act_credit[3]``); capture: 60.5 ps at SS (69 of 1,647),
       51.8 ps at TT and 50.4 ps at FF (``tile_act_credit[3]``)
     - met at SS, 59.4 ps at TT and 65.9 ps at FF (one register)
   * - drc
     - 66 M4.S.2 markers, the first at (410.89, 16.28 um), as run Q
     - 66
   * - power
     - 125.9 mW (each tile with the 4.789 mW of its own sign-off run)
     - 87.6 mW (that run counted the tiles by what their Liberty states;
       its macro power, 62.7 mW, is the banks' alone)

The worst setup path is the read pointer's again, on another branch: from
``read_ptr[0]`` through five hold buffers, the select decode, three more
hold buffers and four small long-wire buffers (``place10662`` to
``place10658``, ``BUFx2`` to ``BUFx5`` of the LVT flavour driving 18 to
35 fF at slews of 102 to 159 ps) to ``hq_data[27]``; 1.03 ns of data path
at SS. Round 2's own tables, read on round 1's route, had the worst func
setup at -100.2 ps; round 2's strings and new route of the signal nets
left it at -124.9 ps. The worst hold miss is a scan path, ``u_merge1``'s
``entry0_data[76]`` into stream 2's ``hq_data[114]/SI``, -12.7 ps at FF
in func, shift and capture; round 2's tables, on round 1's route, had
every func hold over -5.2 ps.

The project's checks read the sign-off folder
---------------------------------------------

Flat timing and the drop check at 1.25 times the heavier load take the
top's netlist, parasitics and power report from the last sign-off run's
folder. Started beside run R's sign-off run, before that run had emptied
the folder, they read run Q's files and printed run Q's figures (flat
timing: hold -21.2 ps in shift and -30.5 ps in capture at FF) without a
word. ``scripts/signoff_current.py`` now checks, before either uses the
folder, that its ``report.json`` lists the current final database's
SHA-256 among its inputs; a missing or unreadable report, an unlisted file
or another digest fails the check. On run Q's sign-off folder against run
R's database it fails ("build/cse/6_final.odb has changed since the
sign-off run"), and on the folder of run R's sign-off run while it was
still going it fails too ("no sign-off run there, or it has not
finished"). ``make signoff-current-negative`` makes three folders from one
case file and shows the check pass the current report and fail the stale
and the missing one; it is a CI step. Both checks were run again on run R
after its sign-off run had ended (below).

``make signoff`` ran its steps in an order that kept them behind the
sign-off run already; it now also runs the chain check
(``cse-check-scan``, which writes the chain description first) and the
four-state run of the engine's final netlists, which it had left out.

Trials not adopted
------------------

All three ran in scratch folders on run P's databases at three threads;
none is in the flow.

*Clock tree with* ``-balance_levels``. The tree stage's tree builder run
on run P's ``4_detail`` (no repair), once as the flow has it and once with
``-balance_levels``, which should keep the number of levels alike across
clock gates. Both gave the same tree: 1,575 tree buffers, 481 delay
buffers, registers clocked 691.7 to 991.3 ps at SS (mean 758.1 ps) and
478.8 to 796.6 ps at FF on the tree builder's estimate. The option changes
nothing on this design.

*A region for the steering and the crossbar's arbitration.* The plan puts
the arbiters, grants and credits in the middle of the north band. A region
of 220 by 35 um at the middle of the band, holding the 4,170 named
instances of the steering and of the crossbar outside its ports, was
tried at placement. Assigned to the region alone (``dbRegion addInst``),
the instances were not seen by global placement (its log names the
top-level region only) and the placement came out as run P's (the same
spans to within a few um). Its timing after the detail stage (func, SS,
ideal clocks: worst +15.7 ps against -6.9 ps on run P's ``4_detail``) is
not a result: the region was not applied, and the trial had no scan
stitch. Assigned through a group
(``dbGroup_create`` on the region), global placement honoured it: the
steering table moved from x 62 to 139 um to x 261 to 305 um, and stream
2's data registers from x 482 to 581 um to x 359 to 449 um, against the
region's east edge. But it kept every other instance out of the region:
the receive stream's ingress queue went to x 17 to 195 um and the ACK
stream's to x 513 to 662 um, far from their pins at the middle of the
edge; and the detail stage's legaliser then stopped with a segmentation
fault (``dpl::PlacementDRC::checkPadding``). Regions are not usable in
the flow as installed.

Run R: the project's own checks
-------------------------------

Run after run R's final stage; flat timing and the drop check again after
its sign-off run had ended.

.. list-table::
   :header-rows: 1

   * - check
     - run R
   * - chain lengths (``make cse-check-scan``)
     - 32 chains, 42,482 flops, 1,311 to 1,339, pass
   * - shift edges (``make check-shift-edges``)
     - largest 25.2% (phase 2), pass
   * - SLVT share (``make check-vt-share-top``)
     - 4.7%: 10,455 of 220,414 cells, pass
   * - four-state runs (``make checks``, ``make fourstate-engine-netlist``)
     - tile RTL, tile final netlist, engine RTL and the engine's final
       netlists: pass
   * - scan shift (``make scan-shift-top``, and the tile's in ``make checks``)
     - all 32 chains of the engine and the tile's 4, zero, one and random
       patterns, reset released and held low: pass
   * - flat timing (``make flat-timing``)
     - fails: the sign-off misses (setup -124.9 ps and hold -12.7 ps at FF
       in func and capture, setup -0.2 ps in shift), and hold -8.0 ps at
       SS from bank 6 into tile 6's ``read_data[3]`` register, a path that
       the top's sign-off reads through the tile's Liberty view
   * - drop at 1.25 times the heavier load (``make ir-heavy``)
     - shift is now the heavier load (116.0 mW against 103.2 mW for func;
       each bank 5 mW, so an estimate); top at the tiles' pins plus tile:
       1.15% (VSS in shift), 1.14% (VSS in func); the top's worst 1.81%
       (VSS in func); limit 3%: pass

Open after run R
----------------

- Slack. The read pointer's path to the output data registers (-124.9 ps)
  and the request and grant loop into each stream's ``bucket_in``, head
  and look-up data registers (from the migration's flip owner registers
  on run R: -82.5 ps, -61.1 ps and -37.3 ps at SS in func; -0.2 ps in
  shift, from a hold queue count) both come
  from the placement read above: each stream's control beside the
  steering table at the west of the band, its data beside its ingress
  queue, and the crossbar's arbitration spread along the band, where the
  plan has it in the middle. The ECO can only trade hold for setup
  there, and the windows leave no room. The next rebuild starts from
  placement: the steering, its streams and the arbitration kept together
  at the middle of the band (a region did not work in this version of the
  placer; see the trials), then the tree.
- The remaining hold misses (-12.7 ps at FF on 11 endpoints) came with
  round 2's new route of the signal nets; a third round would repair
  them and move others.
- Clocks. The tree's data clock trees have outliers 200 ps after their
  group (the hold queue's data registers), the skew between the gated and
  ungated branches differs between corners, and clock slew stands at
  201.1 ps at TT on 250 pins. That is the tree stage, after the placement.
- Flow. ``report.tcl`` and ``repair_mode.tcl`` still time the modes without
  ``mode_timing.tcl``; changing them rebuilds the top, which the next
  rebuild will. The ECO does not size up the small long-wire buffers on
  setup misses (``place10662``: ``BUFx2`` of the LVT flavour on 20.8 fF).
  ``eco_modes.tcl`` still holds the old cone procedure, which the new
  rule no longer calls; the script is an input of the eco stage, so
  taking it out reruns two hours of ECO for the same result, and it waits
  for the next change to the stage.
- ``make signoff`` as one call has still not been run: run R's make built
  the eco and final stages and its checks were started one by one.

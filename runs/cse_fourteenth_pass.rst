Engine top, fourteenth pass: predecoded head class, 42 um north band, run Y
===========================================================================

This record covers run X (the head register's class predecoded, commit
``11d87fe``, in the 36 um north band) to its global route, run B2 (run
V's RTL built again on this machine to its global route), the floorplan
change that they call for (commit ``039b025``, north band 42 um) and run
Y, the engine rebuilt by make with both changes from its synthesis
through sign-off. Figures of the top rest on the tile's hand-off views
and on the bank's typical-only model, so every timing figure of the top is
an estimate.

Run X: the predecoded head class in the 36 um band
--------------------------------------------------

The one-hot head register of commit ``a00fe9b`` took 40 wires a stream
from the head register to the table. Commit ``11d87fe`` keeps the class
predecoded instead, bits 4:3 and 7:5 each one-hot (12 register bits a
stream), with one AND2 level in front of the table's AND-OR read, and
selects the entry from the binary bucket bits as run V did. ``make
lockstep`` passes its 12 tests against ``dda658c`` with the head class
probed on all three streams; with the low class bits loaded from
``in_data[5:4]`` (a mutant, on a scratch copy) it gives LOCKSTEP FAIL on
12 of 12.

Run X is the top rebuilt by make from synthesis (39,899 cells) with that
RTL and the flow of commit ``31747d8``, twelve threads.

.. list-table::
   :header-rows: 1

   * - stage
     - run X
     - run W (``a00fe9b``)
     - run V (``c283950``)
   * - placer's routability loop, overflow last (lowest)
     - 235.6 (231.1)
     - 285.3
     - 223.7 (run B)
   * - tree, flow's own mode at SS after repair
     - -21.0 ps, hold -6.9 ps
     - -118.0 ps
     - -4.1 ps
   * - global route
     - 25 extra rounds, 934,957 um
     - 27 extra rounds, 1,003,418 um
     - 889,206 um
   * - flow's own mode at SS on the global route
     - -345.6 ps, TNS -10,334 ps
     - -447.0 ps
     - -48.9 ps

The worst path of run X is one hop of 635.5 ps through a BUFx2 on a net
from the crossbar's copy return to ``copy_data[2]``, whose guides run
down the channel beside tile 2 and back. A scratch count on
``5_groute`` (nets with every pin in the north band and a guide below
y = 95 um) finds 31 such nets on run X and 32 on run A, with up to 330 um
of guide each, between x = 160 and 270 um: over tile 2, where the steering
table and the three streams' look-up reads sit. Run X was not routed.

Run B2: run V's RTL on this machine
-----------------------------------

The thirteenth pass left open whether the overflow comes with the RTL
change or with the machine, which was replaced before run W. Run B2 is run
V's RTL (``cse_steer.v`` of ``c283950``) without the fanout limit, built by
make in a scratch work tree from synthesis to the global route at three
threads. It reproduces run V: the same placer overflow as run B (223.7),
the same tree (insertion 376.6 to 709.7 ps at SS), 4 extra rounds and
889,206 um of global route, -48.9 ps in the flow's own mode, and -63.0 ps
over 348 endpoints (TNS -10,073 ps) in func with sign-off's constraints at
SS (run V: -63.0 ps over 344, TNS -10,004 ps). The machine is not the
cause. Both forms of the head register change crowd the band over tile 2,
the predecoded one nearly as much as the one-hot one, although it adds 12
wires a stream and not 32. Which of its nets fill the band was not read.

Change: a 42 um north band
--------------------------

The north band grows from 36 to 42 um, 17% more horizontal tracks over
the table (commit ``039b025``). The outline's ratio goes from 5.0:1 to
4.8:1, so that the channel stays at 4.69 um (was 4.53 um) and the outline
keeps its length: 683.0 x 142.3 um, 4.5% more area. The specification asks
for about 5:1 and for channels of at most 12 um.

Run Y
-----

Run Y is the engine rebuilt by make with commits ``11d87fe`` and
``039b025`` from synthesis (39,899 cells; the tile's stages unchanged),
twelve threads.

*Placement and tree.* The placer's routability loop ends at an overflow of
278.2 (lowest 273.0), above run X's, on the larger band. After the tree
(73 registers moved to a nearer leaf, 3,975 hold buffers) the flow's own
mode reads -0.3 ps at SS and hold +2.7 ps. Insertion delay at SS is 341.8
to 791.5 ps; the latest register, ``mig_bus_op[2]`` of the crossbar's port
0, is 845.9 ps on the tree stage's clock report.

*Global route.* 7 extra rounds and 876,357 um, no overflow left (run X:
25 rounds, 934,957 um). The flow's own mode reads -157.5 ps at SS on the
scan enable's paths into the banks, which no sign-off mode times. Func
with sign-off's constraints at SS (scratch session on ``5_groute``):
-93.1 ps, 308 endpoints, TNS -11,191.5 ps; shift -21.4 ps over 108.

.. list-table:: Run Y, failing func endpoints at SS on the global route
   :header-rows: 1

   * - endpoints
     - count
   * - streams' head data
     - 140
   * - streams' look-up data
     - 117
   * - look-up owners' one-hot copies
     - 13
   * - others (action data, migration mask, ingress pointers and counts)
     - 38

The worst path is logic, not wire: stream 0's hold queue turn
(``hq_first``) through about 960 ps of gates into the receive ingress's
count, launched 90 ps after its capture clock. The next are the grant
from stream 0's hold queue owner copy into its look-up data (-67 ps). No
worst path has a detour. The run went on to detailed routing.

*Detailed route.* The route stage started at the head of the global route
and was still in its first detailed route when this record was written,
after about two and a half hours at twelve threads: 29,861 violations
after the first iteration, 10,856 after the second, 1,008 after the
eighth, 180 after the sixteenth. Run V's whole route stage, its ECO in
the flow's mode and second route included, took 58 minutes. For 17
minutes of that time the continuous-integration run (six threads) and
for about half an hour run B2's global route and its scratch reading
(three threads) ran beside it, so part of the time is sharing. Where the router spends its
iterations was not read. Run Y has no routed database, mode ECO, final
database, picture or sign-off in this pass: its route was stopped
when this pass was landed. ``make cse-final`` takes it up again from its global route, whose
inputs are unchanged.

The bank's drc markers
----------------------

Run V's sign-off found 70 M4.S.2 markers (horizontal M4 spacing, 40 nm),
the first three 0.03 to 0.05 um east of bank 4's origin. The kit ships
the bank as a LEF only, so the top's GDS carries the bank's LEF pins
(streamed by ``flow/scripts/stream.py``); its obstructions do not reach
the GDS (a scratch stream of the LEF alone gives only ``M4.PIN`` shapes
and labels). The LEF puts 67 signal pins on the bank's west edge
(``x`` 0 to 0.024 um) on the same M4 track as a supply pin that starts at
``x`` = 0.048 um, a gap of 24 nm against the rule's 40. The earlier
reading of these markers as pin against obstruction was wrong. The
markers lie in the kit's macro and no wire of the design can move them,
while sign-off counts the rule as one that stock blocks do not break
(no stock block has this bank), so ``signoff/pending`` now gives the row
as a ``tool:`` row. ``make check-bank-pin-gaps``
(``scripts/check_bank_pin_gaps.py``) stands in for it: it computes each
bank's gaps from the LEF and the final DEF, places every M4.S.2 marker
of the top's sign-off run in one and fails on any other, and ``make
signoff`` runs it after the top's sign-off. It passes on a case with two
markers in bank 4's gaps and fails on a case with one marker in the gap
between tile and bank (``make check-bank-pin-gaps-negative``, in CI). It
has not yet run on a sign-off run's markers.

What this pass leaves
---------------------

- The engine is not signed off, and every figure of the top's sign-off is
  still run V's (``signoff/pending``).
- Run Y's route stage is to be run again, from its global route, and
  taken through the mode ECO, the final stage and ``make signoff``. Its
  global route reads 30 ps worse than run V's in func at SS (-93.1 ps
  against -63.0 ps), now on logic paths from stream 0's hold queue; the
  owner-table family that the RTL change was for is no longer among the
  worst there, but whether the predecoded register pays for the larger
  band is not settled until the routed database is timed.
- Which nets of the head register change crowd the 36 um band over tile 2
  was not read; run B2 only shows that run V's RTL does not.
- On run Y's tree the stage's clock skew report gives 845.9 ps at SS for
  the crossbar's ``mig_bus_op[2]`` register, where its latency summary
  gives 791.5 ps as the latest register arrival; the two were not
  reconciled and the register was not read.

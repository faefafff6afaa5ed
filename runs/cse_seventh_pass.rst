Engine top, seventh pass: port buffers, the APB input register, the test clock trunk, run P
===========================================================================================

This record covers the changes that run O's sign-off called for, the
trials that sized them, run P, the top rebuilt by make from its floorplan
with them and with the routed ECO, its full sign-off, and the project's own
checks on it. Figures of the top rest on the tile's hand-off views and on
the bank's typical-only model, so every timing figure of the top is an
estimate.

Changes before run P
--------------------

Port buffers on the top (commit ``29d39a3``). Run O's sign-off found 208
ports that met logic with no buffer between: the top's port buffers came
from synthesis alone, and the repairs had removed or resized many of them.
The top now sets the tile's ``port_buffer`` (``BUFx2_ASAP7_75t_R``), and
detailed placement puts one at every switching port that does not already
meet a single buffer. Run P's detailed placement inserted 583.

APB input register (commit ``a6e20f3``, an RTL change after the freeze).
In capture mode the APB domain runs on ``clk`` and its ports have half of
that period outside (*Connection state engine plan*, table of budgets).
Run O's capture-mode sign-off put the APB address into the read data
register at -565.0 ps at SS, into ``apb_pready`` at -492.9 ps and into the
register clock gates' enables at -353.4 ps; even ``apb_pwdata`` into the
configuration registers, one multiplexer deep, missed by 29.8 ps. Every APB
input now passes a register before any logic, and a plain transfer has one
wait state (specification, configuration registers; plan, APB slave). The
register still shows a transfer's access phase in the cycle after its
answer, so that transfer counts as answered until the register shows
``apb_penable`` low. Read on the RTL: the top's bench (16 of 16), its
coverage (3 of 3) and mutant (2 of 2) items pass in a function run of the
sign-off command, and the four-state run of the engine's RTL passes (7 APB
transfers). A copy of the RTL without the answered guard failed all 12
bench tests, each at its first APB read (cycle 445), so the bench sees
that guard; the copy was not committed.

Test clock trunk delay (commit ``56c9c1f``). In the test modes the
configuration registers are clocked from the phase 0 gate through a
buffered trunk to the test clock mux at the west edge. On run O's routed
top they came early: the read data register at 0.49 ns against the core
registers' mean of 0.73 ns at SS in capture, which failed hold by up to
192.6 ps in capture and 174.0 ps in shift on the paths from the
configuration domain into the core (``cfg_hold`` into the core's
configuration shadows, and into ``cfg_pair``'s scan input), and took the
same time from the APB ports' capture budget. ``flow/cse/trunk.tcl`` adds
delay buffers (``BUFx4_ASAP7_75t_SL``) at the mux's test input one at a
time, each measured, until the next would overshoot the core registers'
mean at SS; the tree stage runs it on the tree builder's estimate and the
routed ECO again on the extracted wires (``eco_before.tcl``). The flow's
mode does not pass the mux's test input, so the registers' test-mode
arrival is read as the arrival at that input plus the delay from the mux's
functional input to the registers on ``apb_pclk``.

.. list-table::
   :header-rows: 1

   * - trial of trunk.tcl
     - configuration registers in test modes / core registers' mean at SS
     - buffers, result
   * - run M's clocked database, tree builder's estimate
     - 539.8 / 652.5 ps (112.7 ps early)
     - first buffer 23.7 ps, the next four 20.5 to 20.7 ps each; 5
       buffers, 6.6 ps early (the same count whether the rest were counted
       from the first buffer or each was measured)
   * - run O's routed database, extracted wires (wires taken off as in
       the ECO)
     - 545.6 / 688.6 ps (143.0 ps early)
     - the first buffer read 15.4 ps, since it drops the extracted wire of
       the trunk's last net, the next ones 20.4 ps each. Counted from the
       first, 9 buffers overshot by 35.7 ps; measured one at a time, 7
       buffers ended 5.1 ps early. The script measures each.

Make: the top's floorplan now asks for the tile's views target first
(commit ``737c560``). Before, the top hashed the tile's views but did not
rebuild them, so after the global route script changed, ``make`` would have
built the top on old tile views and a later ``make signoff`` would have
rebuilt the tile and then the whole top. The tile's global route ran again
under the new rule and wrote the same database byte for byte, so its
detailed route, final stage and views stood.

Flat timing and sign-off agree
------------------------------

The flat run holds ``scan_en`` on the scan flops' and clock gates' select
pins rather than at its port, since OpenSTA passes no clock edge through a
clock gate whose enable is held at 1. It therefore timed two kinds of path
that the constant removes in the design, and sign-off does not time: in
func and capture the phase gates' enables, which are ``~scan_en |
(scan_phase == k)`` (``cse_clkctl``), and in shift every path from the
``scan_en`` port, which is 1 throughout. Commit ``ef3dbed`` disables the
phase gates' enable checks in func and capture and makes paths from
``scan_en`` false in shift. On run O's inputs:

.. list-table::
   :header-rows: 1

   * - run O, SS
     - flat timing before
     - flat timing after
     - sign-off
   * - func setup, TNS; hold
     - -718.0 ps, -25.5 ns; -12.5 ps
     - -107.1 ps, -23.1 ns; -12.5 ps
     - -107.1 ps, 23.1 ns; -13.6 ps
   * - shift setup; hold
     - -137.7 ps; -343.6 ps
     - -22.5 ps; -174.0 ps
     - -22.5 ps; -174.0 ps

The six flat runs now go side by side, each at ``FLAT_THREADS`` (two by
default; run P's ran at one, beside the sign-off run's DRC).

Run P: the top rebuilt by make from its floorplan
-------------------------------------------------

``make build/cse/6_final.odb`` at commit ``737c560`` (top at twelve
threads, tile at six), from a build folder that held only the tile:
synthesis 50 s, floorplan 20 s, grid 188 s, placement 597 s, detailed
placement 332 s, tree 1,913 s (with the shift hold repair and the
reports), global route 248 s, detailed route and routed ECO 6,839 s,
final stage 1,221 s. The tile's stages were all unchanged.

.. list-table::
   :header-rows: 1

   * - stage
     - figures (flow mode at SS unless named; estimates)
   * - placement, detailed placement
     - 583 port buffers; setup -6.9 ps, hold +19.1 ps after detailed
       placement (ideal clocks); shift setup +127.6 ps, hold +38.8 ps
   * - clock tree, repair session (tree builder's estimate, M5)
     - trunk: 5 delay buffers, configuration registers 6.7 ps after the
       core registers' mean of 672.6 ps; setup -340.7 ps before repair,
       -104.8 ps after (TNS -1.9 ns, worst the phase 3 gate's enable from
       the scan enable port); hold -238.9 ps before, -45.6 ps after (a
       crossbar port's scan input; the repair stopped there); shift hold
       +5.0 ps after its own repair
   * - clock tree, report sessions (the platform's clock wire estimate)
     - setup -187.7 ps, TNS -43.5 ns; hold -73.7 ps at SS, -196.6 ps at
       FF; shift setup -74.5 ps at SS, hold -62.3 ps at FF; registers'
       insertion 510.1 to 990.7 ps at SS (mean 754.8 ps)
   * - global route, 5 extra rounds
     - no overflow; 979,326 um; setup -120.8 ps, TNS -40.3 ns; hold
       -46.0 ps at SS, -96.1 ps at FF
   * - detailed route, 47 min 41 s
     - 30,664, 7,291, 5,314, 198, 5, 3, 3 and 0 violations; 887,744 um;
       extracted: setup -111.5 ps, TNS -29.6 ns, hold -94.9 ps at SS;
       hold -138.6 ps at FF
   * - routed ECO: trunk, repair, new global and detailed route (46 min
       7 s)
     - trunk 32.4 ps early on the extracted wires, 2 more buffers, 8.2 ps
       late; 362 slew violations (276 buffers in 287 nets, 79 cells
       resized); setup on 357 endpoints, 22 buffers and 186 cells resized,
       ending at -100.0 ps on the phase 3 gate's enable; hold on 3,945
       endpoints, 145 buffers, ending at -7.3 ps, and delay strings at 4
       endpoints; 4,976 new or resized cells; detailed route 30,196 to 0
       violations in nine rounds, 895,527 um
   * - after the ECO (extracted)
     - setup -189.4 ps, TNS -120.8 ns; hold -8.8 ps at SS, -54.6 ps at FF;
       shift setup +6.5 ps, hold +5.5 ps at SS, -11.8 ps at FF
   * - final stage
     - 213,927 cells in the engine (8 tiles and the top), 147,513 fill
       cells; registers' insertion 504.2 to 901.9 ps at SS (mean 717.9 ps),
       394.3 to 756.5 ps at TT, 336.4 to 682.7 ps at FF

The flow mode's worst setup paths after the ECO all run from the scan
enable port into scan flops' select pins (``scan_en`` through the scan
enable tree to ``u_merge1.g_queue[2].u_queue.data[308]_reg/SE``, -189.4 ps):
in that mode the port is free and has the whole cycle from the registers'
mean arrival, a budget that no sign-off mode uses, since each holds
``scan_en`` constant. The scan enable leaf ``scan_en_leaf_607`` took
264 ps behind a column net of 27 loads and 50.4 fF. The ECO's setup repair
likewise ended on the phase 3 gate's enable from the same port. Sign-off
(below) is the measure of the routed top.

Run P: full sign-off
--------------------

``make signoff-top THREADS=8`` ran ``signoff run signoff/cse.toml`` on run
P's routed database and GDS (eight jobs). Its verdict is SIGNOFF OPEN:
25 items passed, and the open items drc, slack, clocks, electrical and
record each stand on a row of ``signoff/pending``.
Passed: lock, size, placement, design, structure, bench (16 of 16),
grid, equiv, coverage, crossings, macros, gatesim (24 of 24), rtl, power,
mutants, parasitics, corners, lvs, ir, routing, exceptions, constrained,
sdc, levels and goals. Open:

.. list-table::
   :header-rows: 1

   * - item
     - run P
     - run O
   * - slack, func
     - setup -130.6 ps at SS (485 of 27,173 endpoints, 20.8 ns in all;
       stream 2's hold queue read pointer into its output data register);
       hold -4.7 ps at SS (7 endpoints), -26.7 ps at TT (159), -54.6 ps
       at FF (986, 9.7 ns; the migration address into crossbar port 0's
       migration bus register)
     - setup -107.1 ps (673 endpoints, 23.1 ns); hold -13.6, -51.4 and
       -92.6 ps (2,133 endpoints at FF)
   * - slack, shift
     - setup met; hold -29.4 ps at SS (15 endpoints; the APB address port
       into its new input register), -25.3 ps at TT (33; the configuration
       hold register into a pair register's scan input), -54.6 ps at FF
       (330)
     - setup -22.5 ps; hold -174.0 ps at SS, -154.1 ps at FF (673 at FF)
   * - slack, capture
     - setup -130.6 ps at SS, the func paths, and no APB path among the
       misses; hold -41.9 ps at SS (102 endpoints; the done acknowledge
       into its APB synchroniser), -47.4 ps at TT (260), -55.7 ps at FF
       (1,088, 14.0 ns; the configuration hold register into the core's
       rate shadow)
     - setup -565.0 ps (APB address into the read data register, 728
       endpoints); hold -192.6 ps at SS
   * - clocks
     - port register skew 57.7 ps at SS in func (limit 50 ps; 34 of 1,599
       port registers over, ``tile_act_credit[3]``), 57.9 ps in capture
       (33 of 1,647); clock slew 219.8 ps at TT (limit 60 ps; 243 of
       11,602 clock pins)
     - 97.5 ps (3 of 1,599), 166.4 ps in capture (110 of 1,706); 220.1 ps
       (188 of 11,572)
   * - electrical
     - 70 pins over the slew limit at SS, 60 at TT and at FF; worst
       ``place11663/Y`` at 440.9 ps and the scan enable leaf buffers'
       inputs at 422.1 ps (limit 320 ps); every port meets a buffer
     - 277 pins at SS, worst 451.5 ps; 208 ports with no buffer
   * - drc
     - the same 66 M4.S.2 markers, every one 0.024 to 0.048 um east of
       its bank's origin (banks 2 to 6; no other judged rule)
     - 66 M4.S.2 markers at the west edges of banks 2 to 6
   * - record
     - no row for the top until it passes a whole run
     - the same

Read from the reports:

- Capture mode: the APB input register took every APB port path out of
  the misses, and with the trunk's delay, capture hold at SS went from
  -192.6 to -41.9 ps. What is left of capture hold runs both ways
  across the domain boundary (``cfg_hold`` into the core's shadows, the
  done acknowledge into the APB side's synchroniser): with the domain at
  the core registers' mean, neither side has room, and the routed ECO
  repairs hold in the flow's mode only, where the domain runs on
  ``apb_pclk`` and these paths are crossings without a hold check.
- Shift hold at SS fell from -174.0 to -29.4 ps; its worst paths now run
  from the APB ports into the input register, whose budget in shift counts
  from phase 0's mean arrival.
- The worst func setup path carries eleven hold buffers (``BUFx2``, about
  330 ps) on the read pointer's output, which also feeds hold-critical
  paths, and five placement buffers of 400 ps on the decoded select's
  fanout; its launch register is clocked 82 ps after its capture register,
  which hangs under the hold queue's output data clock gate.
- Port register skew is down to 57.7 ps; the worst port register,
  ``tile_act_credit[3]``, is clocked 58 ps after the mean at SS.
- Clock slew: on run O's routed database, read with its sign-off
  parasitics at TT, the 193 CLK pins of registers and clock gates over
  60 ps sat on the
  leaf nets of the data clock gates' subtrees (stream 1's hold queue,
  crossbar port 0's input) and on nets after the tree's long-net
  repeaters (``wire13707`` to ``wire13733``, each with 1 to 10 sinks
  spread over 84 to 146 um). Run P's pins were not read that way.
- Electrical: the scan enable tree's column nets (one of 27 loads and
  50.4 fF) leave its leaf buffers' inputs at 422 ps; the routed ECO's
  electrical repair fixed 362 slew violations, and the new route left 70.

Each M4.S.2 marker lies between a bank's pin shape, 0 to 0.024 um from
the bank's west edge, and the bank's M4 obstruction, which the GDS holds
from 0.048 um on. Both come from the bank's LEF, streamed in place of the
GDS that the kit does not ship; read at one marker of run O's GDS
(``u_bank2``, y 16.272 um), the top's wire ends 0.012 um from the edge,
inside the pin. The signed-off check reads the streamed pin and
obstruction shapes as metal. The check runs on a fifth of its 10 um
windows; whether banks 0, 1 and 7 lie outside the windows it ran was not
read.

Run P: the project's own checks
-------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - run P
   * - ``make cse-scan-view``, ``make check-shift-edges``
     - 32 chains, 42,482 scan flops, 1,311 to 1,339 flops a chain; phases
       24.7%, 25.0%, 25.2% and 25.1%; pass
   * - ``make check-vt-share-top``
     - 213,927 cells (RVT 125,087, LVT 78,385, SLVT 10,455), SLVT 4.9%;
       pass
   * - ``make fourstate-engine-netlist``
     - 757 cycles, 826 samples, none unknown; 468 events, 426 actions, 7
       APB transfers; pass
   * - ``make scan-shift-top``
     - 32 chains, zero, one and random patterns, reset released and reset
       held low; pass (28 minutes)
   * - ``make flat-timing`` (six runs side by side, one thread each)
     - fails on the same misses as sign-off. func at SS: setup -130.6 ps,
       TNS -20.8 ns (sign-off's figures), hold -8.1 ps; capture at SS:
       -130.6 ps, hold -42.1 ps; at FF: hold -54.6 ps in func and shift,
       -55.7 ps in capture. The shift runs of that call (commit
       ``f2cff70``) also counted the 385 clock gates' test enables as
       unconstrained endpoints; repeated with commit ``798adf0``, which
       disables those checks and counts the enables apart: setup +6.5 ps,
       hold -8.1 ps at SS (sign-off -29.4 ps, from an APB port into its
       input register; why the flat run reads that path 21 ps better was
       not read), hold -54.6 ps at FF, no unconstrained endpoint
   * - ``make ir-heavy``
     - shift is the heavier load (115.2 mW for the engine against
       102.4 mW); top and tile together 1.147% at worst (VSS in shift),
       the top's own worst 1.743% (VSS in func), limit 3%; pass (estimate:
       the bank's power is an assumed 5 mW)

Open after this pass
--------------------

- Hold in shift and capture: the routed ECO repairs hold in the flow's
  mode, where the configuration domain runs on ``apb_pclk`` and its paths
  to the core are crossings. A hold ECO in capture and shift
  (``cse_ECO_MODES``) costs a global and detailed route each, about
  50 minutes, and has not been run.
- Func setup at SS: the worst path carries eleven hold buffers on a
  shared launch segment; func hold at FF on crossbar port 0's migration
  bus (986 endpoints).
- Clock slew at TT on the data clock gates' leaf nets and after the
  tree's long-net repeaters; port register skew 57.7 ps.
- Scan enable tree slews (70 pins at SS).
- The M4.S.2 markers inside the banks' streamed LEF bodies.
- The flow's own mode gives ``scan_en`` the whole cycle from the
  registers' mean, so its worst paths, from the scan enable port into
  select pins and the phase gates' enables, are ones no sign-off mode
  times; they steer the ECO's setup repair.
- ``make signoff`` as one call has not been run.
- Noticed and left alone: ``trunk.tcl`` repeats the buffer-and-net lines
  of the trunk in ``cts_after.tcl``; merging them would change a file
  that every stage of the top hashes, and rebuild it.

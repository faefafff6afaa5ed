Engine top, fourth pass: the first routed top of the committed flow
===================================================================

This record covers run I, the first run of the top's committed flow through
detailed routing, the routed ECO, fill and GDS, and the first full run of the
sign-off command on ``signoff/cse.toml``. Its figures rest on the tile's
hand-off views and on the bank's typical-only model, so every timing figure
of the top is an estimate.

Run I
-----

Run I continues run H (record *Engine top, third pass*): sources of commit
dc0e7b8, on the tile's hand-off views of its sign-off run. It starts from run
H's clocked database (4_cts, made by the committed scripts at dc0e7b8). The
only later change to the top's settings before run I, ``groute_repair 0``,
is read by the global-route stage alone. Global route, detailed route, the
ECO and the final stage ran the committed scripts of this pass by hand, on
twelve threads, in a build folder of their own; the thread count of make's
stages is six, so make repeats the run only in content.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - global route
     - 10 min 25 s of routing, 15 min in all
     - no overflow (M7 0.32% used); 982,942 um; no repair; global-route
       parasitics read -347.1 ps setup at SS and -143.8 ps hold at FF, not
       trusted (run G read -997 ps there and +41 ps once extracted)
   * - detailed route
     - 38 min 17 s
     - 19,711 / 4,053 / 3,387 / 160 / 12 / 8 / 8 / 0 violations over eight
       passes; no antenna violation; peak 12.3 GB
   * - extracted, before the ECO
     -
     - flow mode: setup +16.6 ps at SS (TNS 0), +303.9 ps at FF; hold
       -86.8 ps at SS and -54.1 ps at FF, 3,088 hold endpoints
   * - routed ECO, flow mode
     - 59 min
     - hold repair to -27.3 ps on its estimates, delay strings at 7
       endpoints, 739 new or resized cells; new global route (15 min 34 s,
       996,418 um), antenna repair, detailed route 18,316 / 3,925 / 3,298 /
       200 / 1 / 0 violations (37 min 55 s), no antenna violation
   * - fill, reports, GDS
     - 12 min
     - 143,890 fill cells; GDS of 196 cells with the eight tiles' GDS and
       the banks' LEF bodies

The ECO's own figures in this table and after its route (-354.4 ps setup at
SS) are not used: like every routed session of the flow until commit
b6f299c, it read extraction without writing it out and reading it back, and
STA then had no wire parasitics (below).

Timing of the final database in the flow's report sessions (one mode a
session, SS and FF loaded), with the extraction read back for each corner
(commit b6f299c):

.. list-table::
   :header-rows: 1

   * - mode
     - setup at SS
     - hold at SS
     - hold at FF
     - worst hold path
   * - flow's own
     - -379.6 ps (TNS -250,273 ps)
     - -67.2 ps
     - -75.8 ps
     - scan inputs of the top's flops
   * - func
     - +515.9 ps
     - +21.3 ps
     - +2.8 ps
     - the configuration domain and the ports only (below)
   * - shift
     - +9.9 ps
     - -31.9 ps
     - -55.0 ps
     - ``scan_in[5]`` into ``u_merge0.entry0_data[88]_reg`` (shift_ph0)
   * - capture
     - +940.0 ps
     - none timed
     - none timed
     -

Read without wire parasitics, the same sessions had given +16.6 ps setup at
SS and -62.3 ps hold in the flow's own mode. OpenSTA leaves the registers
behind the held phase gates untimed in func and capture (the gates' enables
are held at 1 there), so those rows see only the configuration domain and
the ports; sign-off times every register, and the flow's own mode, with the
phase select free, times them too.

Clock insertion on extracted parasitics read back, all 10,618 register clock
pins of the top, the tiles' and the banks' clock pins: 311.4 to 668.7 ps at
SS (mean 534.3, spread 357.3 ps), 243.0 to 543.8 ps at TT, 205.3 to 478.6 ps
at FF (spread 273.3 ps).

Wire parasitics
---------------

A 100 um net of the top (``_01677_``, a scan flop's output to an inverter and
the next scan input) read 0.0 fF of wire in a session that had extracted the
routed top, and 47.1 fF once sign-off's SPEF was read into the same session.
On the routed tile, extraction alone gave setup +268.7 ps and hold -22.0 ps in
the flow's own mode; written out and read back for SS and FF, +3.1 ps and
+5.3 ps (sign-off's hold on the same database is +5.3 ps). The flow now
extracts, writes the SPEF and reads it back for each corner of the session
(``extract_routed`` in ``flow/scripts/common.tcl``), in the report, clock
report and ECO sessions; the views already did so. Every routed figure of
the flow before that commit, the routing trial's of the third pass among
them, rests on pin loads alone.

What the ECO taught
-------------------

Five ECO sessions were needed before one ran to its end:

1. Repair inside an incremental global route: each endpoint's repair routed
   and legalised incrementally first, about ten seconds an endpoint (120
   buffers in 20 minutes against 3,088 endpoints). Stopped.
2. The parasitics source set to placement after extraction: repair_timing
   sets it back to the detailed route on any level that reads as routed, so
   the same. Stopped.
3. The signal wires taken off once extracted: repair took about five
   minutes, every other net keeping its extracted parasitics. The delay
   strings then stopped the session reading path ends after the repair
   (assertion in a vector index).
4. Path ends read before the first insertion: a segmentation fault in the
   same property read.
5. Endpoints read as pins (``sta::endpoints`` and their slack): ran to its
   end. This is the committed script.

All five read the routed top without wire parasitics, so run I's ECO
repaired pin-load timing: it saw +16.6 ps of setup where the route had about
-280 ps, and its hold fixes were sized for the wrong delays. The ECO routes
every signal net again, the clock nets too, from a new global route, so the
clock arrivals move as well; the next ECO keeps the clock nets' routes.

A trial of the ECO with the extraction read back (commit b6f299c, before its
save was moved ahead of extraction), on run I's route before its ECO, eight
threads: before the repair, setup -280.7 ps at SS (TNS -237.9 ns) and hold
-68.3 ps at SS and -93.5 ps at FF in the flow's own mode. Setup repair (603
cells resized, 532 of them to a faster Vt, 58 buffers, 83 pin swaps) ended
at -147.2 ps (TNS -96.1 ns), on a cloned clock gate's enable in the crossbar;
hold repair then inserted 365 buffers (5,846 new or resized cells in all)
before its new route, which had not ended when this record was written. The
routed ECO
does not close the steering family; the head register's load has to come
off the grant in the RTL.

Run I's ECO saved its database after the second extraction, which drops the
router's patches; sign-off's routing check reads that (below). The script now
saves first.

A hold ECO in shift mode of its own (one more global and detailed route, about
an hour) is written (``FLOW_ECO_MODE``, ``cse_ECO_MODES``) but was not run;
the top's setting leaves it off.

Two faults of the flow showed only here:

- The GDS stream left the bank empty: its LEF names a FOREIGN cell and the
  reader then made no body. The stream now gives every LEF macro its LEF
  body (commit 99c1dc1); the GDS of run I was streamed again so.
- The test clock trunk's nets and the ECO's delay-string nets carried their
  buffers' names (19 nets), which a Verilog netlist cannot hold; sign-off's
  equivalence run stopped on them. The scripts now name the nets apart
  (commit 1474fe4). For run I, a scripted step renamed the 19 nets in the
  final database (``_net`` added), wrote its DEF and netlist again and
  streamed the GDS again; the layout did not change.

Sign-off of run I
-----------------

``signoff run signoff/cse.toml`` on run I's final database and GDS (with the
19 nets renamed), eight jobs, started 01:01: verdict SIGNOFF FAIL, after 57 minutes. Fifteen checks failed only on rows of
``signoff/pending`` written before the route, whose items now all pass
(sign-off fails a row under which nothing fails); those rows are removed in
this pass, and with them the same results read as nine open checks. Figures
of the run: 36,727 cells synthesised, 7,593.9 um2 of the top's cells,
879,030 um of wire, 121.7 mW, 77,474 timed endpoints.

.. list-table::
   :header-rows: 1

   * - checks
     - result
   * - lock, size, design, bench, coverage
     - pass
   * - structure, crossings, gatesim, placement, macros, grid, ir, power,
       corners, parasitics, antenna, sdc, constrained, exceptions
     - every item passes; each still had a row in ``signoff/pending`` from
       before the route, which sign-off fails as stale (rows now removed)
   * - equiv
     - 32 of 3,912 tile inputs differ from the synthesised netlist: each
       tile's ``scan_in[0..3]``, driven by the top's chains only after
       synthesis
   * - rtl
     - the same 32, and 8 registers without an RTL partner: the top bit of
       each tile's operation (``tile_in_op[3k+2]``), while
       ``u_xbar.g_port[0].u_port.mig_bus_op[2]`` has no partner; not yet
       explained
   * - routing
     - 37,000 rule misses (Min_Area M2 23,641; Corner_Spacing M3 5,807, M4
       1,642, M2 808; Min_Area M3 2,731, M4 1,854, M5 634; a few end-of-line
       misses on clock nets): no wire has a patch, since the ECO saved after
       extracting
   * - electrical
     - 658 pins over the slew limit at SS (worst 1,342 ps at a cloned clock
       gate's enable in the steering hold queue, limit 320 ps), 321 at TT,
       299 at FF; 3 outputs over the load limit (75.8 fF, limit 46.1 fF)
   * - slack
     - func: setup -379.6 ps at SS (``core_rst_n_reg`` to ``u_tile7/rst_n``;
       1,231 endpoints, 89.4 ns in all; 8 endpoints at TT, -89.2 ps), hold
       -60.4 ps at SS and -75.8 ps at FF (2,064 endpoints at FF); shift:
       hold -75.8 ps at FF (1,330 endpoints), output hold -5.8 ps; capture:
       setup -379.6 ps, hold -116.9 ps at SS (APB done acknowledge into its
       synchroniser)
   * - clocks
     - port register skew 108.1 ps at SS (limit 50 ps; 48 of 1,595 port
       registers over), clock slew 279.4 ps at TT (limit 60 ps; 223 of
       10,800 clock pins over)
   * - lvs
     - 6 M2 wires of the database missing from the GDS; every other item
       passes (the GDS's metal traced to the cells' pins)
   * - drc
     - on 194 of the die's 966 windows: V1.M2.EN.2 24,846, M3.S.6 3,439,
       M2.S.6 540, M4.S.2 72, V1.S.3 16, and the 6 wires missing from the
       GDS; 131,007 markers in 17 rules that stock blocks break too are not
       judged
   * - levels, goals, mutants
     - pass (levels only failed on its stale row)
   * - record
     - open: ``runs/signoff.csv`` has no row for the top

Func setup misses, endpoints by family at SS: the hold queues' read pointers
into the steering head registers (360) and look-up registers (355), into the
crossbar's stream buses (79) and credits (24); the core reset into the
action merge's output entries (95 + 36) and queues; the merge queue counts
into the output entries (49 + 14); the migration state into the crossbar's
migration buses (32). The worst single path is the core reset: 1.13 ns from
``core_rst_n_reg`` across the outline to tile 7, launched by the phase 0
branch at 526 ps and captured at tile 7's pin at 292 ps. Func hold misses at
SS: the event data ports into the ingress entries (445), and the head and
look-up registers into the next flops' scan inputs.

The project's own checks on run I
---------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make cse-scan-view`` (engine chain description)
     - 32 chains, 41,680 scan flops, each chain ends on its ``scan_out``
   * - ``make check-shift-edges``
     - pass: chains 1,281 to 1,320 flops (3.0%), largest edge share 25.3%
       (phase 1, 10,558 flops)
   * - ``make check-vt-share-top``
     - pass: SLVT 4.9% (10,095 of 206,138 cells, tiles included)
   * - ``make fourstate-engine-netlist``
     - pass: no control output unknown after reset on the final netlists
       (726 cycles, 430 events, 7 APB transfers)
   * - ``make scan-shift-top``
     - pass with an hour allowed a run: all 32 chains, 41,680 flops, zero,
       one and random patterns, out after exactly each chain's length, with
       reset released and with every reset held low (about 25 minutes).
       The first run, allowed the old 15 minutes, timed out and judged no
       chain
   * - ``make flat-timing``
     - fail in all six runs (func, shift and capture at SS and FF; setup
       -441.9 ps and hold -542.9 ps at SS, hold -379.6 ps at FF, shift
       -325.2 ps and -244.9 ps at SS). The worst figures are on
       ports, whose budgets in the flat session do not follow the tree as
       sign-off's do (input delays counted from the clock at 0 ps against
       registers clocked at 577 ps): hold -542.9 ps at SS on the event data
       ports, setup -441.9 ps into the output ports. They are not sign-off's
       figures. Across the tiles' boundary, which only flat timing sees:
       setup -409.1 ps at SS from the core reset into tile 7's reset
       register, hold -15.7 ps at SS from bank 0 into tile 0's read data
       registers, and hold -60.8 ps at FF from the top's credit register
       into tile 4's credit return register
   * - ``make ir-heavy``
     - pass, estimate: at 1.25 times each load (func 99.0 mW, shift 112.2 mW
       for the engine, each bank an assumed 5 mW), TT, the top's grid from
       its bumps plus each tile's own drop: VDD 1.01% (func) and 0.95%
       (shift), VSS 1.12% and 1.14%, against 3% per rail; the top's worst
       point 1.39% (VSS, func)


Picture
-------

``runs/cse_route.png``: run I after fill, 681.8 x 136.4 um, signal wires M2
to M7 over the cell outlines, the eight tiles in their row and the north and
south bands.

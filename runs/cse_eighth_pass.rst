Engine top, eighth pass: the mode ECO, run Q
============================================

This record covers why the flow's repairs had not seen most of run P's hold
misses, the mode ECO stage that now repairs them on the routed top in every
sign-off mode and corner (commit ``3d84ec9``), run Q (run P's routed
database through that stage and the final stage), its full sign-off, the
project's own checks on it, and two trials that were not adopted. Figures
of the top rest on the tile's hand-off views and on the bank's typical-only
model, so every timing figure of the top is an estimate.

Why the flow did not see the misses
-----------------------------------

On run P's routed database, extracted in an OpenROAD session with the
platform's rules and timed in func at FF with the constraints read as the
flow reads them, hold read -2.2 ps; sign-off read -54.6 ps on the same
database. The register clock gates' clock arcs carry a ``when`` condition
on ``ENA`` and ``SE``, and OpenSTA passes no rising edge through a gate
whose enable is held: with ``scan_en`` held at its port, the phase gates
(enable ``~scan_en | (scan_phase == k)``) pass no clock, and neither do
the data clock gates in shift. The registers behind them go untimed. The
flow's reports in the sign-off modes (``report.tcl``) and its shift hold
repair after the tree (``repair_mode.tcl``) therefore worked on part of
the design only. The flow's own mode leaves ``scan_en`` free, so its
gates pass the clock; but in it the configuration domain runs on
``apb_pclk``, and the routed ECO repaired hold there on placement
estimates, so it did not see the test modes' misses either.
Flat timing had met the same trap and moved ``scan_en``'s value from the
port to the select pins (record *Engine top, seventh pass*).

That constraint handling now lives in ``flow/scripts/mode_timing.tcl``,
which flat timing and the mode ECO both source. Read that way, the session
gave func setup -130.61 ps at SS and hold -54.55 ps at FF, as sign-off.
Flat timing's negative test still fails on all three of its bad inputs
(unclocked tile, wrong SPEF, constraints without the scan enable's case;
``make flat-timing-negative`` on run P's inputs).

Not changed: ``report.tcl`` and ``repair_mode.tcl`` still read the modes
the old way. The first is an input of every stage of the top from
placement on, the second of its tree stage, so changing them rebuilds the
top; that is left to the next rebuild, and
the flow's per-mode figures in the final stage's log are not used here (on
run Q they read func setup +911.4 ps at SS, which sign-off contradicts).

The mode ECO stage
------------------

For a level with ``LEVEL_MODE_ECO`` (the top, set in the ``Makefile``), a
stage ``eco`` runs between route and final and saves ``5_eco``; the final
stage loads it (``FLOW_ROUTED_STAGE``). The stage hashes its own scripts,
the level's scripts and constraints and ``5_route``, so run P's routed
database was its input unchanged.

1. ``eco_time.tcl`` times the routed database in one mode at one corner,
   in a session of its own (nine sessions side by side, one thread each,
   4.5 minutes on run P). Each writes a table: every endpoint's setup and
   hold slack, every hold buffer's slacks and delay, every pin over its
   slew limit, the cell inputs of each worst hold path under 25 ps, and at
   SS the setup slack through every cell input under 300 ps.
2. ``eco_modes.tcl`` reads the nine tables and edits:

   - hold buffers on setup misses come out, as many as the hold slack
     through them allows at every corner in every mode, less what comes
     out of other strings in their fan-in or fan-out cone;
   - every endpoint with hold under the target (the flow's 5 ps margin
     and 5 ps more, since this extraction read hold up to 6.4 ps better
     than sign-off on run P) gets a string of ``BUFx2_ASAP7_75t_R``, as
     many as the worst corner needs at the lower quartile of that cell's
     measured delay (11.3 ps at FF, 15.7 at TT, 23.7 at SS), where its
     setup slack in every mode pays at the upper decile (34.5 ps at SS);
     else on the nearest cell input of its worst hold path that pays;
   - the driver of each net over the slew limit is sized to twice its
     drive, or, where it is already 16 or more, the half of its loads
     furthest from it gets a ``BUFx12f_ASAP7_75t_R`` at their centre.

   Then only new and resized cells are legalised, every signal wire is
   taken off and the level is routed again, as the routed ECO does.

``remove_buffers`` was tried for the first edit: given the four hold
buffers as a list of instances, it took out all 19,464 buffers of the top
(plan-only trial, nothing saved). The script takes each buffer out by hand
(its loads move to its input net).

Run Q
-----

``make cse-final`` at commit ``3d84ec9`` on run P's build: every stage up
to route unchanged, the tile's final stage run again (``final.tcl``
changed) and found unchanged by its views, then:

.. list-table::
   :header-rows: 1

   * - step
     - figures
   * - tables (9 sessions)
     - 4.5 minutes; as sign-off on run P (func FF hold -54.55 ps, func SS
       setup -130.61 ps); capture SS hold -68.8 ps (sign-off -41.9 ps),
       shift SS hold -23.0 ps (sign-off -29.4 ps)
   * - edits
     - 61 chains of hold buffers on setup misses; 4 buffers came out (the
       hold slack through the worst chain, stream 2's hold queue read
       pointer, was 16.3 ps at FF); 6,062 buffers in 3,782 strings, 3,438
       at the endpoint and 344 on the path, none left for want of setup;
       one output port under the target (``scan_out[12]``, +2.6 ps),
       not repaired; 12 drivers sized up and 6 scan enable column nets
       split; 6,074 new or resized cells, largest move 35.8 um
   * - global route
     - 4 extra rounds, no overflow, 1,006,357 um
   * - detailed route
     - 30,539, 7,049, 5,318, 246, 29, 1 and 0 violations; 900,106 um; no
       antenna violation
   * - stage
     - 3,218 s; final stage 1,206 s; 219,991 cells in the engine
       (RVT 131,151, LVT 78,385, SLVT 10,455)

Run Q: full sign-off
--------------------

``make signoff-top THREADS=6`` on run Q's routed database and GDS.

Its verdict is SIGNOFF FAIL: 24 items passed, levels failed, and the open
items drc, slack, clocks, electrical and record each stand on a row of
``signoff/pending``. Levels failed because the tile's final stage had run
again (its script changed) and written a new tile GDS that no run of the
tile had judged; the tile's database and views came out unchanged. The
tile's full sign-off was run again on it (``make signoff-tile
THREADS=6``): SIGNOFF PASS, 28 passed, setup +91.7 ps at SS and hold
+5.3 ps at FF as before. ``signoff run signoff/cse.toml --only levels
--out build/signoff/cse-levels`` then passed levels (1 of 1). The other
items of the top were not run again.
Passed: lock, size, placement, design, structure, bench (16 of 16), grid,
equiv, coverage (lines 100%, branches 99.5%), crossings, macros, gatesim
(24 of 24), rtl, power, mutants (27 of 30, control 17 of 20), parasitics,
corners, lvs, ir, routing, exceptions, constrained, sdc and goals. Port
register skew is met at SS and over at TT (59.4 ps) and FF (65.9 ps) on
one register, stream 2's ``hq_data[23]`` (run P: 57.7 ps at SS on 34).
DRC gives 66 M4.S.2 markers, as many as on run P, the first at the same
place (410.89, 16.28 um, at a bank's west edge); the others were not
compared one by one.

.. list-table::
   :header-rows: 1

   * - item
     - run Q
     - run P
   * - func setup at SS
     - -128.9 ps, 481 endpoints, 16.3 ns
     - -130.6 ps, 485 endpoints, 20.8 ns
   * - func hold, SS / TT / FF
     - +13.5 ps / -4.7 ps (3) / -30.5 ps (560)
     - -4.7 ps (7) / -26.7 ps (159) / -54.6 ps (986)
   * - shift setup at SS
     - -43.0 ps, 8 endpoints (stream 2's ``bucket_in``)
     - +6.5 ps
   * - shift hold, SS / TT / FF
     - +13.5 ps / -4.7 ps (3) / -21.2 ps (207)
     - -29.4 ps / -25.3 ps / -54.6 ps (330)
   * - capture setup at SS
     - -128.9 ps, 481 endpoints (the func paths)
     - -130.6 ps, 485 endpoints
   * - capture hold, SS / TT / FF
     - +13.5 ps / -4.7 ps (3) / -30.5 ps (560)
     - -41.9 ps / -47.4 ps / -55.7 ps (1,088)
   * - pins over the slew limit at SS
     - 40, worst 370.7 ps at ``place12539/A``
     - 70, worst 440.9 ps
   * - clock slew at TT, limit 60 ps
     - 222.6 ps, 245 register clock pins over
     - 219.8 ps, 243 over

What the reroute moved
----------------------

The hold misses that remain are mostly new: the worst,
``u_steer.g_stream[2].u_hold_queue.data[256]_reg/D``, read +7.0 ps on run
P and -30.5 ps on run Q in func at FF. Its data path is the same within
3 ps (729.2 and 732.4 ps), but its clock came 40.3 ps later (703.1 and
743.4 ps): the net behind the long-wire buffer ``wire13971`` took 57.2 ps
on run P and 85.9 ps on run Q, and the one behind ``wire13951`` 60.5 and
75.6 ps (both paths read with ``report_checks`` on the two final databases
in one session each, func at FF). The ECO routes every signal net again,
clock nets with them, and in the north band, now 6,000 cells fuller, the
tree's long nets took longer routes. Those same nets are the ones over
the clock slew limit (nets of 120 to 140 um, by their pins' bounding
box, behind one buffer): while the
tree has them, any full reroute moves their arrival by tens of
picoseconds. The shift setup miss on stream 2's ``bucket_in`` (+6.5 to
-43.0 ps at SS, from stream 0's hold queue count) reads the same way: its
launch clock came 16.7 ps later, its capture clock 10.7 ps earlier, and
its data path, which holds no string, 21.9 ps longer (the same two reads,
shift at SS).

Trials not adopted
------------------

A second mode ECO on run Q's routed database (``5_eco``), in a scratch
folder, with only the nets of changed cells rerouted
(``global_route -start_incremental`` before the edits,
``-end_incremental`` after): 57 chains gave up 58 hold buffers, 2,117
buffers went into 1,519 strings, 8 drivers were sized and 3 nets split.
The detailed router's first round took 15 minutes and left 2,278
violations, its second 455, and the third stopped with DRT-1231 (no access
point) on ``u_steer.g_stream[2].u_hold_queue.data[493]_reg/SE``, a scan
enable pin on a net the slew edit had split. The incremental route keeps
the clock wires, which a second full reroute would move again; it needs a
retry that takes the wires off the nets the router names, and was not
pursued here.

A tree with ``-sink_clustering_max_diameter 30 -sink_clustering_size 10``
on run P's detailed placement (scratch session, tree builder's estimate,
worst of SS and TT): 274 clock pins over 60 ps against 221 with the
current options, worst 161.4 ps in both, 2,377 buffers against 2,531. The
clustering options do not reach the long nets; they were not adopted.

Own checks on run Q
-------------------

.. list-table::
   :header-rows: 1

   * - check
     - run Q
   * - ``make cse-check-scan``
     - pass: 32 chains, 42,482 flops, 1,311 to 1,339 flops each (as run P)
   * - ``make check-shift-edges``
     - pass: largest share 25.2% (phase 2, 10,709 flops)
   * - ``make check-vt-share-top``
     - pass: 219,991 cells (RVT 131,151, LVT 78,385, SLVT 10,455), SLVT 4.8%
   * - ``make scan-shift-top``
     - pass: all 32 chains, zero, one and random patterns, reset released
       and reset held low, on run Q's final netlists (34 minutes)
   * - ``make fourstate-engine-netlist``
     - pass (50 s)
   * - ``make flat-timing``
     - fails, on the misses sign-off reports: func and capture setup
       -128.9 ps at SS (TNS -16.29 ns), hold -30.5 ps at FF; shift setup
       -43.0 ps at SS, hold -21.2 ps at FF; and hold -7.8 ps at SS in
       every mode on bank 6's read data into tile 6's ``read_data[3]``
       register, inside the tile, which the top's sign-off reads through
       the tile's Liberty view (run P's flat run read -8.1 ps there)
   * - ``make ir-heavy``
     - pass: the sum of top and tile at 1.25 times each load, worst
       1.15% (VSS in shift); the top's worst 1.81% (VSS in func);
       estimate, the bank's power an assumed 5 mW

What is open after run Q
------------------------

- The tree's long nets in the north band (a buffer, then 120 to 140 um
  of wire to a few registers) set the clock slew, make the arrivals of
  stream 2's hold queue registers and crossbar port 0's migration bus
  registers depend on routing, and gave the new hold misses of run Q. They
  are the next change, in the tree stage; the clustering options tried
  here do not reach them.
- A second ECO that keeps the clock wires: the incremental route stopped
  on a pin without access point; a retry on the router's named nets is
  not written.
- Func setup: the worst paths run from stream 2's hold queue read
  pointer, which is clocked about 80 ps after the output data registers
  it feeds (15 delay buffers balance its branch against the gated
  branch), through hold buffers on the shared launch segment whose hold
  slack at FF left room for 4 to come out.
- ``report.tcl`` and ``repair_mode.tcl`` read the sign-off modes without
  ``mode_timing.tcl``; changing them rebuilds the top.


Integration notes
=================

The engine is delivered as the top block ``cse`` with eight placed copies of
the hardened tile ``cse_tile`` and eight ``fakeram_256x128`` context banks
inside it. Chip integration sees only the top's pins, its supply straps and
its timing views. The tile views are listed as well, because the top's GDS
and netlist are built on them and a flat timing run reads them.

Hand-off views
--------------

Every view is rebuilt by make from the committed sources. None is committed.

==========================  ===========================================  =====================
view                        file under ``build/``                        make target
==========================  ===========================================  =====================
tile GDS                    ``cse_tile/6_final.gds``                     ``cse_tile-final``
tile database               ``cse_tile/6_final.odb``                     ``cse_tile-final``
tile abstract (LEF)         ``cse_tile/views/cse_tile.lef``              ``cse_tile-views``
tile Liberty, SS/TT/FF      ``cse_tile/views/cse_tile_{SS,TT,FF}.lib``   ``cse_tile-views``
tile netlist                ``cse_tile/views/cse_tile.v``                ``cse_tile-views``
tile parasitics             ``cse_tile/views/cse_tile_{SS,TT,FF}.spef``  ``cse_tile-views``
tile constraints            ``cse_tile/views/cse_tile.sdc``              ``cse_tile-views``
tile scan chains            ``cse_tile/views/cse_tile.scan.json``        ``cse_tile-views``
top database, GDS, views    ``cse/``                                     ``cse-final``
==========================  ===========================================  =====================

Each Liberty view is written in an OpenROAD session with only its own
corner loaded, from constraints without a driving cell on the clock port.
With several corners loaded, the fast view takes the slow clock-to-output
and hides hold misses at the level above, and a driving cell on the clock
adds its delay to every arc.

Clocks and modes
----------------

============  ==============================  ==============================
mode          ``clk``                         other clocks
============  ==============================  ==============================
``func``      1.0 GHz                         ``apb_pclk`` 100 MHz, asynchronous
``capture``   1.0 GHz                         APB domain on ``clk`` (``test_mode`` high)
``shift``     800 MHz on the pin              ``shift_ph0`` to ``shift_ph3``, 200 MHz
============  ==============================  ==============================

The shift phases are made inside the top from ``clk`` and the Gray count on
``scan_phase[1:0]``. The test controller must step ``scan_phase`` once per
800 MHz period (00, 01, 11, 10) while ``scan_en`` is high, and hold
``test_mode`` high through shift and capture. ``test_mode`` changes only
while both resets are low.

The constraints for each mode are ``constraints/cse.sdc`` (top) and
``constraints/cse_tile.sdc`` (tile), read with the Tcl variable
``SIGNOFF_MODE`` set to ``func``, ``shift`` or ``capture``. They are in ps
and fF. Port budgets count from the mean clock arrival at the port
registers, so the SDC must be read again after the clock tree is built.

Ports and budgets
-----------------

The port list and its protocol are in *Connection state engine interface*.
The budgets outside the block are the specification's: 400 ps for the
north event inputs, 450 ps for every output and for ``act*_ready``, half
the capturing clock's period for APB (5 ns in ``func``, 0.5 ns in
``capture``), and 40% of the clock period for the scan ports and
``scan_phase``. Every input is assumed driven by ``BUFx2_ASAP7_75t_R``,
and every output drives 5 fF.

Power
-----

The block has one supply pair, VDD and VSS at 0.7 V nominal (0.63 V at SS).
Bumps stand on a 50 um grid over the outline, the two rails alternating
like a checkerboard, and the top's M9 straps run under them. The IR drop
budget of 3% at 1.25 times the heavier load is shared as 1.9% for the top
and 0.5% for the tile. The banks count as 5 mW each.

Scan
----

There are 32 chains. Chain 4t+j enters at ``scan_in[4t+j]`` and leaves at
``scan_out[4t+j]`` on the south edge under tile t, and it shifts on phase
t/2. ``SDFHx1`` has only an inverting output, so each chain inverts an odd
or even number of times, as its description gives. The engine's chain
description (chains, order, ports, phase, length and inversion) is written
by the top's flow next to its views, and the tile's by the tile's flow.

# Engine top settings, by stage

set design cse
set macro_names {fakeram_256x128}

# The tile is hardened once and placed eight times. Synthesis keeps it as a black box with its RTL's ports;
# floorplan and timing read its abstract and its Liberty at each corner from the tile's hand-off views.
set hardened_blocks {cse_tile}
set tile_views [file dirname $::env(FLOW_BUILD)]/cse_tile/views
set block_lef(cse_tile) $tile_views/cse_tile.lef
foreach corner {SS TT FF} {
    set block_lib(cse_tile,$corner) $tile_views/cse_tile_$corner.lib
}

# Synthesis
set synth_vts {LVT RVT}
set synth_flop_vt LVT
set synth_period 1000
set synth_driver BUFx2_ASAP7_75t_R
set synth_load 3.898
set synth_tie_high {TIEHIx1_ASAP7_75t_L H}
set synth_tie_low {TIELOx1_ASAP7_75t_L L}
set synth_port_buffer {BUFx2_ASAP7_75t_L A Y}
set synth_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*}
set synth_blackboxes {cse_tile}

# Floorplan
# From west to east: the end column, then eight slots of tile, gap, bank and channel, the last channel being the
# east margin. From south to north: the merge band, the tile row and the ingress band. Tile and bank sizes come
# from their abstracts, and the channel from the aspect ratio (outline.tcl).
set flow_mode ""
set row_site asap7sc7p5t
set core_margin 0.54
set scan_twin_growth {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set tiles 8
set end_column 16.0
set north_band 36.0
set south_band 16.0
set bank_gap 1.0
set aspect_ratio 5.0
set channel_min 2.0
set channel_max 12.0
set tap_distance 25
set tap_cell TAPCELL_ASAP7_75t_R

# Scan
# Flops are swapped in the floorplan and stitched after global placement by flow/cse/scan_stitch.tcl: chain
# 4t+j runs through a segment of the top's flops of tile t's phase into tile t's chain j.
set scan_chains 32
set scan_chains_per_tile 4
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_flop_pattern SDFH*
set scan_enable_fanout 16
set scan_enable_columns 16
set scan_enable_root_buffer BUFx12f_ASAP7_75t_L
set scan_enable_column_buffer BUFx12f_ASAP7_75t_L
set scan_enable_leaf_buffer BUFx4_ASAP7_75t_L
set scan_entry_buffer BUFx2_ASAP7_75t_R
set phase_gate_pattern {u_clkctl.u_gate_ph(\d)[./]}

# Pins
set north_pin_pitch 0.48
set west_pin_pitch 0.96

# Port buffers
# As in the tile, every switching port gets a buffer of its own at its pin before the repairs (detail.tcl). The
# buffers from synthesis alone did not last: run O's sign-off found 208 ports that met logic directly, among them
# action outputs driven by an AOI21 and APB address inputs with a fanout of seven.
set port_buffer {BUFx2_ASAP7_75t_R A Y}

# Power grid
# Rails and the M5 and M6 straps serve the bands and channels; the M7 straps reach the tiles' M6 pins, and the
# M5 straps over the banks their M4 pins. M8 and M9 carry the current from the bumps. The M9 pitch is an eighth
# of the bump pitch, so that every pad covers two straps of each net.
set pdn_rail_pitch 0.54
set pdn_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set pdn_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set pdn_m7 {width 0.544 spacing 4.856 pitch 10.8 offset 2.0}
set pdn_m8 {width 1.6 spacing 3.4 pitch 10.0 offset 1.0}
set pdn_m9 {width 1.6 spacing 1.525 pitch 6.25}
set supply_pin_layer M9
set bump_pitch 50.0
set bump_size 16.0

# Placement
# The bands hold about a fifth of their area in cells. A low target density spreads them over the bands instead
# of packing them at 60% round the pins and the crossbar, where the north band's horizontal tracks ran out.
set min_routing_layer M2
set min_clock_routing_layer M4
set max_routing_layer M7
set routing_layer_adjustment 0.25
# The global route holds back a tenth of each layer's tracks, not the placer's quarter: it sees the straps and the
# blocks' obstructions as they are, and with a quarter held back it laid the long east-west nets of the north band
# round x 360 to 480 um, where the horizontal layers were full (run M: 26 extra rounds, 1,164,114 um, setup
# -786.9 ps and hold -264.5 ps on its parasitics). With a tenth, the same tree routed in 6 extra rounds to
# 975,859 um, setup -93.0 ps and hold -41.8 ps (trial T3, record Engine top, sixth pass).
set groute_layer_adjustment 0.10
# Target density of global placement. The top's cells fill a quarter of the free rows (8,163 of 32,942 um2).
# At 0.35 the placer spread them along the whole north band: each stream's control sat by the steering table
# and its data by its ingress, up to 400 um east, and each hold queue entry's clock gate drove registers across
# 400 um (run P). At 0.65 the groups stay together over their pins: stream 2's control 110 to 190 um from its
# data, 693,000 um of global route against 781,000 um with no overflow (both without the scan stitch), and the
# registers' insertion delay after the tree spread over 178 ps against 300 ps at SS (trials on run P's netlist,
# record Engine top, tenth pass).
set place_density 0.65
set place_padding 1
set gates_held_open_modes {func shift capture}

# Timing repair, at the slow corner for setup and at both for hold
# Repair keeps the clock gates whole: a clone of a phase gate would carry the pin clock without its phase
# clock, and a clone of a data gate sits away from the branch that the tree built for it.
set repair_corners {SS FF}
set repair_setup_options {-skip_gate_cloning}
set detail_padding 1
set detail_max_displacement {60 60}
set slew_margin 20
set cap_margin 20
set setup_margin 10
set hold_margin 5
set hold_buffer_percent 50
set hold_dont_use {*_SL}
# No repair on the global route's parasitics: on run G it took over an hour and a half without ending, and
# those parasitics read -997 ps where extraction of the same top, routed, read +41 ps. Timing is repaired
# after the tree and again by the ECO on the routed database.
set groute_repair 0

# Clock tree
# The banks are taken off the tree while it is built and hung on their tile's branch afterwards
# (flow/cse/cts_before.tcl, cts_after.tcl), so that each bank is clocked ahead of its tile's flops.
set cts_root_buffer BUFx12f_ASAP7_75t_SL
set cts_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL}
set cts_wire_layer M5
set cts_gate_master ICGx4_ASAP7_75t_SL
# Each phase tree spans the outline, and its upper levels had unbuffered wires of up to 500 um (86 fF on one
# level-2 net) whose delay doubled from the tree's estimate to the global route. With the tree builder's repair
# of long clock nets, the registers' spread on global-route parasitics fell from 412 to 381 ps and the worst
# slack before repair from -402 to -357 ps (same placement, both runs recorded in Engine top, third pass).
# With the phase trees split by band (cts_before.tcl), a buffer at least every 60 um of a tree's upper levels
# took the registers' mean insertion from 696 to 656 ps and the worst slack before repair from -364 to -328 ps
# on the tree builder's estimate (run K's placement, record Engine top, sixth pass).
set cts_options {-repair_clock_nets -distance_between_buffers 60}
# The tree builder's repair of long clock nets takes 173 um as the longest wire that a buffer drives, and leaf
# nets of 100 to 150 um from a buffer to a few far registers of a gated group reached 145 to 160 ps of clock
# slew at TT on its estimate (limit 60 ps). Every clock net is repaired again after the tree with 70 um as the
# longest wire (cts_after.tcl). On the tenth pass's placement trials: at density 0.5, 116 register clock pins
# over 60 ps at TT before and none after (worst 52.9 ps), the spread of insertion delay at SS rising from 178
# to 256 ps; at 0.65 with the repair, none over (worst 55.3 ps) and a spread of 178 ps (estimates).
set cts_max_wire_length 70
# Hold repair in the further modes reads the constraints as sign-off times them (flow/scripts/mode_timing.tcl).
set mode_timing 1

# Routing and fill
set fill_cells {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx1_ASAP7_75t_R
    FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
set antenna_iterations 5
set route_iterations 64

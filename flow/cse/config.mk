# Engine top
FLOW_LEVELS += cse
cse_RTL ?= rtl/cse.v $(filter-out rtl/cse.v,$(sort $(wildcard rtl/cse_*.v)))
# The flow reads its own repair limit after the sign-off constraints (flow/cse/repair.sdc).
cse_SDC ?= constraints/cse.sdc flow/cse/repair.sdc
cse_MODES ?= func shift capture
# Shift gets a hold repair of its own after the tree: its phase clocks, its port budgets on the phases and the
# test clock of the configuration domain are not in the flow's own mode.
cse_HOLD_MODES ?= shift
# The routed top gets a timing ECO before fill (flow/scripts/eco.tcl) in the flow's own mode. A hold ECO in
# shift (cse_ECO_MODES = shift) costs another global and detailed route of the top, about an hour, and has not
# been run on the top: shift hold after the flow's ECO is judged by sign-off.
cse_ROUTE_ECO ?= 1
cse_ECO_MODES ?=
cse_CORNERS ?= SS TT FF
# The routed picture in pixels, width and height, for the 5:1 outline
cse_PICTURE_SIZE = 1600 330

# The tile's hand-off views: its abstract and GDS for the layout, its Liberty for timing. They are hashed into
# every stage after synthesis, so a new tile run redoes the top from its floorplan.
cse_TILE_VIEWS = $(BUILD)/cse_tile/views
# Their targets come first, so that a rebuild of the top also brings the tile up to date.
cse_STAGE_DEPENDS = cse_tile-views
cse_STAGE_INPUTS = $(cse_TILE_VIEWS)/cse_tile.lef $(foreach corner,SS TT FF,$(cse_TILE_VIEWS)/cse_tile_$(corner).lib)
cse_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(cse_TILE_VIEWS)/cse_tile.lef
cse_GDS = $(BUILD)/cse_tile/6_final.gds

# The power grid stage checks the bump feed points that sign-off reads (flow/cse/bumps.tcl).
cse_PDN_INPUTS = signoff/cse.bumps.toml

# The kit ships the bank without GDS, so its LEF body (pins and obstructions) is streamed in its place.
cse_LEF_ONLY = fakeram_256x128

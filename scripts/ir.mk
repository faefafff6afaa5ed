# Static drop at 1.25 times the heavier of the functional and scan shift loads, top and tile together

IR_BUILD := $(BUILD)/ir
IR_CORNER ?= TT
IR_THREADS ?= 2
IR_SIGNOFF_TOP ?= $(BUILD)/signoff/cse-full
IR_SIGNOFF_TILE ?= $(BUILD)/signoff/cse_tile-full
IR_TILE_DB ?= $(BUILD)/cse_tile/6_final.odb
IR_TILE_VIEWS ?= $(BUILD)/cse_tile/views
IR_TOP_STAGES := 5_route 5_groute 4_cts 4_detail 4_place 3_pdn

# $(call ir_run,TOP DATABASE,WORK,FLOW SETTINGS,EXTRA ARGUMENTS)
ir_run = FLOW_HOME=$(FLOW_HOME) python3 scripts/ir_heavy.py --top-db $(1) --tile-db $(IR_TILE_DB) \
	--tile-lib $(IR_TILE_VIEWS)/cse_tile_$(IR_CORNER).lib --tile-spef $(IR_TILE_VIEWS)/cse_tile_$(IR_CORNER).spef \
	--tile-report $(IR_SIGNOFF_TILE)/power/instances.tsv --top-report $(IR_SIGNOFF_TOP)/power/instances.tsv \
	--sources-toml $(3) --corner $(IR_CORNER) --threads $(IR_THREADS) --work $(2) $(4)

# The routed top with its extracted parasitics, else a dry run on its newest placed or grid database. The power
# reports come from the sign-off runs, which must have judged the current final databases (signoff_current.py).
.PHONY: ir-heavy ir-heavy-negative
ir-heavy:
	@mkdir -p $(IR_BUILD)
	@if [ -f $(BUILD)/cse/6_final.odb ]; then \
	    python3 scripts/signoff_current.py $(IR_SIGNOFF_TOP) $(BUILD)/cse/6_final.odb \
	        || { echo "ir-heavy: FAIL, the top's power report in $(IR_SIGNOFF_TOP) is not of the current top"; exit 1; }; \
	    python3 scripts/signoff_current.py $(IR_SIGNOFF_TILE) $(IR_TILE_DB) \
	        || { echo "ir-heavy: FAIL, the tile's power report in $(IR_SIGNOFF_TILE) is not of the current tile"; exit 1; }; \
	    spef=$$(ls $(IR_SIGNOFF_TOP)/parasitics/$(IR_CORNER).spef $(BUILD)/cse/views/cse_$(IR_CORNER).spef 2>/dev/null | head -n 1); \
	    $(call ir_run,$(BUILD)/cse/6_final.odb,$(IR_BUILD)/final,signoff/cse.bumps.toml,--top-spef "$$spef"); \
	else \
	    database=""; \
	    for stage in $(IR_TOP_STAGES); do \
	        [ -f $(BUILD)/cse/$$stage.odb ] && { database=$(BUILD)/cse/$$stage.odb; break; }; \
	    done; \
	    [ -n "$$database" ] || { echo "ir-heavy: FAIL, the top has no database under $(BUILD)/cse"; exit 1; }; \
	    echo "ir-heavy: DRY RUN, the top is not routed; using $$database"; \
	    $(call ir_run,$$database,$(IR_BUILD)/dry,signoff/cse.bumps.toml,--dry-run); \
	fi

# The same analysis fed from one bump per rail at the west end must fail the 3% limit.
ir-heavy-negative:
	@mkdir -p $(IR_BUILD)/negative
	@database=""; \
	for stage in 6_final $(IR_TOP_STAGES); do \
	    [ -f $(BUILD)/cse/$$stage.odb ] && { database=$(BUILD)/cse/$$stage.odb; break; }; \
	done; \
	[ -n "$$database" ] || { echo "ir-heavy-negative: FAIL, the top has no database under $(BUILD)/cse"; exit 1; }; \
	extra=--dry-run; \
	if [ $$database = $(BUILD)/cse/6_final.odb ]; then \
	    extra="--top-spef $$(ls $(IR_SIGNOFF_TOP)/parasitics/$(IR_CORNER).spef $(BUILD)/cse/views/cse_$(IR_CORNER).spef 2>/dev/null | head -n 1)"; \
	fi; \
	if $(call ir_run,$$database,$(IR_BUILD)/negative,tests/cases/ir_one_bump.toml,$$extra) > $(IR_BUILD)/negative/run.log 2>&1; then \
	    cat $(IR_BUILD)/negative/run.log; echo "ir_heavy passed a top fed from one bump per rail"; exit 1; \
	fi; \
	grep -E "^ir-heavy: FAIL, (func|shift) VDD: top at the tiles' pins plus tile" $(IR_BUILD)/negative/run.log \
	    || { tail -n 30 $(IR_BUILD)/negative/run.log; echo "ir_heavy failed, but not on the drop"; exit 1; }; \
	echo "ir_heavy finds the drop of the top fed from one bump per rail"

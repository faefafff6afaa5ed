# Physical flow: Yosys and OpenROAD stages for every level under flow/*/config.mk

FLOW_HOME ?= /opt/orfs/flow
YOSYS ?= yosys
OPENROAD ?= openroad
export FLOW_HOME THREADS

FLOW_LEVELS :=
include $(wildcard flow/*/config.mk)

# Thread count of a level's stages: LEVEL_THREADS where the level has one, else THREADS. It is part of every stage's
# hash, since the placer, the router and the repair give other results at another count.
flow_threads = $(or $($(1)_THREADS),$(THREADS))

# Stages and their scripts
# A stage is redone when the content of its inputs changes: the hash of the scripts, settings, constraints,
# sources and the previous stage's output is kept beside the output, and compared on every call. A level's
# own inputs to the stages after synthesis, such as the views of the blocks it places, are in LEVEL_STAGE_INPUTS.
FLOW_SCRIPTS_COMMON := flow/scripts/common.tcl

flow_inputs_synth = flow/scripts/synth.tcl flow/$(1)/config.tcl $($(1)_RTL)
flow_inputs_floorplan = $(FLOW_SCRIPTS_COMMON) $($(1)_STAGE_INPUTS) flow/scripts/floorplan.tcl flow/scripts/scan_swap.tcl \
	$(wildcard flow/$(1)/*.tcl) $($(1)_SDC) $(BUILD)/$(1)/1_synth.v
flow_inputs_pdn = $(FLOW_SCRIPTS_COMMON) $($(1)_STAGE_INPUTS) flow/scripts/pdn.tcl $(wildcard flow/$(1)/*.tcl) $($(1)_PDN_INPUTS) \
	$(BUILD)/$(1)/2_floorplan.odb
flow_inputs_place = $(FLOW_SCRIPTS_COMMON) $($(1)_STAGE_INPUTS) flow/scripts/place.tcl flow/scripts/scan_stitch.tcl flow/scripts/report.tcl \
	flow/scripts/picture.py $(wildcard flow/$(1)/*.tcl) $($(1)_SDC) $(BUILD)/$(1)/3_pdn.odb
flow_inputs_detail = $(FLOW_SCRIPTS_COMMON) $($(1)_STAGE_INPUTS) flow/scripts/detail.tcl flow/scripts/report.tcl \
	$(wildcard flow/$(1)/*.tcl) $($(1)_SDC) $(BUILD)/$(1)/4_place.odb
flow_inputs_cts = $(FLOW_SCRIPTS_COMMON) $($(1)_STAGE_INPUTS) flow/scripts/cts.tcl flow/scripts/report.tcl flow/scripts/clock_report.tcl \
	$(wildcard flow/$(1)/*.tcl) $($(1)_SDC) $(BUILD)/$(1)/4_detail.odb $(flow_inputs_hold_modes)
flow_inputs_groute = $(FLOW_SCRIPTS_COMMON) $($(1)_STAGE_INPUTS) flow/scripts/groute.tcl flow/scripts/report.tcl \
	$(wildcard flow/$(1)/*.tcl) $($(1)_SDC) $(BUILD)/$(1)/4_cts.odb
flow_inputs_route = $(FLOW_SCRIPTS_COMMON) $($(1)_STAGE_INPUTS) flow/scripts/route.tcl $(wildcard flow/$(1)/*.tcl) $(BUILD)/$(1)/5_groute.odb \
	$(flow_inputs_route_eco)
flow_inputs_eco = $(FLOW_SCRIPTS_COMMON) $($(1)_STAGE_INPUTS) flow/scripts/eco_time.tcl flow/scripts/mode_timing.tcl \
	flow/scripts/eco_modes.tcl $(wildcard flow/$(1)/*.tcl) $($(1)_SDC) $(BUILD)/$(1)/5_route.odb
flow_inputs_final = $(FLOW_SCRIPTS_COMMON) $($(1)_STAGE_INPUTS) flow/scripts/final.tcl flow/scripts/stream.py flow/scripts/picture.py \
	flow/scripts/report.tcl $(wildcard flow/$(1)/*.tcl) $($(1)_SDC) $(BUILD)/$(1)/$(call flow_routed,$(1)).odb
flow_inputs_views = $(FLOW_SCRIPTS_COMMON) $($(1)_STAGE_INPUTS) flow/scripts/views.tcl flow/scripts/scan_view.tcl flow/scripts/scan_trace.tcl \
	$(wildcard flow/$(1)/*.tcl) $($(1)_SDC) $(BUILD)/$(1)/6_final.odb

flow_command_synth = $(YOSYS) -c flow/scripts/synth.tcl
flow_command_floorplan = $(OPENROAD) -no_init -no_splash -exit flow/scripts/floorplan.tcl
flow_command_pdn = $(OPENROAD) -no_init -no_splash -exit flow/scripts/pdn.tcl
flow_command_place = $(OPENROAD) -no_init -no_splash -exit flow/scripts/place.tcl \
	&& $(call flow_command_report,4_place) && $(call flow_command_picture,4_place)
flow_command_detail = $(OPENROAD) -no_init -no_splash -exit flow/scripts/detail.tcl \
	&& $(call flow_command_report,4_detail)
flow_command_cts = $(OPENROAD) -no_init -no_splash -exit flow/scripts/cts.tcl && $(flow_command_hold_modes) \
	&& $(call flow_command_report,4_cts) && $(call flow_command_clock_report,4_cts)

# Hold repair after the tree in the level's further modes (LEVEL_HOLD_MODES), each in a session of its own. The
# script and the list are hashed only into the stages of a level that names such modes.
flow_inputs_hold_modes = $(if $($(1)_HOLD_MODES),flow/scripts/repair_mode.tcl flow/scripts/mode_timing.tcl flow/$(1)/config.mk)
flow_command_hold_modes = for mode in $$FLOW_HOLD_MODES; do \
	FLOW_REPAIR_STAGE=4_cts FLOW_REPAIR_MODE=$$mode $(OPENROAD) -no_init -no_splash -exit flow/scripts/repair_mode.tcl \
	|| exit 1; done
flow_command_groute = $(OPENROAD) -no_init -no_splash -exit flow/scripts/groute.tcl
flow_command_route = $(OPENROAD) -no_init -no_splash -exit flow/scripts/route.tcl && $(flow_command_route_eco)

# Timing ECO on the routed database, for a level that asks for one (LEVEL_ROUTE_ECO = 1): the flow's own mode
# first, then a hold ECO in each mode of LEVEL_ECO_MODES, each a session and a route of its own. The script and
# the settings are hashed only into that level's routing stage.
flow_inputs_route_eco = $(if $($(1)_ROUTE_ECO),flow/scripts/eco.tcl flow/$(1)/config.mk)
flow_command_route_eco = if [ -n "$$FLOW_ROUTE_ECO" ]; then \
	for mode in "" $$FLOW_ECO_MODES; do \
	FLOW_ECO_MODE=$$mode $(OPENROAD) -no_init -no_splash -exit flow/scripts/eco.tcl || exit 1; done; fi
# Mode ECO on the routed database, for a level that asks for one (LEVEL_MODE_ECO = 1), as a stage of its own
# between route and final, in LEVEL_ECO_ROUNDS rounds (1 unless set): each round writes one timing table for each
# sign-off mode and corner, each in a session of its own (eco_time.tcl, one thread each, side by side), then
# makes the edits and routes again (eco_modes.tcl). The first round starts from 5_route, every later one from the
# round before it; each writes 5_eco. A level with LEVEL_ECO_SWAP = 1 then has a flavour pass: new tables on 5_eco,
# and eco_modes.tcl with FLOW_ECO_SWAP_ONLY = 1, which swaps cells on setup paths to a faster flavour of the same
# footprint and keeps every wire. The level's final stage then starts from 5_eco, else from 5_route.
flow_routed = $(if $($(1)_MODE_ECO),5_eco,5_route)
flow_command_eco = for round in $$(seq 1 $$FLOW_ECO_ROUNDS); do \
	from=$$([ $$round = 1 ] && echo 5_route || echo 5_eco); echo "eco round $$round from $$from"; \
	mkdir -p $$FLOW_BUILD/eco/round$$round && rm -f $$FLOW_BUILD/eco/round$$round/*.tsv && \
	for mode in $$FLOW_MODES; do for corner in $$FLOW_VIEW_CORNERS; do echo $$mode $$corner; done; done | \
	xargs -P 9 -L 1 sh -c 'THREADS=1 FLOW_ECO_MODE=$$0 FLOW_ECO_CORNER=$$1 FLOW_ECO_FROM='$$from' \
	FLOW_ECO_TABLE=$$FLOW_BUILD/eco/round'$$round'/$${0}_$$1.tsv \
	$(OPENROAD) -no_init -no_splash -exit flow/scripts/eco_time.tcl > $$FLOW_BUILD/logs/eco_time_r'$$round'_$${0}_$$1.log 2>&1 \
	|| { echo "eco_time $$0 $$1 failed"; tail -5 $$FLOW_BUILD/logs/eco_time_r'$$round'_$${0}_$$1.log; exit 255; }' && \
	FLOW_ECO_FROM=$$from FLOW_ECO_ROUND=$$round FLOW_ECO_TABLES=$$FLOW_BUILD/eco/round$$round $(OPENROAD) -no_init -no_splash -exit \
	flow/scripts/eco_modes.tcl || exit 1; done && \
	if [ -n "$$FLOW_ECO_SWAP" ]; then round=$$(( FLOW_ECO_ROUNDS + 1 )); echo "eco flavour pass from 5_eco"; \
	mkdir -p $$FLOW_BUILD/eco/round$$round && rm -f $$FLOW_BUILD/eco/round$$round/*.tsv && \
	for mode in $$FLOW_MODES; do for corner in $$FLOW_VIEW_CORNERS; do echo $$mode $$corner; done; done | \
	xargs -P 9 -L 1 sh -c 'THREADS=1 FLOW_ECO_MODE=$$0 FLOW_ECO_CORNER=$$1 FLOW_ECO_FROM=5_eco \
	FLOW_ECO_TABLE=$$FLOW_BUILD/eco/round'$$round'/$${0}_$$1.tsv \
	$(OPENROAD) -no_init -no_splash -exit flow/scripts/eco_time.tcl > $$FLOW_BUILD/logs/eco_time_r'$$round'_$${0}_$$1.log 2>&1 \
	|| { echo "eco_time $$0 $$1 failed"; tail -5 $$FLOW_BUILD/logs/eco_time_r'$$round'_$${0}_$$1.log; exit 255; }' && \
	FLOW_ECO_FROM=5_eco FLOW_ECO_ROUND=$$round FLOW_ECO_SWAP_ONLY=1 FLOW_ECO_TABLES=$$FLOW_BUILD/eco/round$$round \
	$(OPENROAD) -no_init -no_splash -exit flow/scripts/eco_modes.tcl || exit 1; fi
flow_command_final = $(OPENROAD) -no_init -no_splash -exit flow/scripts/final.tcl \
	&& $(call flow_command_report,6_final) && $(call flow_command_clock_report,6_final) \
	&& $(call flow_command_stream,6_final) && $(call flow_command_route_picture,6_final)
flow_command_views = for corner in $$FLOW_VIEW_CORNERS; do \
	FLOW_VIEW_CORNER=$$corner $(OPENROAD) -no_init -no_splash -exit flow/scripts/views.tcl || exit 1; \
	done && $(OPENROAD) -no_init -no_splash -exit flow/scripts/scan_view.tcl

# Clock tree figures at every corner, each in a session of its own
flow_command_clock_report = for corner in $$FLOW_VIEW_CORNERS; do \
	FLOW_REPORT_STAGE=$(1) FLOW_REPORT_CORNER=$$corner $(OPENROAD) -no_init -no_splash -exit flow/scripts/clock_report.tcl \
	|| exit 1; done

# GDS: the DEF streamed with the platform's layer map, standard cells merged from the kit's GDS as instances
FLOW_CELL_GDS = $(foreach flavour,R L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
flow_command_stream = klayout -zz -rd design=$$FLOW_DESIGN -rd def_file=$$FLOW_BUILD/$(1).def -rd out=$$FLOW_BUILD/$(1).gds \
	-rd tech=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt -rd lefs="$(FLOW_LEFS) $$FLOW_MACRO_LEFS" \
	-rd gds_files="$(FLOW_CELL_GDS) $$FLOW_MACRO_GDS" -rd lef_only="$$FLOW_LEF_ONLY" -r flow/scripts/stream.py
flow_command_route_picture = klayout -zz -rd def_file=$$FLOW_BUILD/$(1).def -rd png=$$FLOW_BUILD/reports/$(1).png \
	-rd lefs="$(FLOW_LEFS) $$FLOW_MACRO_LEFS" -rd width=$${FLOW_PICTURE_SIZE% *} -rd height=$${FLOW_PICTURE_SIZE\#* } -rd routed=1 \
	-r flow/scripts/picture.py

# Timing in every mode, each in a session of its own
flow_command_report = for mode in "" $$FLOW_MODES; do \
	FLOW_REPORT_STAGE=$(1) FLOW_REPORT_MODE=$$mode $(OPENROAD) -no_init -no_splash -exit flow/scripts/report.tcl || exit 1; \
	done

# Layout picture from the stage's DEF
FLOW_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(foreach flavour,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
flow_command_picture = klayout -zz -rd def_file=$$FLOW_BUILD/$(1).def -rd png=$$FLOW_BUILD/reports/$(1).png \
	-rd lefs="$(FLOW_LEFS) $$FLOW_MACRO_LEFS" -rd width=800 -rd height=1600 -r flow/scripts/picture.py

# $(call flow_stage,LEVEL,STAGE,OUTPUT)
define flow_stage
	@mkdir -p $(BUILD)/$(1)/logs
	@export THREADS=$(call flow_threads,$(1)) FLOW_LEVEL=$(1) FLOW_BUILD=$(BUILD)/$(1) FLOW_RTL="$($(1)_RTL)" FLOW_SDC="$($(1)_SDC)" \
	    FLOW_MODES="$($(1)_MODES)" FLOW_HOLD_MODES="$($(1)_HOLD_MODES)" FLOW_ROUTE_ECO="$($(1)_ROUTE_ECO)" FLOW_ECO_MODES="$($(1)_ECO_MODES)" FLOW_MACRO_LEFS="$($(1)_LEFS)" FLOW_MACRO_GDS="$($(1)_GDS)" FLOW_LEF_ONLY="$($(1)_LEF_ONLY)" \
	    FLOW_ROUTED_STAGE=$(call flow_routed,$(1)) FLOW_ECO_ROUNDS=$(or $($(1)_ECO_ROUNDS),1) FLOW_ECO_SWAP="$($(1)_ECO_SWAP)" FLOW_DESIGN=$(or $($(1)_DESIGN),$(1)) FLOW_PICTURE_SIZE="$(or $($(1)_PICTURE_SIZE),300 560)" FLOW_VIEW_CORNERS="$(or $($(1)_CORNERS),SS)"; \
	sum=$$({ echo "$(1) $(2) THREADS=$(call flow_threads,$(1)) $(if $(filter eco,$(2)),ECO_ROUNDS=$(or $($(1)_ECO_ROUNDS),1) ECO_SWAP=$($(1)_ECO_SWAP) )$$($(YOSYS) -V) $$($(OPENROAD) -version)"; \
	    sha256sum $(call flow_inputs_$(2),$(1)); } | sha256sum | cut -d' ' -f1) || exit 1; \
	if [ -f $(3) ] && [ "$$sum" = "$$(cat $(3).sha256 2>/dev/null)" ]; then \
	    echo "$(1) $(2): inputs unchanged"; \
	else \
	    echo "$(1) $(2): running, log in $(BUILD)/$(1)/logs/$(2).log"; \
	    rm -f $(3).sha256; start=$$(date +%s); \
	    if ! ( $(flow_command_$(2)) ) > $(BUILD)/$(1)/logs/$(2).log 2>&1; then \
	        tail -n 25 $(BUILD)/$(1)/logs/$(2).log; echo "$(1) $(2): FAILED"; exit 1; \
	    fi; \
	    [ -f $(3) ] || { echo "$(1) $(2): no $(3)"; exit 1; }; \
	    echo "$$sum" > $(3).sha256; \
	    echo "$(1) $(2): done in $$(( $$(date +%s) - start )) s"; \
	fi
endef

# $(call flow_stage_rule,LEVEL,STAGE:FILE,PREVIOUS FILE), for the stages after synthesis
flow_stage_name = $(word 1,$(subst :, ,$(1)))
flow_stage_file = $(word 2,$(subst :, ,$(1)))

define flow_stage_rule
.PHONY: $(1)-$(call flow_stage_name,$(2))
$(1)-$(call flow_stage_name,$(2)): $(BUILD)/$(1)/$(call flow_stage_file,$(2)).odb
$(BUILD)/$(1)/$(call flow_stage_file,$(2)).odb: flow-always $(BUILD)/$(1)/$(3)
	$$(call flow_stage,$(1),$(call flow_stage_name,$(2)),$$@)
endef

define flow_level_rules
.PHONY: $(1)-synth $(1)-views
$(1)-synth: $(BUILD)/$(1)/1_synth.v
$(BUILD)/$(1)/1_synth.v: flow-always $($(1)_RTL) $($(1)_DEPENDS)
	$$(call flow_stage,$(1),synth,$$@)
$(call flow_stage_rule,$(1),floorplan:2_floorplan,1_synth.v)
$(BUILD)/$(1)/2_floorplan.odb: $($(1)_STAGE_DEPENDS)
$(call flow_stage_rule,$(1),pdn:3_pdn,2_floorplan.odb)
$(call flow_stage_rule,$(1),place:4_place,3_pdn.odb)
$(call flow_stage_rule,$(1),detail:4_detail,4_place.odb)
$(call flow_stage_rule,$(1),cts:4_cts,4_detail.odb)
$(call flow_stage_rule,$(1),groute:5_groute,4_cts.odb)
$(call flow_stage_rule,$(1),route:5_route,5_groute.odb)
$(if $($(1)_MODE_ECO),$(call flow_stage_rule,$(1),eco:5_eco,5_route.odb))
$(call flow_stage_rule,$(1),final:6_final,$(call flow_routed,$(1)).odb)
$(1)-views: $(BUILD)/$(1)/views/$(1).lef
$(BUILD)/$(1)/views/$(1).lef: flow-always $(BUILD)/$(1)/6_final.odb
	@mkdir -p $(BUILD)/$(1)/views
	$$(call flow_stage,$(1),views,$$@)
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_level_rules,$(level))))

.PHONY: flow-always place
flow-always:
place: $(foreach level,$(FLOW_LEVELS),$(level)-place)

# Sign-off's early run on the placed database of a level that CI places, else on its netlist
FLOW_CI_PLACED := cse_tile
flow_early_input = $(or $($(1)_EARLY_INPUT),$(if $(filter $(1),$(FLOW_CI_PLACED)),$(BUILD)/$(1)/4_place.odb,$(BUILD)/$(1)/1_synth.v))
define flow_early_rules
.PHONY: $(1)-early $(1)-check-floorplan
$(1)-early: $(call flow_early_input,$(1))
	signoff run signoff/$(1).toml --early $(call flow_early_input,$(1)) --out $(BUILD)/signoff-early/$(1)
$(1)-check-floorplan: $(BUILD)/$(1)/4_place.odb
	FLOW_LEVEL=$(1) FLOW_BUILD=$(BUILD)/$(1) FLOW_CHECK_STAGE=4_place FLOW_CHECK_CHANGE= \
	    $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl 2>&1 | grep -v STA-1212; exit $${PIPESTATUS[0]}
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_early_rules,$(level))))

# Continuous integration: the tile through global placement, its checks, and the top's early run
.PHONY: ci-tile-place early-tile early-top check-floorplan check-floorplan-negative
ci-tile-place: cse_tile-place
early-tile: cse_tile-early
early-top: cse-early
check-floorplan: cse_tile-check-floorplan

# The check must fail on a tile with a misplaced pin and a routing layer over the limit
check-floorplan-negative: $(BUILD)/cse_tile/4_place.odb
	@mkdir -p $(BUILD)/cse_tile/logs
	@if FLOW_LEVEL=cse_tile FLOW_BUILD=$(BUILD)/cse_tile FLOW_CHECK_STAGE=4_place \
	    FLOW_CHECK_CHANGE=tests/cases/floorplan_bad_tile.tcl \
	    $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl > $(BUILD)/cse_tile/logs/check_negative.log 2>&1; then \
	    echo "check_floorplan passed a bad tile"; exit 1; \
	fi
	@grep -q "port act_valid is not on the south edge" $(BUILD)/cse_tile/logs/check_negative.log \
	    || { echo "check_floorplan missed the misplaced pin"; tail -5 $(BUILD)/cse_tile/logs/check_negative.log; exit 1; }
	@grep -q "the flow routes up to M7, above the limit M6" $(BUILD)/cse_tile/logs/check_negative.log \
	    || { echo "check_floorplan missed the routing layer"; tail -5 $(BUILD)/cse_tile/logs/check_negative.log; exit 1; }
	@echo "check_floorplan finds both faults of the bad tile"

# The tile's full sign-off, on its routed database and GDS
.PHONY: signoff-tile
signoff-tile: $(BUILD)/cse_tile/views/cse_tile.lef
	signoff run signoff/cse_tile.toml --out $(BUILD)/signoff/cse_tile-full -j $(THREADS)

# Tile's own checks on its routed database: floorplan, Vt mix and chains, and the chain description
.PHONY: check-tile-final check-scan check-scan-negative
check-tile-final: $(BUILD)/cse_tile/6_final.odb
	FLOW_LEVEL=cse_tile FLOW_BUILD=$(BUILD)/cse_tile FLOW_CHECK_STAGE=6_final FLOW_CHECK_CHANGE= \
	    $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl 2>&1 | grep -v STA-1212; exit $${PIPESTATUS[0]}
check-scan: $(BUILD)/cse_tile/views/cse_tile.lef
	python3 scripts/check_scan_chains.py $(BUILD)/cse_tile/views/cse_tile.scan.json --chains 4

# The chain check must fail on a description with a short chain and a flop left off
check-scan-negative:
	@if python3 scripts/check_scan_chains.py tests/cases/scan_chains_unequal.json --chains 4 \
	    > $(BUILD)/cse_tile/logs/check_scan_negative.log 2>&1; then \
	    echo "check_scan_chains passed a bad description"; exit 1; \
	fi
	@grep -q "chain lengths differ by 2 flops" $(BUILD)/cse_tile/logs/check_scan_negative.log \
	    || { echo "check_scan_chains missed the short chain"; exit 1; }
	@grep -q "the chains hold 10 of 11 scan flops" $(BUILD)/cse_tile/logs/check_scan_negative.log \
	    || { echo "check_scan_chains missed the flop left off"; exit 1; }
	@echo "check_scan_chains finds both faults of the bad description"

# Level rules of their own (a top's bump points and scan description)
include $(wildcard flow/*/top.mk)

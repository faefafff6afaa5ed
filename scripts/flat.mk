# Flat timing of the engine: the top's netlist with the tile's in every slot, each mode at SS and FF

FLAT_BUILD := $(BUILD)/flat
FLAT_MODES ?= func shift capture
FLAT_CORNERS ?= SS FF
FLAT_THREADS ?= 2
FLAT_SIGNOFF ?= $(BUILD)/signoff/cse-full
FLAT_TILE_NETLIST ?= $(BUILD)/cse_tile/views/cse_tile.v
FLAT_TILE_SPEF ?= $(BUILD)/cse_tile/views/cse_tile_CORNER.spef
FLAT_TOP_STAGES := 5_route 5_groute 4_cts 4_detail 4_place

# $(call flat_run,MODE,CORNER,TOP NETLIST,TOP SPEF,TILE NETLIST,TILE SPEF,DRY RUN,REPORT DIR)
flat_run = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_TOP_NETLIST=$(3) FLAT_TOP_SPEF=$(4) FLAT_TILE_NETLIST=$(5) \
	FLAT_TILE_SPEF=$(6) FLAT_DRY_RUN=$(7) FLAT_REPORTS=$(8) FLAT_SDC=$(FLAT_BUILD)/inputs/cse.sdc THREADS=$(FLAT_THREADS) \
	FLOW_HOME=$(FLOW_HOME) sta -no_splash -no_init -exit scripts/flat_timing.tcl

# The top's inputs, first found: the sign-off run's layout and parasitics (only if that run judged the current
# final database, scripts/signoff_current.py), the flow's final netlist and views,
# else a dry run on the newest placed database with estimated parasitics. The tile's are its hand-off views.
# All are copied first, with the constraints, since they may be rewritten while the runs go on. The six runs go side
# by side, each at FLAT_THREADS.
.PHONY: flat-timing flat-timing-negative
flat-timing:
	@mkdir -p $(FLAT_BUILD)
	@rm -f $(FLAT_BUILD)/summary.txt
	@dry=0; \
	if [ -f $(FLAT_SIGNOFF)/layout/final.v ]; then \
	    python3 scripts/signoff_current.py $(FLAT_SIGNOFF) $(BUILD)/cse/6_final.odb \
	        || { echo "flat-timing: FAIL, the sign-off run in $(FLAT_SIGNOFF) is not of the current top"; exit 1; }; \
	    top_netlist=$(FLAT_SIGNOFF)/layout/final.v; top_spef=$(FLAT_SIGNOFF)/parasitics/CORNER.spef; \
	elif [ -f $(BUILD)/cse/6_final.v ]; then \
	    top_netlist=$(BUILD)/cse/6_final.v; top_spef=$(BUILD)/cse/views/cse_CORNER.spef; \
	else \
	    dry=1; database=""; \
	    for stage in $(FLAT_TOP_STAGES); do \
	        [ -f $(BUILD)/cse/$$stage.odb ] && { database=$(BUILD)/cse/$$stage.odb; break; }; \
	    done; \
	    [ -n "$$database" ] || { echo "flat-timing: FAIL, the top has no database under $(BUILD)/cse"; exit 1; }; \
	    echo "flat-timing: DRY RUN, the top is not routed; using $$database with estimated parasitics"; \
	    mkdir -p $(FLAT_BUILD)/dry; \
	    FLAT_TOP_DATABASE=$$database FLAT_DRY_DIR=$(FLAT_BUILD)/dry THREADS=$(FLAT_THREADS) FLOW_HOME=$(FLOW_HOME) \
	        $(OPENROAD) -no_init -no_splash -exit scripts/flat_top_estimate.tcl > $(FLAT_BUILD)/dry/estimate.log 2>&1 \
	        || { tail -n 20 $(FLAT_BUILD)/dry/estimate.log; echo "flat-timing: FAIL, no netlist from $$database"; exit 1; }; \
	    top_netlist=$(FLAT_BUILD)/dry/cse.v; top_spef=$(FLAT_BUILD)/dry/cse.spef; \
	fi; \
	for corner in $(FLAT_CORNERS); do \
	    for file in $$top_netlist $(FLAT_TILE_NETLIST) $${top_spef/CORNER/$$corner} $(subst CORNER,$$corner,$(FLAT_TILE_SPEF)); do \
	        [ -f $$file ] || { echo "flat-timing: FAIL, input missing: $$file"; exit 1; }; \
	    done; \
	done; \
	rm -rf $(FLAT_BUILD)/inputs; mkdir -p $(FLAT_BUILD)/inputs; \
	for corner in $(FLAT_CORNERS); do \
	    cp $${top_spef/CORNER/$$corner} $(FLAT_BUILD)/inputs/cse_$$corner.spef; \
	    cp $(subst CORNER,$$corner,$(FLAT_TILE_SPEF)) $(FLAT_BUILD)/inputs/cse_tile_$$corner.spef; \
	done; \
	cp $$top_netlist $(FLAT_BUILD)/inputs/cse.v; \
	cp $(FLAT_TILE_NETLIST) $(FLAT_BUILD)/inputs/cse_tile.v; \
	cp constraints/cse.sdc $(FLAT_BUILD)/inputs/cse.sdc; \
	failed=0; pids=""; \
	for corner in $(FLAT_CORNERS); do \
	    for mode in $(FLAT_MODES); do \
	        echo "flat-timing: $$mode $$corner, log in $(FLAT_BUILD)/$${mode}_$$corner.log"; \
	        rm -rf $(FLAT_BUILD)/$${mode}_$$corner; \
	        ( $(call flat_run,$$mode,$$corner,$(FLAT_BUILD)/inputs/cse.v,$(FLAT_BUILD)/inputs/cse_$$corner.spef,$(FLAT_BUILD)/inputs/cse_tile.v,$(FLAT_BUILD)/inputs/cse_tile_$$corner.spef,$$dry,$(FLAT_BUILD)/$${mode}_$$corner) \
	            > $(FLAT_BUILD)/$${mode}_$$corner.log 2>&1 ) & pids="$$pids $$!"; \
	    done; \
	done; \
	for pid in $$pids; do wait $$pid || failed=1; done; \
	for corner in $(FLAT_CORNERS); do \
	    for mode in $(FLAT_MODES); do \
	        grep -E "^(FAIL|Error|flat timing)" $(FLAT_BUILD)/$${mode}_$$corner.log; \
	        cat $(FLAT_BUILD)/$${mode}_$$corner/summary.txt >> $(FLAT_BUILD)/summary.txt 2>/dev/null \
	            || echo "mode $$mode corner $$corner: no result" >> $(FLAT_BUILD)/summary.txt; \
	    done; \
	done; \
	cat $(FLAT_BUILD)/summary.txt; \
	if [ $$dry = 1 ]; then echo "flat-timing: DRY RUN on the unrouted top, never a pass"; exit 1; fi; \
	[ $$failed = 0 ] && echo "flat-timing: PASS" || { echo "flat-timing: FAIL"; exit 1; }

# A tile whose clock pin is cut must show unclocked registers, and the top's parasitics read as the tile's must
# be refused. Both run on the inputs of the last flat-timing run.
FLAT_INPUTS := $(FLAT_BUILD)/inputs
flat-timing-negative:
	@mkdir -p $(FLAT_BUILD)/negative
	@for file in cse.v cse_SS.spef cse_tile.v cse_tile_SS.spef cse.sdc; do \
	    [ -f $(FLAT_INPUTS)/$$file ] || { echo "flat-timing-negative: FAIL, $(FLAT_INPUTS)/$$file is missing; run flat-timing first"; exit 1; }; \
	done
	sed -f tests/cases/flat_clock_cut.sed $(FLAT_INPUTS)/cse.v > $(FLAT_BUILD)/negative/cse_clock_cut.v
	@if cmp -s $(FLAT_INPUTS)/cse.v $(FLAT_BUILD)/negative/cse_clock_cut.v; then \
	    echo "flat-timing-negative: FAIL, the clock cut changed nothing"; exit 1; \
	fi
	@if $(call flat_run,func,SS,$(FLAT_BUILD)/negative/cse_clock_cut.v,$(FLAT_INPUTS)/cse_SS.spef,$(FLAT_INPUTS)/cse_tile.v,$(FLAT_INPUTS)/cse_tile_SS.spef,0,$(FLAT_BUILD)/negative/clock_cut) \
	    > $(FLAT_BUILD)/negative/clock_cut.log 2>&1; then \
	    echo "flat_timing passed a tile with its clock pin cut"; exit 1; \
	fi
	@grep -E "^FAIL: [1-9][0-9]* register clock pins without a clock" $(FLAT_BUILD)/negative/clock_cut.log \
	    || { grep -E "^(FAIL|Error)" $(FLAT_BUILD)/negative/clock_cut.log; echo "flat_timing failed, but not on the unclocked registers"; exit 1; }
	@grep -q "u_tile3/" $(FLAT_BUILD)/negative/clock_cut/check_setup.rpt \
	    || { echo "flat_timing did not name the registers of u_tile3"; exit 1; }
	@if $(call flat_run,func,SS,$(FLAT_INPUTS)/cse.v,$(FLAT_INPUTS)/cse_SS.spef,$(FLAT_INPUTS)/cse_tile.v,$(FLAT_INPUTS)/cse_SS.spef,0,$(FLAT_BUILD)/negative/wrong_spef) \
	    > $(FLAT_BUILD)/negative/wrong_spef.log 2>&1; then \
	    echo "flat_timing passed a tile SPEF of another design"; exit 1; \
	fi
	@grep "holds the parasitics of 'cse', not of cse_tile" $(FLAT_BUILD)/negative/wrong_spef.log \
	    || { cat $(FLAT_BUILD)/negative/wrong_spef.log; echo "flat_timing failed, but not on the SPEF's design"; exit 1; }
	sed '/set_case_analysis 0 \[get_ports scan_en\]/d' $(FLAT_INPUTS)/cse.sdc > $(FLAT_BUILD)/negative/cse_no_scan_en.sdc
	@if cmp -s $(FLAT_INPUTS)/cse.sdc $(FLAT_BUILD)/negative/cse_no_scan_en.sdc; then \
	    echo "flat-timing-negative: FAIL, removing the scan enable's case changed nothing"; exit 1; \
	fi
	@if FLAT_MODE=func FLAT_CORNER=SS FLAT_TOP_NETLIST=$(FLAT_INPUTS)/cse.v FLAT_TOP_SPEF=$(FLAT_INPUTS)/cse_SS.spef \
	    FLAT_TILE_NETLIST=$(FLAT_INPUTS)/cse_tile.v FLAT_TILE_SPEF=$(FLAT_INPUTS)/cse_tile_SS.spef FLAT_DRY_RUN=0 \
	    FLAT_REPORTS=$(FLAT_BUILD)/negative/no_scan_en FLAT_SDC=$(FLAT_BUILD)/negative/cse_no_scan_en.sdc THREADS=$(FLAT_THREADS) \
	    FLOW_HOME=$(FLOW_HOME) sta -no_splash -no_init -exit scripts/flat_timing.tcl > $(FLAT_BUILD)/negative/no_scan_en.log 2>&1; then \
	    echo "flat_timing passed constraints that never hold the scan enable in func"; exit 1; \
	fi
	@grep "held scan_en 0 times in func" $(FLAT_BUILD)/negative/no_scan_en.log \
	    || { grep -E "^(FAIL|Error)" $(FLAT_BUILD)/negative/no_scan_en.log; echo "flat_timing failed, but not on the scan enable"; exit 1; }
	@echo "flat_timing finds the unclocked tile, refuses the top's SPEF as the tile's and constraints without the scan enable's case"

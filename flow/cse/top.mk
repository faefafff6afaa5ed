# Engine top: bump feed points, scan chain description and its check

.PHONY: cse-bumps cse-scan-view cse-check-scan

# Power sources for sign-off: the feed points that the power grid stage wrote, committed in
# signoff/cse.bumps.toml. The stage fails while that file holds others, after writing its own.
cse-bumps:
	$(MAKE) --no-print-directory cse-pdn || [ -f $(BUILD)/cse/bumps.toml ]
	cp $(BUILD)/cse/bumps.toml signoff/cse.bumps.toml

# The engine's chain description: the top's segments traced from its routed database, each followed by the
# tile's own chain from the tile's description
cse-scan-view: $(BUILD)/cse/6_final.odb
	@mkdir -p $(BUILD)/cse/views $(BUILD)/cse/logs
	FLOW_LEVEL=cse FLOW_BUILD=$(BUILD)/cse THREADS=$(THREADS) \
	    $(OPENROAD) -no_init -no_splash -exit flow/cse/scan_view.tcl > $(BUILD)/cse/logs/scan_view.log 2>&1 \
	    || { tail -n 20 $(BUILD)/cse/logs/scan_view.log; exit 1; }
	@tail -n 3 $(BUILD)/cse/logs/scan_view.log

# All 32 chains within 5% of each other; the phases' own flop counts differ, so no one-flop spread is asked.
cse-check-scan: cse-scan-view
	python3 scripts/check_scan_chains.py $(BUILD)/cse/views/cse.scan.json --chains 32 --spread 100000 --spread-pct 5

# Density picture of the top at a stage (runs/cse_groute_map.png is made with the default stage)
MAP_STAGE ?= 5_groute
.PHONY: cse-map
cse-map:
	@mkdir -p $(BUILD)/cse/reports
	@[ -f $(BUILD)/cse/$(MAP_STAGE).odb ] || { echo "cse-map: no $(BUILD)/cse/$(MAP_STAGE).odb"; exit 1; }
	LAYOUT_MAP_DB=$(BUILD)/cse/$(MAP_STAGE).odb LAYOUT_MAP_CSV=$(BUILD)/cse/reports/$(MAP_STAGE).boxes.csv \
	    $(OPENROAD) -no_init -no_splash -exit scripts/layout_map.tcl > $(BUILD)/cse/logs/map.log 2>&1 \
	    || { tail -n 20 $(BUILD)/cse/logs/map.log; exit 1; }
	python3 scripts/layout_map.py $(BUILD)/cse/reports/$(MAP_STAGE).boxes.csv $(BUILD)/cse/reports/$(MAP_STAGE).map.png

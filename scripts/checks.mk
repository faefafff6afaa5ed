# Own checks outside the sign-off command: four-state reset runs, scan shift, Vt mix and shift edges

CHECKS_BUILD := $(BUILD)/checks
CHECKS_CELLS := $(CHECKS_BUILD)/asap7_cells.v
TILE_FINAL := $(BUILD)/cse_tile/6_final.v
TILE_SCAN := $(BUILD)/cse_tile/views/cse_tile.scan.json
TOP_FINAL := $(BUILD)/cse/6_final.v
TOP_SCAN := $(BUILD)/cse/views/cse.scan.json

.PHONY: checks checks-negative
checks: fourstate scan-shift-tile check-vt-share-tile
checks-negative: fourstate-negative scan-shift-negative check-vt-share-negative check-shift-edges-negative signoff-current-negative check-bank-pin-gaps-negative

# simulation models of the kit's cells in every Vt flavour
$(CHECKS_CELLS): scripts/fourstate/cell_models.py
	@mkdir -p $(CHECKS_BUILD)
	python3 scripts/fourstate/cell_models.py --out $@

# Four-state runs: every register starts unknown, and no control output may be
# unknown once reset has acted. FOURSTATE_NETLIST adds a run of any tile netlist.
.PHONY: fourstate fourstate-tile-rtl fourstate-tile-final fourstate-engine-rtl fourstate-engine-netlist
.PHONY: fourstate-tile-netlist fourstate-negative
fourstate: fourstate-tile-rtl fourstate-tile-final fourstate-engine-rtl

fourstate-tile-rtl: $(CHECKS_CELLS)
	bash scripts/fourstate/run.sh tile tile_rtl $(CHECKS_BUILD)/fourstate $(CHECKS_CELLS) $(cse_tile_RTL)

fourstate-tile-final: $(CHECKS_CELLS)
	bash scripts/fourstate/run.sh tile tile_final $(CHECKS_BUILD)/fourstate $(CHECKS_CELLS) $(TILE_FINAL)

fourstate-tile-netlist: $(CHECKS_CELLS)
	@[ -n "$(FOURSTATE_NETLIST)" ] || { echo "fourstate-tile-netlist: give FOURSTATE_NETLIST=file"; exit 1; }
	bash scripts/fourstate/run.sh tile tile_netlist $(CHECKS_BUILD)/fourstate $(CHECKS_CELLS) $(FOURSTATE_NETLIST)

fourstate-engine-rtl: $(CHECKS_CELLS)
	bash scripts/fourstate/run.sh engine engine_rtl $(CHECKS_BUILD)/fourstate $(CHECKS_CELLS) $(cse_RTL)

# The top's netlist with the tile's routed netlist inside; it takes minutes, so it is not part of fourstate.
ENGINE_NETLIST ?= $(or $(wildcard $(TOP_FINAL)),$(BUILD)/cse/1_synth.v)
fourstate-engine-netlist: $(CHECKS_CELLS)
	bash scripts/fourstate/run.sh engine engine_netlist $(CHECKS_BUILD)/fourstate $(CHECKS_CELLS) \
	    $(ENGINE_NETLIST) $(TILE_FINAL) -- +idle=320 +traffic=300

# The tile RTL with the reset of act_valid removed must fail, and on that output.
fourstate-negative: $(CHECKS_CELLS)
	@mkdir -p $(CHECKS_BUILD)/fourstate
	@if bash scripts/fourstate/run.sh tile tile_broken $(CHECKS_BUILD)/fourstate $(CHECKS_CELLS) \
	    $(filter-out rtl/cse_tile_outq.v,$(cse_tile_RTL)) tests/cases/fourstate_broken_tile_outq.v \
	    > $(CHECKS_BUILD)/fourstate/negative.log 2>&1; then \
	    cat $(CHECKS_BUILD)/fourstate/negative.log; echo "fourstate passed a tile with a reset removed"; exit 1; \
	fi
	@grep -q "fourstate: cycle 2: act_valid is x" $(CHECKS_BUILD)/fourstate/negative.log \
	    || { cat $(CHECKS_BUILD)/fourstate/negative.log; echo "fourstate failed, but not on act_valid"; exit 1; }
	@grep "act_valid is\|FOURSTATE FAIL" $(CHECKS_BUILD)/fourstate/negative.log
	@echo "fourstate finds the unknown act_valid of the broken tile"

# Scan shift: zero, one and random patterns through every chain, out after exactly the chain length
.PHONY: scan-shift-tile scan-shift-top scan-shift-phases scan-shift-negative
scan-shift-tile: $(CHECKS_CELLS)
	python3 scripts/scan_shift/scan_shift.py $(TILE_FINAL) $(TILE_SCAN) --top cse_tile --chains 4 \
	    --period-ns 5 --cells $(CHECKS_CELLS) --work $(CHECKS_BUILD)/scan_shift/tile

# The top shifts at 800 MHz on clk, each chain on its phase of the scan_phase Gray count. Icarus needs more than
# the default 15 minutes a run on the final netlists (about 206,000 cells): an hour is allowed.
scan-shift-top: $(CHECKS_CELLS)
	@for file in $(TOP_FINAL) $(TOP_SCAN) $(TILE_FINAL); do \
	    [ -f $$file ] || { echo "scan-shift-top: $$file is missing; the top must be routed and stitched first"; exit 1; }; \
	done
	python3 scripts/scan_shift/scan_shift.py $(TOP_FINAL) $(TOP_SCAN) --top cse --chains 32 --phases 4 \
	    --period-ns 1.25 --cells $(CHECKS_CELLS) --models scripts/fourstate/fakeram_256x128.v \
	    --extra $(TILE_FINAL) --timeout-s 3600 --work $(CHECKS_BUILD)/scan_shift/top

# The four-phase mode on a small netlist with one chain per phase, until the top is stitched
scan-shift-phases: $(CHECKS_CELLS)
	python3 scripts/scan_shift/scan_shift.py tests/cases/scan_shift_phases.v tests/cases/scan_shift_phases.json \
	    --top scan_shift_phases --chains 4 --phases 4 --period-ns 1.25 --cells $(CHECKS_CELLS) \
	    --work $(CHECKS_BUILD)/scan_shift/phases

# Swapped and tied scan inputs in the tile's netlist, and a chain given the wrong phase, must all fail.
scan-shift-negative: $(CHECKS_CELLS)
	@mkdir -p $(CHECKS_BUILD)/scan_shift
	@if python3 scripts/scan_shift/scan_shift.py tests/cases/scan_shift_phases.v tests/cases/scan_shift_phases_wrong.json \
	    --top scan_shift_phases --chains 4 --phases 4 --period-ns 1.25 --cells $(CHECKS_CELLS) --released-only \
	    --work $(CHECKS_BUILD)/scan_shift/phases_wrong > $(CHECKS_BUILD)/scan_shift/phases_wrong.log 2>&1; then \
	    cat $(CHECKS_BUILD)/scan_shift/phases_wrong.log; echo "scan_shift passed a chain on the wrong phase"; exit 1; \
	fi
	@grep -q "^FAIL: reset released: chain1 " $(CHECKS_BUILD)/scan_shift/phases_wrong.log \
	    && [ $$(grep -c "^pass: " $(CHECKS_BUILD)/scan_shift/phases_wrong.log) -eq 3 ] \
	    || { cat $(CHECKS_BUILD)/scan_shift/phases_wrong.log; echo "scan_shift failed, but not on chain1 alone"; exit 1; }
	@echo "scan_shift finds chain1 shifted on the wrong phase"
	python3 scripts/scan_shift/break_chains.py $(TILE_FINAL) $(TILE_SCAN) tests/cases/scan_shift_broken_tile.json \
	    --work $(CHECKS_BUILD)/scan_shift/broken \
	    --shift-args --top cse_tile --chains 4 --period-ns 5 --cells $(CHECKS_CELLS)

# Vt mix: SLVT at most 25% of the cells, fill and tap cells aside
.PHONY: check-vt-share check-vt-share-tile check-vt-share-top check-vt-share-negative
check-vt-share: check-vt-share-tile check-vt-share-top

check-vt-share-tile:
	python3 scripts/check_vt_share.py $(TILE_FINAL)

check-vt-share-top:
	@[ -f $(TOP_FINAL) ] || { echo "check-vt-share-top: $(TOP_FINAL) is missing; the top must be routed first"; exit 1; }
	python3 scripts/check_vt_share.py $(TOP_FINAL) $(TILE_FINAL)

check-vt-share-negative:
	@mkdir -p $(CHECKS_BUILD)
	@if python3 scripts/check_vt_share.py tests/cases/vt_share_slvt_heavy.v > $(CHECKS_BUILD)/vt_share_negative.log 2>&1; then \
	    cat $(CHECKS_BUILD)/vt_share_negative.log; echo "check_vt_share passed an SLVT-heavy netlist"; exit 1; \
	fi
	@grep -q "SLVT share 50.0%" $(CHECKS_BUILD)/vt_share_negative.log \
	    || { cat $(CHECKS_BUILD)/vt_share_negative.log; echo "check_vt_share failed for another reason"; exit 1; }
	@echo "check_vt_share finds the 50% SLVT share of the bad netlist"

# Shift edges: at most 30% of the engine's flops on one phase, chains within 5% of each other
.PHONY: check-shift-edges check-shift-edges-negative
check-shift-edges:
	@[ -f $(TOP_SCAN) ] || { echo "check-shift-edges: $(TOP_SCAN) is missing; the top must be stitched first"; exit 1; }
	python3 scripts/check_scan_chains.py $(TOP_SCAN) --chains 32 --spread 1000000 --spread-pct 5
	python3 scripts/check_shift_edges.py $(TOP_SCAN)

check-shift-edges-negative:
	@mkdir -p $(CHECKS_BUILD)
	@if python3 scripts/check_shift_edges.py tests/cases/shift_edges_unbalanced.json > $(CHECKS_BUILD)/shift_edges_negative.log 2>&1; then \
	    cat $(CHECKS_BUILD)/shift_edges_negative.log; echo "check_shift_edges passed an unbalanced description"; exit 1; \
	fi
	@grep -q "FAIL: phase 0: 8 of 16 flops, 50.0%" $(CHECKS_BUILD)/shift_edges_negative.log \
	    || { cat $(CHECKS_BUILD)/shift_edges_negative.log; echo "check_shift_edges failed for another reason"; exit 1; }
	@echo "check_shift_edges finds phase 0 over the limit in the unbalanced description"

# The sign-off freshness check (scripts/signoff_current.py) on three sign-off folders made here from one case file:
# one whose report lists the file's digest must pass; one whose report lists another digest, and one without a
# report, must fail, each on its own reason.
SIGNOFF_CURRENT_CASE := tests/cases/signoff_current_judged.txt
.PHONY: signoff-current-negative
signoff-current-negative:
	@rm -rf $(CHECKS_BUILD)/signoff_current; mkdir -p $(CHECKS_BUILD)/signoff_current/good $(CHECKS_BUILD)/signoff_current/stale \
	    $(CHECKS_BUILD)/signoff_current/none
	@python3 -c 'import hashlib, json, sys; d = hashlib.sha256(open(sys.argv[1], "rb").read()).hexdigest(); \
	    bad = d[:-1] + ("0" if d[-1] != "0" else "1"); \
	    json.dump({"inputs": {sys.argv[1]: d}}, open(sys.argv[2] + "/good/report.json", "w")); \
	    json.dump({"inputs": {sys.argv[1]: bad}}, open(sys.argv[2] + "/stale/report.json", "w"))' \
	    $(SIGNOFF_CURRENT_CASE) $(CHECKS_BUILD)/signoff_current
	@python3 scripts/signoff_current.py $(CHECKS_BUILD)/signoff_current/good $(SIGNOFF_CURRENT_CASE) \
	    || { echo "signoff_current failed a report that lists the file's digest"; exit 1; }
	@if python3 scripts/signoff_current.py $(CHECKS_BUILD)/signoff_current/stale $(SIGNOFF_CURRENT_CASE) \
	    > $(CHECKS_BUILD)/signoff_current/stale.log 2>&1; then \
	    cat $(CHECKS_BUILD)/signoff_current/stale.log; echo "signoff_current passed a report of another digest"; exit 1; \
	fi
	@grep -q "has changed since the sign-off run" $(CHECKS_BUILD)/signoff_current/stale.log \
	    || { cat $(CHECKS_BUILD)/signoff_current/stale.log; echo "signoff_current failed the stale report for another reason"; exit 1; }
	@if python3 scripts/signoff_current.py $(CHECKS_BUILD)/signoff_current/none $(SIGNOFF_CURRENT_CASE) \
	    > $(CHECKS_BUILD)/signoff_current/none.log 2>&1; then \
	    cat $(CHECKS_BUILD)/signoff_current/none.log; echo "signoff_current passed a folder without a report"; exit 1; \
	fi
	@grep -q "no sign-off run there, or it has not finished" $(CHECKS_BUILD)/signoff_current/none.log \
	    || { cat $(CHECKS_BUILD)/signoff_current/none.log; echo "signoff_current failed the empty folder for another reason"; exit 1; }
	@echo "signoff_current passes the current report and fails the stale one and the missing one"

# Lock-step comparison of the RTL against an earlier commit's (scripts/lockstep/lockstep.py): every test of the
# top's testbench drives both engines, whose outputs and probed internal signals must agree on every cycle. The
# reference is the last commit before the crossbar's requests became registered one-hot masks; the probes say
# that the masks equal the earlier decode of valid and tile. It reads the reference RTL from git, and applies
# to it the fault mends made since (tests/cases/lockstep_fixes.patch), which change what the engine does.
LOCKSTEP_REF ?= dda658c
LOCKSTEP_PATCH ?= tests/cases/lockstep_fixes.patch
LOCKSTEP_PROBES ?= tests/cases/lockstep_probes.txt
LOCKSTEP_JOBS ?= 4
.PHONY: lockstep lockstep-negative
lockstep: $(CHECKS_CELLS)
	python3 scripts/lockstep/lockstep.py --ref $(LOCKSTEP_REF) --ref-patch $(LOCKSTEP_PATCH) --out $(CHECKS_BUILD)/lockstep --cells $(CHECKS_CELLS) \
	    --probes $(LOCKSTEP_PROBES) -j $(LOCKSTEP_JOBS)

# With a fault put in the migration controller's mask by hand (tests/cases/lockstep_fault.json, applied to a copy),
# the migration test must fail on probe 0.
lockstep-negative: $(CHECKS_CELLS)
	@mkdir -p $(CHECKS_BUILD)/lockstep-negative
	@if python3 scripts/lockstep/lockstep.py --ref $(LOCKSTEP_REF) --ref-patch $(LOCKSTEP_PATCH) --out $(CHECKS_BUILD)/lockstep-negative \
	    --cells $(CHECKS_CELLS) --probes $(LOCKSTEP_PROBES) --test migrate_load -j 1 \
	    --fault tests/cases/lockstep_fault.json > $(CHECKS_BUILD)/lockstep-negative/run.log 2>&1; then \
	    cat $(CHECKS_BUILD)/lockstep-negative/run.log; echo "lockstep passed a controller with a fault put in"; exit 1; \
	fi
	@grep -q "lockstep: cycle [0-9]*: probe 0 differs" $(CHECKS_BUILD)/lockstep-negative/run.log \
	    || { cat $(CHECKS_BUILD)/lockstep-negative/run.log; echo "lockstep failed, but not on the migration mask"; exit 1; }
	@grep "LOCKSTEP FAIL" $(CHECKS_BUILD)/lockstep-negative/run.log | head -2
	@echo "lockstep finds the fault in the migration controller's mask"

# Stand-in for the sign-off's drc item on the banks (signoff/pending): every M4.S.2 marker of the top's sign-off
# run must lie between a signal pin and a supply pin of the kit's bank LEF, 24 nm apart on one track.
BANK_LEF := $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef
BANK_PIN_GAPS = python3 scripts/check_bank_pin_gaps.py --lef $(BANK_LEF) --macro fakeram_256x128 --layer M4 --rule M4.S.2
.PHONY: check-bank-pin-gaps check-bank-pin-gaps-negative
check-bank-pin-gaps:
	$(BANK_PIN_GAPS) --violations $(BUILD)/signoff/cse-full/drc/violations.txt --def $(BUILD)/cse/6_final.def

# A marker in the gap of the case's bank passes; one beside the bank, in the gap to the tile, must fail.
check-bank-pin-gaps-negative:
	@mkdir -p $(CHECKS_BUILD)/bank_pin_gaps
	@$(BANK_PIN_GAPS) --violations tests/cases/bank_pin_gaps_in_gaps.txt --def tests/cases/bank_pin_gaps.def \
	    > $(CHECKS_BUILD)/bank_pin_gaps/in_gaps.log 2>&1 \
	    || { cat $(CHECKS_BUILD)/bank_pin_gaps/in_gaps.log; echo "bank pin gaps failed markers in the bank's own gaps"; exit 1; }
	@if $(BANK_PIN_GAPS) --violations tests/cases/bank_pin_gaps_outside.txt --def tests/cases/bank_pin_gaps.def \
	    > $(CHECKS_BUILD)/bank_pin_gaps/outside.log 2>&1; then \
	    cat $(CHECKS_BUILD)/bank_pin_gaps/outside.log; echo "bank pin gaps passed a marker outside the bank"; exit 1; \
	fi
	@grep -q "(409.900, 16.272) to (409.930, 16.296) lies in no gap" $(CHECKS_BUILD)/bank_pin_gaps/outside.log \
	    || { cat $(CHECKS_BUILD)/bank_pin_gaps/outside.log; echo "bank pin gaps failed, but not on that marker"; exit 1; }
	@grep "lies in no gap\|BANK PIN GAPS FAIL" $(CHECKS_BUILD)/bank_pin_gaps/outside.log
	@echo "bank pin gaps places the bank's own markers and fails the one outside"

# Connection state engine: build, checks and sign-off

SHELL := /bin/bash
BUILD ?= build
THREADS ?= 6
# Each level's flow stages run at a thread count of its own, kept fixed so that a rebuild repeats the recorded runs:
# the tile at 6 threads, the top at 12 (run records from the fourth pass on).
cse_tile_THREADS ?= 6
cse_THREADS ?= 12
# The top gets the mode ECO after routing (flow/scripts/eco_modes.tcl): its hold, setup and slew in every sign-off
# mode and corner, which the flow's own repair in the flow's mode does not see.
cse_MODE_ECO ?= 1
# Two rounds: the second repairs what the first round's new route moved (eco_modes.tcl).
cse_ECO_ROUNDS ?= 2
# Then a flavour pass: cells on setup paths take their SLVT twin in place, with every wire kept (eco_modes.tcl, 4).
cse_ECO_SWAP ?= 1
export TMPDIR := /tmp

.PHONY: all ci signoff
all: place

include flow/flow.mk
include tb/bench.mk
include protocol/model.mk
include scripts/checks.mk
include scripts/flat.mk
include scripts/ir.mk

ci:
	bash scripts/ci.sh

# Full sign-off of every level from a clean checkout to GDS, then the project's own checks (flat timing and the
# drop check read the top's sign-off run, so they come after it). Every step runs
# even after a failure, and the target fails if any step did.
.PHONY: signoff-top
signoff-top: $(BUILD)/cse/6_final.odb
	signoff run signoff/cse.toml --out $(BUILD)/signoff/cse-full -j $(THREADS)

SIGNOFF_STEPS := signoff-tile signoff-top check-bank-pin-gaps cse-check-scan checks fourstate-engine-netlist scan-shift-top check-vt-share-top \
	check-shift-edges flat-timing ir-heavy

signoff:
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	    $(MAKE) --no-print-directory $$step THREADS=$(THREADS) || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every step passed"

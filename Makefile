# Kenyaite-RAC build
SHELL := /bin/bash
export TMPDIR := /tmp
THREADS ?= 4
VERILATOR_MODELS = tb/models/fakeregfile_128x64.v tb/models/fakeram_256x128.v tb/models/fakeram7_64x256.v \
                   tb/models/ICGx1_ASAP7_75t_R.v

.PHONY: all lint bench function early check-floorplan ci signoff clean

all: place

# RTL AND BENCH
lint:
	verilator --lint-only -Wall $(sort $(wildcard rtl/*.sv)) $(VERILATOR_MODELS) --top-module rac

bench:
	signoff run signoff/rac.toml -j $(THREADS) --out build/signoff/bench --only lock,design,bench

function:
	signoff run signoff/rac.toml -j $(THREADS) --out build/signoff/function --only lock,design,bench,coverage,mutants

-include tests/xcheck/xcheck.mk

# MODEL CHECKING (outside CI)
-include murphi/model.mk

# PHYSICAL FLOW
-include flow/flow.mk
include flow/views.mk

early: $(PLACED_ODB)
	signoff run signoff/rac.toml -j $(THREADS) --out build/signoff/early --early $(PLACED_ODB)

check-floorplan: $(PLACED_ODB)
	$(FLOORPLAN_CHECK)

# LAYOUT TARGETS
.PHONY: check-layout check-layout-bad

# Any database from placement on; the starting utilization is read from the floorplan database.
DB ?= $(PLACED_ODB)
CHECK_BUILD = build/checks
LAYOUT_CHECK = CHECK_DB=$(DB) CHECK_FLOORPLAN=$(FLOORPLAN_ODB) CHECK_SETTINGS=flow/settings.tcl \
               openroad -no_init -no_splash -threads $(THREADS) -exit scripts/check_layout.tcl
LAYOUT_CASES = $(sort $(wildcard tests/cases/layout_*.tcl))

check-layout:
	@mkdir -p $(CHECK_BUILD)/layout
	$(LAYOUT_CHECK) 2>&1 | tee $(CHECK_BUILD)/layout/check.txt; exit $${PIPESTATUS[0]}

# Each case must fail the check and print every line that its header expects.
check-layout-bad:
	@mkdir -p $(CHECK_BUILD)/layout
	@wrong=0; for case in $(LAYOUT_CASES); do \
	  out=$(CHECK_BUILD)/layout/$$(basename $$case .tcl).txt; \
	  if CHECK_CASE=$$case $(LAYOUT_CHECK) > $$out 2>&1; then echo "$$case: the check passed"; wrong=1; continue; fi; \
	  bash scripts/expect_lines.sh $$case $$out || wrong=1; \
	done; [ $$wrong -eq 0 ]

# SCAN SHIFT
# Random bits shifted through every chain of the database's netlist with the kit's cell models in Icarus.
.PHONY: scan-shift scan-shift-bad
SCAN_CASES = $(sort $(wildcard tests/cases/scan_*.tcl))

scan-shift:
	FLOW_HOME=$(FLOW_HOME) scripts/scan_shift/run.sh $(DB) $(CHECK_BUILD)/scan

# Each case edits the netlist copy after the chains are traced, and the simulation must fail as its header expects.
scan-shift-bad:
	@mkdir -p $(CHECK_BUILD)/scan
	@wrong=0; for case in $(SCAN_CASES); do \
	  out=$(CHECK_BUILD)/scan/$$(basename $$case .tcl); \
	  if FLOW_HOME=$(FLOW_HOME) scripts/scan_shift/run.sh $(DB) $$out $$case > $$out.txt 2>&1; then \
	    echo "$$case: the simulation passed"; wrong=1; continue; fi; \
	  bash scripts/expect_lines.sh $$case $$out.txt || wrong=1; \
	done; [ $$wrong -eq 0 ]

# SIGN-OFF (outside CI)
# From a clean checkout this rebuilds the flow to GDS, runs the sign-off command on the routed design, and then the
# project's own checks of what the command does not measure. RECORD=--record renews runs/signoff.csv.
signoff: $(FINAL_GDS)
	signoff run signoff/rac.toml -j $(THREADS) --out build/signoff/rac $(RECORD); status=$$?; \
	$(MAKE) --no-print-directory check-layout DB=$(FINAL_ODB) || status=1; \
	$(MAKE) --no-print-directory scan-shift DB=$(FINAL_ODB) || status=1; \
	$(MAKE) --no-print-directory xcheck || status=1; \
	exit $$status

# CONTINUOUS INTEGRATION
ci:
	bash scripts/ci.sh

clean:
	rm -rf build/*

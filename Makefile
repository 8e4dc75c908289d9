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
-include tb/bench.mk

# MODEL CHECKING (outside CI)
-include murphi/model.mk

# PHYSICAL FLOW
-include flow/flow.mk
include flow/views.mk
-include eco/kit.mk

early: $(PLACED_ODB)
	signoff run signoff/rac.toml -j $(THREADS) --out build/signoff/early --early $(PLACED_ODB)

# LAYOUT TARGETS
.PHONY: check-floorplan check-floorplan-bad check-layout check-layout-bad

# One script checks any database from placement on against the floorplan, the flow's settings and the layout
# targets: the placed database in CI (check-floorplan) and the routed one at sign-off (check-layout DB=...). The
# outline and the starting utilization are read from the floorplan database.
DB ?= $(PLACED_ODB)
CHECK_BUILD = build/checks
LAYOUT_CHECK = FLOW_HOME=$(FLOW_HOME) CHECK_FLOORPLAN=$(FLOORPLAN_ODB) CHECK_SETTINGS=$(FLOW_SOURCE)/settings.tcl \
               openroad -no_init -no_splash -threads $(THREADS) -exit scripts/check_layout.tcl
FLOORPLAN_CASES = $(sort $(wildcard tests/cases/floorplan_*))
LAYOUT_CASES = $(sort $(wildcard tests/cases/layout_*.tcl))

check-floorplan: $(PLACED_ODB)
	@mkdir -p $(CHECK_BUILD)/layout
	CHECK_DB=$(PLACED_ODB) $(LAYOUT_CHECK) 2>&1 | tee $(CHECK_BUILD)/layout/placed.txt; exit $${PIPESTATUS[0]}

check-layout:
	@mkdir -p $(CHECK_BUILD)/layout
	CHECK_DB=$(DB) $(LAYOUT_CHECK) 2>&1 | tee $(CHECK_BUILD)/layout/check.txt; exit $${PIPESTATUS[0]}

# Each case must fail the check and print every line that its header expects. A Tcl case is sourced once the
# databases are read, and a DEF case stands in for the database.
define check_layout_cases
	@mkdir -p $(CHECK_BUILD)/layout
	@wrong=0; for case in $(1); do \
	  db=$(DB); script=; \
	  case $$case in *.def) db=$$case ;; *) script=$$case ;; esac; \
	  out=$(CHECK_BUILD)/layout/$$(basename $$case).txt; \
	  if CHECK_DB=$$db CHECK_CASE=$$script $(LAYOUT_CHECK) > $$out 2>&1; then echo "$$case: the check passed"; wrong=1; continue; fi; \
	  bash scripts/expect_lines.sh $$case $$out || wrong=1; \
	done; [ $$wrong -eq 0 ]
endef

check-floorplan-bad: $(PLACED_ODB)
	$(call check_layout_cases,$(FLOORPLAN_CASES))

check-layout-bad:
	$(call check_layout_cases,$(LAYOUT_CASES))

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
# From a clean checkout this rebuilds the frozen design to GDS and its kit-update ECO, runs the sign-off command on
# both, and then the project's own checks of what the command does not measure. RECORD=--record renews
# runs/signoff.csv.
signoff: $(FINAL_GDS) $(ECO_GDS)
	signoff run signoff/rac.toml -j $(THREADS) --out build/signoff/rac $(RECORD); status=$$?; \
	signoff run signoff/rac_eco.toml -j $(THREADS) --out build/signoff/rac_eco $(RECORD) || status=1; \
	$(MAKE) --no-print-directory check-layout DB=$(FINAL_ODB) || status=1; \
	$(MAKE) --no-print-directory check-layout DB=$(ECO_ODB) CHECK_BUILD=build/checks/eco || status=1; \
	$(MAKE) --no-print-directory scan-shift DB=$(FINAL_ODB) || status=1; \
	$(MAKE) --no-print-directory scan-shift DB=$(ECO_ODB) CHECK_BUILD=build/checks/eco || status=1; \
	$(MAKE) --no-print-directory check-banned BANNED_DB=$(ECO_ODB) || status=1; \
	$(MAKE) --no-print-directory pin-order || status=1; \
	$(MAKE) --no-print-directory xcheck || status=1; \
	$(MAKE) --no-print-directory xcheck-netlist || status=1; \
	exit $$status

# CONTINUOUS INTEGRATION
ci:
	bash scripts/ci.sh

clean:
	rm -rf build/*

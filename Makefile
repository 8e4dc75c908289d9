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

early: $(PLACED_ODB)
	signoff run signoff/rac.toml -j $(THREADS) --out build/signoff/early --early $(PLACED_ODB)

check-floorplan: $(PLACED_ODB)
	$(FLOORPLAN_CHECK)

# CONTINUOUS INTEGRATION
ci:
	bash scripts/ci.sh

clean:
	rm -rf build/*

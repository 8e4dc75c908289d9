# Kenyaite-RAC build
SHELL := /bin/bash
export TMPDIR := /tmp
THREADS ?= 4

.PHONY: all lint bench mutants coverage model early check-floorplan ci signoff clean

all: place

# RTL checks
lint:
	verilator --lint-only -Wall -Wno-MULTITOP -Itb/models rtl/*.sv tb/models/*.v* --top-module rac

bench:
	signoff run signoff/rac.toml --only lock,design,bench

mutants:
	signoff run signoff/rac.toml --only mutants

coverage:
	signoff run signoff/rac.toml --only coverage

# Model checking, outside CI
-include murphi/model.mk

# Physical flow
-include flow/flow.mk

early: place
	signoff run signoff/rac.toml --early $(PLACED_ODB)

check-floorplan: place
	$(FLOORPLAN_CHECK)

ci:
	bash scripts/ci.sh

signoff:
	bash scripts/signoff.sh

clean:
	rm -rf build/*

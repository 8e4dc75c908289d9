FLOW_SOURCE  := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
FLOW_BUILD   ?= build/flow
FLOW_THREADS ?= $(or $(THREADS),4)
FLOW_HOME    ?= /opt/orfs/flow
RTL_DIR      ?= rtl

# Synthesis leaves out the scan flops, which replace the flip-flops later, and DFFHQx4, which has no scan twin.
# SLVT flip-flops, latches and clock gates are kept out from the start, because the kit update bans them.
SLVT_SEQUENTIAL = *DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL ICG*_ASAP7_75t_SL
FLOW_DONT_USE   = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* $(SLVT_SEQUENTIAL)
SYNTH_DONT_USE  = $(FLOW_DONT_USE) SDF*

ORFS_WORK    = $(abspath $(FLOW_BUILD)/orfs)
ORFS_RESULTS = $(ORFS_WORK)/results/asap7/rac/base
ORFS_MAKE    = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
               DESIGN_CONFIG=$(abspath $(FLOW_SOURCE)/config.mk) WORK_HOME=$(ORFS_WORK) \
               RTL_DIR=$(abspath $(RTL_DIR)) DONT_USE_CELLS="$(SYNTH_DONT_USE)" NUM_CORES=$(FLOW_THREADS)

OPENROAD_STAGE = FLOW_HOME=$(FLOW_HOME) FLOW_BUILD=$(FLOW_BUILD) FLOW_DONT_USE="$(FLOW_DONT_USE)" \
                 openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit
FLOW_COMMON = $(FLOW_SOURCE)/setup.tcl $(FLOW_SOURCE)/settings.tcl $(FLOW_SOURCE)/scan.tcl constraints/rac_func.sdc

SYNTH_ODB     = $(FLOW_BUILD)/1_synth.odb
FLOORPLAN_ODB = $(FLOW_BUILD)/2_floorplan.odb
PDN_ODB       = $(FLOW_BUILD)/2_pdn.odb
PLACED_ODB    = $(FLOW_BUILD)/3_place.odb

.PHONY: synth floorplan pdn place place-image ir-estimate check-floorplan-bad

synth: $(SYNTH_ODB)
floorplan: $(FLOORPLAN_ODB)
pdn: $(PDN_ODB)
place: $(PLACED_ODB)

# SYNTHESIS
$(SYNTH_ODB): $(wildcard $(RTL_DIR)/*.sv) $(FLOW_SOURCE)/config.mk constraints/rac_func.sdc
	@mkdir -p $(FLOW_BUILD)/reports/synth $(FLOW_BUILD)/logs
	/usr/bin/time -f 'synth %e s' -o $(FLOW_BUILD)/logs/synth.time $(ORFS_MAKE) synth
	cp $(ORFS_RESULTS)/1_2_yosys.v $(FLOW_BUILD)/1_synth.v
	cp $(ORFS_WORK)/reports/asap7/rac/base/synth_stat.txt $(FLOW_BUILD)/reports/synth/
	cp $(ORFS_RESULTS)/1_synth.odb $@
	@cat $(FLOW_BUILD)/logs/synth.time

# FLOORPLAN, POWER GRID, PLACEMENT
$(FLOORPLAN_ODB): $(SYNTH_ODB) $(FLOW_SOURCE)/floorplan.tcl $(FLOW_COMMON)
	$(OPENROAD_STAGE) -log $(FLOW_BUILD)/logs/floorplan.log $(FLOW_SOURCE)/floorplan.tcl

$(PDN_ODB): $(FLOORPLAN_ODB) $(FLOW_SOURCE)/pdn.tcl $(FLOW_COMMON)
	$(OPENROAD_STAGE) -log $(FLOW_BUILD)/logs/pdn.log $(FLOW_SOURCE)/pdn.tcl

$(PLACED_ODB): $(PDN_ODB) $(FLOW_SOURCE)/place.tcl $(FLOW_COMMON)
	$(OPENROAD_STAGE) -log $(FLOW_BUILD)/logs/place.log $(FLOW_SOURCE)/place.tcl

# LAYOUT PICTURE
# The GUI renders without a display through Qt's offscreen platform.
place-image: $(PLACED_ODB)
	FLOW_BUILD=$(FLOW_BUILD) QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash $(FLOW_SOURCE)/image.tcl

# STATIC IR DROP ESTIMATE
ir-estimate: $(PLACED_ODB)
	$(OPENROAD_STAGE) -log $(FLOW_BUILD)/logs/ir.log $(FLOW_SOURCE)/ir.tcl

# FLOORPLAN CHECK
FLOORPLAN_CHECK = FLOW_HOME=$(FLOW_HOME) CHECK_FLOORPLAN=$(FLOORPLAN_ODB) CHECK_PLACED=$(PLACED_ODB) \
                  CHECK_SETTINGS=$(FLOW_SOURCE)/settings.tcl \
                  openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit scripts/check_floorplan.tcl

# Each case must fail the check and print every line that its header expects; the target passes only then.
FLOORPLAN_CASES = tests/cases/floorplan_moved_pin.tcl tests/cases/floorplan_signal_m8.tcl \
                  tests/cases/floorplan_seven_chains.tcl \
                  tests/cases/floorplan_turned_bank.def

check-floorplan-bad: $(PLACED_ODB)
	@mkdir -p $(FLOW_BUILD)/reports/check
	@wrong=0; for case in $(FLOORPLAN_CASES); do \
	  settings=$(FLOW_SOURCE)/settings.tcl; placed=$(PLACED_ODB); \
	  case $$case in *.def) placed=$$case ;; *) settings=$$case ;; esac; \
	  out=$(FLOW_BUILD)/reports/check/$$(basename $$case).txt; \
	  if FLOW_HOME=$(FLOW_HOME) CHECK_FLOORPLAN=$(FLOORPLAN_ODB) CHECK_PLACED=$$placed CHECK_SETTINGS=$$settings \
	     openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $$out 2>&1; then \
	    echo "$$case: the check passed"; wrong=1; continue; fi; \
	  sed -n 's/^# expect: //p' $$case > $$out.expected; \
	  if [ ! -s $$out.expected ]; then echo "$$case: no expected lines"; wrong=1; continue; fi; \
	  missing=0; \
	  while IFS= read -r line; do \
	    if ! grep -qF -- "$$line" $$out; then echo "$$case: no line '$$line'"; missing=1; fi; \
	  done < $$out.expected; \
	  if [ $$missing -eq 0 ]; then echo "$$case: failed as expected"; else wrong=1; fi; \
	done; [ $$wrong -eq 0 ]

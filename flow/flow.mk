FLOW_SOURCE  := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
FLOW_BUILD   ?= build/flow
FLOW_THREADS ?= 4
FLOW_HOME    ?= /opt/orfs/flow
RTL_DIR      ?= rtl

# Scan twins replace the flip-flops later, and DFFHQx4 has none. SLVT flip-flops, latches and clock gates are kept
# out from the start, because the kit update bans them.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_ASAP7* *DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL \
                DLL*_ASAP7_75t_SL ICG*_ASAP7_75t_SL

ORFS_WORK    = $(abspath $(FLOW_BUILD)/orfs)
ORFS_RESULTS = $(ORFS_WORK)/results/asap7/rac/base
ORFS_MAKE    = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
               DESIGN_CONFIG=$(abspath $(FLOW_SOURCE)/config.mk) WORK_HOME=$(ORFS_WORK) \
               RTL_DIR=$(abspath $(RTL_DIR)) DONT_USE_CELLS="$(FLOW_DONT_USE)" NUM_CORES=$(FLOW_THREADS)

OPENROAD_STAGE = FLOW_HOME=$(FLOW_HOME) FLOW_BUILD=$(FLOW_BUILD) FLOW_DONT_USE="$(FLOW_DONT_USE)" \
                 openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit

FLOW_COMMON = $(FLOW_SOURCE)/setup.tcl $(FLOW_SOURCE)/settings.tcl constraints/rac_func.sdc

.PHONY: synth floorplan pdn place check_floorplan

synth: $(FLOW_BUILD)/synth.odb
floorplan: $(FLOW_BUILD)/floorplan.odb
pdn: $(FLOW_BUILD)/pdn.odb
place: $(FLOW_BUILD)/place.odb

# SYNTHESIS
$(FLOW_BUILD)/synth.odb: $(wildcard $(RTL_DIR)/*.sv) $(FLOW_SOURCE)/config.mk constraints/rac_func.sdc
	@mkdir -p $(FLOW_BUILD)/reports/synth $(FLOW_BUILD)/logs
	/usr/bin/time -f 'synth %e s' -o $(FLOW_BUILD)/logs/synth.time $(ORFS_MAKE) synth
	cp $(ORFS_RESULTS)/1_2_yosys.v $(FLOW_BUILD)/synth.v
	cp $(ORFS_WORK)/reports/asap7/rac/base/synth_stat.txt $(FLOW_BUILD)/reports/synth/
	cp $(ORFS_RESULTS)/1_synth.odb $@
	@cat $(FLOW_BUILD)/logs/synth.time

# FLOORPLAN, POWER GRID, PLACEMENT
$(FLOW_BUILD)/floorplan.odb: $(FLOW_BUILD)/synth.odb $(FLOW_SOURCE)/floorplan.tcl $(FLOW_COMMON)
	$(OPENROAD_STAGE) -log $(FLOW_BUILD)/logs/floorplan.log $(FLOW_SOURCE)/floorplan.tcl

$(FLOW_BUILD)/pdn.odb: $(FLOW_BUILD)/floorplan.odb $(FLOW_SOURCE)/pdn.tcl $(FLOW_COMMON)
	$(OPENROAD_STAGE) -log $(FLOW_BUILD)/logs/pdn.log $(FLOW_SOURCE)/pdn.tcl

$(FLOW_BUILD)/place.odb: $(FLOW_BUILD)/pdn.odb $(FLOW_SOURCE)/place.tcl $(FLOW_COMMON)
	$(OPENROAD_STAGE) -log $(FLOW_BUILD)/logs/place.log $(FLOW_SOURCE)/place.tcl

# FLOORPLAN CHECK
check_floorplan: $(FLOW_BUILD)/place.odb
	$(OPENROAD_STAGE) scripts/check_floorplan.tcl $(FLOW_BUILD)/place.odb $(FLOW_SOURCE)/settings.tcl

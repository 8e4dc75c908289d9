FLOW_SOURCE  := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
FLOW_BUILD   ?= build/flow
# Thread counts are pinned, because placement, repair and routing give other results at another count. Synthesis
# to placement runs on 8, as in CI beside the function checks, and the stages from the clock tree on run on 12.
PLACE_THREADS ?= 8
ROUTE_THREADS ?= 12
FLOW_THREADS  ?= $(ROUTE_THREADS)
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
               RTL_DIR=$(abspath $(RTL_DIR)) DONT_USE_CELLS="$(SYNTH_DONT_USE)" NUM_CORES=$(PLACE_THREADS)

OPENROAD_STAGE = FLOW_HOME=$(FLOW_HOME) FLOW_BUILD=$(FLOW_BUILD) FLOW_DONT_USE="$(FLOW_DONT_USE)" \
                 openroad -no_init -no_splash -exit
# Design-wide settings feed every stage, and each stage's own settings only that stage, so a change reruns the
# stage that reads it and those after it.
FLOW_COMMON = $(FLOW_SOURCE)/setup.tcl $(FLOW_SOURCE)/settings.tcl constraints/rac_func.sdc
SETTINGS    = $(FLOW_SOURCE)/settings

# A stage runs again when the content of its inputs changes, not their dates. Each stage has a stamp that holds
# the hashes of its inputs, and the stamp is rewritten only when they differ, so make sees it as newer only then.
STAMPS = $(FLOW_BUILD)/stamps
define update_stamp
@mkdir -p $(@D)
@sha256sum $(filter-out FORCE,$^) > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# Detailed route of the changed nets of a database (flow/route_changed.tcl): session, build folder, stage,
# threads, database in and out, and an optional line that goes into the stage's no_access.txt before the first
# attempt, which then routes every net. An attempt that stops on pins without access (DRT-1231) is followed by
# one that routes every net again.
define route_changed
	@mkdir -p $(2)/logs $(2)/reports/$(3)
	@rm -f $(2)/reports/$(3)/no_access.txt
	$(if $(7),@echo "$(7)" > $(2)/reports/$(3)/no_access.txt)
	@for attempt in 1 2; do \
	  log=$(2)/logs/$(3)_$$attempt.log; \
	  echo "detailed route, attempt $$attempt, log $$log"; \
	  ROUTE_STAGE=$(3) ROUTE_IN=$(5) ROUTE_OUT=$(6) $(1) -threads $(4) -log $$log $(FLOW_SOURCE)/route_changed.tcl \
	    > /dev/null && exit 0; \
	  pins=$$(grep -o 'DRT-1231\] Pin [^ ]*' $$log | cut -d' ' -f3); \
	  if [ -z "$$pins" ]; then tail -20 $$log; exit 1; fi; \
	  echo "$$pins" >> $(2)/reports/$(3)/no_access.txt; \
	  echo "attempt $$attempt stopped on pins without access: $$pins"; \
	done; exit 1
endef

SYNTH_ODB     = $(FLOW_BUILD)/1_synth.odb
FLOORPLAN_ODB = $(FLOW_BUILD)/2_floorplan.odb
PDN_ODB       = $(FLOW_BUILD)/2_pdn.odb
PLACED_ODB    = $(FLOW_BUILD)/3_place.odb
CTS_ODB       = $(FLOW_BUILD)/4_cts.odb
GRT_ODB       = $(FLOW_BUILD)/5_1_grt.odb
ROUTE_ODB     = $(FLOW_BUILD)/5_route.odb
SHIFT_ODB     = $(FLOW_BUILD)/5_2_shift.odb
REPAIR_PLACED_ODB = $(FLOW_BUILD)/5_3_repair.odb
REPAIR_ODB    = $(FLOW_BUILD)/5_4_route.odb
REPAIR_2_PLACED_ODB = $(FLOW_BUILD)/5_5_repair.odb
REPAIR_2_ODB  = $(FLOW_BUILD)/5_6_route.odb
SWAP_ODB      = $(FLOW_BUILD)/5_7_swap.odb
FINAL_ODB     = $(FLOW_BUILD)/6_final.odb
FINAL_GDS     = $(FLOW_BUILD)/6_final.gds

.PHONY: synth floorplan pdn place cts grt route repair finish gds place-image final-image ir-estimate

synth: $(SYNTH_ODB)
floorplan: $(FLOORPLAN_ODB)
pdn: $(PDN_ODB)
place: $(PLACED_ODB)
cts: $(CTS_ODB)
grt: $(GRT_ODB)
route: $(ROUTE_ODB)
repair: $(REPAIR_ODB)
finish: $(FINAL_ODB)
gds: $(FINAL_GDS)

# SYNTHESIS
$(STAMPS)/synth.sha: $(wildcard $(RTL_DIR)/*.sv) $(FLOW_SOURCE)/config.mk $(FLOW_SOURCE)/synth.tcl constraints/rac_func.sdc FORCE
	$(update_stamp)

$(SYNTH_ODB): $(STAMPS)/synth.sha
	@mkdir -p $(FLOW_BUILD)/reports/synth $(FLOW_BUILD)/logs
	/usr/bin/time -f 'synth %e s' -o $(FLOW_BUILD)/logs/synth.time $(ORFS_MAKE) synth
	cp $(ORFS_RESULTS)/1_2_yosys.v $(FLOW_BUILD)/1_synth.v
	cp $(ORFS_WORK)/reports/asap7/rac/base/synth_stat.txt $(ORFS_WORK)/reports/asap7/rac/base/synth_clock_gates.txt \
	   $(FLOW_BUILD)/reports/synth/
	cp $(ORFS_RESULTS)/1_synth.odb $@
	@cat $(FLOW_BUILD)/logs/synth.time

# FLOORPLAN, POWER GRID, PLACEMENT
$(STAMPS)/floorplan.sha: $(SYNTH_ODB) $(FLOW_SOURCE)/floorplan.tcl $(FLOW_COMMON) FORCE
	$(update_stamp)

$(FLOORPLAN_ODB): $(STAMPS)/floorplan.sha
	$(OPENROAD_STAGE) -threads $(PLACE_THREADS) -log $(FLOW_BUILD)/logs/floorplan.log $(FLOW_SOURCE)/floorplan.tcl

$(STAMPS)/pdn.sha: $(FLOORPLAN_ODB) $(FLOW_SOURCE)/pdn.tcl $(SETTINGS)/pdn.tcl $(FLOW_COMMON) FORCE
	$(update_stamp)

$(PDN_ODB): $(STAMPS)/pdn.sha
	$(OPENROAD_STAGE) -threads $(PLACE_THREADS) -log $(FLOW_BUILD)/logs/pdn.log $(FLOW_SOURCE)/pdn.tcl

$(STAMPS)/place.sha: $(PDN_ODB) $(FLOW_SOURCE)/place.tcl $(FLOW_SOURCE)/scan.tcl $(SETTINGS)/place.tcl $(FLOW_COMMON) FORCE
	$(update_stamp)

$(PLACED_ODB): $(STAMPS)/place.sha
	$(OPENROAD_STAGE) -threads $(PLACE_THREADS) -log $(FLOW_BUILD)/logs/place.log $(FLOW_SOURCE)/place.tcl

# CLOCK TREE
$(STAMPS)/cts.sha: $(PLACED_ODB) $(FLOW_SOURCE)/cts.tcl $(FLOW_SOURCE)/clock_leaves.tcl $(FLOW_SOURCE)/clock_report.tcl $(FLOW_SOURCE)/clock_balance.tcl \
                   $(SETTINGS)/cts.tcl $(FLOW_COMMON) FORCE
	$(update_stamp)

$(CTS_ODB): $(STAMPS)/cts.sha
	$(OPENROAD_STAGE) -threads $(ROUTE_THREADS) -log $(FLOW_BUILD)/logs/cts.log $(FLOW_SOURCE)/cts.tcl

# ROUTING AND FINISHING
$(STAMPS)/grt.sha: $(CTS_ODB) $(FLOW_SOURCE)/grt.tcl $(FLOW_SOURCE)/clock_report.tcl \
                   $(SETTINGS)/cts.tcl $(SETTINGS)/grt.tcl $(FLOW_COMMON) FORCE
	$(update_stamp)

$(GRT_ODB): $(STAMPS)/grt.sha
	$(OPENROAD_STAGE) -threads $(ROUTE_THREADS) -log $(FLOW_BUILD)/logs/grt.log $(FLOW_SOURCE)/grt.tcl

$(STAMPS)/route.sha: $(GRT_ODB) $(FLOW_SOURCE)/route.tcl $(SETTINGS)/route.tcl $(FLOW_COMMON) FORCE
	$(update_stamp)

$(ROUTE_ODB): $(STAMPS)/route.sha
	$(OPENROAD_STAGE) -threads $(ROUTE_THREADS) -log $(FLOW_BUILD)/logs/route.log $(FLOW_SOURCE)/route.tcl

# POST-ROUTE REPAIR
# Two repair stages on the routed design: hold in shift mode, with ring_clk's root trimmed (5_2_shift.odb); slew,
# capacitance, setup and hold in functional mode (5_3_repair.odb). The nets that they changed are then routed in
# detail beside the wires of the rest (5_4_route.odb). A second functional repair on the extraction of that route
# mends what the first one's new nets miss once they are routed (5_5_repair.odb, 5_6_route.odb), and threshold
# swaps timed on the extraction of the routed design, which keep every wire, take the last misses (5_7_swap.odb).
REPAIR_COMMON = $(FLOW_SOURCE)/repair_common.tcl $(FLOW_SOURCE)/extract.tcl $(FLOW_SOURCE)/clock_report.tcl \
                $(SETTINGS)/cts.tcl $(SETTINGS)/repair.tcl $(FLOW_COMMON)

$(STAMPS)/repair_shift.sha: $(ROUTE_ODB) $(FLOW_SOURCE)/repair_shift.tcl $(FLOW_SOURCE)/clock_balance.tcl \
                            $(FLOW_SOURCE)/swap_common.tcl constraints/rac_shift.sdc $(REPAIR_COMMON) FORCE
	$(update_stamp)

$(SHIFT_ODB): $(STAMPS)/repair_shift.sha
	REPAIR_STAGE=repair_shift REPAIR_IN=5_route.odb REPAIR_OUT=5_2_shift.odb \
	  $(OPENROAD_STAGE) -threads $(ROUTE_THREADS) -log $(FLOW_BUILD)/logs/repair_shift.log $(FLOW_SOURCE)/repair_shift.tcl

$(STAMPS)/repair.sha: $(SHIFT_ODB) $(FLOW_SOURCE)/repair.tcl $(FLOW_SOURCE)/slew_split.tcl $(SETTINGS)/slew.tcl \
                      $(REPAIR_COMMON) FORCE
	$(update_stamp)

$(REPAIR_PLACED_ODB): $(STAMPS)/repair.sha
	REPAIR_STAGE=repair REPAIR_IN=5_2_shift.odb REPAIR_OUT=5_3_repair.odb \
	  $(OPENROAD_STAGE) -threads $(ROUTE_THREADS) -log $(FLOW_BUILD)/logs/repair.log $(FLOW_SOURCE)/repair.tcl

$(STAMPS)/repair_route.sha: $(REPAIR_PLACED_ODB) $(FLOW_SOURCE)/route_changed.tcl $(SETTINGS)/route.tcl $(FLOW_COMMON) FORCE
	$(update_stamp)

$(REPAIR_ODB): $(STAMPS)/repair_route.sha
	$(call route_changed,$(OPENROAD_STAGE),$(FLOW_BUILD),repair_route,$(ROUTE_THREADS),5_3_repair.odb,5_4_route.odb)

$(STAMPS)/repair_2.sha: $(REPAIR_ODB) $(FLOW_SOURCE)/repair.tcl $(FLOW_SOURCE)/slew_split.tcl $(SETTINGS)/slew.tcl \
                        $(REPAIR_COMMON) FORCE
	$(update_stamp)

$(REPAIR_2_PLACED_ODB): $(STAMPS)/repair_2.sha
	REPAIR_STAGE=repair_2 REPAIR_IN=5_4_route.odb REPAIR_OUT=5_5_repair.odb \
	  $(OPENROAD_STAGE) -threads $(ROUTE_THREADS) -log $(FLOW_BUILD)/logs/repair_2.log $(FLOW_SOURCE)/repair.tcl

$(STAMPS)/repair_route_2.sha: $(REPAIR_2_PLACED_ODB) $(FLOW_SOURCE)/route_changed.tcl $(SETTINGS)/route.tcl $(FLOW_COMMON) FORCE
	$(update_stamp)

$(REPAIR_2_ODB): $(STAMPS)/repair_route_2.sha
	$(call route_changed,$(OPENROAD_STAGE),$(FLOW_BUILD),repair_route_2,$(ROUTE_THREADS),5_5_repair.odb,5_6_route.odb)

$(STAMPS)/swap.sha: $(REPAIR_2_ODB) $(FLOW_SOURCE)/swap.tcl $(FLOW_SOURCE)/swap_common.tcl $(FLOW_SOURCE)/db_util.tcl \
                    $(FLOW_COMMON) FORCE
	$(update_stamp)

$(SWAP_ODB): $(STAMPS)/swap.sha
	SWAP_STAGE=swap SWAP_IN=5_6_route.odb SWAP_OUT=5_7_swap.odb \
	  $(OPENROAD_STAGE) -threads $(ROUTE_THREADS) -log $(FLOW_BUILD)/logs/swap.log $(FLOW_SOURCE)/swap.tcl

$(STAMPS)/finish.sha: $(SWAP_ODB) $(FLOW_SOURCE)/finish.tcl $(FLOW_SOURCE)/clock_report.tcl $(SETTINGS)/finish.tcl \
                      $(FLOW_COMMON) FORCE
	$(update_stamp)

$(FINAL_ODB): $(STAMPS)/finish.sha
	$(OPENROAD_STAGE) -threads $(ROUTE_THREADS) -log $(FLOW_BUILD)/logs/finish.log $(FLOW_SOURCE)/finish.tcl

# GDS
# KLayout reads the final DEF with the kit's LEFs and merges the cells' GDS, mapping layers by the platform's
# technology file. The tech file is generated next to the DEF, because its LEF paths count from the DEF's folder.
# The fakeram and fakeregfile macros have no layout, so their cells stay empty.
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
GDS_LEFS     = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
               $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
               $(foreach macro,fakeregfile_128x64 fakeram_256x128 fakeram7_64x256,$(PLATFORM_DIR)/lef/$(macro).lef)
GDS_CELLS    = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(STAMPS)/gds.sha: $(FINAL_ODB) FORCE
	$(update_stamp)

$(FINAL_GDS): $(STAMPS)/gds.sha
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(FLOW_BUILD)/klayout.lyt --lef-files $(GDS_LEFS) --reference-dir $(abspath $(FLOW_BUILD))
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=rac -rd in_def=$(abspath $(FLOW_BUILD))/6_final.def \
	  -rd in_files="$(GDS_CELLS)" -rd seal_file="" -rd out_file=$(abspath $@) \
	  -rd tech_file=$(abspath $(FLOW_BUILD))/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_BUILD)/logs/gds.log 2>&1 || (tail -20 $(FLOW_BUILD)/logs/gds.log; exit 1)
	@grep -E "ERROR|error" $(FLOW_BUILD)/logs/gds.log && exit 1 || true

# LAYOUT PICTURE
# The GUI renders without a display through Qt's offscreen platform.
place-image: $(PLACED_ODB)
	FLOW_BUILD=$(FLOW_BUILD) IMAGE_STAGE=place QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash $(FLOW_SOURCE)/image.tcl

# The routed picture is reduced to 800 pixels and 32 colours (ImageMagick) for doc/images/route.png.
final-image: $(FINAL_ODB)
	FLOW_BUILD=$(FLOW_BUILD) IMAGE_STAGE=finish QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash $(FLOW_SOURCE)/image.tcl
	convert $(FLOW_BUILD)/reports/finish/layout.png -resize 800x -colors 32 -strip PNG8:doc/images/route.png

# STATIC IR DROP ESTIMATE
ir-estimate: $(PLACED_ODB)
	$(OPENROAD_STAGE) -threads $(PLACE_THREADS) -log $(FLOW_BUILD)/logs/ir.log $(FLOW_SOURCE)/ir.tcl

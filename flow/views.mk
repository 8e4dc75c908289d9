# HAND-OFF VIEWS
# Each database gets its views from the Liberty folder and the RC rules of the kit that it was closed on, into a
# folder of its own. Every view is written in an OpenROAD session of its own, and the timing models one corner a
# session, because a session with several corners gives every model the slow clock-to-output.
# $(call hand_off_views,TARGET,DATABASE,LIBERTY_FOLDER,RC_FOLDER,OUTPUT_FOLDER) makes TARGET and a TARGET-PART
# for each of VIEWS_PARTS. The RC folder holds setRC.tcl and rcx_patterns.rules, and the GDS and SPEF are taken
# from beside the database.
VIEWS_CLOCK_TREE ?= 1
PIN_ORDER = openroad -no_init -no_splash -exit scripts/pin_order.tcl
VIEWS_PARTS = gds lef lib-ss lib-tt lib-ff netlist spef sdc-func sdc-shift pins

define hand_off_views
.PHONY: $(1) $(foreach part,$(VIEWS_PARTS),$(1)-$(part))

$(1): $(foreach part,$(VIEWS_PARTS),$(1)-$(part))

# The GDS comes from the flow's last stage and is only checked and copied here.
$(1)-gds:
	@test -s $(basename $(2)).gds || { echo "no GDS at $(basename $(2)).gds"; exit 1; }
	@mkdir -p $(5)
	cp $(basename $(2)).gds $(5)/rac.gds

$(foreach part,lef lib-ss lib-tt lib-ff netlist spef sdc-func sdc-shift,$(1)-$(part)):
	@mkdir -p $(5)/logs
	VIEW=$$(patsubst $(1)-%,%,$$@) FLOW_HOME=$(FLOW_HOME) VIEWS_DB=$(2) VIEWS_LIBERTY=$(3) VIEWS_RC=$(4) \
	  VIEWS_OUT=$(5) VIEWS_SPEF=$(basename $(2)).spef VIEWS_CLOCK_TREE=$(VIEWS_CLOCK_TREE) \
	  openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit -log $(5)/logs/$$@.log $(FLOW_SOURCE)/views.tcl

$(1)-pins:
	PIN_DB=$(2) PIN_OUT=$(5)/rac_pins.csv $(PIN_ORDER)
endef

# FROZEN DESIGN AND ECO
KIT_BUILD ?= build/kit
$(eval $(call hand_off_views,views,$(FINAL_ODB),$(PLATFORM_DIR)/lib/NLDM,$(PLATFORM_DIR),build/views))
$(eval $(call hand_off_views,views-eco,build/eco/7_eco.odb,$(KIT_BUILD)/lib/NLDM,$(KIT_BUILD),build/views/eco))

# PIN ORDER
# The ECO keeps every pin where the frozen design has it, so the two pin order files must be equal.
.PHONY: pin-order pin-order-bad
PIN_CASES = $(sort $(wildcard tests/cases/pin_order_*.tcl))

pin-order: views-pins views-eco-pins
	PIN_REFERENCE=build/views/rac_pins.csv PIN_COMPARE=build/views/eco/rac_pins.csv $(PIN_ORDER)

# Each case changes the frozen database in memory before its pins are written, and the comparison must fail as
# its header expects.
pin-order-bad: views-pins
	@mkdir -p build/handoff/cases
	@wrong=0; for case in $(PIN_CASES); do \
	  out=build/handoff/cases/$$(basename $$case .tcl); \
	  if ! PIN_DB=$(FINAL_ODB) PIN_OUT=$$out.csv PIN_CASE=$$case $(PIN_ORDER) > $$out.txt 2>&1; then \
	    echo "$$case: no pin order written"; cat $$out.txt; wrong=1; continue; fi; \
	  if PIN_REFERENCE=build/views/rac_pins.csv PIN_COMPARE=$$out.csv $(PIN_ORDER) >> $$out.txt 2>&1; then \
	    echo "$$case: the comparison passed"; wrong=1; continue; fi; \
	  bash scripts/expect_lines.sh $$case $$out.txt || wrong=1; \
	done; [ $$wrong -eq 0 ]

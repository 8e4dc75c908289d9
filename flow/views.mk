# HAND-OFF VIEWS
# Every view is written from the final database, one OpenROAD session each, and the timing models one corner a
# session, because a session with several corners gives every model the slow clock-to-output.
VIEWS_DB         ?= $(FLOW_BUILD)/6_final.odb
VIEWS_GDS        ?= $(FLOW_BUILD)/6_final.gds
VIEWS_SPEF       ?= $(FLOW_BUILD)/6_final.spef
VIEWS_BUILD      ?= build/views
VIEWS_CLOCK_TREE ?= 1
VIEWS_SESSION = FLOW_HOME=$(FLOW_HOME) FLOW_DONT_USE="$(FLOW_DONT_USE)" VIEWS_DB=$(VIEWS_DB) VIEWS_OUT=$(VIEWS_BUILD) \
                VIEWS_SPEF=$(VIEWS_SPEF) VIEWS_CLOCK_TREE=$(VIEWS_CLOCK_TREE) \
                openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit

.PHONY: views views-gds views-lef views-lib-ss views-lib-tt views-lib-ff views-netlist views-spef views-sdc

views: views-gds views-lef views-lib-ss views-lib-tt views-lib-ff views-netlist views-spef views-sdc

# The GDS comes from the flow's last stage and is only checked and copied here.
views-gds:
	@test -s $(VIEWS_GDS) || { echo "no GDS at $(VIEWS_GDS)"; exit 1; }
	@mkdir -p $(VIEWS_BUILD)
	cp $(VIEWS_GDS) $(VIEWS_BUILD)/rac.gds

views-lef views-netlist views-spef views-sdc views-lib-ss views-lib-tt views-lib-ff:
	@mkdir -p $(VIEWS_BUILD)/logs
	VIEW=$(patsubst views-%,%,$@) $(VIEWS_SESSION) -log $(VIEWS_BUILD)/logs/$@.log $(FLOW_SOURCE)/views.tcl

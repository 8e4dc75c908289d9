# Four-state reset check in Icarus
XCHECK_DIR ?= build/xcheck
XCHECK_BAD ?= tests/cases/xcheck_unreset_credit.patch

.PHONY: xcheck xcheck-bad xcheck-netlist

xcheck:
	bash tests/xcheck/run_xcheck.sh $(XCHECK_DIR)/rac

# The credit counter of both verdict lanes loses its reset, so the taps must show an unknown tready
xcheck-bad:
	bash tests/xcheck/run_xcheck.sh $(XCHECK_DIR)/bad $(XCHECK_BAD)

# The same check on the synthesized netlist, whose inferred clock gates the RTL does not have, with the kit's cell
# models
XCHECK_NETLIST ?= build/flow/1_synth.v
xcheck-netlist:
	XCHECK_NETLIST=$(XCHECK_NETLIST) bash tests/xcheck/run_xcheck.sh $(XCHECK_DIR)/netlist

# Four-state reset check in Icarus
XCHECK_DIR ?= build/xcheck
XCHECK_BAD ?= tests/cases/xcheck_unreset_credit.patch

.PHONY: xcheck xcheck-bad

xcheck:
	bash tests/xcheck/run_xcheck.sh $(XCHECK_DIR)/rac

# The credit counter of both verdict lanes loses its reset, so the taps must show an unknown tready
xcheck-bad:
	bash tests/xcheck/run_xcheck.sh $(XCHECK_DIR)/bad $(XCHECK_BAD)

# Scan shift and four-state simulations

# The top netlist is rewritten by its final stage, so both paths can be given on the command line.
SCAN_TILE_NETLIST ?= build/signoff_tile_full/layout/final.v
SCAN_TOP_NETLIST ?= build/top/6_final.v
VERIFY_BUILD ?= build/verify

.PHONY: scan-sim four-state selftest-scan-sim selftest-four-state

scan-sim:
	@mkdir -p $(VERIFY_BUILD)
	set -o pipefail; TILE_NETLIST=$(SCAN_TILE_NETLIST) TOP_NETLIST=$(SCAN_TOP_NETLIST) SCAN_BUILD=$(VERIFY_BUILD)/scan_shift \
		SCAN_THREADS=4 scripts/scan_shift_sim.sh 2>&1 | tee $(VERIFY_BUILD)/scan_shift.log

four-state:
	@mkdir -p $(VERIFY_BUILD)
	set -o pipefail; FOUR_STATE_BUILD=$(VERIFY_BUILD)/four_state scripts/four_state_sim.sh 2>&1 | tee $(VERIFY_BUILD)/four_state.log

selftest-scan-sim:
	TILE_NETLIST=$(SCAN_TILE_NETLIST) TOP_NETLIST=$(SCAN_TOP_NETLIST) SELFTEST_BUILD=$(VERIFY_BUILD)/selftest_scan_shift \
		scripts/selftest_scan_shift.sh

selftest-four-state:
	SELFTEST_BUILD=$(VERIFY_BUILD)/selftest_four_state scripts/selftest_four_state.sh

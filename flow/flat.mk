# Flat timing of clutter_gen with every tile read as its routed netlist

FLAT_BUILD ?= build/flat
FLAT_STA = sta -no_init -no_splash -threads 4 -exit

# inputs
# Both levels come from their sign-off runs, which wrote the netlists and the
# extraction of each corner.
FLAT_TILE_SIGNOFF ?= build/signoff_tile_full
FLAT_TOP_SIGNOFF ?= build/signoff_top_full
FLAT_TILE_NETLIST ?= $(FLAT_TILE_SIGNOFF)/layout/final.v
FLAT_TILE_SPEF_SLOW ?= $(FLAT_TILE_SIGNOFF)/parasitics/slow_1p08V_125C.spef
FLAT_TILE_SPEF_FAST ?= $(FLAT_TILE_SIGNOFF)/parasitics/fast_1p32V_m40C.spef
FLAT_TOP_NETLIST ?= $(FLAT_TOP_SIGNOFF)/layout/final.v
FLAT_TOP_SPEF_SLOW ?= $(FLAT_TOP_SIGNOFF)/parasitics/slow_1p08V_125C.spef
FLAT_TOP_SPEF_FAST ?= $(FLAT_TOP_SIGNOFF)/parasitics/fast_1p32V_m40C.spef
FLAT_SDC ?= flow/constraints/clutter_gen.sdc

FLAT_ENV = FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) FLAT_TILE_SPEF_SLOW=$(FLAT_TILE_SPEF_SLOW) \
	FLAT_TILE_SPEF_FAST=$(FLAT_TILE_SPEF_FAST) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
	FLAT_TOP_SPEF_SLOW=$(FLAT_TOP_SPEF_SLOW) FLAT_TOP_SPEF_FAST=$(FLAT_TOP_SPEF_FAST) FLAT_SDC=$(FLAT_SDC) FLAT_THREADS=4

.PHONY: flat-timing clock-sinks

# Both modes run, and the target fails if either does.
flat-timing:
	@mkdir -p $(FLAT_BUILD)
	@set -o pipefail; status=0; for mode in func shift; do \
		{ echo "Log of make flat-timing, mode $$mode"; \
			$(FLAT_ENV) FLAT_MODE=$$mode $(FLAT_STA) flow/checks/flat_timing.tcl; } 2>&1 \
			| tee $(FLAT_BUILD)/flat_timing_$$mode.log || status=1; \
	done; exit $$status

clock-sinks:
	@mkdir -p $(FLAT_BUILD)
	@set -o pipefail; { echo "Log of make clock-sinks"; $(FLAT_ENV) $(FLAT_STA) flow/checks/clock_sinks.tcl; } 2>&1 \
		| tee $(FLAT_BUILD)/clock_sinks.log

# Clutter generator builds

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

include flow/common.mk

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

TILE_BUILD ?= build/tile
export TILE_BUILD
TILE_ORFS = $(abspath $(TILE_BUILD))/orfs
TILE_ORFS_RESULTS = $(TILE_ORFS)/results/$(PLATFORM)/$(TILE_DESIGN)/base
TILE_ORFS_REPORTS = $(TILE_ORFS)/reports/$(PLATFORM)/$(TILE_DESIGN)/base
TILE_LOGS = $(TILE_BUILD)/logs
TILE_STAMPS = $(TILE_BUILD)/stamps
TILE_SIGNOFF_OUT ?= build/signoff_tile_full

OPENROAD = openroad -no_init -no_splash -exit -threads $(NUM_CORES)

.PHONY: tile-synth tile-floorplan tile-place tile-abstract tile-early tile-check FORCE

tile-synth: $(TILE_BUILD)/1_synth.odb
tile-floorplan: $(TILE_BUILD)/2_floorplan.odb
tile-place: $(TILE_BUILD)/3_place.odb
tile-abstract: $(TILE_BUILD)/abstract/$(TILE_DESIGN).lef

tile-early: $(TILE_BUILD)/3_place.odb
	signoff run signoff/$(TILE_DESIGN).toml --early $<

tile-check: $(TILE_BUILD)/3_place.odb
	TILE_CHECK_ODB=$< TILE_SETTINGS=flow/common.mk $(OPENROAD) flow/checks/check_tile_floorplan.tcl

# Content stamps
# A stamp holds the sha256 of its stage's inputs and is rewritten only when
# that content changes, so a touched but unchanged input rebuilds nothing.
define content_stamp
	@mkdir -p $(@D)
	@new=$@.new.$$$$; sha256sum $(sort $(filter-out FORCE,$^)) > $$new; \
		if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; echo "$@: inputs changed"; fi
endef

$(TILE_STAMPS)/synth.sha: $(TILE_RTL) $(TILE_SDC) flow/tile/config.mk flow/common.mk FORCE
	$(content_stamp)

$(TILE_STAMPS)/floorplan.sha: $(TILE_BUILD)/1_synth.odb $(TILE_SDC) flow/common.mk \
		flow/tile/load.tcl flow/tile/floorplan.tcl flow/tile/pins.tcl flow/tile/scan.tcl flow/tile/pdn.tcl FORCE
	$(content_stamp)

$(TILE_STAMPS)/place.sha: $(TILE_BUILD)/2_floorplan.odb $(TILE_SDC) flow/common.mk \
		flow/tile/load.tcl flow/tile/place.tcl flow/tile/chains.tcl flow/tile/timing.tcl FORCE
	$(content_stamp)

# Synthesis
$(TILE_BUILD)/1_synth.odb: $(TILE_STAMPS)/synth.sha
	@mkdir -p $(TILE_LOGS) $(TILE_BUILD)/reports
	rm -rf $(TILE_ORFS)
	{ time $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/tile/config.mk) \
		WORK_HOME=$(TILE_ORFS) synth; } 2>&1 | tee $(TILE_LOGS)/1_synth.log
	cp $(TILE_ORFS_RESULTS)/1_2_yosys.v $(TILE_BUILD)/1_synth.v
	cp $(TILE_ORFS_REPORTS)/synth_stat.txt $(TILE_BUILD)/reports/synth_stat.txt
	cp $(TILE_ORFS_RESULTS)/1_synth.odb $@

# Floorplan, pins, scan flops and power grid
$(TILE_BUILD)/2_floorplan.odb: $(TILE_STAMPS)/floorplan.sha
	@mkdir -p $(TILE_LOGS) $(TILE_BUILD)/reports
	{ time $(OPENROAD) flow/tile/floorplan.tcl; } 2>&1 | tee $(TILE_LOGS)/2_floorplan.log

# Placement, scan chains and timing per mode
$(TILE_BUILD)/3_place.odb: $(TILE_STAMPS)/place.sha
	@mkdir -p $(TILE_LOGS) $(TILE_BUILD)/reports
	{ time $(OPENROAD) flow/tile/place.tcl; } 2>&1 | tee $(TILE_LOGS)/3_place.log
	for mode in func shift; do \
		SIGNOFF_MODE=$$mode CORNERS=$(TILE_TIMING_CORNER) TILE_STAGE=3_place \
			$(OPENROAD) flow/tile/timing.tcl 2>&1 | tee $(TILE_LOGS)/3_timing_$$mode.log; \
	done

# Timing views and abstract
# The views come from the routed tile and sign-off's extraction of each
# corner. TILE_VIEW_STAGE=3_place gives early views from the placed tile, with
# ideal clocks, for a top that starts before the tile is routed.
TILE_VIEW_STAGE ?= 6_final
TILE_VIEW_CORNERS = slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C
TILE_VIEW_SPEFS = $(if $(filter 6_final,$(TILE_VIEW_STAGE)),$(foreach corner,$(TILE_VIEW_CORNERS),$(TILE_SIGNOFF_OUT)/parasitics/$(lastword $(subst :, ,$(corner))).spef))

$(TILE_STAMPS)/abstract.sha: $(TILE_BUILD)/$(TILE_VIEW_STAGE).odb $(TILE_VIEW_SPEFS) $(TILE_SDC) flow/common.mk \
		flow/tile/load.tcl flow/tile/abstract.tcl FORCE
	$(content_stamp)

ifneq ($(TILE_VIEW_SPEFS),)
$(TILE_VIEW_SPEFS): $(TILE_SIGNOFF_OUT)/report.json
	@test -f $@
endif

# One corner a session, because with several corners loaded the fast view
# gets the slow corner's clock-to-output.
$(TILE_BUILD)/abstract/$(TILE_DESIGN).lef: $(TILE_STAMPS)/abstract.sha
	@mkdir -p $(TILE_LOGS) $(@D)
	for corner in $(TILE_VIEW_CORNERS); do \
		name=$${corner%%:*}; \
		CORNERS=$$name TILE_VIEWS=1 TILE_VIEW_STAGE=$(TILE_VIEW_STAGE) \
			TILE_VIEW_SPEF=$(TILE_SIGNOFF_OUT)/parasitics/$${corner#*:}.spef \
			$(OPENROAD) flow/tile/abstract.tcl 2>&1 | tee $(TILE_LOGS)/4_abstract_$$name.log; \
	done

# Top level flow
-include flow/top/top.mk
-include flow/tile/backend.mk
-include flow/checks.mk
-include flow/verify.mk
-include flow/flat.mk

# Top sign-off
TOP_SIGNOFF_OUT ?= build/signoff_top_full
TOP_SIGNOFF_CORES ?= 8

.PHONY: top-signoff signoff
top-signoff: $(TOP_SIGNOFF_OUT)/report.json
	python3 scripts/verdict.py $<

$(TOP_SIGNOFF_OUT)/report.json: build/top/6_final.odb build/top/6_final.gds $(TILE_SIGNOFF_OUT)/report.json \
		$(wildcard rtl/*.sv) signoff/clutter_gen.toml signoff/clutter_gen.limits.toml
	-signoff run signoff/clutter_gen.toml --out $(TOP_SIGNOFF_OUT) -j $(TOP_SIGNOFF_CORES)
	@test -f $@

-include flow/handoff.mk

# Full build and sign-off of both levels with the project's own checks
signoff:
	bash scripts/signoff_all.sh

# Landing checks
.PHONY: ci
ci:
	bash scripts/ci.sh

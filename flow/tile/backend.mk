# clutter_tile clock tree, routing, GDS and sign-off

# Clock tree
export TILE_CTS_CLUSTER_SIZE = 8
export TILE_CTS_CLUSTER_DIAMETER = 100
export TILE_CTS_BUF_DISTANCE = 100
export TILE_CTS_LEAF_SIZES = sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2
export TILE_CTS_DELAY_SIZES = sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
export TILE_CTS_PORT_SPREAD = 0.03
export TILE_CLOCK_WIRE_RC = 1.54329e-3 1.82832e-4 6.31424e-4 1.66454e-4
export TILE_CLOCK_ROOT_CELL = sg13g2_buf_16

# Repair
# Hold on the feed input paths at the fast corner lost 0.1 to 0.15 ns from
# the flow's own figures to sign-off's extraction at minimum RC, mostly on
# the long wire behind each input buffer, so hold is repaired to 0.12 ns
# before routing and to 0.15 ns on the extracted layout, once on the routed
# tile and once more on the rerouted one.
export TILE_SETUP_MARGIN = 0.1
export TILE_HOLD_MARGIN = 0.12
export TILE_ECO_HOLD_MARGIN = 0.15
export TILE_ECO_PORT_SPREAD = 0.035
# Slew limit on the loads of a port branch buffer while it is sized on the
# extracted tree: the specification's 150 ps at the typical corner, applied
# at the slow one.
export TILE_ECO_CLOCK_SLEW = 0.15
export TILE_HOLD_BUFFER_PERCENT = 8

# Routing
export TILE_ADJUST_METAL2 = 0.65
export TILE_ADJUST_METAL3 = 0.15
export TILE_ADJUST_METAL4 = 0.15
export TILE_ANTENNA_CELL = sg13g2_antennanp
export TILE_ROUTE_MIN_SLACK = -0.05
TILE_ROUTE_THREADS = 8

# Finishing
export TILE_FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
TILE_PLATFORM_DIR = $(FLOW_HOME)/platforms/$(PLATFORM)
TILE_SIGNOFF_OUT ?= build/signoff_tile_full
TILE_SIGNOFF_CORES ?= 8

TILE_CTS_SETTINGS = $(foreach name,CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_BUF_DISTANCE CTS_LEAF_SIZES \
	CTS_DELAY_SIZES CTS_PORT_SPREAD CLOCK_WIRE_RC CLOCK_ROOT_CELL SETUP_MARGIN HOLD_MARGIN HOLD_BUFFER_PERCENT REPAIR_DONT_USE SLEW_MARGIN,$(name)=$(TILE_$(name)))
TILE_ROUTE_SETTINGS = $(foreach name,ADJUST_METAL2 ADJUST_METAL3 ADJUST_METAL4 ANTENNA_CELL ROUTE_MIN_SLACK \
	SETUP_MARGIN HOLD_MARGIN HOLD_BUFFER_PERCENT REPAIR_DONT_USE SLEW_MARGIN,$(name)=$(TILE_$(name)))
TILE_ECO_SETTINGS = $(foreach name,ADJUST_METAL2 ADJUST_METAL3 ADJUST_METAL4 ANTENNA_CELL ECO_HOLD_MARGIN \
	ECO_PORT_SPREAD ECO_CLOCK_SLEW CTS_LEAF_SIZES HOLD_BUFFER_PERCENT,$(name)=$(TILE_$(name)))
TILE_HOLD_SETTINGS = $(foreach name,ADJUST_METAL2 ADJUST_METAL3 ADJUST_METAL4 ANTENNA_CELL ECO_HOLD_MARGIN ECO_PORT_SPREAD \
	CTS_LEAF_SIZES HOLD_BUFFER_PERCENT,$(name)=$(TILE_$(name)))
TILE_FINAL_SETTINGS = FILL_CELLS=$(TILE_FILL_CELLS)

.PHONY: tile-cts tile-route tile-eco tile-hold tile-final tile-gds tile-signoff

tile-cts: $(TILE_BUILD)/4_cts.odb
tile-route: $(TILE_BUILD)/5_route.odb
tile-eco: $(TILE_BUILD)/5_eco.odb
tile-hold: $(TILE_BUILD)/5_hold.odb
tile-final: $(TILE_BUILD)/6_final.odb
tile-gds: $(TILE_BUILD)/6_final.gds

tile-signoff: $(TILE_SIGNOFF_OUT)/report.json
	python3 scripts/verdict.py $<

# Sign-off run
# A run that fails still leaves its report and its extraction, which the
# tile's views are written from, so the verdict is judged by the targets that
# read the report.
$(TILE_SIGNOFF_OUT)/report.json: $(TILE_BUILD)/6_final.odb $(TILE_BUILD)/6_final.gds $(TILE_RTL) \
		signoff/$(TILE_DESIGN).toml signoff/$(TILE_DESIGN).limits.toml
	-signoff run signoff/$(TILE_DESIGN).toml --out $(TILE_SIGNOFF_OUT) -j $(TILE_SIGNOFF_CORES)
	@test -f $@

# Stamps with settings
# These stamps also hold their stage's own settings, so that a change to one
# stage's settings rebuilds that stage and the ones after it, and no earlier one.
define settings_stamp
	@mkdir -p $(@D)
	@new=$@.new.$$$$; { sha256sum $(sort $(filter-out FORCE,$^)); echo '$(1)'; } > $$new; \
		if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; echo "$@: inputs changed"; fi
endef

$(TILE_STAMPS)/cts.sha: $(TILE_BUILD)/3_place.odb $(TILE_SDC) flow/common.mk flow/tile/load.tcl flow/tile/port_clock.tcl \
		flow/tile/cts.tcl FORCE
	$(call settings_stamp,$(TILE_CTS_SETTINGS))

$(TILE_STAMPS)/route.sha: $(TILE_BUILD)/4_cts.odb $(TILE_SDC) flow/common.mk flow/tile/load.tcl flow/tile/route.tcl FORCE
	$(call settings_stamp,$(TILE_ROUTE_SETTINGS))

$(TILE_STAMPS)/eco.sha: $(TILE_BUILD)/5_route.odb $(TILE_BUILD)/5_route.spef $(TILE_SDC) flow/common.mk \
		flow/tile/load.tcl flow/tile/port_clock.tcl flow/tile/hold_route.tcl flow/tile/eco.tcl FORCE
	$(call settings_stamp,$(TILE_ECO_SETTINGS))

$(TILE_STAMPS)/hold.sha: $(TILE_BUILD)/5_eco.odb $(TILE_BUILD)/5_eco.spef $(TILE_SDC) flow/common.mk \
		flow/tile/load.tcl flow/tile/port_clock.tcl flow/tile/hold_route.tcl flow/tile/hold.tcl FORCE
	$(call settings_stamp,$(TILE_HOLD_SETTINGS))

$(TILE_STAMPS)/final.sha: $(TILE_BUILD)/5_hold.odb $(TILE_SDC) flow/common.mk flow/tile/load.tcl flow/tile/finish.tcl FORCE
	$(call settings_stamp,$(TILE_FINAL_SETTINGS))

$(TILE_STAMPS)/gds.sha: $(TILE_BUILD)/6_final.def FORCE
	$(content_stamp)

# Clock tree and repair
$(TILE_BUILD)/4_cts.odb: $(TILE_STAMPS)/cts.sha
	@mkdir -p $(TILE_LOGS)
	{ time $(OPENROAD) flow/tile/cts.tcl; } 2>&1 | tee $(TILE_LOGS)/4_cts.log

# Global and detailed routing, and parasitics for the hold repair
$(TILE_BUILD)/5_route.odb $(TILE_BUILD)/5_route.spef &: $(TILE_STAMPS)/route.sha
	@mkdir -p $(TILE_LOGS) $(TILE_BUILD)/reports
	{ time openroad -no_init -no_splash -exit -threads $(TILE_ROUTE_THREADS) flow/tile/route.tcl; } 2>&1 \
		| tee $(TILE_LOGS)/5_route.log

# Port register trim and hold repair on extracted parasitics, and the
# extraction of the rerouted layout
$(TILE_BUILD)/5_eco.odb $(TILE_BUILD)/5_eco.spef &: $(TILE_STAMPS)/eco.sha
	@mkdir -p $(TILE_LOGS) $(TILE_BUILD)/reports
	{ time openroad -no_init -no_splash -exit -threads $(TILE_ROUTE_THREADS) flow/tile/eco.tcl; } 2>&1 \
		| tee $(TILE_LOGS)/5_eco.log

# Second hold repair on that extraction
$(TILE_BUILD)/5_hold.odb: $(TILE_STAMPS)/hold.sha
	@mkdir -p $(TILE_LOGS) $(TILE_BUILD)/reports
	{ time openroad -no_init -no_splash -exit -threads $(TILE_ROUTE_THREADS) flow/tile/hold.tcl; } 2>&1 \
		| tee $(TILE_LOGS)/5_hold.log

# Fill, final database and DEF
$(TILE_BUILD)/6_final.odb $(TILE_BUILD)/6_final.def &: $(TILE_STAMPS)/final.sha
	@mkdir -p $(TILE_LOGS)
	{ time $(OPENROAD) flow/tile/finish.tcl; } 2>&1 | tee $(TILE_LOGS)/6_final.log

# GDS
# KLayout finds the LEFs of the .lyt relative to the DEF, so the technology
# file is written beside it.
$(TILE_BUILD)/6_final.gds: $(TILE_STAMPS)/gds.sha
	@mkdir -p $(TILE_LOGS)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(TILE_PLATFORM_DIR)/sg13g2.lyt \
		--output $(TILE_BUILD)/klayout.lyt --reference-dir $(TILE_BUILD) \
		--lef-files $(TILE_PLATFORM_DIR)/lef/sg13g2_tech.lef $(TILE_PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
		--map-files $(TILE_PLATFORM_DIR)/sg13g2.map
	{ time klayout -zz -rd design_name=$(TILE_DESIGN) -rd in_def=$(TILE_BUILD)/6_final.def \
		-rd in_files=$(TILE_PLATFORM_DIR)/gds/sg13g2_stdcell.gds -rd seal_file= \
		-rd out_file=$@ -rd tech_file=$(TILE_BUILD)/klayout.lyt -rd layer_map=$(TILE_PLATFORM_DIR)/sg13g2.map \
		-r $(FLOW_HOME)/util/def2stream.py; } 2>&1 | tee $(TILE_LOGS)/6_gds.log

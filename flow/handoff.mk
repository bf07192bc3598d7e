# Hand-off views
# The hand-off packs what sign-off judged and builds nothing, so run both
# levels and their sign-off first. It names no stage as a prerequisite, to
# avoid starting a rebuild. Instead, the databases, views and SDCs that it
# reads are compared with each sign-off report's input hashes.
HANDOFF = build/handoff
HANDOFF_LOGS = $(HANDOFF)/logs
HANDOFF_SCRATCH = build/handoff_test/scratch
HANDOFF_CORNERS = $(TILE_VIEW_CORNERS)
HANDOFF_MODES = func shift

# An SDC edited since sign-off fails that comparison. HANDOFF_TOP_SDC or
# HANDOFF_TILE_SDC can then name a copy of the signed-off file, which must
# match the report's hash in its place.
HANDOFF_TOP_SDC ?= $(TOP_SDC)
HANDOFF_TILE_SDC ?= $(TILE_SDC)
HANDOFF_MACRO_LEFS = $(foreach sram,$(TOP_SRAMS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(sram).lef)

export TOP_TYP_LIBS = $(TOP_PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(foreach sram,$(TOP_SRAMS),$(TOP_SRAM_LIB_DIR)/$(sram)_typ_1p20V_25C.lib) \
	$(abspath $(dir $(TOP_TILE_SLOW_LIB))clutter_tile_typ.lib)

HANDOFF_TILE_FILES = clutter_tile.gds=$(TILE_BUILD)/6_final.gds \
	clutter_tile.lef=$(TILE_BUILD)/abstract/clutter_tile.lef \
	$(foreach corner,slow typ fast,clutter_tile_$(corner).lib=$(TILE_BUILD)/abstract/clutter_tile_$(corner).lib) \
	clutter_tile.v=$(TILE_SIGNOFF_OUT)/layout/final.v \
	clutter_tile_report.json=$(TILE_SIGNOFF_OUT)/report.json
HANDOFF_TOP_FILES = clutter_gen.gds=$(TOP_BUILD)/6_final.gds \
	clutter_gen.v=$(TOP_SIGNOFF_OUT)/layout/final.v \
	clutter_gen_report.json=$(TOP_SIGNOFF_OUT)/report.json

# Sources against each sign-off run, before and after writing, because the
# levels may be rebuilt while the hand-off runs
define handoff_sources
	python3 scripts/handoff_manifest.py --check $(TILE_SIGNOFF_OUT)/report.json \
		$(TILE_BUILD)/6_final.odb $(TILE_BUILD)/6_final.gds $(TILE_SDC)=$(HANDOFF_TILE_SDC)
	python3 scripts/handoff_manifest.py --check $(TOP_SIGNOFF_OUT)/report.json \
		$(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.gds $(TILE_SIGNOFF_OUT)/report.json \
		$(TILE_BUILD)/abstract/clutter_tile.lef $(wildcard $(TILE_BUILD)/abstract/clutter_tile_*.lib) \
		$(TOP_SDC)=$(HANDOFF_TOP_SDC)
endef

# SPEF of a level, $(1), per corner from its sign-off run, $(2)
define handoff_parasitics
	for corner in $(HANDOFF_CORNERS); do \
		cp -p $(2)/parasitics/$${corner#*:}.spef $(HANDOFF)/$(1)_$${corner%%:*}.spef || exit 1; \
		echo "$(1)_$${corner%%:*}.spef $(2)/parasitics/$${corner#*:}.spef" >> $(HANDOFF_LOGS)/sources.txt; \
	done
endef

# SDC of a level per mode and corner, from the file $(3) that sign-off read as $(4)
define handoff_constraints
	for corner in $(HANDOFF_CORNERS); do \
		for mode in $(HANDOFF_MODES); do \
			name=$(1)_$${mode}_$${corner%%:*}; \
			spef=$(2)/parasitics/$${corner#*:}.spef; \
			CORNERS=$${corner%%:*} HANDOFF_CORNER_NAME=$${corner#*:} SIGNOFF_MODE=$$mode HANDOFF_DESIGN=$(1) \
				HANDOFF_ODB=$(2)/layout/final.odb HANDOFF_SPEF=$$spef HANDOFF_SDC=$(3) HANDOFF_SDC_NAME=$(4) \
				HANDOFF_SDC_OUT=$(HANDOFF)/$$name.sdc $(OPENROAD) flow/handoff_sdc.tcl > $(HANDOFF_LOGS)/sdc_$$name.log 2>&1 \
				|| { tail $(HANDOFF_LOGS)/sdc_$$name.log; exit 1; }; \
			echo "$$name.sdc flow/handoff_sdc.tcl on $(2)/layout/final.odb, $$spef, $(4) $$mode" \
				>> $(HANDOFF_LOGS)/sources.txt; \
		done; \
	done
endef

.PHONY: handoff handoff-check

handoff:
	$(handoff_sources)
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF_LOGS)

# files as sign-off read or wrote them
	for file in $(HANDOFF_TILE_FILES) $(HANDOFF_TOP_FILES); do \
		cp -p $${file#*=} $(HANDOFF)/$${file%%=*} || exit 1; \
		echo "$${file%%=*} $${file#*=}" >> $(HANDOFF_LOGS)/sources.txt; \
	done
	$(call handoff_parasitics,clutter_tile,$(TILE_SIGNOFF_OUT))
	$(call handoff_parasitics,clutter_gen,$(TOP_SIGNOFF_OUT))

# top abstract and timing views, one corner a session
	for corner in $(HANDOFF_CORNERS); do \
		name=$${corner%%:*}; \
		spef=$(TOP_SIGNOFF_OUT)/parasitics/$${corner#*:}.spef; \
		CORNERS=$$name SIGNOFF_MODE=func HANDOFF_DIR=$(HANDOFF) TOP_FINAL_ODB=$(TOP_BUILD)/6_final.odb \
			TOP_VIEW_SPEF=$$spef TOP_SDC=$(HANDOFF_TOP_SDC) \
			$(OPENROAD) flow/top/views.tcl 2>&1 | tee $(HANDOFF_LOGS)/views_$$name.log || exit 1; \
		echo "clutter_gen_$$name.lib flow/top/views.tcl on $(TOP_BUILD)/6_final.odb, $$spef, $(TOP_SDC) func" \
			>> $(HANDOFF_LOGS)/sources.txt; \
	done
	echo "clutter_gen.lef flow/top/views.tcl on $(TOP_BUILD)/6_final.odb" >> $(HANDOFF_LOGS)/sources.txt

# constraints per level, mode and corner
	$(call handoff_constraints,clutter_tile,$(TILE_SIGNOFF_OUT),$(HANDOFF_TILE_SDC),$(TILE_SDC))
	$(call handoff_constraints,clutter_gen,$(TOP_SIGNOFF_OUT),$(HANDOFF_TOP_SDC),$(TOP_SDC))

	$(handoff_sources)
	python3 scripts/handoff_manifest.py --write $(HANDOFF) --sources $(HANDOFF_LOGS)/sources.txt \
		--reports $(TILE_SIGNOFF_OUT)/report.json $(TOP_SIGNOFF_OUT)/report.json
	$(MAKE) --no-print-directory handoff-check

# Each view is loaded as an integrator would, in a session of its own: the
# abstracts with the kit's LEF in OpenROAD, the GDS against its abstract in
# KLayout, the netlists with every corner's Liberty, SPEF and SDC in OpenSTA,
# and the timing views in a wrapper.
handoff-check:
	@mkdir -p $(HANDOFF_LOGS) $(HANDOFF_SCRATCH)
	@rm -f $(HANDOFF_LOGS)/check_*.log
	HANDOFF_DIR=$(HANDOFF) HANDOFF_DESIGN=clutter_tile HANDOFF_MACRO_LEFS= TOP_PLATFORM_DIR=$(TOP_PLATFORM_DIR) \
		$(OPENROAD) flow/handoff_layout.tcl > $(HANDOFF_LOGS)/check_layout_clutter_tile.log 2>&1 \
		|| { tail $(HANDOFF_LOGS)/check_layout_clutter_tile.log; exit 1; }
	HANDOFF_DIR=$(HANDOFF) HANDOFF_DESIGN=clutter_gen TOP_PLATFORM_DIR=$(TOP_PLATFORM_DIR) \
		HANDOFF_MACRO_LEFS="$(HANDOFF_MACRO_LEFS) $(HANDOFF)/clutter_tile.lef" \
		$(OPENROAD) flow/handoff_layout.tcl > $(HANDOFF_LOGS)/check_layout_clutter_gen.log 2>&1 \
		|| { tail $(HANDOFF_LOGS)/check_layout_clutter_gen.log; exit 1; }
	for design in clutter_tile clutter_gen; do \
		log=$(HANDOFF_LOGS)/check_gds_$$design.log; \
		klayout -b -r scripts/handoff_gds.py -rd design=$$design -rd gds=$(HANDOFF)/$$design.gds \
			-rd lef=$(HANDOFF)/$$design.lef > $$log 2>&1 || { tail $$log; exit 1; }; \
		log=$(HANDOFF_LOGS)/check_model_$$design.log; \
		HANDOFF_DIR=$(HANDOFF) HANDOFF_DESIGN=$$design HANDOFF_SCRATCH=$(HANDOFF_SCRATCH) \
			sta -no_splash -exit flow/handoff_models.tcl > $$log 2>&1 || { tail $$log; exit 1; }; \
		for mode in $(HANDOFF_MODES); do \
			for corner in slow typ fast; do \
				log=$(HANDOFF_LOGS)/check_timing_$${design}_$${mode}_$$corner.log; \
				HANDOFF_DIR=$(HANDOFF) HANDOFF_DESIGN=$$design CORNERS=$$corner SIGNOFF_MODE=$$mode \
					sta -no_splash -threads $(NUM_CORES) -exit flow/handoff_timing.tcl > $$log 2>&1 \
					|| { tail $$log; exit 1; }; \
			done; \
		done; \
	done
	@if grep -H "instance .* port .* not found" $(HANDOFF_LOGS)/check_*.log; then \
		echo "a view lacks pins that the netlist connects"; exit 1; \
	fi
	@grep -h "^handoff " $(HANDOFF_LOGS)/check_*.log

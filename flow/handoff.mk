# Hand-off views
# Netlists and parasitics are the ones that sign-off read and extracted, and
# the top's timing views are written from them one corner a session.
HANDOFF = build/handoff
.PHONY: handoff
handoff: $(TILE_BUILD)/abstract/$(TILE_DESIGN).lef $(TOP_SIGNOFF_OUT)/report.json
	@mkdir -p $(HANDOFF)
	cp $(TILE_BUILD)/6_final.gds $(HANDOFF)/clutter_tile.gds
	cp $(TILE_BUILD)/abstract/clutter_tile.lef $(TILE_BUILD)/abstract/clutter_tile_*.lib $(HANDOFF)/
	cp $(TILE_SIGNOFF_OUT)/layout/final.v $(HANDOFF)/clutter_tile.v
	cp $(TILE_SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef $(HANDOFF)/clutter_tile_slow.spef
	cp $(TILE_SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef $(HANDOFF)/clutter_tile_fast.spef
	cp $(TILE_SDC) $(HANDOFF)/clutter_tile.sdc
	for corner in slow:slow_1p08V_125C fast:fast_1p32V_m40C; do \
		CORNERS=$${corner%%:*} SIGNOFF_MODE=func HANDOFF_DIR=$(HANDOFF) TOP_FINAL_ODB=build/top/6_final.odb \
			TOP_VIEW_SPEF=$(TOP_SIGNOFF_OUT)/parasitics/$${corner#*:}.spef TOP_SDC=$(TOP_SDC) \
			$(OPENROAD) flow/top/views.tcl 2>&1 | tee $(TOP_LOGS)/7_views_$${corner%%:*}.log; \
	done
	cp build/top/6_final.gds $(HANDOFF)/clutter_gen.gds
	cp $(TOP_SIGNOFF_OUT)/layout/final.v $(HANDOFF)/clutter_gen.v
	cp $(TOP_SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef $(HANDOFF)/clutter_gen_slow.spef
	cp $(TOP_SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef $(HANDOFF)/clutter_gen_fast.spef
	cp $(TOP_SDC) $(HANDOFF)/clutter_gen.sdc

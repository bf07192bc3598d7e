# Project checks of the final databases and sign-off figures

TILE_FINAL_ODB ?= build/tile/6_final.odb
TOP_FINAL_ODB ?= build/top/6_final.odb
TILE_SIGNOFF ?= build/signoff_tile_full
TOP_SIGNOFF ?= build/signoff_top_full
export TILE_FINAL_ODB TOP_FINAL_ODB TILE_SIGNOFF TOP_SIGNOFF

OWN_CHECK_OPENROAD = openroad -no_init -no_splash -exit -threads 2

.PHONY: antenna-strict own-checks own-checks-selftest own-check-pins own-check-channels own-check-hold own-check-area own-check-drop

own-checks:
	bash scripts/own_checks.sh

own-checks-selftest:
	bash scripts/selftest_own_checks.sh

own-check-pins own-check-channels own-check-hold own-check-area: own-check-%:
	$(OWN_CHECK_OPENROAD) flow/checks/check_$*.tcl

own-check-drop:
	python3 scripts/check_drop.py

# The kit's antenna deck without its net-wide diode credit, on the top's GDS
# with the tiles merged in. It takes about 15 minutes.
# It names no prerequisite, so that it never starts a rebuild of the top.
ANTENNA_GDS ?= build/top/6_final.gds
antenna-strict:
	@test -f $(ANTENNA_GDS) || { echo "FAIL antenna_strict: no $(ANTENNA_GDS)"; exit 1; }
	python3 scripts/antenna_strict.py --gds $(ANTENNA_GDS) --topcell clutter_gen --work build/antenna_strict

# Continuous integration

CI_SIGNOFF_OUT := $(BUILD)/signoff-ci

.PHONY: ci ci-function ci-physical ci-rtl ci-tests ci-model

# Run the function checks and the flow side by side. The Verilator builds of the
# bench and the twelve-tile test each take about 20 GB, so they run one after the other.
ci:
	$(MAKE) -j 2 ci-function ci-physical

ci-function:
	$(MAKE) ci-rtl
	$(MAKE) ci-tests
	$(MAKE) ci-model

# The top's CI run reads early views of the globally placed tile, in build folders of its own, so that it
# never waits for the tile's route
CI_TILE_OUT := $(BUILD)/vdiv_tile-ci
CI_ARRAY_OUT := $(BUILD)/vdiv_array-ci

ci-physical:
	$(MAKE) ci-tile ci-early-tile
	$(MAKE) $(CI_TILE_OUT)/views/vdiv_tile.lef
	$(MAKE) check-floorplan TILE_VIEWS=$(CI_TILE_OUT)/views vdiv_array_OUT=$(CI_ARRAY_OUT) \
	    TILE_CHECK_ODB=$(BUILD)/vdiv_tile/3_1_gpl.odb
	$(SIGNOFF) run signoff/vdiv_array.toml -j $(THREADS) -D array_out=$(CI_ARRAY_OUT) -D tile_out=$(CI_TILE_OUT) \
	    --early $(CI_ARRAY_OUT)/3_place.odb --out $(BUILD)/signoff-early-array-ci

$(CI_TILE_OUT)/views/vdiv_tile.lef: $(BUILD)/vdiv_tile/3_1_gpl.odb flow/scripts/abstract.tcl flow/scripts/view_tables.py
	@echo "== early views vdiv_tile"
	mkdir -p $(CI_TILE_OUT)/views
	for corner in SS TT FF; do \
	    CORNER=$$corner STAGE_IN=3_1_gpl VIEWS_DIR=$(CI_TILE_OUT)/views ABSTRACT_PARASITICS=placement \
	        $(vdiv_tile_OR) -log $(BUILD)/vdiv_tile/logs/abstract_ci_$$corner.log flow/scripts/abstract.tcl >/dev/null \
	        || { tail -20 $(BUILD)/vdiv_tile/logs/abstract_ci_$$corner.log; exit 1; }; \
	    $(PYTHON_EXE) flow/scripts/view_tables.py --arcs $(CI_TILE_OUT)/views/vdiv_tile_$$corner.arcs.lib \
	        --tables $(CI_TILE_OUT)/views/vdiv_tile_$$corner.tables --out $(CI_TILE_OUT)/views/vdiv_tile_$$corner.lib \
	        || exit 1; \
	done

# Sign-off's function checks on the RTL
ci-rtl:
	$(SIGNOFF) run signoff/vdiv_array.toml --only lock,design,bench,coverage,mutants -j 4 --out $(CI_SIGNOFF_OUT)

# The project's own tests
ci-tests: test-xprop test-reset-cone test-array12

.PHONY: test-xprop test-reset-cone test-array12 test-tile
test-xprop:
	OUT_DIR=$(BUILD)/xprop bash tests/xprop/run.sh

test-reset-cone:
	OUT=$(BUILD)/reset_cone bash tests/reset_cone/run.sh

test-array12:
	OUT=$(BUILD)/array12 bash tests/array12/run.sh

test-tile:
	bash tests/tile/run.sh $(BUILD)/tile_test

# Reference model against independent results, and the vector files against their generator
ci-model:
	python3 model/check_model.py --count 2000 --cases tests/cases
	python3 model/gen_cases.py --check

# Project checks beyond sign-off

# These targets read the block databases as they stand and never rebuild them, so that a check never restarts
# a stage. Each uses the latest stage found, unless TILE_CHECK_DB or ARRAY_CHECK_DB names one.
CHECKS_OUT ?= $(BUILD)/checks
latest_db = $(firstword $(wildcard $(addprefix $(BUILD)/$(1)/,$(addsuffix .odb,$(2)))) $(BUILD)/$(1)/$(lastword $(2)).odb)
TILE_CHECK_DB ?= $(call latest_db,vdiv_tile,6_final 5_route 4_cts 3_place)
ARRAY_CHECK_DB ?= $(call latest_db,vdiv_array,6_final 5_route 5_grt 3_place 3_1_gpl)

.PHONY: checks scan-tile scan-array vt-tile vt-array

checks: scan-tile vt-tile ir-tile scan-array vt-array ir-array flat-timing check-abutment

# Scan shift through every chain
scan-tile:
	@echo "== scan shift vdiv_tile on $(TILE_CHECK_DB)"
	python3 scripts/scan_shift.py --level tile --tile $(TILE_CHECK_DB) --tile-chains $(BUILD)/vdiv_tile/scan_chains.txt \
	    --work $(CHECKS_OUT)/scan-tile --threads $(THREADS)

scan-array:
	@echo "== scan shift vdiv_array on $(ARRAY_CHECK_DB)"
	python3 scripts/scan_shift.py --level array --tile $(TILE_CHECK_DB) --tile-chains $(BUILD)/vdiv_tile/scan_chains.txt \
	    --top $(ARRAY_CHECK_DB) --top-chains $(BUILD)/vdiv_array/scan_chains.txt \
	    --allow-plain '*_reset.stage*_reg' --work $(CHECKS_OUT)/scan-array --threads $(THREADS)

# Nets without wire on the routed top: only the tiles' abutted chain pins, which sign-off's parasitics check reads
# as nets without parasitics
.PHONY: check-abutment
check-abutment:
	@echo "== abutted nets vdiv_array on $(ARRAY_CHECK_DB)"
	ABUT_DB=$(ARRAY_CHECK_DB) ABUT_LEFS="$(KIT_LEFS) $(TILE_VIEWS)/vdiv_tile.lef" $(OPENROAD) -no_init -no_splash \
	    -exit -threads $(THREADS) scripts/abutted_nets.tcl | grep -E '^abutment:'

# SLVT share of the cells of each level
VT_LIMIT_PCT := 28

vt-tile:
	@echo "== SLVT share vdiv_tile"
	VT_DB=$(TILE_CHECK_DB) VT_LIMIT_PCT=$(VT_LIMIT_PCT) $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) \
	    scripts/vt_share.tcl

vt-array:
	@echo "== SLVT share vdiv_array"
	VT_DB=$(ARRAY_CHECK_DB) VT_LIMIT_PCT=$(VT_LIMIT_PCT) $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) \
	    scripts/vt_share.tcl

# Static IR drop of each level against its share of the specification's 3%
# Both targets analyze the tile first, since the top draws the tile's power at every tile.
IR_TILE_SPEF = $(if $(findstring 6_final,$(TILE_CHECK_DB)),$(BUILD)/vdiv_tile/6_final_TT.spef)
IR_TOP_SPEF = $(if $(findstring 6_final,$(ARRAY_CHECK_DB)),$(BUILD)/vdiv_array/6_final_TT.spef)
IR_TILE_ARGS = --tile-db $(TILE_CHECK_DB) $(if $(IR_TILE_SPEF),--tile-spef $(IR_TILE_SPEF)) --corner TT \
    --threads $(THREADS)

.PHONY: ir-tile ir-array

ir-tile:
	@echo "== IR drop vdiv_tile"
	python3 scripts/ir_split.py --level tile $(IR_TILE_ARGS) --work $(CHECKS_OUT)/ir-tile

ir-array:
	@echo "== IR drop vdiv_array"
	python3 scripts/ir_split.py --level array $(IR_TILE_ARGS) --top-db $(ARRAY_CHECK_DB) \
	    $(if $(IR_TOP_SPEF),--top-spef $(IR_TOP_SPEF)) --tile-lib $(BUILD)/vdiv_tile/views/vdiv_tile_TT.lib \
	    --work $(CHECKS_OUT)/ir-array

# Top timing through the tile models against flat timing, one corner a session, the three side by side
# (about 6 GB each at 330,703 cells)
STA ?= sta
FLAT_CORNERS := SS TT FF

.PHONY: flat-timing

flat-timing:
	@mkdir -p $(CHECKS_OUT)/flat; rm -f $(CHECKS_OUT)/flat/flat_*.status; \
	for corner in $(FLAT_CORNERS); do \
	    ( CORNER=$$corner FLAT_SDC=constraints/vdiv_array.func.sdc FLAT_MAX_DIFF_PS=10 \
	        FLAT_TOP_NETLIST=$(BUILD)/vdiv_array/6_final.v FLAT_TILE_NETLIST=$(BUILD)/vdiv_tile/6_final.v \
	        FLAT_TOP_SPEF=$(BUILD)/vdiv_array/6_final_$$corner.spef FLAT_TILE_SPEF=$(BUILD)/vdiv_tile/6_final_$$corner.spef \
	        FLAT_TILE_LIB=$(BUILD)/vdiv_tile/views/vdiv_tile_$$corner.lib FLAT_TABLE=$(CHECKS_OUT)/flat/model_$$corner.tsv \
	        $(STA) -no_init -no_splash -exit scripts/flat_timing.tcl >$(CHECKS_OUT)/flat/flat_$$corner.log 2>&1 \
	        && echo 0 >$(CHECKS_OUT)/flat/flat_$$corner.status || echo $$? >$(CHECKS_OUT)/flat/flat_$$corner.status ) & \
	done; \
	wait; \
	status=0; \
	for corner in $(FLAT_CORNERS); do \
	    echo "== flat timing vdiv_array at $$corner"; \
	    grep -E '^(flat:|[0-9]+ passed)' $(CHECKS_OUT)/flat/flat_$$corner.log; \
	    test "$$(cat $(CHECKS_OUT)/flat/flat_$$corner.status)" = 0 || status=1; \
	done; \
	exit $$status

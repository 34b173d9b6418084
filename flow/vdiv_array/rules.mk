# vdiv_array make rules

# The top runs its own stage scripts (flow/vdiv_array/stages/), which read the tile's abstract views beside the kit.
vdiv_array_DIR ?= flow/vdiv_array
vdiv_array_OUT ?= $(BUILD)/vdiv_array
vdiv_array_DESIGN_JSON ?= designs/vdiv_array.json
vdiv_array_SDC ?= constraints/vdiv_array.func.sdc
vdiv_array_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
    $(vdiv_array_DESIGN_JSON))
ARRAY_STAGES := $(vdiv_array_DIR)/stages
vdiv_array_COMMON = $(vdiv_array_DIR)/setup.tcl $(ARRAY_STAGES)/common.tcl flow/lib/kit.tcl flow/lib/stages.tcl \
    $(vdiv_array_DIR)/layer_rc.tcl
vdiv_array_ENV = DESIGN=vdiv_array BLOCK_DIR=$(vdiv_array_DIR) OUT=$(vdiv_array_OUT) SDC=$(vdiv_array_SDC) \
    RTL_FILES="$(vdiv_array_RTL)"
vdiv_array_OR = $(vdiv_array_ENV) $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS)
ARRAY_OUT := $(vdiv_array_OUT)

# Run a stage script into its log, and show the end of its output when it stops on an error
#   $(1): log name, $(2): script
run_array_stage = $(vdiv_array_OR) -log $(ARRAY_OUT)/logs/$(1).log $(2) >$(ARRAY_OUT)/logs/$(1).out 2>&1 || \
    { tail -5 $(ARRAY_OUT)/logs/$(1).out; exit 1; }

TILE_VIEWS ?= $(BUILD)/vdiv_tile/views
TILE_VIEW_FILES = $(TILE_VIEWS)/vdiv_tile.lef $(foreach corner,SS TT FF,$(TILE_VIEWS)/vdiv_tile_$(corner).lib)
export TILE_VIEWS

$(ARRAY_OUT)/.dirs:
	mkdir -p $(ARRAY_OUT)/logs $(ARRAY_OUT)/reports
	touch $@

# Synthesis, with the tile as a black box
$(ARRAY_OUT)/synth.v.sha: FORCE $(KIT_LIBS) | $(ARRAY_OUT)/.dirs
	@$(STAMP) $@ $(vdiv_array_DESIGN_JSON) $(vdiv_array_RTL) $(vdiv_array_DIR)/setup.tcl flow/lib/kit.tcl \
	    $(ARRAY_STAGES)/synth.tcl flow/lib/abc_delay.script

$(ARRAY_OUT)/synth.v: $(ARRAY_OUT)/synth.v.sha
	@echo "== synth vdiv_array"
	TMPDIR=/tmp $(vdiv_array_ENV) $(YOSYS) -q -l $(ARRAY_OUT)/logs/1_synth.log -c $(ARRAY_STAGES)/synth.tcl >/dev/null
	@grep -E 'cells$$|Chip area' $(ARRAY_OUT)/reports/synth_stat.txt

# The top reads the tile's views as they stand, and builds them only when they are missing, so that a top run
# never restarts the tile's own stages. A change of their content redoes the top from its floorplan.
ifeq ($(wildcard $(TILE_VIEWS)/vdiv_tile.lef),)
$(ARRAY_OUT)/tile_views.sha: $(TILE_VIEWS)/vdiv_tile.lef
endif
$(ARRAY_OUT)/tile_views.sha: FORCE | $(ARRAY_OUT)/.dirs
	@$(STAMP) $@ $(TILE_VIEW_FILES)

# Floorplan: scan flops, die, tiles, keep-out, regions, pins, taps and power grid
$(ARRAY_OUT)/2_floorplan.odb.sha: $(ARRAY_OUT)/synth.v $(ARRAY_OUT)/tile_views.sha FORCE
	@$(STAMP) $@ $< $(ARRAY_OUT)/tile_views.sha $(vdiv_array_COMMON) $(vdiv_array_SDC) $(ARRAY_STAGES)/floorplan.tcl \
	    $(vdiv_array_DIR)/floorplan.tcl $(vdiv_array_DIR)/pdn.tcl $(ARRAY_STAGES)/scan_swap.tcl \
	    $(ARRAY_STAGES)/operand_delay.tcl

$(ARRAY_OUT)/2_floorplan.odb: $(ARRAY_OUT)/2_floorplan.odb.sha
	@echo "== floorplan vdiv_array"
	$(call run_array_stage,2_floorplan,$(ARRAY_STAGES)/floorplan.tcl)
	@grep -E '^(floorplan|pdn|scan):' $(ARRAY_OUT)/logs/2_floorplan.log

# Global placement and the top's scan chains
$(ARRAY_OUT)/3_1_gpl.odb.sha: $(ARRAY_OUT)/2_floorplan.odb FORCE
	@$(STAMP) $@ $< $(vdiv_array_COMMON) $(vdiv_array_SDC) $(ARRAY_STAGES)/gpl.tcl $(ARRAY_STAGES)/scan_stitch.tcl

$(ARRAY_OUT)/3_1_gpl.odb: $(ARRAY_OUT)/3_1_gpl.odb.sha
	@echo "== global placement vdiv_array"
	$(call run_array_stage,3_1_gpl,$(ARRAY_STAGES)/gpl.tcl)

# Repair and detailed placement
$(ARRAY_OUT)/3_place.odb.sha: $(ARRAY_OUT)/3_1_gpl.odb FORCE
	@$(STAMP) $@ $< $(vdiv_array_COMMON) $(vdiv_array_SDC) $(ARRAY_STAGES)/place.tcl

$(ARRAY_OUT)/3_place.odb: $(ARRAY_OUT)/3_place.odb.sha
	@echo "== placement vdiv_array"
	$(call run_array_stage,3_place,$(ARRAY_STAGES)/place.tcl)
	@cat $(ARRAY_OUT)/reports/3_place_summary.txt

# Global route
$(ARRAY_OUT)/5_grt.odb.sha: $(ARRAY_OUT)/3_place.odb FORCE
	@$(STAMP) $@ $< $(vdiv_array_COMMON) $(vdiv_array_SDC) $(ARRAY_STAGES)/grt.tcl

$(ARRAY_OUT)/5_grt.odb: $(ARRAY_OUT)/5_grt.odb.sha
	@echo "== global route vdiv_array"
	$(call run_array_stage,5_grt,$(ARRAY_STAGES)/grt.tcl)
	@cat $(ARRAY_OUT)/reports/5_grt_summary.txt

# Route demand by area of the floorplan, the result load decision at SS and the pictures
$(ARRAY_OUT)/reports/floorplan_congestion.txt: $(ARRAY_OUT)/5_grt.odb $(vdiv_array_DIR)/report.tcl \
    $(vdiv_array_DIR)/picture.py
	@echo "== floorplan report vdiv_array"
	$(call run_array_stage,report,$(vdiv_array_DIR)/report.tcl)
	@grep -E '^report:' $(ARRAY_OUT)/logs/report.log
	@cat $@
	python3 $(vdiv_array_DIR)/picture.py $(ARRAY_OUT)/reports/layout_map.txt $(ARRAY_OUT)/reports/congestion_map.txt \
	    $(ARRAY_OUT)/reports/layout.png $(ARRAY_OUT)/reports/congestion.png

.PHONY: synth-array floorplan-array gpl-array place-array grt-array report-array check-floorplan
.PHONY: early-array ci-early-array clean-array
synth-array: $(ARRAY_OUT)/synth.v
floorplan-array: $(ARRAY_OUT)/2_floorplan.odb
gpl-array: $(ARRAY_OUT)/3_1_gpl.odb
place-array: $(ARRAY_OUT)/3_place.odb
grt-array: $(ARRAY_OUT)/5_grt.odb
report-array: $(ARRAY_OUT)/reports/floorplan_congestion.txt

# Floorplan and scan targets on the placed top and tile
# The tile's database is read as it stands, since its stages belong to the tile's own run, and is built only when
# it is missing.
TILE_CHECK_ODB ?= $(BUILD)/vdiv_tile/3_place.odb
ifeq ($(wildcard $(TILE_CHECK_ODB)),)
check-floorplan: $(TILE_CHECK_ODB)
endif
check-floorplan: $(ARRAY_OUT)/3_place.odb
	@echo "== floorplan check"
	TOP_ODB=$(ARRAY_OUT)/3_place.odb TILE_ODB=$(TILE_CHECK_ODB) $(OPENROAD) -no_init -no_splash -exit \
	    -threads $(THREADS) scripts/check_floorplan.tcl

# Sign-off's early check on the placed top, and in CI on the globally placed one
early-array: $(ARRAY_OUT)/3_place.odb
	$(SIGNOFF) run signoff/vdiv_array.toml -j $(THREADS) --early $< --out $(BUILD)/signoff-early-array

ci-early-array: $(ARRAY_OUT)/3_1_gpl.odb
	$(SIGNOFF) run signoff/vdiv_array.toml -j $(THREADS) --early $< --out $(BUILD)/signoff-early-array

clean-array:
	rm -rf $(ARRAY_OUT)

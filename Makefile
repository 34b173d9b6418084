# Bandura-VDIV implementation flow

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

# Threads of every tool
THREADS := 8

YOSYS ?= yosys
OPENROAD ?= openroad
KLAYOUT ?= klayout
SIGNOFF ?= signoff
SIGNOFF_ARGS ?=
PICTURE_WIDTH ?= 1600
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD ?= build
KIT_LIB_DIR := $(BUILD)/kit/asap7/lib
STAMP := flow/lib/stamp.sh
PYTHON_EXE ?= python3
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_GDS := $(foreach vt,L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

export THREADS PLATFORM_DIR KIT_LIB_DIR
export FLOW_DIR := flow

.PHONY: help FORCE
help:
	@sed -n '/^Targets/,/^Each stage/p' flow/README.rst

FORCE:

# Unpack the kit's Liberty for both tools
KIT_LIBS := $(foreach vt,LVT SLVT RVT,$(foreach corner,SS TT FF,\
    $(foreach family,AO_$(vt)_$(corner)_nldm_211120 INVBUF_$(vt)_$(corner)_nldm_220122 \
        OA_$(vt)_$(corner)_nldm_211120 SIMPLE_$(vt)_$(corner)_nldm_211120 SEQ_$(vt)_$(corner)_nldm_220123,\
        $(KIT_LIB_DIR)/asap7sc7p5t_$(family).lib)))

$(KIT_LIB_DIR)/%.lib:
	@mkdir -p $(@D)
	@if [ -f $(PLATFORM_DIR)/lib/NLDM/$*.lib.gz ]; then gunzip -c $(PLATFORM_DIR)/lib/NLDM/$*.lib.gz >$@; \
	else cp $(PLATFORM_DIR)/lib/NLDM/$*.lib $@; fi

# Stage rules of one block
#   $(1): short name in the targets (tile), $(2): design (vdiv_tile)
#   A stage runs when the content stamp of its inputs (OUTPUT.sha) changes.
define block_rules

$(2)_DIR ?= flow/$(2)
$(2)_OUT ?= $(BUILD)/$(2)
$(2)_DESIGN_JSON ?= designs/$(2).json
$(2)_SDC ?= constraints/$(2).func.sdc
$(2)_MODE_SDCS = $$(wildcard constraints/$(2).*.sdc)
$(2)_RTL = $$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $$($(2)_DESIGN_JSON))
$(2)_COMMON = $$($(2)_DIR)/setup.tcl flow/lib/kit.tcl flow/lib/stages.tcl
$(2)_ENV = DESIGN=$(2) BLOCK_DIR=$$($(2)_DIR) OUT=$$($(2)_OUT) SDC=$$($(2)_SDC) RTL_FILES="$$($(2)_RTL)"
$(2)_OR = $$($(2)_ENV) $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS)
$(2)_FINISH_IN ?= 5_route

$$($(2)_OUT)/.dirs:
	mkdir -p $$($(2)_OUT)/logs $$($(2)_OUT)/reports $$($(2)_OUT)/views
	touch $$@

# Synthesis
$$($(2)_OUT)/synth.v.sha: FORCE $(KIT_LIBS) | $$($(2)_OUT)/.dirs
	@$(STAMP) $$@ $$($(2)_DESIGN_JSON) $$($(2)_RTL) $$($(2)_COMMON) flow/scripts/synth.tcl flow/lib/abc_delay.script \
	    flow/lib/abc_area.script

$$($(2)_OUT)/synth.v: $$($(2)_OUT)/synth.v.sha
	@echo "== synth $(2)"
	$$($(2)_ENV) $(YOSYS) -q -l $$($(2)_OUT)/logs/1_synth.log -c flow/scripts/synth.tcl >/dev/null
	@grep -E 'cells$$$$|Chip area' $$($(2)_OUT)/reports/synth_stat.txt

# Floorplan, scan flops, taps and power grid
$$($(2)_OUT)/2_floorplan.odb.sha: $$($(2)_OUT)/synth.v FORCE
	@$(STAMP) $$@ $$< $$($(2)_COMMON) $$($(2)_SDC) $$($(2)_DIR)/floorplan.tcl $$($(2)_DIR)/pdn.tcl \
	    flow/scripts/floorplan.tcl flow/scripts/scan_swap.tcl

$$($(2)_OUT)/2_floorplan.odb: $$($(2)_OUT)/2_floorplan.odb.sha
	@echo "== floorplan $(2)"
	$$($(2)_OR) -log $$($(2)_OUT)/logs/2_floorplan.log flow/scripts/floorplan.tcl >/dev/null

# Global placement and scan stitching
$$($(2)_OUT)/3_1_gpl.odb.sha: $$($(2)_OUT)/2_floorplan.odb FORCE
	@$(STAMP) $$@ $$< $$($(2)_COMMON) $$($(2)_SDC) flow/scripts/gpl.tcl flow/scripts/scan_stitch.tcl

$$($(2)_OUT)/3_1_gpl.odb: $$($(2)_OUT)/3_1_gpl.odb.sha
	@echo "== global placement $(2)"
	$$($(2)_OR) -log $$($(2)_OUT)/logs/3_1_gpl.log flow/scripts/gpl.tcl >/dev/null

# Repair and detailed placement
$$($(2)_OUT)/3_place.odb.sha: $$($(2)_OUT)/3_1_gpl.odb FORCE
	@$(STAMP) $$@ $$< $$($(2)_COMMON) $$($(2)_SDC) flow/scripts/place.tcl

$$($(2)_OUT)/3_place.odb: $$($(2)_OUT)/3_place.odb.sha
	@echo "== placement $(2)"
	$$($(2)_OR) -log $$($(2)_OUT)/logs/3_place.log flow/scripts/place.tcl >/dev/null
	@cat $$($(2)_OUT)/reports/3_place_summary.txt

# Clock tree, with setup repair at SS and hold repair at FF
$$($(2)_OUT)/4_cts.odb.sha: $$($(2)_OUT)/3_place.odb FORCE
	@$(STAMP) $$@ $$< $$($(2)_COMMON) $$($(2)_SDC) flow/lib/corners.tcl $$($(2)_DIR)/clock.tcl flow/scripts/cts.tcl

$$($(2)_OUT)/4_cts.odb: $$($(2)_OUT)/4_cts.odb.sha
	@echo "== clock tree $(2)"
	STAGE_IN=3_place $$($(2)_OR) -log $$($(2)_OUT)/logs/4_cts.log flow/scripts/cts.tcl >/dev/null
	@cat $$($(2)_OUT)/reports/4_cts_summary.txt

# Global route after the tree, with setup repair at SS, hold repair at FF and antenna repair
$$($(2)_OUT)/5_1_grt.odb.sha: $$($(2)_OUT)/4_cts.odb FORCE
	@$(STAMP) $$@ $$< $$($(2)_COMMON) $$($(2)_SDC) flow/lib/corners.tcl flow/scripts/grt.tcl

$$($(2)_OUT)/5_1_grt.odb: $$($(2)_OUT)/5_1_grt.odb.sha
	@echo "== global route $(2)"
	STAGE_IN=4_cts $$($(2)_OR) -log $$($(2)_OUT)/logs/5_1_grt.log flow/scripts/grt.tcl >/dev/null
	@cat $$($(2)_OUT)/reports/5_1_grt_summary.txt

# Detailed route
$$($(2)_OUT)/5_route.odb.sha: $$($(2)_OUT)/5_1_grt.odb FORCE
	@$(STAMP) $$@ $$< $$($(2)_COMMON) $$($(2)_SDC) flow/lib/corners.tcl flow/scripts/route.tcl

$$($(2)_OUT)/5_route.odb: $$($(2)_OUT)/5_route.odb.sha
	@echo "== detailed route $(2)"
	STAGE_IN=5_1_grt $$($(2)_OR) -log $$($(2)_OUT)/logs/5_route.log flow/scripts/route.tcl >/dev/null
	@cat $$($(2)_OUT)/reports/5_route_summary.txt

# Timing ECO on the extracted wires of the routed database
$$($(2)_OUT)/5_1_eco.odb.sha: $$($(2)_OUT)/5_route.odb FORCE
	@$(STAMP) $$@ $$< $$($(2)_COMMON) $$($(2)_SDC) flow/lib/corners.tcl flow/scripts/eco.tcl \
	    flow/scripts/eco_route.tcl

$$($(2)_OUT)/5_1_eco.odb: $$($(2)_OUT)/5_1_eco.odb.sha
	@echo "== timing ECO $(2)"
	STAGE_IN=5_route $$($(2)_OR) -log $$($(2)_OUT)/logs/5_1_eco.log flow/scripts/eco.tcl >/dev/null
	STAGE_IN=5_1_eco_place $$($(2)_OR) -log $$($(2)_OUT)/logs/5_1_eco_route.log flow/scripts/eco_route.tcl \
	    >/dev/null
	@cat $$($(2)_OUT)/reports/5_1_eco_summary.txt

# Finish: fill, final database, DEF, netlist, SPEF of each corner and timing on it
$$($(2)_OUT)/6_final.odb.sha: $$($(2)_OUT)/$$($(2)_FINISH_IN).odb FORCE
	@$(STAMP) $$@ $$< $$($(2)_COMMON) $$($(2)_SDC) flow/lib/corners.tcl flow/scripts/finish.tcl

$$($(2)_OUT)/6_final.odb: $$($(2)_OUT)/6_final.odb.sha
	@echo "== finish $(2)"
	STAGE_IN=$$($(2)_FINISH_IN) $$($(2)_OR) -log $$($(2)_OUT)/logs/6_final.log flow/scripts/finish.tcl >/dev/null
	@cat $$($(2)_OUT)/reports/6_final_summary.txt

$$($(2)_OUT)/6_final.def $$($(2)_OUT)/6_final.v: $$($(2)_OUT)/6_final.odb

# GDS: the final DEF streamed by KLayout with the kit's cell layouts
# The technology file lists the LEFs relative to the DEF's folder, which is how KLayout finds them.
$$($(2)_OUT)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt | $$($(2)_OUT)/.dirs
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $$< --output $$@ \
	    --lef-files $(KIT_LEFS) $$($(2)_MACRO_LEFS) --reference-dir $$($(2)_OUT)

$$($(2)_OUT)/6_final.gds: $$($(2)_OUT)/6_final.def $$($(2)_OUT)/klayout.lyt
	@echo "== GDS $(2)"
	$(KLAYOUT) -zz -rd design_name=$(2) -rd in_def=$$($(2)_OUT)/6_final.def \
	    -rd in_files="$(KIT_GDS) $$($(2)_MACRO_GDS)" -rd layer_map= -rd seal_file= \
	    -rd out_file=$$@ -rd tech_file=$$($(2)_OUT)/klayout.lyt \
	    -r $(FLOW_HOME)/util/def2stream.py >$$($(2)_OUT)/logs/6_gds.log 2>&1 || \
	    { tail -20 $$($(2)_OUT)/logs/6_gds.log; exit 1; }
	@grep -E 'ERROR|WARNING' $$($(2)_OUT)/logs/6_gds.log || true
	@ls -l $$@

# Abstract views from the final database: LEF, Liberty at each corner, pin order
# Each corner is written in an openroad session of its own, since with several corners loaded the
# fast view takes the slow corner's delays.
$$($(2)_OUT)/views/$(2).lef.sha: $$($(2)_OUT)/6_final.odb FORCE
	@$(STAMP) $$@ $$< $$($(2)_COMMON) $$($(2)_SDC) flow/scripts/abstract.tcl flow/scripts/view_tables.py

$$($(2)_OUT)/views/$(2).lef: $$($(2)_OUT)/views/$(2).lef.sha
	@echo "== abstract views $(2)"
	for corner in SS TT FF; do \
	    CORNER=$$$$corner STAGE_IN=6_final $$($(2)_OR) -log $$($(2)_OUT)/logs/abstract_$$$$corner.log \
	        flow/scripts/abstract.tcl >/dev/null; \
	    $(PYTHON_EXE) flow/scripts/view_tables.py --arcs $$($(2)_OUT)/views/$(2)_$$$$corner.arcs.lib \
	        --tables $$($(2)_OUT)/views/$(2)_$$$$corner.tables --out $$($(2)_OUT)/views/$(2)_$$$$corner.lib; \
	done
	ls -l $$($(2)_OUT)/views

.PHONY: synth-$(1) floorplan-$(1) gpl-$(1) place-$(1) grt-$(1) abstract-$(1) cts-$(1) route-$(1) finish-$(1)
.PHONY: eco-$(1) signoff-$(1) clock-tree-$(1)
.PHONY: ci-$(1) early-$(1) ci-early-$(1) picture-$(1) clean-$(1)
synth-$(1): $$($(2)_OUT)/synth.v
floorplan-$(1): $$($(2)_OUT)/2_floorplan.odb
gpl-$(1): $$($(2)_OUT)/3_1_gpl.odb
place-$(1): $$($(2)_OUT)/3_place.odb
grt-$(1): $$($(2)_OUT)/5_1_grt.odb
cts-$(1): $$($(2)_OUT)/4_cts.odb
route-$(1): $$($(2)_OUT)/5_route.odb
eco-$(1): $$($(2)_OUT)/5_1_eco.odb
finish-$(1): $$($(2)_OUT)/6_final.odb $$($(2)_OUT)/6_final.gds
abstract-$(1): $$($(2)_OUT)/views/$(2).lef

# Clock insertion delay and skew at each corner, on the final database with its parasitics
# A level with hardened blocks names their Liberty in $(2)_CLOCK_MACRO_LIBS, so that the
# blocks' own insertion delay counts toward root to flop.
$(2)_CLOCK_LATENCY_PS ?= 350
$(2)_CLOCK_SKEW_PS ?= 80
$(2)_CLOCK_MACRO_LIBS ?=
clock-tree-$(1): $$($(2)_OUT)/6_final.odb
	@failed=0; \
	for corner in SS TT FF; do \
	    CLOCK_LEVEL=$(2) CLOCK_DB=$$< CLOCK_SDC=$$($(2)_SDC) CLOCK_SPEF=$$($(2)_OUT)/6_final_$$$$corner.spef \
	    CORNER=$$$$corner CLOCK_MAX_LATENCY_PS=$$($(2)_CLOCK_LATENCY_PS) CLOCK_MAX_SKEW_PS=$$($(2)_CLOCK_SKEW_PS) \
	    CLOCK_MACRO_LIBS="$$($(2)_CLOCK_MACRO_LIBS)" $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) \
	        -log $$($(2)_OUT)/logs/clock_tree_$$$$corner.log scripts/clock_tree.tcl | grep -E '^(clock:|[0-9]+ passed)' \
	        || failed=1; \
	done; \
	exit $$$$failed

# Sign-off of the final database, every check in every mode
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv.
signoff-$(1): $$($(2)_OUT)/6_final.odb $$($(2)_OUT)/6_final.gds
	$(SIGNOFF) run signoff/$(2).toml -j $(THREADS) --out $(BUILD)/signoff/$(2) $(SIGNOFF_ARGS)

# CI: through global placement, then the floorplan, constraint and supply checks
ci-$(1): $$($(2)_OUT)/3_1_gpl.odb
	@echo "== CI checks $(2)"
	STAGE_IN=3_1_gpl $$($(2)_OR) -log $$($(2)_OUT)/logs/ci.log flow/scripts/ci_check.tcl | grep -E '^(ci|CI)'
	for sdc in $$(filter-out $$($(2)_SDC),$$($(2)_MODE_SDCS)); do \
	    mode=$$$${sdc%.sdc}; mode=$$$${mode##*.}; \
	    echo "== CI constraints $(2) $$$$mode"; \
	    SIGNOFF_MODE=$$$$mode CI_CONSTRAINTS_ONLY=1 STAGE_IN=3_1_gpl $$($(2)_ENV) SDC=$$$$sdc \
	        $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) -log $$($(2)_OUT)/logs/ci_$$$$mode.log flow/scripts/ci_check.tcl | grep -E '^(ci|CI)'; \
	done

early-$(1): $$($(2)_OUT)/3_place.odb
	$(SIGNOFF) run signoff/$(2).toml -j $(THREADS) --early $$< --out $(BUILD)/signoff-early-$(1)

ci-early-$(1): $$($(2)_OUT)/3_1_gpl.odb
	$(SIGNOFF) run signoff/$(2).toml -j $(THREADS) --early $$< --out $(BUILD)/signoff-early-$(1)

# Layout picture of a stage, 3_place unless $(2)_PICTURE names another, PICTURE_WIDTH pixels wide
$(2)_PICTURE ?= 3_place
picture-$(1): $$($(2)_OUT)/$$($(2)_PICTURE).odb
	STAGE_IN=$$($(2)_PICTURE) $$($(2)_OR) -log $$($(2)_OUT)/logs/def.log flow/scripts/write_def.tcl >/dev/null
	$(KLAYOUT) -zz -rd def_file=$$($(2)_OUT)/$$($(2)_PICTURE).def -rd png_file=$$($(2)_OUT)/$$($(2)_PICTURE).png \
	    -rd lef_files="$(KIT_LEFS)" -rd width=$(PICTURE_WIDTH) -r flow/scripts/picture.py

clean-$(1):
	rm -rf $$($(2)_OUT)

endef

# The tile finishes from its detailed route until the timing ECO routes clean (make eco-tile)
vdiv_tile_FINISH_IN = 5_route
$(eval $(call block_rules,tile,vdiv_tile))

include flow/vdiv_array/rules.mk
include flow/vdiv_array/backend.mk
include flow/views.mk
include scripts/checks.mk
include tests/ci.mk

# Project targets
# Every hand-off view of both levels (flow/views.mk)
.PHONY: views
views: views-tile views-array


# Rebuild both levels to GDS, sign them off and run the project's own checks
# The steps run one after another, because sign-off's simulations of the 16-tile bench take most of the memory.
# Every step runs even after a failure, and the target fails at the end if any step failed.
SIGNOFF_STEPS := signoff-tile views signoff-array clock-tree-tile clock-tree-array check-floorplan test-xprop \
    test-reset-cone test-array12 checks

.PHONY: signoff
signoff:
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	    echo "== make $$step"; \
	    $(MAKE) $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every step passed"

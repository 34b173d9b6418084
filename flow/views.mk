# Hand-off views of both levels

# Each level's views land in its build folder's views/, named after the level: the GDS, the netlist, the SPEF of each
# corner and an SDC of each mode, beside the tile's LEF, Liberty and pin order from abstract-tile. Each SDC is then
# read in a plain sta session with the netlist and the SPEF at SS, into reports/sdc_MODE.txt.
HANDOFF_MODES := func shift
STA ?= sta

# The kit's Liberty at SS of the flavours in $(1)
kit_ss_libs = $(foreach vt,$(1),$(foreach lib,$(KIT_LIBS),$(if $(findstring _$(vt)_SS_,$(lib)),$(lib))))

# Hand-off rules of one level
#   $(1): short name in the targets (tile), $(2): design (vdiv_tile), $(3): the Vt flavours of its cells,
#   $(4): the Liberty at SS of the blocks inside it, $(5): the stamp of those blocks' views
define handoff_rules

$$($(2)_OUT)/views/$(2).gds: $$($(2)_OUT)/6_final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$$($(2)_OUT)/views/$(2).v: $$($(2)_OUT)/6_final.v
	@mkdir -p $$(@D)
	cp $$< $$@

$$(foreach corner,SS TT FF,$$($(2)_OUT)/views/$(2)_$$(corner).spef): $$($(2)_OUT)/views/$(2)_%.spef: \
    $$($(2)_OUT)/6_final.odb
	@mkdir -p $$(@D)
	cp $$($(2)_OUT)/6_final_$$*.spef $$@

# SDC of a mode: the committed constraints read on the final database with the tree built, as sign-off reads them,
# and written out by OpenSTA
$$(foreach mode,$(HANDOFF_MODES),$$($(2)_OUT)/views/$(2).$$(mode).sdc): $$($(2)_OUT)/views/$(2).%.sdc: \
    $$($(2)_OUT)/6_final.odb constraints/$(2).%.sdc flow/scripts/write_sdc.tcl flow/lib/gate_liberty.tcl $(5)
	@echo "== SDC $(2) $$*"
	@mkdir -p $$(@D)
	MODE=$$* MODE_SDC=constraints/$(2).$$*.sdc VIEW_VTS="$(3)" STAGE_IN=6_final SDC_OUT=$$@ \
	    $$($(2)_OR) -log $$($(2)_OUT)/logs/sdc_$$*.log flow/scripts/write_sdc.tcl >$$($(2)_OUT)/logs/sdc_$$*.out 2>&1 \
	    || { tail -5 $$($(2)_OUT)/logs/sdc_$$*.out; exit 1; }
	@grep -E '^sdc:' $$($(2)_OUT)/logs/sdc_$$*.log

# Stand-alone read of the SDC with the netlist and the SPEF at SS, and its worst slack against the flow's
$$(foreach mode,$(HANDOFF_MODES),$$($(2)_OUT)/reports/sdc_$$(mode).txt): $$($(2)_OUT)/reports/sdc_%.txt: \
    $$($(2)_OUT)/views/$(2).%.sdc $$($(2)_OUT)/views/$(2).v $$($(2)_OUT)/views/$(2)_SS.spef scripts/check_sdc.tcl \
    flow/lib/gate_liberty.tcl
	@echo "== SDC check $(2) $$*"
	SDC_CHECK_DESIGN=$(2) SDC_CHECK_LIBS="$$(strip $$(call kit_ss_libs,$(3)) $(4))" \
	    SDC_CHECK_NETLIST=$$($(2)_OUT)/views/$(2).v SDC_CHECK_SPEF=$$($(2)_OUT)/views/$(2)_SS.spef SDC_CHECK_SDC=$$< \
	    SDC_CHECK_FLOW_SUMMARY=$$($(2)_OUT)/reports/6_final_summary.txt SDC_CHECK_REPORT=$$@ \
	    $(STA) -no_init -no_splash -exit -threads $(THREADS) scripts/check_sdc.tcl 2>&1 | grep -E '^(sdc|Error)'

.PHONY: gds-$(1) views-$(1)
gds-$(1): $$($(2)_OUT)/views/$(2).gds
views-$(1): gds-$(1) $$($(2)_OUT)/views/$(2).v $$(foreach corner,SS TT FF,$$($(2)_OUT)/views/$(2)_$$(corner).spef) \
    $$(foreach mode,$(HANDOFF_MODES),$$($(2)_OUT)/views/$(2).$$(mode).sdc $$($(2)_OUT)/reports/sdc_$$(mode).txt)

endef

$(eval $(call handoff_rules,tile,vdiv_tile,LVT SLVT,,))
$(eval $(call handoff_rules,array,vdiv_array,LVT SLVT RVT,$(TILE_VIEWS)/vdiv_tile_SS.lib,$(ARRAY_OUT)/tile_views.sha))

# The tile's LEF, Liberty and pin order
views-tile: abstract-tile

# vdiv_array clock tree, routing and finish

ARRAY_BACKEND_COMMON = $(vdiv_array_COMMON) $(vdiv_array_SDC) $(ARRAY_STAGES)/backend.tcl flow/lib/corners.tcl \
    $(ARRAY_OUT)/tile_views.sha
# The top finishes from the Vt swaps (make swap-array) on the mended ECO route: the ECO (make eco-array) swaps Vt for
# setup and hold, adds hold buffers and draws the route's markers at the tiles' edges again; the mending (make
# mend-array) draws the nets of the ECO route's own markers again; the swaps after it take the paths within 15 ps of
# missing setup to SLVT (runs/array-20-fitted-estimate.rst). vdiv_array_FINISH_IN=5_1_eco finishes from the ECO, and
# =5_route from the detailed route itself.
vdiv_array_FINISH_IN ?= 5_1_swap
TILE_GDS ?= $(BUILD)/vdiv_tile/6_final.gds

# Clock tree: the top's tree, the tiles' H-tree and the delay that balances them, then setup and hold repair
$(ARRAY_OUT)/4_cts.odb.sha: $(ARRAY_OUT)/3_place.odb FORCE
	@$(STAMP) $@ $< $(ARRAY_BACKEND_COMMON) $(ARRAY_STAGES)/cts.tcl

$(ARRAY_OUT)/4_cts.odb: $(ARRAY_OUT)/4_cts.odb.sha
	@echo "== clock tree vdiv_array"
	$(call run_array_stage,4_cts,$(ARRAY_STAGES)/cts.tcl)
	@cat $(ARRAY_OUT)/reports/4_cts_summary.txt

# Global route with repair and antenna check
# vdiv_array_GRT_SLEW_AGAIN=1 repairs slew once more after legalizing, vdiv_array_GRT_SLEW_REPEATERS=1 then gives the
# nets still near the slew limit a repeater each, and vdiv_array_GRT_CORNER_ADJUST=1 lowers the room on M3 and M4 at
# the spine's foot beside the south tiles (global_route.tcl). The first two are on since the eleventh top
# (runs/array-27-eleventh-top.rst): every top before it left 53 to 466 pins over the slew limit in sign-off.
vdiv_array_GRT_SLEW_AGAIN ?= 1
vdiv_array_GRT_SLEW_REPEATERS ?= 1
vdiv_array_GRT_CORNER_ADJUST ?= 0
$(ARRAY_OUT)/5_1_grt.odb.sha: $(ARRAY_OUT)/4_cts.odb FORCE
	@$(STAMP) $@ $< $(ARRAY_BACKEND_COMMON) $(ARRAY_STAGES)/global_route.tcl \
	    --set=GRT_SLEW_AGAIN=$(vdiv_array_GRT_SLEW_AGAIN) --set=GRT_SLEW_REPEATERS=$(vdiv_array_GRT_SLEW_REPEATERS) \
	    --set=GRT_CORNER_ADJUST=$(vdiv_array_GRT_CORNER_ADJUST)

$(ARRAY_OUT)/5_1_grt.odb: $(ARRAY_OUT)/5_1_grt.odb.sha
	@echo "== global route vdiv_array"
	GRT_SLEW_AGAIN=$(vdiv_array_GRT_SLEW_AGAIN) GRT_SLEW_REPEATERS=$(vdiv_array_GRT_SLEW_REPEATERS) \
	    GRT_CORNER_ADJUST=$(vdiv_array_GRT_CORNER_ADJUST) \
	    $(call run_array_stage,5_1_grt,$(ARRAY_STAGES)/global_route.tcl)
	@cat $(ARRAY_OUT)/reports/5_1_grt_summary.txt
	@grep -E '^Total' $(ARRAY_OUT)/reports/5_1_grt_congestion.txt

# Detailed route
$(ARRAY_OUT)/5_route.odb.sha: $(ARRAY_OUT)/5_1_grt.odb FORCE
	@$(STAMP) $@ $< $(ARRAY_BACKEND_COMMON) $(ARRAY_STAGES)/route.tcl $(ARRAY_STAGES)/grid_vias.tcl

$(ARRAY_OUT)/5_route.odb: $(ARRAY_OUT)/5_route.odb.sha
	@echo "== detailed route vdiv_array"
	$(call run_array_stage,5_route,$(ARRAY_STAGES)/route.tcl)
	@cat $(ARRAY_OUT)/reports/5_route_summary.txt

# The nets of the last markers of a route drawn again, with M7 barred along the tiles' long edges: by default those
# of the ECO's route, whose kept nets take their guides from the detailed route's database. The seventh top's ECO
# route ended with 15 markers in one spot of the spine (runs/array-22-seventh-top.rst).
vdiv_array_MEND_IN ?= 5_1_eco
$(ARRAY_OUT)/5_1_mend.odb.sha: $(ARRAY_OUT)/$(vdiv_array_MEND_IN).odb $(ARRAY_OUT)/5_route.odb FORCE
	@$(STAMP) $@ $< $(ARRAY_OUT)/5_route.odb $(ARRAY_BACKEND_COMMON) $(ARRAY_STAGES)/mend.tcl \
	    $(ARRAY_STAGES)/edge_bars.tcl --set=MEND_PASSES=$(vdiv_array_MEND_PASSES) \
	    --set=MEND_NET_PINS=$(vdiv_array_MEND_NET_PINS)

$(ARRAY_OUT)/5_1_mend.odb: $(ARRAY_OUT)/5_1_mend.odb.sha
	@echo "== route mending vdiv_array"
	STAGE_IN=$(vdiv_array_MEND_IN) GUIDES_FROM=5_route MEND_PASSES="$(vdiv_array_MEND_PASSES)" \
	    MEND_NET_PINS="$(vdiv_array_MEND_NET_PINS)" $(call run_array_stage,5_1_mend,$(ARRAY_STAGES)/mend.tcl)
	@cat $(ARRAY_OUT)/reports/5_1_mend_summary.txt

# A second mending round on the markers that the first left, with bars at those at a tile's edge; it copies the first
# when that ended clean. vdiv_array_MEND2_PASSES caps its passes as vdiv_array_MEND_PASSES caps the first's. The nets
# that the ECO made take their guides from its route. vdiv_array_MEND2_KEEPOUTS=1 also puts a keep-out on the layer
# of each marker away from the tiles' edges and draws the nets at it again; at the M3 short in tile 0's south-east
# corner on the trial ECO of the seventh top, that left 11 markers where the round without it left 1
# (runs/array-24-mended-top.rst), so it is empty by default. vdiv_array_MEND2_ONE_NET=1 draws again only the net
# of each marker whose pins span the larger box, and the other keeps its wire. vdiv_array_MEND2_SUPPLY_CHECK=1 runs
# the router's checker over the whole die first and takes its markers between a signal net and a supply net as well,
# each with a keep-out, then checks again after its route (mend.tcl).
vdiv_array_MEND2_PASSES ?= 10
vdiv_array_MEND2_KEEPOUTS ?=
vdiv_array_MEND2_ONE_NET ?= 1
vdiv_array_MEND2_SUPPLY_CHECK ?= 1
$(ARRAY_OUT)/5_1_mend2.odb.sha: $(ARRAY_OUT)/5_1_mend.odb $(ARRAY_OUT)/5_route.odb $(ARRAY_OUT)/5_1_eco.odb FORCE
	@$(STAMP) $@ $< $(ARRAY_OUT)/5_route.odb $(ARRAY_OUT)/5_1_eco.odb $(ARRAY_BACKEND_COMMON) \
	    $(ARRAY_STAGES)/mend.tcl $(ARRAY_STAGES)/edge_bars.tcl --set=MEND2_PASSES=$(vdiv_array_MEND2_PASSES) \
	    --set=MEND2_KEEPOUTS=$(vdiv_array_MEND2_KEEPOUTS) --set=MEND2_ONE_NET=$(vdiv_array_MEND2_ONE_NET) \
	    --set=MEND2_SUPPLY_CHECK=$(vdiv_array_MEND2_SUPPLY_CHECK)

$(ARRAY_OUT)/5_1_mend2.odb: $(ARRAY_OUT)/5_1_mend2.odb.sha
	@echo "== second route mending vdiv_array"
	STAGE_IN=5_1_mend MEND_OUT=5_1_mend2 GUIDES_FROM=5_route MEND_PASSES="$(vdiv_array_MEND2_PASSES)" \
	    MEND_KEEPOUTS="$(vdiv_array_MEND2_KEEPOUTS)" MEND_ONE_NET="$(vdiv_array_MEND2_ONE_NET)" \
	    MEND_SUPPLY_CHECK="$(vdiv_array_MEND2_SUPPLY_CHECK)" \
	    $(call run_array_stage,5_1_mend2,$(ARRAY_STAGES)/mend.tcl)
	@cat $(ARRAY_OUT)/reports/5_1_mend2_summary.txt

# Timing ECO on the extracted wires of the routed database: the Vt swaps, then the repairs with new cells that
# vdiv_array_ECO_REPAIRS names (ties, wires, loads, repeaters, slew, setup and hold), and the nets at sign-off's
# routing markers listed in a file that ARRAY_ECO_MARKERS names (eco_markers.txt) drawn again. With ties and slew
# (the design-wide repair), the fifth top's ECO route stood at 78 violations after 117 minutes, and with setup as
# well the fourth top's did not come clean either (runs/array-21-slew-eco-and-views.rst, runs/array-19-eco.rst).
# wires (repeaters on the long wires of paths that miss setup, and no hold buffer on them) and loads (a buffer beside
# each tile output near the views' load limit) took the seventh top's ECO from setup -13.5 to +13.2 ps at SS, and
# sign-off's slack and load checks passed on the result (runs/array-23-wire-eco.rst). repeaters adds one on each
# net with a load over the slew limit; with it, the ECO route of the seventh top stood at 64 markers at pass 12 in
# the south band's corner by the spine's foot, where it stood at 9 without (runs/array-24-mended-top.rst). Since the
# global route's slew repeaters, the detailed route leaves a few such nets (6 pins on 3 nets on the eleventh top, where
# the tenth had 57 pins), so repeaters is on again (runs/array-27-eleventh-top.rst). The ECO
# route diverged after pass 19 on the router's full schedule, and the mending route after pass 11, so both are
# capped. Both ECO routes with the keep-out at the south band's M4 marker diverged in the corner beside it, so no
# marker file is given by default. A change of these variables alone redoes the stage, since its stamp records them.
vdiv_array_ECO_REPAIRS ?= wires loads repeaters hold
vdiv_array_ECO_ROUTE_PASSES ?= 19
vdiv_array_MEND_PASSES ?= 10
# 1: the mending also bars M7 at every tile edge pin of a net with a marker at a tile's edge
vdiv_array_MEND_NET_PINS ?= 1
ARRAY_ECO_MARKERS ?=
$(ARRAY_OUT)/5_1_eco.odb.sha: $(ARRAY_OUT)/5_route.odb FORCE
	@$(STAMP) $@ $< $(ARRAY_BACKEND_COMMON) $(ARRAY_STAGES)/extract.tcl $(ARRAY_STAGES)/eco.tcl \
	    $(ARRAY_STAGES)/rvt.tcl $(ARRAY_STAGES)/edge_bars.tcl $(ARRAY_STAGES)/eco_route.tcl $(ARRAY_ECO_MARKERS) \
	    "--set=ECO_REPAIRS=$(vdiv_array_ECO_REPAIRS)" --set=ECO_ROUTE_PASSES=$(vdiv_array_ECO_ROUTE_PASSES)

$(ARRAY_OUT)/5_1_eco.odb: $(ARRAY_OUT)/5_1_eco.odb.sha
	@echo "== timing ECO vdiv_array"
	STAGE_IN=5_route $(call run_array_stage,5_1_eco_extract,$(ARRAY_STAGES)/extract.tcl)
	ECO_REPAIRS="$(vdiv_array_ECO_REPAIRS)" ECO_MARKERS="$(ARRAY_ECO_MARKERS)" \
	    $(call run_array_stage,5_1_eco,$(ARRAY_STAGES)/eco.tcl)
	ECO_ROUTE_PASSES="$(vdiv_array_ECO_ROUTE_PASSES)" $(call run_array_stage,5_1_eco_route,$(ARRAY_STAGES)/eco_route.tcl)
	@cat $(ARRAY_OUT)/reports/5_1_eco_summary.txt

# The ECO's Vt swaps alone, with no new cell and no route, on the mended ECO route (vdiv_array_SWAP_IN=5_1_eco swaps
# on the ECO's own route, =5_route on the detailed route itself), to a setup target of vdiv_array_SWAP_SETUP_TARGET_PS
vdiv_array_SWAP_IN ?= 5_1_mend2
vdiv_array_SWAP_SETUP_TARGET_PS ?= 15
$(ARRAY_OUT)/5_1_swap.odb.sha: $(ARRAY_OUT)/$(vdiv_array_SWAP_IN).odb FORCE
	@$(STAMP) $@ $< $(ARRAY_BACKEND_COMMON) $(ARRAY_STAGES)/extract.tcl $(ARRAY_STAGES)/eco.tcl \
	    $(ARRAY_STAGES)/rvt.tcl $(ARRAY_STAGES)/edge_bars.tcl --set=SWAP_SETUP_TARGET_PS=$(vdiv_array_SWAP_SETUP_TARGET_PS)

$(ARRAY_OUT)/5_1_swap.odb: $(ARRAY_OUT)/5_1_swap.odb.sha
	@echo "== Vt swaps vdiv_array"
	STAGE_IN=$(vdiv_array_SWAP_IN) $(call run_array_stage,5_1_swap_extract,$(ARRAY_STAGES)/extract.tcl)
	ECO_IN=$(vdiv_array_SWAP_IN) ECO_SWAPS_ONLY=1 ECO_SETUP_TARGET_PS=$(vdiv_array_SWAP_SETUP_TARGET_PS) \
	    ECO_SIGNOFF_BUDGETS=1 $(call run_array_stage,5_1_swap,$(ARRAY_STAGES)/eco.tcl)
	@cat $(ARRAY_OUT)/reports/5_1_swap_summary.txt

# Finish: fill, final database, DEF, netlist, SPEF of each corner and timing on it
$(ARRAY_OUT)/6_final.odb.sha: $(ARRAY_OUT)/$(vdiv_array_FINISH_IN).odb FORCE
	@$(STAMP) $@ $< $(ARRAY_BACKEND_COMMON) $(ARRAY_STAGES)/finish.tcl $(ARRAY_STAGES)/grid_vias.tcl \
	    $(ARRAY_STAGES)/rvt.tcl

$(ARRAY_OUT)/6_final.odb: $(ARRAY_OUT)/6_final.odb.sha
	@echo "== finish vdiv_array"
	STAGE_IN=$(vdiv_array_FINISH_IN) $(call run_array_stage,6_final,$(ARRAY_STAGES)/finish.tcl)
	@cat $(ARRAY_OUT)/reports/6_final_summary.txt

$(ARRAY_OUT)/6_final.def $(ARRAY_OUT)/6_final.v: $(ARRAY_OUT)/6_final.odb

# GDS: the final DEF streamed with the kit's cell layouts and the tile's own GDS in every tile
# The top's hold swaps (eco.tcl) use the kit's RVT cells, which the tile does not
ARRAY_RVT_LEF = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
ARRAY_RVT_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds
$(ARRAY_OUT)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt $(TILE_VIEWS)/vdiv_tile.lef $(ARRAY_RVT_LEF) \
    | $(ARRAY_OUT)/.dirs
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	    --lef-files $(KIT_LEFS) $(ARRAY_RVT_LEF) $(TILE_VIEWS)/vdiv_tile.lef --reference-dir $(ARRAY_OUT)

$(ARRAY_OUT)/6_final.gds: $(ARRAY_OUT)/6_final.def $(ARRAY_OUT)/klayout.lyt $(TILE_GDS)
	@echo "== GDS vdiv_array"
	$(KLAYOUT) -zz -rd design_name=vdiv_array -rd in_def=$(ARRAY_OUT)/6_final.def \
	    -rd in_files="$(KIT_GDS) $(ARRAY_RVT_GDS) $(TILE_GDS)" -rd layer_map= -rd seal_file= \
	    -rd out_file=$@ -rd tech_file=$(ARRAY_OUT)/klayout.lyt \
	    -r $(FLOW_HOME)/util/def2stream.py >$(ARRAY_OUT)/logs/6_gds.log 2>&1 || \
	    { tail -20 $(ARRAY_OUT)/logs/6_gds.log; exit 1; }
	@grep -E 'ERROR|WARNING' $(ARRAY_OUT)/logs/6_gds.log || true
	@ls -l $@

.PHONY: cts-array global-route-array route-array eco-array mend-array mend2-array swap-array finish-array clock-tree-array
.PHONY: signoff-array picture-array
.PHONY: fit-rc-array
cts-array: $(ARRAY_OUT)/4_cts.odb
global-route-array: $(ARRAY_OUT)/5_1_grt.odb
route-array: $(ARRAY_OUT)/5_route.odb
eco-array: $(ARRAY_OUT)/5_1_eco.odb
mend-array: $(ARRAY_OUT)/5_1_mend.odb
mend2-array: $(ARRAY_OUT)/5_1_mend2.odb
swap-array: $(ARRAY_OUT)/5_1_swap.odb
finish-array: $(ARRAY_OUT)/6_final.odb $(ARRAY_OUT)/6_final.gds

# Root to flop insertion delay and skew at each corner, the tiles' flops counted by their Liberty's insertion delay
vdiv_array_CLOCK_LATENCY_PS ?= 595
vdiv_array_CLOCK_SKEW_PS ?= 100
clock-tree-array: $(ARRAY_OUT)/6_final.odb
	@failed=0; \
	for corner in SS TT FF; do \
	    CLOCK_LEVEL=vdiv_array CLOCK_DB=$< CLOCK_SDC=$(vdiv_array_SDC) CLOCK_SPEF=$(ARRAY_OUT)/6_final_$$corner.spef \
	    CORNER=$$corner CLOCK_MAX_LATENCY_PS=$(vdiv_array_CLOCK_LATENCY_PS) \
	    CLOCK_MAX_SKEW_PS=$(vdiv_array_CLOCK_SKEW_PS) CLOCK_MACRO_LIBS=$(TILE_VIEWS)/vdiv_tile_$$corner.lib \
	    $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) -log $(ARRAY_OUT)/logs/clock_tree_$$corner.log \
	        scripts/clock_tree.tcl | grep -E '^(clock:|[0-9]+ passed)' || failed=1; \
	done; \
	exit $$failed

# Sign-off of the final database, every check in every mode
signoff-array: $(ARRAY_OUT)/6_final.odb $(ARRAY_OUT)/6_final.gds
	$(SIGNOFF) run signoff/vdiv_array.toml -j $(THREADS) --out $(BUILD)/signoff/vdiv_array $(SIGNOFF_ARGS)

# Fit the wire estimate's layer values to the final database's extraction (flow/vdiv_array/layer_rc.tcl, committed)
FIT_SOURCE ?= the routed top
fit-rc-array: $(ARRAY_OUT)/6_final.odb
	python3 scripts/fit_layer_rc.py $(ARRAY_OUT)/6_final.def $(ARRAY_OUT)/6_final_SS.spef $(PLATFORM_DIR)/setRC.tcl \
	    $(vdiv_array_DIR)/layer_rc.tcl "$(FIT_SOURCE)"

# Picture of the routed top
picture-array: $(ARRAY_OUT)/6_final.def
	$(KLAYOUT) -zz -rd def_file=$< -rd png_file=$(ARRAY_OUT)/6_final.png \
	    -rd lef_files="$(KIT_LEFS) $(ARRAY_RVT_LEF) $(TILE_VIEWS)/vdiv_tile.lef" -r flow/scripts/picture.py

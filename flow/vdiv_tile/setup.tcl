# vdiv_tile settings

set design vdiv_tile

# Synthesis
set synth_vt LVT
set synth_period_ps 1111
set synth_args {-noabc -extra-map +/choices/kogge-stone.v}
# Map with &nf under the period: against map -B 0.9 it gave 19% fewer cells and 8 ps of slack at global
# route instead of -20 ps, for 7.7% SLVT instead of 0.7%
set abc_script abc_area.script
set abc_load_ff 3.9
set synth_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* SDF*_ASAP7* ICG*_ASAP7* DFFASRHQN*_ASAP7* DFFL*_ASAP7*
    DHL*_ASAP7* DLL*_ASAP7*}

# Floorplan
# Placed cell area over synthesized area: scan flops add about 4%, taps 1%, port buffers 1% and repair the rest,
# 1.13 on the tile
set target_utilization 0.58
set area_growth 1.13

# Scan
set scan_enable_port scan_en_in
set scan_chains 4
set scan_enable_group 24

# Placement
set place_vts {LVT SLVT}
set place_density 0.70
set slvt_max_share 0.28
# Repair to 60 ps of slack: the placement estimate of the wires read up to 87 ps better than global route
set setup_margin_ps 60
set timing_repair_passes 10

# Clock tree
# Repair setup to 40 ps after the tree, for the routed wires. Keep 15 ps of hold at FF, since extracted wires
# and the top's flat timing read a block's hold a few ps worse.
set cts_setup_margin_ps 40
set hold_margin_ps 15

# Routing
set top_routing_layer M6
set routing_adjustment 0.25
# Repair setup to 25 ps on the globally routed wires: the extracted wires read the input pins' paths 12.5 ps
# worse than global route did (-38.9 against -26.4 ps at SS, runs/tile-04-route.rst)
set route_setup_margin_ps 25

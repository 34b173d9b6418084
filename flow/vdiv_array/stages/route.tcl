# Top detailed route stage

source $::env(BLOCK_DIR)/stages/backend.tcl
set ::clock_tree_built 1
load_top_corners 5_1_grt

# Give the grid's via stacks the shapes that the finish leaves (grid_vias.tcl) before the router draws beside them
# The finish made pdngen's two-cut M4 to M5 vias the kit's one-cut VIA45 only after the route, and the one-cut via's
# M4 pad has corners where the two-cut one had an edge: on the tenth top, the wire of iss_a[783] ended beside such a
# VSS pad at the south edge (146.669, 0.504 um), sign-off's one routing marker. The router's checker read that marker
# on the final database and not on the mended route before the finish (runs/array-27-eleventh-top.rst). The finish
# still runs the same procedure, which then finds nothing left to change, and checks every stack.
source $::env(BLOCK_DIR)/stages/grid_vias.tcl
straighten_grid_vias [ord::get_db_block]

# Route in detail on the global route's guides, with no signal wire above M7
# The router follows the global route's guides, which keep the clocks on the upper layers
set_routing_layers -signal M2-$top_routing_layer -clock M2-$top_routing_layer
detailed_route -output_drc $out/reports/5_route_drc.rpt -output_maze $out/logs/5_route_maze.log -drc_report_iter_step 5 \
    -verbose 1

# Count antenna violations and router markers on the routed wires
set antennas [check_antennas -report_file $out/reports/5_route_antennas.txt]
set markers 0
if {[file exists $out/reports/5_route_drc.rpt]} {
    set handle [open $out/reports/5_route_drc.rpt]
    set markers [regexp -all -line {^violation type} [read $handle]]
    close $handle
}
set lines [list [format "%-22s %d" antenna_violations $antennas] [format "%-22s %d" router_violations $markers]]
set handle [open $out/reports/5_route_summary.txt w]
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]
save_stage 5_route

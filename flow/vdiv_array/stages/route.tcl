# Top detailed route stage

source $::env(BLOCK_DIR)/stages/backend.tcl
set ::clock_tree_built 1
load_top_corners 5_1_grt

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

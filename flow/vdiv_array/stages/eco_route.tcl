# Top timing ECO route stage

source $::env(BLOCK_DIR)/stages/common.tcl
read_cell_views SS
read_db $out/$::env(STAGE_IN).odb

# Remove every signal wire and route the whole top again, globally and in detail
# Two ways of keeping the unchanged nets' wires failed on the second routed top. With every guide kept, the router
# assigned tracks to every net over the old wires (825,179 violations in the first pass). With the guides of the
# kept nets removed, it routed only the 1,408 changed nets, yet read 803,428 violations in the first pass and broke
# the connectivity of unchanged nets' wires (checkConnectivity); the cause was not found. A full route with the
# ECO's overlapping cells (since fixed in eco.tcl) had not converged either: 918 violations after eight passes.
set block [ord::get_db_block]
set removed 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr removed
    }
}
puts "eco: removed the wires of $removed nets"

# Route the whole top globally again, as the flow's global route does, so that every net's guide comes from one
# route. On the incremental guides (the unchanged nets' from the flow, the changed nets' drawn around the routed
# wires) five reroutes stalled at the spine foot's west corner at 918 to 1,396 violations; on a full global route
# (overflow 9) the passes read 8,915, 2,303, 2,356, 281, 85, 56, 52, 52, as the first route's 8,529, 2,248, 1,897,
# 217, 84, 81, 62, 62.
set_routing_layers -signal M2-$top_routing_layer -clock $clock_bottom_layer-$top_routing_layer
set_global_routing_layer_adjustment M2-$top_routing_layer $routing_adjustment
tee -file $out/reports/5_1_eco_congestion.txt [list global_route -congestion_iterations 5 -allow_congestion \
    -congestion_report_file $out/reports/5_1_eco_overflow.rpt -verbose]

set_routing_layers -signal M2-$top_routing_layer -clock M2-$top_routing_layer
detailed_route -output_drc $out/reports/5_1_eco_drc.rpt -output_maze $out/logs/5_1_eco_maze.log \
    -drc_report_iter_step 5 -verbose 1
global_connect

# Count antenna violations and router markers
set antennas [check_antennas -report_file $out/reports/5_1_eco_antennas.txt]
set markers 0
if {[file exists $out/reports/5_1_eco_drc.rpt]} {
    set handle [open $out/reports/5_1_eco_drc.rpt]
    set markers [regexp -all -line {^violation type} [read $handle]]
    close $handle
}
set lines [list [format "%-22s %d" antenna_violations $antennas] [format "%-22s %d" router_violations $markers]]
set handle [open $out/reports/5_1_eco_summary.txt a]
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]
save_stage 5_1_eco

# Timing ECO route stage

# A level with stage scripts of its own (the top) reads its macros' views through them
if {[file exists $::env(BLOCK_DIR)/stages/common.tcl]} {
    source $::env(BLOCK_DIR)/stages/common.tcl
} else {
    source $::env(FLOW_DIR)/lib/stages.tcl
}
read_cell_views SS
read_db $out/$::env(STAGE_IN).odb

# Remove every signal wire and route again in detail on the updated guides
# Started on the routed wires, the router assigned tracks to every guide anyway and began with 251,832
# violations against the old wires, so it gets a clean start instead.
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set_routing_layers -signal M2-$top_routing_layer -clock M2-$top_routing_layer
detailed_route -output_drc $out/reports/5_1_eco_drc.rpt -output_maze $out/logs/5_1_eco_maze.log -verbose 1
global_connect

# Report and save
set markers 0
if {[file exists $out/reports/5_1_eco_drc.rpt]} {
    set handle [open $out/reports/5_1_eco_drc.rpt]
    set markers [regexp -all -line {^violation type} [read $handle]]
    close $handle
}
set handle [open $out/reports/5_1_eco_summary.txt a]
puts $handle [format "%-22s %d" router_violations $markers]
close $handle
puts [format "%-22s %d" router_violations $markers]
save_stage 5_1_eco

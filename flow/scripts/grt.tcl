# Global route stage

source $::env(FLOW_DIR)/lib/stages.tcl
source $::env(FLOW_DIR)/lib/corners.tcl
set corners {SS TT FF}
set ::clock_tree_built 1
load_stage_corners $::env(STAGE_IN) $corners

# Route globally from M2 to the block's top layer, since M1 stays inside the cells
set_routing_layers -signal M2-$top_routing_layer -clock M2-$top_routing_layer
set_global_routing_layer_adjustment M2-$top_routing_layer $routing_adjustment
tee -file $out/reports/5_1_grt_congestion.txt \
    [list global_route -congestion_report_file $out/reports/5_1_grt_overflow.rpt -verbose]
estimate_parasitics -global_routing
puts [join [corner_slacks $corners] "\n"]

# Repair slew and capacitance on the routed wires in LVT, with a margin for extraction
set_dont_use {*_ASAP7_75t_SL}
repair_design -slew_margin 10 -cap_margin 10
unset_dont_use {*_ASAP7_75t_SL}
set_place_dont_use

# Repair setup at SS and hold at FF on the routed wires, then legalize and reroute what moved. Two rounds: on the
# tile, legalizing the first round's 142 hold buffers and rerouting took setup from +1.7 to -26.4 ps
# (runs/tile-04-route.rst), so the second round repairs on the rerouted wires.
foreach round {1 2} {
    repair_timing -setup -setup_margin $route_setup_margin_ps -max_passes $timing_repair_passes -verbose
    repair_timing -hold -hold_margin $hold_margin_ps -setup_margin $route_setup_margin_ps \
        -max_passes $timing_repair_passes -verbose
    global_route -start_incremental
    detailed_placement
    tee -append -file $out/reports/5_1_grt_congestion.txt [list global_route -end_incremental -verbose]
    check_placement -verbose
    global_connect
    estimate_parasitics -global_routing
    puts "grt: after repair round $round"
    puts [join [corner_slacks $corners] "\n"]
}

# Repair antennas on the global route
set antennas [check_antennas -report_file $out/reports/5_1_grt_antennas.txt]
puts "grt: $antennas antenna violations"
if {$antennas} {
    repair_antennas -iterations 5
    check_placement -verbose
}

# Report and save the global route
estimate_parasitics -global_routing
stage_report 5_1_grt
set share [stage_summary 5_1_grt]
set lines [corner_slacks $corners]
set handle [open $out/reports/5_1_grt_summary.txt a]
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]
save_stage 5_1_grt
if {$share > $slvt_max_share} {
    error "grt: SLVT share [format %.1f%% [expr {100 * $share}]] is above [expr {100 * $slvt_max_share}]%"
}

# Top timing ECO stage

source $::env(BLOCK_DIR)/stages/backend.tcl
set ::clock_tree_built 1
load_top_corners 5_route

# Extract the routed wires and time every corner on them
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/5_route.spef
foreach corner $corners {
    read_spef -corner $corner $out/5_route.spef
}
set before [corner_slacks $corners]
puts [join $before "\n"]

# Pins, masters and places of every signal net, to find the nets that the repair touches
proc net_signatures {block} {
    set signatures {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                [$inst getLocation] [$inst getOrient]]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

# Repair slew and capacitance in LVT, then setup at SS to 5 ps and hold to 10 ps, moving only new cells
set block [ord::get_db_block]
set before_nets [net_signatures $block]
set placed {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend placed $inst
    }
}
set_routing_layers -signal M2-$top_routing_layer -clock $clock_bottom_layer-$top_routing_layer
global_route -start_incremental
set_dont_use {*_ASAP7_75t_SL}
repair_design -slew_margin 10 -cap_margin 10
unset_dont_use {*_ASAP7_75t_SL}
set_place_dont_use
set eco_setup_margin_ps 5
set hold_margin_ps 10
repair_timing -setup -setup_margin $eco_setup_margin_ps -max_passes $timing_repair_passes -verbose
repair_timing -hold -hold_margin $hold_margin_ps -setup_margin $eco_setup_margin_ps -max_buffer_percent 50 \
    -max_passes $timing_repair_passes -verbose
set_place_dont_use
foreach inst $placed {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
before_legalize
detailed_placement
foreach inst $placed {
    $inst setPlacementStatus PLACED
}
global_route -end_incremental

# Remove the wires of every net whose pins, cells or places changed, so that the router draws them again
set rewired 0
dict for {name pins} [net_signatures $block] {
    if {[dict exists $before_nets $name] && [dict get $before_nets $name] eq $pins} continue
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rewired
    }
}
puts "eco: removed the wires of $rewired changed nets"

# Report the repair and save for the detailed route
# The router runs in a session of its own (flow/scripts/eco_route.tcl), as for the tile, where it crashed when
# started after extraction in the same session.
set lines [concat [list "extracted, before repair"] $before [list "after repair, before routing"] \
    [corner_slacks $corners]]
set handle [open $out/reports/5_1_eco_summary.txt w]
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]
global_connect
save_stage 5_1_eco_place

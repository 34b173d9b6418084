# Timing ECO stage

source $::env(FLOW_DIR)/lib/stages.tcl
source $::env(FLOW_DIR)/lib/corners.tcl
set corners {SS TT FF}
# Repair setup to 5 ps on the extracted wires, which are what sign-off reads
set eco_setup_margin_ps 5
set ::clock_tree_built 1
load_stage_corners $::env(STAGE_IN) $corners

# Extract the routed wires and time every corner on them
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/$::env(STAGE_IN).spef
foreach corner $corners {
    read_spef -corner $corner $out/$::env(STAGE_IN).spef
}
set before [corner_slacks $corners]
puts [join $before "\n"]

# Pins and masters of every signal net, to find the nets that the repair touches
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

# Repair slew and capacitance in LVT, then setup at SS and hold at FF, moving only new cells
# Global route's estimate read the scan enable trunk's slew well inside the limit and the extracted wires
# above it, so slew is repaired here too. Unchanged cells are locked around legalization, so that most
# wires stay valid.
set block [ord::get_db_block]
set before_nets [net_signatures $block]
set placed {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend placed $inst [[$inst getMaster] getName]
    }
}
global_route -start_incremental
set_dont_use {*_ASAP7_75t_SL}
repair_design -slew_margin 10 -cap_margin 10
unset_dont_use {*_ASAP7_75t_SL}
set_place_dont_use
repair_timing -setup -setup_margin $eco_setup_margin_ps -max_passes $timing_repair_passes -verbose
repair_timing -hold -hold_margin $hold_margin_ps -setup_margin $eco_setup_margin_ps -max_passes $timing_repair_passes \
    -verbose
# Cells that repair resized are legalized with the new ones: locked in place, a wider master overlaps its neighbour
set locked {}
foreach {inst master} $placed {
    if {[$inst getPlacementStatus] eq "PLACED" && [[$inst getMaster] getName] eq $master} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
check_placement -verbose
foreach inst $locked {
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

# Report the repair
set lines [concat [list "extracted, before repair"] $before [list "after repair, before routing"] \
    [corner_slacks $corners]]
set handle [open $out/reports/5_1_eco_summary.txt w]
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]

# Save for the detailed route
# The router runs in a session of its own (eco_route.tcl): started after extraction in this one, it crashed.
global_connect
save_stage 5_1_eco_place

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
        lappend placed $inst [[$inst getMaster] getName]
    }
}
set_routing_layers -signal M2-$top_routing_layer -clock $clock_bottom_layer-$top_routing_layer
# The same capacity as the flow's global route. It changed nothing measurable: the reroute after it read 10,088
# and 3,294 violations in its first two passes, as the one before it without.
set_global_routing_layer_adjustment M2-$top_routing_layer $routing_adjustment
global_route -start_incremental

# Balance the clock gates' register groups on the extracted wires (backend.tcl)
trim_clock_groups eco

set_dont_use {*_ASAP7_75t_SL}
repair_design -slew_margin 10 -cap_margin 10
unset_dont_use {*_ASAP7_75t_SL}

# Repeaters on the nets that repair leaves over the slew limit (backend.tcl)
add_slew_repeaters eco $out/reports/5_1_eco_slew
set_place_dont_use
set eco_setup_margin_ps 5
set hold_margin_ps 10
repair_timing -setup -setup_margin $eco_setup_margin_ps -max_passes $timing_repair_passes -verbose
repair_timing -hold -hold_margin $hold_margin_ps -setup_margin $eco_setup_margin_ps -max_buffer_percent 50 \
    -max_passes $timing_repair_passes -verbose

# Mend the hold misses that repair leaves with delay cells (backend.tcl)
mend_hold_endpoints eco
set_place_dont_use
# Cells that repair resized stay free with the new ones: locked in place, a wider master overlapped its neighbour
# (91 pairs on the second routed top), and the router could not clear the overlaps (918 violations after eight
# passes of the reroute).
set locked {}
foreach {inst master} $placed {
    if {[$inst getPlacementStatus] eq "PLACED" && [[$inst getMaster] getName] eq $master} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
puts "eco: [llength $locked] of [expr {[llength $placed] / 2}] placed cells locked, the rest legalized with the new"
# New and resized cells keep a free site on each side, so that the router reaches their pins: legalized flush
# into the gaps of the south band next to the spine foot (up to 615 cells in 10 x 10 um), they left the reroute at
# 1,396 violations after nine passes, nearly all within 20 um of the band's corner with the spine. With the
# padding it was at 1,152 after seven passes (1,554 without), still stalled at that corner.
set free_cells {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isBlock]} {
        lappend free_cells [$inst getName]
    }
}
set_placement_padding -instances [get_cells $free_cells] -left 1 -right 1
# Nothing new goes into the corner where the south band meets the spine's west edge, below tile 0: the first
# route only just fitted it (23 of its 81 markers after pass 5), and with the ECO's cells there every reroute
# stalled at it (1,122 violations after pass 9, nearly all within 20 um of the corner). A placement blockage over
# it was not heeded by the legalizer (75 new cells still went in), so every free site of the corner holds a fixed
# one-site filler during legalization; the cells already there stay.
proc fill_free_sites {block box master} {
    lassign $box x0 y0 x1 y1
    set occupied {}
    # Only fixed cells hold their sites: the cells to legalize may lie over a filler and move out
    foreach inst [$block getInsts] {
        if {![$inst isFixed]} continue
        set bbox [$inst getBBox]
        if {[$bbox xMax] <= $x0 || [$bbox xMin] >= $x1 || [$bbox yMax] <= $y0 || [$bbox yMin] >= $y1} continue
        dict lappend occupied [$bbox yMin] [list [$bbox xMin] [$bbox xMax]]
    }
    set fillers {}
    foreach row [$block getRows] {
        set bbox [$row getBBox]
        set y [$bbox yMin]
        if {$y < $y0 || [$bbox yMax] > $y1 || [$bbox xMax] <= $x0 || [$bbox xMin] >= $x1} continue
        set site_width [[$row getSite] getWidth]
        set taken [expr {[dict exists $occupied $y] ? [dict get $occupied $y] : {}}]
        set start [expr {[$bbox xMin] + (max($x0 - [$bbox xMin], 0) + $site_width - 1) / $site_width * $site_width}]
        for {set x $start} {$x + $site_width <= min($x1, [$bbox xMax])} {incr x $site_width} {
            set free 1
            foreach span $taken {
                if {$x < [lindex $span 1] && $x + $site_width > [lindex $span 0]} {
                    set free 0
                    break
                }
            }
            if {!$free} continue
            set inst [odb::dbInst_create $block $master eco_corner_fill_[llength $fillers]]
            $inst setOrient [$row getOrient]
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            lappend fillers $inst
        }
    }
    return $fillers
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set corner_fillers [fill_free_sites $block [list [expr {round(80 * $dbu)}] 0 [expr {round(100 * $dbu)}] \
    [expr {round(30 * $dbu)}]] [[ord::get_db] findMaster [kit_cell FILLERxp5 LVT]]]
puts "eco: [llength $corner_fillers] free sites of the corner held during legalization"
before_legalize
detailed_placement
foreach inst $corner_fillers {
    odb::dbInst_destroy $inst
}
# Stop on any overlap or off-site cell before the router sees it
check_placement -verbose
set_placement_padding -instances [get_cells $free_cells] -left 0 -right 0
puts "eco: [llength $free_cells] new or resized cells legalized with a site free on each side"
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
global_route -end_incremental -allow_congestion

# Remove the wires of every net whose pins, cells or places changed, so that the router draws them again
# (global_route -end_incremental has already removed those of the nets that it routed again)
set changed 0
set rewired 0
dict for {name pins} [net_signatures $block] {
    if {[dict exists $before_nets $name] && [dict get $before_nets $name] eq $pins} continue
    incr changed
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rewired
    }
}
puts "eco: $changed nets new or changed, $rewired of them still had wires, removed"

# Report the repair and save for the detailed route
# The router runs in a session of its own (eco_route.tcl), as for the tile, where it crashed when
# started after extraction in the same session.
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $out/reports/5_1_eco_electrical.txt
set lines [concat [list "extracted, before repair"] $before [list "after repair, before routing"] \
    [corner_slacks $corners]]
set handle [open $out/reports/5_1_eco_summary.txt w]
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]
global_connect
save_stage 5_1_eco_place

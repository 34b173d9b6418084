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

# Balance the clock gates' register groups on the extracted wires
# The tree builder balances the branches behind the top's clock gates only coarsely: on the first routed top the
# result slots' registers came 30 ps before the mean of the top's registers at SS and the issue unit's 30 to 60 ps
# after it, which broke the clock skew target (112.4 ps) and port skew (59.2 ps against 55.6 ps); on the second, the
# register file's ungated report counters came first (365 ps against 494 ps at SS). Registers go in groups by their
# clock gate, or by their leaf clock buffer when ungated. A group that is early by at least one clock buffer gets
# that many buffers ahead of its gate's or leaf buffer's clock input. Late groups are left as they are.
proc clock_gate_of {pin} {
    set net [get_nets -of_objects $pin]
    for {set depth 0} {$depth < 40} {incr depth} {
        set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {![llength $drivers]} {
            return ""
        }
        set inst [get_cells -of_objects [lindex $drivers 0]]
        if {[string match ICG* [get_property $inst ref_name]]} {
            return [get_full_name $inst]
        }
        set net [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == input"]]
    }
    return ""
}
proc clock_gate_groups {} {
    global tile_master clock_port
    set groups {}
    set arrivals {}
    foreach pin [sta::all_registers -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] ref_name] eq $tile_master} continue
        if {[get_property [lindex [get_property $pin clocks] 0] full_name] ne $clock_port} continue
        set arrival [get_property $pin arrival_max_rise]
        lappend arrivals $arrival
        set gate [clock_gate_of $pin]
        if {$gate eq ""} {
            # An ungated register goes with the others of its leaf buffer
            set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
            if {[llength $driver] && [string match BUF* [get_property [get_cells -of_objects $driver] ref_name]]} {
                set gate [get_full_name [get_cells -of_objects $driver]]
            }
        }
        if {$gate ne ""} {
            dict lappend groups $gate $arrival
        }
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    return [list $mean $groups]
}
set clock_stage_ps 17.0
lassign [clock_gate_groups] clock_mean clock_groups
set trimmed 0
dict for {gate arrivals} $clock_groups {
    set group_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set count [expr {min(4, int(round(($clock_mean - $group_mean) / $clock_stage_ps)))}]
    if {$count < 1} continue
    set inst [sta::sta_to_db_inst [get_cells $gate]]
    lassign [$inst getLocation] x y
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    set input [expr {[string match ICG* [get_property [get_cells $gate] ref_name]] ? "CLK" : "A"}]
    for {set index 0} {$index < $count} {incr index} {
        set pin [get_pins $gate/$input]
        insert_buffer -buffer_cell [kit_cell BUFx12f LVT] -net [get_full_name [get_nets -of_objects $pin]] \
            -load_pins $pin -location $location -buffer_name clock_trim -net_name clock_trim_net
    }
    puts [format "eco: %s registers at %.1f ps, %.1f ps before the mean, %d clock buffers ahead of its clock input" \
        $gate $group_mean [expr {$clock_mean - $group_mean}] $count]
    incr trimmed $count
}
puts [format "eco: mean of the top's registers %.1f ps at SS, %d clock buffers added" $clock_mean $trimmed]

set_dont_use {*_ASAP7_75t_SL}
repair_design -slew_margin 10 -cap_margin 10
unset_dont_use {*_ASAP7_75t_SL}

# Repeaters on the nets that repair leaves over the slew limit
# On the second routed top, repair_design left 15 pins over 320 ps, up to 551.5 ps at g_tile[3].u_tile/in_fmt[0]:
# such a net runs from one driver along a column of tiles to the same input of four of them, and a second
# repair_design found the violations but inserted nothing; with -max_wire_length 60 it inserted 7,460 buffers.
# Each such net gets a buffer halfway between its driver and its farthest violating load, which takes over every
# violating load of the net. The violators are read from the timer's report; a line that does not parse stops the
# stage.
proc slew_violators {path} {
    report_check_types -max_slew -violators -digits 1 > $path
    set handle [open $path]
    set lines [split [read $handle] \n]
    close $handle
    set pins {}
    foreach line $lines {
        if {![string match *VIOLATED* $line]} continue
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)$} [string trim $line] -> name]} {
            error "eco: unparsed slew report line: $line"
        }
        lappend pins $name
    }
    return $pins
}
proc pin_xy {pin} {
    set db_pin [sta::sta_to_db_pin $pin]
    if {$db_pin eq "NULL"} {
        return {}
    }
    lassign [$db_pin getAvgXY] found x y
    if {!$found} {
        lassign [[$db_pin getInst] getLocation] x y
    }
    return [list $x $y]
}
set repeaters 0
for {set round 0} {$round < 4} {incr round} {
    set by_net {}
    foreach name [slew_violators $out/reports/5_1_eco_slew_$round.txt] {
        set pin [get_pins $name]
        if {[get_property $pin direction] ne "input"} continue
        dict lappend by_net [get_full_name [get_nets -of_objects $pin]] $pin
    }
    if {![dict size $by_net]} break
    dict for {net loads} $by_net {
        set driver [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"]
        set from [expr {[llength $driver] == 1 ? [pin_xy $driver] : {}}]
        if {![llength $from]} {
            puts "eco: net $net has no single cell driver, left as it is"
            continue
        }
        lassign $from x0 y0
        set far 0
        set to $from
        foreach load $loads {
            lassign [pin_xy $load] x y
            set distance [expr {abs($x - $x0) + abs($y - $y0)}]
            if {$distance > $far} {
                set far $distance
                set to [list $x $y]
            }
        }
        lassign $to x1 y1
        set location [list [ord::dbu_to_microns [expr {($x0 + $x1) / 2}]] [ord::dbu_to_microns [expr {($y0 + $y1) / 2}]]]
        insert_buffer -buffer_cell [kit_cell BUFx12f LVT] -net $net -load_pins $loads -location $location \
            -buffer_name slew_repeater -net_name slew_repeater_net
        incr repeaters
    }
    puts "eco: slew round $round, [dict size $by_net] nets given a repeater"
}
puts "eco: $repeaters slew repeaters"
set_place_dont_use
set eco_setup_margin_ps 5
set hold_margin_ps 10
repair_timing -setup -setup_margin $eco_setup_margin_ps -max_passes $timing_repair_passes -verbose
repair_timing -hold -hold_margin $hold_margin_ps -setup_margin $eco_setup_margin_ps -max_buffer_percent 50 \
    -max_passes $timing_repair_passes -verbose

# Mend the hold misses that repair leaves (RSZ-0064) with a delay cell ahead of the endpoint, while its setup slack
# allows. On the second routed top, repair stopped at -18.7 ps at FF on one counter's scan input.
set delay_cell [kit_cell HB1xp67 LVT]
for {set round 0} {$round < 4} {incr round} {
    # Take the endpoints' names first: a path object read after insert_buffer crashed OpenSTA (getProperty)
    set mended 0
    set endpoints {}
    foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 200 -endpoint_path_count 1] {
        lappend endpoints [get_full_name [get_property $path endpoint]]
    }
    foreach name $endpoints {
        set pin [get_pins $name]
        if {[get_property $pin slack_max] < 60} continue
        set net [get_nets -of_objects $pin]
        insert_buffer -buffer_cell $delay_cell -net [get_full_name $net] -load_pins $pin -buffer_name hold_delay \
            -net_name hold_delay_net
        incr mended
    }
    puts "eco: round $round, $mended hold endpoints given a delay cell"
    if {!$mended} break
}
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

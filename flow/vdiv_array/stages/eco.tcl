# Top timing ECO stage, on the extracted wires of the routed database
#
# Setup: every LVT logic cell on a path that misses setup at SS takes its SLVT twin. In the kit the two views of a
# cell differ only in the name and in the implant layer of their obstructions (size, pins and every routing-layer
# shape are the same; eco_twin_master stops the stage otherwise), so the swap moves no cell and no wire, and the
# routed database needs no new route. Registers and clock gates keep their flavour: a faster register also shortens
# the hold paths that start at it, and swapping them gained nothing on the fourth top (-48.5 ps either way).
# Each cell is swapped only where the hold slack at its output, over every corner, stays at least
# eco_swap_hold_guard_ps, since the faster cell also shortens the hold paths through it.
#
# A repair that adds cells needs a route of the changed nets. The full reroute of the second routed top's ECO
# ended 58.9 ps worse than the wires it replaced (runs/array-16-eco-reroute.rst), so this stage adds no cell.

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
set wns_before [expr {1e12 * [sta::worst_slack_scene [sta::find_scene SS] max]}]
set slew_before [llength [slew_violators $out/reports/5_1_eco_slew_before.txt]]
puts [join $before "\n"]

set eco_swap_hold_guard_ps 15
set eco_swap_rounds 8

# The SLVT master of an LVT cell, or "" where there is none; stops on a pair whose layouts differ outside the
# implant layers
proc eco_twin_master {name} {
    if {![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} twin]} {
        return ""
    }
    set db [ord::get_db]
    set from [$db findMaster $name]
    set to [$db findMaster $twin]
    if {$to eq "NULL"} {
        return ""
    }
    if {[$from getWidth] != [$to getWidth] || [$from getHeight] != [$to getHeight]} {
        error "eco: $name and $twin differ in size"
    }
    foreach mterm [$from getMTerms] {
        set other [$to findMTerm [$mterm getName]]
        if {$other eq "NULL"} {
            error "eco: $twin has no pin [$mterm getName]"
        }
        set shapes {}
        foreach pin [$mterm getMPins] {
            foreach box [$pin getGeometry] {
                lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        set other_shapes {}
        foreach pin [$other getMPins] {
            foreach box [$pin getGeometry] {
                lappend other_shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] \
                    [$box yMax]]
            }
        }
        if {[lsort $shapes] ne [lsort $other_shapes]} {
            error "eco: pin [$mterm getName] of $name and $twin differs"
        }
    }
    set routing {}
    foreach master [list $from $to] {
        set shapes {}
        foreach box [$master getObstructions] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL" || [$layer getType] ni {ROUTING CUT}} continue
            lappend shapes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        lappend routing [lsort $shapes]
    }
    if {[lindex $routing 0] ne [lindex $routing 1]} {
        error "eco: the obstructions of $name and $twin differ on a routing or cut layer"
    }
    return $twin
}

# Swap the LVT logic cells of the paths that miss setup at SS; returns the number of cells swapped
proc eco_swap_setup_paths {guard_ps rounds} {
    set total 0
    for {set round 0} {$round < $rounds} {incr round} {
        # Take the pins' names first: reading a pin's hold slack searches again and frees the path objects
        set names {}
        foreach path [find_timing_paths -corner SS -path_delay max -slack_max 0 -group_path_count 2000 \
                -endpoint_path_count 1] {
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
                lappend names [get_full_name $pin]
            }
        }
        set swaps {}
        foreach name [lsort -unique $names] {
            set pin [get_pins $name]
            set cell [get_cells -of_objects $pin]
            set master [get_property $cell ref_name]
            if {[regexp {^(DFF|SDF|ICG|DHL|DLL)} $master]} continue
            set twin [eco_twin_master $master]
            if {$twin eq ""} continue
            if {[get_property $pin slack_min] < $guard_ps} continue
            dict set swaps [get_full_name $cell] $twin
        }
        if {![dict size $swaps]} break
        dict for {cell twin} $swaps {
            replace_cell [get_cells $cell] $twin
        }
        incr total [dict size $swaps]
        # Time every corner after each round: read only once after all rounds, the slacks of the same swaps came
        # out about 900 ps worse at every corner than on the saved database read again (-1,007.8 against -48.5 ps
        # at SS)
        puts "eco: round $round, [dict size $swaps] cells to SLVT"
        puts [join [corner_slacks $::corners] "\n"]
    }
    return $total
}

set swapped [eco_swap_setup_paths $eco_swap_hold_guard_ps $eco_swap_rounds]
puts "eco: $swapped cells to SLVT on the paths that missed setup at SS"

# SLVT share after the swaps
set block [ord::get_db_block]
set logic 0
set slvt 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    incr logic
    if {[string match *_ASAP7_75t_SL $master]} {
        incr slvt
    }
}
set share [expr {double($slvt) / $logic}]
check_slvt_share 5_1_eco $share

# Report and save
# Faster cells shorten every path through them, so a worst setup slack below the one before stops the stage
set after [corner_slacks $corners]
set wns_after [expr {1e12 * [sta::worst_slack_scene [sta::find_scene SS] max]}]
if {$wns_after < $wns_before - 1.0} {
    error "eco: worst setup slack at SS fell from [format %.1f $wns_before] to [format %.1f $wns_after] ps"
}
set slew_after [llength [slew_violators $out/reports/5_1_eco_slew_after.txt]]
report_checks -corner SS -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $out/reports/5_1_eco_setup.txt
report_checks -corner FF -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $out/reports/5_1_eco_hold.txt
set lines [concat [list "extracted, before the ECO"] $before [list [format "%-22s %d" slew_pins $slew_before]] \
    [list "after the ECO"] $after [list [format "%-22s %d" slew_pins $slew_after]] \
    [list [format "%-22s %d" slvt_swaps $swapped] [format "%-22s %.1f%%" slvt_share [expr {100 * $share}]]]]
set handle [open $out/reports/5_1_eco_summary.txt w]
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]
save_stage 5_1_eco

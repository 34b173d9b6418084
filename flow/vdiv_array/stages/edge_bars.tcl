# M7 bars across the tiles' long edges at the detailed route's markers, for the stages that route again
# (mend.tcl, eco.tcl and eco_route.tcl)
#
# Every top route so far has left a few markers where a net runs on M7 a track or two inside a tile's edge and drops
# to M6 there, into the tile's M6 obstruction: the tile's abstract obstructs M1 to M6 and leaves M7 free. A bar
# bars M7 0.2 um each side of the edge and 3 um above and below such a marker while the router draws the nets there
# again.

set edge_bar_half_width_um 0.20
set edge_bar_half_height_um 3.0

# Windows at the markers of a router report (its text) that lie within 0.5 um of a tile's long edge, in DBU
proc edge_bar_windows {block text} {
    global edge_bar_half_width_um edge_bar_half_height_um
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set tile_edges {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend tile_edges [list [$box xMin] [$box yMin] [$box yMax]] [list [$box xMax] [$box yMin] [$box yMax]]
    }
    set windows {}
    foreach {match x0 y0 x1 y1} [regexp -all -inline \
            {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
        set mx [expr {round(($x0 + $x1) / 2 * $dbu)}]
        set my [expr {round(($y0 + $y1) / 2 * $dbu)}]
        foreach edge $tile_edges {
            lassign $edge ex ey0 ey1
            if {abs($mx - $ex) > 0.5 * $dbu || $my < $ey0 || $my > $ey1} continue
            lappend windows [list [expr {$ex - round($edge_bar_half_width_um * $dbu)}] \
                [expr {$my - round($edge_bar_half_height_um * $dbu)}] \
                [expr {$ex + round($edge_bar_half_width_um * $dbu)}] \
                [expr {$my + round($edge_bar_half_height_um * $dbu)}]]
        }
    }
    return $windows
}

# Signal nets, other than those named in skip, with an M7 wire or a V6 cut in a window or within 0.1 um of it
# Within 0.1 um too: on the fifth top's ECO route a kept net's M7 wire just outside a bar broke M7 spacing to it, and
# the router, which could not move that net, went from 1 violation after pass 3 to 273 after pass 49.
proc nets_in_edge_windows {block windows skip} {
    set found {}
    if {![llength $windows]} {
        return $found
    }
    set margin [expr {round(0.1 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
    set bloated {}
    foreach window $windows {
        lassign $window x0 y0 x1 y1
        lappend bloated [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] \
            [expr {$y1 + $margin}]]
    }
    set windows $bloated
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getName] in $skip} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set iterator [odb::dbWirePathItr]
        $iterator begin $wire
        set hit 0
        while {!$hit && [$iterator getNextPath $path]} {
            while {[$iterator getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    if {![string match VIA67* [$via getName]]} continue
                } elseif {[[$path_shape cget -layer] getName] ne "M7"} {
                    continue
                }
                foreach window $windows {
                    lassign $window wx0 wy0 wx1 wy1
                    if {[$shape xMax] > $wx0 && [$shape xMin] < $wx1 && [$shape yMax] > $wy0 && [$shape yMin] < $wy1} {
                        set hit 1
                        break
                    }
                }
                if {$hit} break
            }
        }
        if {$hit} {
            lappend found $net
        }
    }
    return $found
}

# Put the bars in; they obstruct signal nets only
proc add_edge_bars {block windows} {
    set m7 [[ord::get_db_tech] findLayer M7]
    foreach window $windows {
        set bar [odb::dbObstruction_create $block $m7 {*}$window]
        $bar setExceptPGNetsObstruction
    }
    puts "bars: M7 barred in [llength $windows] windows at the tiles' edges"
}

# Take out the M7 obstructions with exactly these boxes, and stop if one is missing
proc remove_edge_bars {block windows} {
    set removed 0
    foreach window $windows {
        set found 0
        foreach obstruction [$block getObstructions] {
            set box [$obstruction getBBox]
            if {[[$box getTechLayer] getName] ne "M7"} continue
            if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ne $window} continue
            odb::dbObstruction_destroy $obstruction
            set found 1
            incr removed
            break
        }
        if {!$found} {
            error "bars: no M7 bar at $window"
        }
    }
    puts "bars: $removed M7 bars taken out"
}

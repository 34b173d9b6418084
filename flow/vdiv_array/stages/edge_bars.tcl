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

# Windows at every tile pin of these nets that lies within 0.5 um of a tile's long edge, in DBU
# A net with a marker at one tile's edge can take the same step down at another tile's pin once barred there: on the
# trial ECO of the seventh top, net1393 (in_rm[2] of tiles 2 to 4) went from tile 4's edge to tile 2's
# (runs/array-23-wire-eco.rst).
proc net_edge_pin_windows {block nets} {
    global edge_bar_half_width_um edge_bar_half_height_um
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set windows {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![[$inst getMaster] isBlock]} continue
            set box [$inst getBBox]
            lassign [$iterm getAvgXY] found px py
            if {!$found} continue
            foreach ex [list [$box xMin] [$box xMax]] {
                if {abs($px - $ex) > 0.5 * $dbu} continue
                lappend windows [list [expr {$ex - round($edge_bar_half_width_um * $dbu)}] \
                    [expr {$py - round($edge_bar_half_height_um * $dbu)}] \
                    [expr {$ex + round($edge_bar_half_width_um * $dbu)}] \
                    [expr {$py + round($edge_bar_half_height_um * $dbu)}]]
            }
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

# Keep-outs at sign-off's routing markers
#
# Sign-off's routing check reads a few corner spacings between a signal wire and a supply shape that the detailed
# router does not count (an M4 corner against VSS on the fourth and fifth tops). The ECO draws the signal net of each
# marker listed in ECO_MARKERS again around an obstruction on the marker's layer, 0.1 um each side of its point, and
# eco_route.tcl takes the obstruction out after the route. A line reads as sign-off writes it:
# "Corner Spacing/M4: VSS and _02855_ at 83.409 17.310 um".

set keepout_half_um 0.10

# Keep-outs {layer x0 y0 x1 y1 net} in DBU, one for each signal net of each marker in the file
proc marker_keepouts {block path} {
    global keepout_half_um
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set half [expr {round($keepout_half_um * $dbu)}]
    set handle [open $path]
    set lines [split [read $handle] "\n"]
    close $handle
    set keepouts {}
    foreach line $lines {
        set line [string trim $line]
        if {$line eq "" || [string match #* $line]} continue
        if {![regexp {^[^/]+/(\S+): (\S+) and (\S+) at ([-0-9.]+) ([-0-9.]+) um$} $line -> layer first second x y]} {
            error "keepouts: unparsed marker line: $line"
        }
        if {[[ord::get_db_tech] findLayer $layer] eq "NULL"} {
            error "keepouts: no layer $layer in: $line"
        }
        set signals 0
        foreach name [list $first $second] {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                puts "keepouts: no net $name here, marker left out: $line"
                continue
            }
            if {[$net isSpecial]} continue
            incr signals
            set mx [expr {round($x * $dbu)}]
            set my [expr {round($y * $dbu)}]
            lappend keepouts [list $layer [expr {$mx - $half}] [expr {$my - $half}] [expr {$mx + $half}] \
                [expr {$my + $half}] $name]
        }
        if {!$signals} {
            puts "keepouts: no signal net of this layout in: $line"
        }
    }
    return $keepouts
}

# Put the keep-outs in; they obstruct signal nets only
proc add_keepouts {block keepouts} {
    foreach keepout $keepouts {
        lassign $keepout layer x0 y0 x1 y1
        set obstruction [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1]
        $obstruction setExceptPGNetsObstruction
    }
    puts "keepouts: [llength $keepouts] put in"
}

# Take out the obstructions with exactly these layers and boxes, and stop if one is missing
proc remove_keepouts {block keepouts} {
    set removed 0
    foreach keepout $keepouts {
        lassign $keepout layer x0 y0 x1 y1
        set found 0
        foreach obstruction [$block getObstructions] {
            set box [$obstruction getBBox]
            if {[[$box getTechLayer] getName] ne $layer} continue
            if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ne [list $x0 $y0 $x1 $y1]} continue
            odb::dbObstruction_destroy $obstruction
            set found 1
            incr removed
            break
        }
        if {!$found} {
            error "keepouts: no $layer keep-out at $x0 $y0 $x1 $y1"
        }
    }
    puts "keepouts: $removed taken out"
}

# Keep-outs at a router report's markers away from the tiles' edges (mend.tcl with MEND_KEEPOUTS=1)
#
# The seventh top's trial ECO left one M3 short at tile 0's south-east corner, in the 1.08 um channel between the
# tile's edge and the spine's cells, which two mending rounds with bars at the tile edges did not clear: the second
# round drew both nets again and ended with the same short against another net at the same point
# (runs/array-24-mended-top.rst). A keep-out on the marker's layer, keepout_half_um each side of the marker's box,
# moves the nets drawn again off that point. Markers within 0.5 um of a tile's long edge take the M7 bars instead.

# Keep-outs {layer x0 y0 x1 y1 net} in DBU, one for each marker of the report away from the tiles' edges
proc report_keepouts {block text} {
    global keepout_half_um
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set half [expr {round($keepout_half_um * $dbu)}]
    set keepouts {}
    foreach {match x0 y0 x1 y1 layer} [regexp -all -inline \
            {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text] {
        if {[[ord::get_db_tech] findLayer $layer] eq "NULL"} {
            error "keepouts: no layer $layer in the report"
        }
        set box_text "bbox = ($x0, $y0) - ($x1, $y1)"
        if {[llength [edge_bar_windows $block $box_text]]} continue
        lappend keepouts [list $layer [expr {round($x0 * $dbu) - $half}] [expr {round($y0 * $dbu) - $half}] \
            [expr {round($x1 * $dbu) + $half}] [expr {round($y1 * $dbu) + $half}] marker]
    }
    set count [regexp -all {bbox = } $text]
    if {$count != [regexp -all {bbox = \([^)]*\) - \([^)]*\) on Layer \S+} $text]} {
        error "keepouts: a marker of the report without a layer"
    }
    return $keepouts
}

# Signal nets, other than those named in skip, with a wire or via shape on a keep-out's layer within 0.1 um of it
proc nets_in_keepouts {block keepouts skip} {
    set found {}
    if {![llength $keepouts]} {
        return $found
    }
    set margin [expr {round(0.1 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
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
                set layers {}
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    lappend layers [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
                } else {
                    lappend layers [[$path_shape cget -layer] getName]
                }
                foreach keepout $keepouts {
                    lassign $keepout layer kx0 ky0 kx1 ky1
                    if {$layer ni $layers} continue
                    if {[$shape xMax] > $kx0 - $margin && [$shape xMin] < $kx1 + $margin && \
                            [$shape yMax] > $ky0 - $margin && [$shape yMin] < $ky1 + $margin} {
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

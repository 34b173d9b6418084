# Top grid via stacks: straight pads on M5 and M6
#
# pdngen reaches the M7 straps from the M2 rails through a via stack at each crossing. Its two-cut via between M4
# and M5 (VIA45_1_2_58_58) leaves a pad 82 nm wide on M5, which is a vertical layer, and a 54 nm fill bar across it,
# and the M5 to M6 via (via5_6_24_32_1_1_58_66) a pad 46 x 54 nm on both layers. The kit's deck reads the union of
# these as M5 that bends (M5.AUX.3, 31,130 markers in a fifth of the first routed top) and, at the stacks on the
# die's south and north rails, where pdngen draws no M6 fill bar, as M6 that bends (M6.AUX.3, 32 markers).
#
# Each two-cut M4 to M5 via becomes the kit's one-cut VIA45, whose M5 pad lies inside the M5 to M6 via's pad,
# and the M5 fill bars go. At the edge rails, the M5 to M6 via becomes one whose M6 pad is only as tall as the M7
# via's M6 bar. Every new shape lies inside the shapes that it replaces, so no spacing to a signal wire shrinks.
# grid_via_stacks then checks that the M5 and M6 shapes of every stack in the database are one rectangle each. It
# reads the database, not the GDS: on the first routed top it found the 56 bent edge-rail shapes, but not the other
# stacks' cross, whose 120 nm M5 box appears only when the DEF is streamed.

proc grid_via_boxes {via x y layer_name} {
    set boxes {}
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ne $layer_name} continue
        lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] \
            [expr {$y + [$box yMax]}]]
    }
    return $boxes
}

# The x and y coordinates of axis-aligned rectangles {x0 y0 x1 y1}, each sorted without repeats
proc rect_coordinates {rects} {
    set xs {}
    set ys {}
    foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        lappend xs $x0 $x1
        lappend ys $y0 $y1
    }
    return [list [lsort -integer -unique $xs] [lsort -integer -unique $ys]]
}

# Area of the union of rectangles, by elementary cells of their coordinates
proc union_area {rects} {
    lassign [rect_coordinates $rects] xs ys
    set area 0
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        set cx0 [lindex $xs $i]
        set cx1 [lindex $xs [expr {$i + 1}]]
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set cy0 [lindex $ys $j]
            set cy1 [lindex $ys [expr {$j + 1}]]
            foreach rect $rects {
                lassign $rect x0 y0 x1 y1
                if {$x0 <= $cx0 && $x1 >= $cx1 && $y0 <= $cy0 && $y1 >= $cy1} {
                    incr area [expr {($cx1 - $cx0) * ($cy1 - $cy0)}]
                    break
                }
            }
        }
    }
    return $area
}

# Shapes of each layer at each via stack of the supply nets, as {"x y layer" {rects}}
proc grid_stack_shapes {block layers} {
    set stacks {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getBlockVia]
                    if {$via eq "NULL"} {
                        set via [$box getTechVia]
                    }
                    lassign [$box getViaXY] x y
                    foreach layer $layers {
                        foreach rect [grid_via_boxes $via $x $y $layer] {
                            dict lappend stacks "$x $y $layer" $rect
                        }
                    }
                }
            }
        }
    }
    # Fill bars and straps that touch a stack's via shapes on the same layer
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} continue
                set layer [[$box getTechLayer] getName]
                if {$layer ni $layers || [$box getWireShapeType] ne "DRCFILL"} continue
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                if {[dict exists $stacks "$x $y $layer"]} {
                    dict lappend stacks "$x $y $layer" [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    return $stacks
}

# Number of stacks whose shapes on a layer are not one rectangle, with a few of their places in um
proc grid_via_stacks {block} {
    set bent {}
    set count 0
    dict for {place rects} [grid_stack_shapes $block {M5 M6}] {
        lassign $place x y layer
        if {[llength $rects] > 1} {
            lassign [rect_coordinates $rects] xs ys
            set box_area [expr {([lindex $xs end] - [lindex $xs 0]) * ([lindex $ys end] - [lindex $ys 0])}]
            if {[union_area $rects] != $box_area} {
                incr count
                if {[llength $bent] < 4} {
                    lappend bent [format "%s at (%.3f, %.3f)" $layer [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
                }
            }
        }
    }
    return [list $count $bent]
}

proc straighten_grid_vias {block} {
    set tech [ord::get_db_tech]
    set one_cut [$tech findVia VIA45]
    if {$one_cut eq "NULL"} {
        error "grid vias: the kit has no VIA45"
    }
    set die [$block getDieArea]

    # The M5 to M6 via of the edge rails: M5 pad and cut as pdngen's, M6 pad as tall as the cut
    set edge_via [$block findVia via5_6_edge]
    set stack_via [$block findVia via5_6_24_32_1_1_58_66]
    if {$edge_via eq "NULL" && $stack_via ne "NULL"} {
        set edge_via [odb::dbVia_create $block via5_6_edge]
        foreach box [$stack_via getBoxes] {
            set layer [$box getTechLayer]
            set y0 [$box yMin]
            set y1 [$box yMax]
            if {[$layer getName] eq "M6"} {
                set y0 -16
                set y1 16
            }
            odb::dbBox_create $edge_via $layer [$box xMin] $y0 [$box xMax] $y1
        }
    }

    set replaced 0
    set removed 0
    set edged 0
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            set changes {}
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getBlockVia]
                    if {$via eq "NULL"} continue
                    lassign [$box getViaXY] x y
                    if {[$via getName] eq "VIA45_1_2_58_58"} {
                        lappend changes [list $box tech $one_cut $x $y [$box getWireShapeType]]
                    } elseif {[$via getName] eq "via5_6_24_32_1_1_58_66" && \
                            ($y == [$die yMin] || $y == [$die yMax])} {
                        lappend changes [list $box block $edge_via $x $y [$box getWireShapeType]]
                    }
                } elseif {[[$box getTechLayer] getName] eq "M5" && [$box getWireShapeType] eq "DRCFILL"} {
                    lappend changes [list $box none]
                }
            }
            foreach change $changes {
                lassign $change box kind via x y type
                odb::dbSBox_destroy $box
                if {$kind eq "tech"} {
                    odb::dbSBox_create $swire $via $x $y $type
                    incr replaced
                } elseif {$kind eq "block"} {
                    odb::dbSBox_create $swire $via $x $y $type
                    incr edged
                } else {
                    incr removed
                }
            }
        }
    }
    puts "grid vias: $replaced M4 to M5 vias made one-cut, $removed M5 fill bars removed, $edged edge-rail M5 to M6 vias trimmed"
}

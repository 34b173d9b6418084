# Top stage steps

source $::env(FLOW_DIR)/lib/stages.tcl

# Read the tile's abstract beside the kit's cells, its Liberty at the same corner
rename read_cell_views read_kit_views
proc read_cell_views {corner} {
    global macro_lefs
    set first [expr {[ord::get_db_tech] eq "NULL"}]
    read_kit_views $corner
    if {$first} {
        foreach lef $macro_lefs {
            read_lef $lef
        }
    }
    foreach file [macro_liberty $corner] {
        read_liberty $file
    }
}

# Give M8 and M9 the extraction rules' resistance, which the platform leaves out, so that the grid can be analysed
rename read_constraints read_block_constraints
proc read_constraints {} {
    read_block_constraints
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.4e-1
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.4e-1
}

# Keep the router's V6 cuts off the tiles while it routes
# The tile's abstract obstructs M1 to M6 over the whole tile and leaves M7 free, so the router may run M7 over a
# tile's edge and drop to M6 there. On the second routed top both of its last markers were such drops: tile_in_b[166]
# ran on M7 at x = 89.552 um, 88 nm inside g_tile[2]'s east edge, and its two M6 stubs out of the tile shorted with
# the tile's M6 obstruction (the ECO's reroute left the same pair at g_tile[1]). A V6 obstruction over each tile,
# 50 nm wider on each side than the tile, bars those cuts; M7 stays free over the tiles. Returns the obstructions,
# which the caller removes after routing.
proc block_tile_cuts {} {
    global tile_master
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer V6]
    set margin [expr {round(0.05 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
    set obstructions {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $tile_master} continue
        set box [$inst getBBox]
        lappend obstructions [odb::dbObstruction_create $block $layer [expr {[$box xMin] - $margin}] \
            [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
    puts "route: V6 barred over [llength $obstructions] tiles"
    return $obstructions
}

proc unblock_tile_cuts {obstructions} {
    foreach obstruction $obstructions {
        odb::dbObstruction_destroy $obstruction
    }
}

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

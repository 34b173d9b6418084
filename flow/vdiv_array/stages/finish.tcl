# Top finish stage

source $::env(BLOCK_DIR)/stages/backend.tcl
source $::env(BLOCK_DIR)/stages/rvt.tcl
set ::clock_tree_built 1
load_top_corners_rvt $::env(STAGE_IN)

# Straighten the grid's via stacks on M5 and M6 (grid_vias.tcl), and stop if any stack still bends
source $::env(BLOCK_DIR)/stages/grid_vias.tcl
set block [ord::get_db_block]
straighten_grid_vias $block
lassign [grid_via_stacks $block] bent places
if {$bent} {
    error "finish: $bent grid via stacks still bend on M5 or M6: $places"
}
puts "finish: every grid via stack is one rectangle on M5 and on M6"

# Fill the empty sites, each with the filler of its neighbours' flavour
# (RVT too, whose views the ECO's hold swaps bring into the database)
set fillers {}
set db [ord::get_db]
foreach vt [concat $place_vts RVT] {
    foreach name [list [kit_cell FILLER $vt] [kit_cell FILLERxp5 $vt]] {
        if {[$db findMaster $name] ne "NULL"} {
            lappend fillers $name
        }
    }
}
filler_placement $fillers
check_placement -verbose
global_connect

# Rename every net that has the name of an instance, since a Verilog netlist can't hold both
# The scan enable groups and the buffers that insert_buffer numbers can both give a net its driver's name.
set block [ord::get_db_block]
set instance_names {}
foreach inst [$block getInsts] {
    dict set instance_names [$inst getName] 1
}
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $instance_names $name]} continue
    set suffix 0
    while {[$block findNet ${name}_net$suffix] ne "NULL"} {
        incr suffix
    }
    $net rename ${name}_net$suffix
    incr renamed
}
puts "finish: $renamed nets renamed apart from the instances of the same name"
save_stage 6_final

# Write the DEF and the netlist without taps and fill
write_def $out/6_final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $out/6_final.v

# Extract the routed wires and write one SPEF per corner
# The kit's extraction rules hold one set of values, so the three files are equal and exist for the tools that
# read a SPEF by corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner $corners {
    write_spef $out/6_final_$corner.spef
}
foreach corner $corners {
    read_spef -corner $corner $out/6_final_$corner.spef
}
# The constraints again on the extracted wires, so that the port budgets count from the register that sign-off picks
# (eco.tcl)
read_constraints

# Report timing and the clock tree at every corner on the extracted wires
stage_report 6_final
stage_summary 6_final
append_corner_summary 6_final [concat [corner_slacks $corners] [clock_balance_lines]]

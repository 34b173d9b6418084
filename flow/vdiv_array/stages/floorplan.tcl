# Top floorplan stage

source $::env(BLOCK_DIR)/stages/common.tcl

# Read the netlist
read_cell_views SS
read_verilog $out/synth.v
link_design $design

# Scan flops, ahead of the regions, since a swapped flop is a new instance
source $::env(BLOCK_DIR)/stages/scan_swap.tcl

# Hold delay of the operand inputs at their pins, ahead of the regions, which take the new cells by their loads
source $::env(BLOCK_DIR)/stages/operand_delay.tcl

# Die, tiles, keep-out, regions and pins
source $::env(BLOCK_DIR)/floorplan.tcl

# Tap cells, by the platform's rule, with rows kept a little off the tiles' edges
set ::env(TAP_CELL_NAME) [kit_cell TAPCELL LVT]
set ::env(MACRO_ROWS_HALO_X) $macro_row_halo
set ::env(MACRO_ROWS_HALO_Y) $macro_row_halo
source $platform_dir/openRoad/tapcell.tcl

# Power grid
source $::env(BLOCK_DIR)/pdn.tcl

# Report and save
read_constraints
stage_summary 2_floorplan
save_stage 2_floorplan

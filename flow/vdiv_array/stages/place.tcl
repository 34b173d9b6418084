# Top placement stage

source $::env(BLOCK_DIR)/stages/common.tcl
load_stage 3_1_gpl
estimate_parasitics -placement

# Buffer every port, then repair slew, capacitance, fanout and long wires in LVT
set_dont_use {*_ASAP7_75t_SL}
buffer_ports -inputs -outputs -buffer_cell [kit_cell BUFx2 LVT]

# Give every load of a constant a tie cell of its own beside it
# Synthesis maps every constant to one tie cell of each kind (hilomap -singleton). On the fifth top the TIEHI net ran
# from the die's south-west corner to a slew repeater 180 um north and back, and read 579 ps of slew at SS after the
# route, where no repair cell found room.
foreach {cell port} {TIEHIx1 H TIELOx1 L} {
    set lib_cell [lindex [get_lib_cells [kit_cell $cell LVT]] 0]
    repair_tie_fanout -separation 1 [get_name [get_property $lib_cell library]]/[get_name $lib_cell]/$port
}
repair_design

# Repair setup with SLVT allowed
unset_dont_use {*_ASAP7_75t_SL}
set_place_dont_use
repair_timing -setup -setup_margin $setup_margin_ps -max_passes $timing_repair_passes -verbose

# Legalize, with new cells taken off the tiles and into their regions
before_legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Report and save
global_connect
estimate_parasitics -placement
stage_report 3_place
set share [stage_summary 3_place]
save_stage 3_place
if {$share > $slvt_max_share} {
    error "place: SLVT share [format %.1f%% [expr {100 * $share}]] is above [expr {100 * $slvt_max_share}]%"
}

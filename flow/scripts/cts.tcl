# Clock tree stage

source $::env(FLOW_DIR)/lib/stages.tcl
source $::env(FLOW_DIR)/lib/corners.tcl
set corners {SS TT FF}
load_stage_corners $::env(STAGE_IN) $corners
estimate_parasitics -placement

# Build the tree and legalize its buffers
source $::env(BLOCK_DIR)/clock.tcl
detailed_placement

# Read the constraints again with the tree built
# Clocks are then propagated and the port budgets count from the registers' mean clock arrival. Reading
# them also resets the clock wire estimate to the platform's.
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
puts [join [concat [clock_tree_lines $corners] [corner_slacks $corners]] "\n"]

# Repair setup at SS, then hold at FF
# Hold repair keeps the setup margin too: without it, 718 hold buffers went in and two of them sat at the head of the
# tile's worst path after global route (u_unpack.lay16_reg to u_round.out_data[60]_reg).
repair_timing -setup -setup_margin $cts_setup_margin_ps -max_passes $timing_repair_passes -verbose
repair_timing -hold -hold_margin $hold_margin_ps -setup_margin $cts_setup_margin_ps -max_passes $timing_repair_passes \
    -verbose

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Report and save
global_connect
estimate_parasitics -placement
stage_report 4_cts
set share [stage_summary 4_cts]
set lines [concat [corner_slacks $corners] [clock_tree_lines $corners]]
set handle [open $out/reports/4_cts_summary.txt a]
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]
save_stage 4_cts
if {$share > $slvt_max_share} {
    error "cts: SLVT share [format %.1f%% [expr {100 * $share}]] is above [expr {100 * $slvt_max_share}]%"
}

# vdiv_array functional constraints

# Times in ps, capacitances in fF. Sign-off sets SIGNOFF_MODE to func; the flow reads this file without it and
# then leaves scan_en and test_mode free, so that placement also repairs the shift and bypass paths.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} else {
    set mode flow
}
if {$mode ni {func flow}} {
    error "vdiv_array.func.sdc: read in mode $mode"
}
source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 1111 [get_ports clk]
create_clock -name reg_clk -period 4444 [get_ports reg_clk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
if {$mode eq "func"} {
    # Hold scan enable and test mode low: functional operation is defined by both deasserted
    set_case_analysis 0 [get_ports {scan_en test_mode}]

    # Hold each tile's scan enable pin too, since a tile's timing model passes no constant from scan_en_in to
    # scan_en_out, which feeds the next tile of the column
    set_case_analysis 0 [get_pins {g_tile*/scan_en_in}]
} else {
    # Both are static in every mode, so the flow repairs only the hold of the paths that they open
    set_false_path -setup -from [get_ports {scan_en test_mode}]

    # A reset pin reaches the port gates of iss_ready, res_valid and reg_ack only through the test-mode bypass of
    # its synchronizer, which shift mode times at 10 ns
    set_false_path -setup -from [get_ports {rst_n reg_rst_n}] -to [get_ports {iss_ready res_valid reg_ack}]

    # The other paths from a reset pin through a test-mode bypass end at the logic's registers. Functional mode has
    # no such path (test mode holds each bypass on its synchronizer), and shift mode times them within its 10 ns
    # cycle, after a quarter cycle outside. Here they get the same 7.5 ns, so that repair spends nothing on them:
    # at the core clock's period they led the second top's global route at -63.3 ps (reg_rst_n into the counters).
    # The bound to the synchronizers' first stages below is more specific and stays at one core cycle.
    set_max_delay 7500 -from [get_ports {rst_n reg_rst_n}]
}

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# The kit cells' slew limit on every pin, the tiles' too: the tile's timing views give their pins no max_transition,
# so without this neither repair nor sign-off held the tile inputs to it (on the second routed top, 283 tile pins
# were over 320 ps at SS, up to 1,288 ps at g_tile[7].u_tile/in_valid)
set_max_transition 320 [current_design]

# Core clock ports: operands, issue control, results
set outside [at_mean_arrival clk]
set operands [get_ports {iss_a* iss_b* iss_mask*}]
set issue_inputs [get_ports {iss_valid iss_op iss_fmt* iss_rm* iss_tag* iss_kill}]
set_input_delay {*}$outside -max 555 $operands
set_input_delay {*}$outside -min 0 $operands
set_input_delay {*}$outside -max 610 $issue_inputs
set_input_delay {*}$outside -min 0 $issue_inputs
set_output_delay {*}$outside -max 610 [get_ports iss_ready]
set_output_delay {*}$outside -min 0 [get_ports iss_ready]
set_input_delay {*}$outside -max 500 [get_ports res_ready]
set_input_delay {*}$outside -min 0 [get_ports res_ready]
set_output_delay {*}$outside -max 500 [get_ports {res_valid res_data* res_tag* res_flags*}]
set_output_delay {*}$outside -min 0 [get_ports {res_valid res_data* res_tag* res_flags*}]

# Test ports, half the core cycle outside
set_input_delay {*}$outside -max 555 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_input_delay {*}$outside -max 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode}]
set_output_delay {*}$outside -max 555 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Register-port clock ports
set reg_outside [at_mean_arrival reg_clk]
set reg_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set reg_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$reg_outside -max 1780 $reg_inputs
set_input_delay {*}$reg_outside -min 0 $reg_inputs
set_output_delay {*}$reg_outside -max 1780 $reg_outputs
set_output_delay {*}$reg_outside -min 0 $reg_outputs

# Resets
set_input_delay {*}$outside -max 0 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
set_input_delay {*}$reg_outside -max 0 [get_ports reg_rst_n]
set_input_delay {*}$reg_outside -min 0 [get_ports reg_rst_n]

# The resets assert asynchronously and are released through two-flop reset synchronizers (reg_rst_n into both
# clock domains), so the wire from each pin to its synchronizers is bounded to one core cycle and has no hold check.
set core_reset_sync [get_cells {u_core_reset.stage* u_result_reset.stage*}]
set reg_reset_sync [get_cells {u_reg_reset.stage* u_handshake_reset.stage*}]
set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_n] -to $core_reset_sync
set_false_path -hold -from [get_ports rst_n] -to $core_reset_sync
set_max_delay 1111 -ignore_clock_latency -from [get_ports reg_rst_n] -to $reg_reset_sync
set_false_path -hold -from [get_ports reg_rst_n] -to $reg_reset_sync

# Register-port crossings between reg_clk and clk
# The request and the acknowledge enter the other domain through two-flop synchronizers, so the wire to the
# first stage is bounded to one core cycle and has no hold check.
set request [get_cells {u_regport.req_held*}]
set acknowledge [get_cells {u_regport.ack_core*}]
set_max_delay 1111 -ignore_clock_latency -from $request -to [get_cells {u_regport.u_req_sync.stage1*}]
set_false_path -hold -from $request -to [get_cells {u_regport.u_req_sync.stage1*}]
set_max_delay 1111 -ignore_clock_latency -from $acknowledge -to [get_cells {u_regport.u_ack_sync.stage1*}]
set_false_path -hold -from $acknowledge -to [get_cells {u_regport.u_ack_sync.stage1*}]

# Address, write flag and write data hold from the request's edge until the acknowledge falls, so the core reads
# them only after the request's synchronizer delay. Their wires into the core domain are bounded to one core cycle
# and have no hold check.
set request_held [get_cells {u_regport.addr_held* u_regport.write_held* u_regport.wdata_held*}]
set_max_delay 1111 -ignore_clock_latency -from $request_held -to [get_clocks clk]
set_false_path -hold -from $request_held -to [get_clocks clk]

# The read data holds from the access until the request falls, so the register port reads it only after the
# acknowledge's synchronizer delay. Its wires into reg_clk are bounded to one core cycle and have no hold check.
set read_held [get_cells {u_regport.rdata_core*}]
set_max_delay 1111 -ignore_clock_latency -from $read_held -to [get_clocks reg_clk]
set_false_path -hold -from $read_held -to [get_clocks reg_clk]

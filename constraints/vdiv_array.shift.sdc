# vdiv_array scan shift constraints

# Times in ps, capacitances in fF
source /opt/signoff/sdc.tcl

# Clocks, both from the tester at 10 ns
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
# Hold scan enable and test mode high: shift mode is defined by both asserted, and test mode passes the
# reset pins straight through the reset synchronizers
set_case_analysis 1 [get_ports {scan_en test_mode}]

# Hold each tile's scan enable pin too, since a tile's timing model passes no constant from scan_en_in to
# scan_en_out, which feeds the next tile of the column
set_case_analysis 1 [get_pins {g_tile*/scan_en_in}]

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

# Ports, a quarter of the shift cycle outside, each against the clock of its domain, the reset pins too
set core_inputs {}
foreach port [get_ports -filter "direction == input"] {
    if {[get_name $port] ni {clk reg_clk} && ![string match reg_* [get_name $port]]} {
        lappend core_inputs $port
    }
}
set core_outputs {}
foreach port [get_ports -filter "direction == output"] {
    if {![string match reg_* [get_name $port]]} {
        lappend core_outputs $port
    }
}
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 2500 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 2500 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs
set reg_outside [at_mean_arrival reg_clk]
set reg_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata* reg_rst_n}]
set reg_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$reg_outside -max 2500 $reg_inputs
set_input_delay {*}$reg_outside -min 0 $reg_inputs
set_output_delay {*}$reg_outside -max 2500 $reg_outputs
set_output_delay {*}$reg_outside -min 0 $reg_outputs

# The resets assert asynchronously and are released through two-flop reset synchronizers (reg_rst_n into both
# clock domains), as in functional mode. In shift mode test_mode also passes each reset pin around its synchronizer
# to the logic, but the synchronizers' own flops still take the pins asynchronously, and the tester holds both pins
# steady while it shifts. The wire from each pin to its synchronizers is bounded to one shift cycle, after the
# quarter cycle outside, and has no hold check.
set core_reset_sync [get_cells {u_core_reset.stage* u_result_reset.stage*}]
set reg_reset_sync [get_cells {u_reg_reset.stage* u_handshake_reset.stage*}]
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n] -to $core_reset_sync
set_false_path -hold -from [get_ports rst_n] -to $core_reset_sync
set_max_delay 10000 -ignore_clock_latency -from [get_ports reg_rst_n] -to $reg_reset_sync
set_false_path -hold -from [get_ports reg_rst_n] -to $reg_reset_sync

# Register-port crossings between reg_clk and clk, with the bounds of functional mode
# Scan enable selects every flop's scan input in this mode, so these paths carry no shifted data.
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
# The bound ends at the core's registers, not at the ports: chain 8 ends with these flops, and its scan output,
# which shift mode times with a quarter cycle outside, is a path of the shift itself.
set request_held [get_cells {u_regport.addr_held* u_regport.write_held* u_regport.wdata_held*}]
set core_registers [all_registers -clock clk]
set_max_delay 1111 -ignore_clock_latency -from $request_held -to $core_registers
set_false_path -hold -from $request_held -to $core_registers

# The read data holds from the access until the request falls, so the register port reads it only after the
# acknowledge's synchronizer delay. Its wires into reg_clk are bounded to one core cycle and have no hold check.
set read_held [get_cells {u_regport.rdata_core*}]
set_max_delay 1111 -ignore_clock_latency -from $read_held -to [get_clocks reg_clk]
set_false_path -hold -from $read_held -to [get_clocks reg_clk]

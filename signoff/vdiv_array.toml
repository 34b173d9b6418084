include = ["signoff/vdiv_array.limits.toml", "signoff/vdiv_array.power.toml"]
design = "designs/vdiv_array.json"
patience = 4

# Build folders of the top and the tile, so that a run can judge another build with -D array_out=...
[vars]
array_out = "build/vdiv_array"
tile_out = "build/vdiv_tile"

[files]
synth = "$array_out/synth.v"
odb = "$array_out/6_final.odb"
gds = "$array_out/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vdiv_array.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vdiv_array.shift.sdc"]

[[macro]]
name = "vdiv_tile"
lef = "$tile_out/views/vdiv_tile.lef"
gds = "$tile_out/6_final.gds"
lib = { slow = "$tile_out/views/vdiv_tile_SS.lib", typical = "$tile_out/views/vdiv_tile_TT.lib", fast = "$tile_out/views/vdiv_tile_FF.lib" }

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous resets, asserted at once and released through two-flop reset synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "in shift mode test_mode passes each reset pin around its synchronizer straight to the logic, and the tester holds both pins steady while it shifts"

# Registers by instance name, since the final netlist's scan flops drive nets of other names from QN
[[crossing]]
scheme = "synchroniser"
from = ["u_regport.req_held_reg", "u_regport.ack_core_reg"]
reason = "four-phase register-port handshake: request into clk, acknowledge into reg_clk"

# Chain 8 ends with the register port's flops, so its scan output follows a reg_clk flop, while functional mode times
# the scan outputs against clk
[[crossing]]
scheme = "other"
from = ["u_regport.*_reg"]
to = ["scan_out[8]"]
modes = ["func"]
reason = "a scan output carries data only in shift mode, where one tester clock drives clk and reg_clk; in functional mode the receiver does not sample it"

[[crossing]]
scheme = "qualified"
from = ["u_regport.addr_held[*]_reg", "u_regport.write_held_reg", "u_regport.wdata_held[*]_reg",
    "u_regport.rdata_core[*]_reg"]
reason = "held steady by the handshake while the synchronized request or acknowledge is high"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the flow after placement"

# Drivers and loads of the ports, in both modes
[[timing.port]]
name = ["clk", "reg_clk"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["iss_valid", "iss_op", "iss_fmt*", "iss_rm*", "iss_tag*", "iss_kill", "iss_a*", "iss_b*", "iss_mask*",
    "res_ready", "reg_req", "reg_write", "reg_addr*", "reg_wdata*", "rst_n", "reg_rst_n", "scan_en", "test_mode",
    "scan_in*"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["iss_ready", "res_valid", "res_data*", "res_tag*", "res_flags*", "reg_ack", "reg_rdata*", "scan_out*"]
load_ff = 10

# Scan ports in functional mode: half the core cycle outside, as the tiles' chain pins
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.555]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.555]

# Shift mode: a quarter of the 10 ns cycle outside at every port
[[timing.port]]
name = ["iss_*", "res_*", "rst_n", "scan_en", "test_mode", "scan_in*", "scan_out*"]
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr*", "reg_wdata*", "reg_rst_n", "reg_ack", "reg_rdata*"]
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

# Feed points of the power grid, written by the floorplan stage and committed
[[rebuilt]]
committed = "signoff/vdiv_array.power.toml"
built = "$array_out/reports/power_sources.toml"

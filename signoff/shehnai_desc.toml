include = "signoff/shehnai_desc.limits.toml"
design = "design.json"

[files]
synth = "build/shehnai_desc/synth.v"
odb = "build/shehnai_desc/6_final.odb"
gds = "build/shehnai_desc/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/shehnai_desc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/shehnai_desc_shift.sdc"]

[[macro]]
name = "desc_tile"
lef = "build/desc_tile/desc_tile.lef"
gds = "build/desc_tile/6_final.gds"
lib = { slow = "build/desc_tile/desc_tile_SS.lib", typical = "build/desc_tile/desc_tile_TT.lib", fast = "build/desc_tile/desc_tile_FF.lib" }

# PORT BUDGETS
[[timing.port]]
name = ["clk", "reg_clk"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["rst_n", "reg_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplanning and stitched by location after global placement"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.req_level$*"]
reason = "the request level is held from the request until the acknowledge is seen, and enters clk through u_req_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.ack_level$*"]
reason = "the acknowledge level is held until the request falls, and enters reg_clk through u_ack_sync"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.cap_write$*", "u_reg_port.cap_addr*", "u_reg_port.cap_wdata*"]
reason = "captured at the request and held until the acknowledge falls; clk takes them only after the request synchronizer has risen"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.read_hold*"]
reason = "loaded in clk at the edge that raises the acknowledge level and held until the request falls; reg_clk copies it on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "both resets assert asynchronously and release through two-flop synchronizers in each clock that they reset"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "in shift mode the reset synchronizers are links of the scan chains and carry scan data"

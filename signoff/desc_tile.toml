include = "signoff/desc_tile.limits.toml"
design = "designs/desc_tile.json"

[files]
synth = "build/desc_tile/synth.v"
odb = "build/desc_tile/6_final.odb"
gds = "build/desc_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/desc_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/desc_tile_shift.sdc"]

# PORT BUDGETS
# Half the period on each side of a tile pin, so the hub's registers and the wire to the far tiles get the other half
[[timing.port]]
name = ["bc_*", "ld_*", "res_*", "rst_n", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "clk"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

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

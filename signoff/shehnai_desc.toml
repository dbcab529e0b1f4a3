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

# POWER
# Feed points at the assumed bump grid. Each net's bumps stand on a 138.24 um grid (eight mesh pitches),
# VDD from (10.24, 10.24), the middle of the first M8 and M9 strap pairs, and VSS half a pitch further in
# x and y. A bump centre lies between a VSS and a VDD strap on M9, so its feed point is 1.6 um to the side,
# on the centre line of its own net's strap. Bumps over the notch are left out, which leaves 18 a net.
[power]
sources.VDD = [
  ["M9", 11.84, 10.24], ["M9", 150.08, 10.24], ["M9", 288.32, 10.24], ["M9", 426.56, 10.24], ["M9", 564.80, 10.24], ["M9", 703.04, 10.24],
  ["M9", 11.84, 148.48], ["M9", 150.08, 148.48], ["M9", 288.32, 148.48], ["M9", 426.56, 148.48], ["M9", 564.80, 148.48], ["M9", 703.04, 148.48],
  ["M9", 11.84, 286.72], ["M9", 150.08, 286.72], ["M9", 288.32, 286.72],
  ["M9", 11.84, 424.96], ["M9", 150.08, 424.96], ["M9", 288.32, 424.96],
]
sources.VSS = [
  ["M9", 77.76, 79.36], ["M9", 216.00, 79.36], ["M9", 354.24, 79.36], ["M9", 492.48, 79.36], ["M9", 630.72, 79.36], ["M9", 768.96, 79.36],
  ["M9", 77.76, 217.60], ["M9", 216.00, 217.60], ["M9", 354.24, 217.60], ["M9", 492.48, 217.60], ["M9", 630.72, 217.60], ["M9", 768.96, 217.60],
  ["M9", 77.76, 355.84], ["M9", 216.00, 355.84], ["M9", 354.24, 355.84],
  ["M9", 77.76, 494.08], ["M9", 216.00, 494.08], ["M9", 354.24, 494.08],
]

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

# Crossings are searched in func only (shift only shifts the chains), so the resets need no
# entry for shift: one that matched nothing failed the check on top-12b.
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "both resets are asynchronous to the clocks and enter only two-flop synchronizers, one in each clock that they reset, which take assertion and release alike"

# COVERAGE EXCLUSIONS
[[coverage.exclude]]
module = "mac_array"
text = ["gz1 <= p > 20'sd32767"]
reason = "gz1 is rhe(gh*d1, 12) with gh in s16 and a tanh derivative d1 of at most 4072 (8 times the first table step, 509), so p stays within -32576 to 32575 and neither clamp can act."

[[coverage.exclude]]
module = "mac_array"
text = ["gz2 <= p > 20'sd32767"]
reason = "gz2 is rhe(gG*d2, 12) with gG in s16 and a tanh derivative d2 of at most 4072, so p stays within -32576 to 32575 and neither clamp can act."

[[coverage.exclude]]
module = "pair_unit"
text = ["else if (back_rounded > 23'sd4096)"]
reason = "This is the upper clamp of sw (back step 8). The factor -40960 + 15*u - 6*u2 is at most -4096 for every u from 0 to 4096 and u3 is never negative, so 4096 plus the rounded product never exceeds 4096."

[[coverage.exclude]]
module = "pair_unit"
text = ["else if (back_rounded < -23'sd32768)"]
reason = "This is the lower clamp of s, q and R1 to R3 (back steps 11 to 19). s and q are products of values that are never negative. With sw <= 4096 and |dk| <= sqrt(r2), |rhe(q*dk, 11)| is at most 11,584 over every r2, with the peak near r = 0.35 Å."

[[coverage.exclude]]
module = "sched_tile_rom"
text = ["default: word = 32'h0;"]
reason = "The sequencer sends phases 0 to 24 with RUN1 and 0 to 52 with RUN2, and every other op carries an argument of at most 7 with pass2 clear, so no word addresses codes 25 to 63 or 117 to 127."

# The default arm of the sequencer's state case is never entered, but it stays counted
# because an exclusion by its text would also drop the issued-word default, which is reached.

[[coverage.exclude]]
module = "sequencer"
text = ["end else if (mask != 5'd0) begin"]
reason = "In a running pass the mask holds the stage-valid bits of the slots in flight. Every period up to 63 sets bit 0 for its new slot, and both passes end in period 66, where slot 63 still holds bit 3, so the mask is never zero in PASS1 or PASS2."

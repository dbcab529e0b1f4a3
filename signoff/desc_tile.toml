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

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["bc_sched[14]", "bc_sched[15]"]
reason = "bits 15:14 of the schedule word are sent as zero and have no meaning in the tile, so their registered copy has no reader and synthesis removes it"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the tile's scan interface carries test_mode so that every level has the same test ports, but the tile's clock gates take only scan_en and no tile logic reads it"

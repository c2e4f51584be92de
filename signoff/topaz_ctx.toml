include = "signoff/topaz_ctx.limits.toml"
design = "designs/topaz_ctx.json"

[files]
synth = "build/topaz_ctx/results/1_2_yosys.v"
odb = "build/topaz_ctx/results/6_final.odb"
gds = "build/topaz_ctx/results/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# The partition is tested where it stands, so the top's sample buffer SRAMs are in its bench
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/topaz_ctx.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/topaz_ctx.shift.sdc"]

# Partition port budgets from the top floorplan (flow/topaz_ctx/budgets.tcl)
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.1, 1.2]
output_ns = [0.0, 0.9]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["str_*"]
modes = ["func"]
input_ns = [0.1, 1.6]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [1.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

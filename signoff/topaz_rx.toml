include = "signoff/topaz_rx.limits.toml"
design = "designs/topaz_rx.json"
patience = 4

[files]
synth = "build/topaz_rx/results/1_2_yosys.v"
odb = "build/topaz_rx/results/6_final.odb"
gds = "build/topaz_rx/results/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "topaz_ctx"
lef = "build/topaz_ctx/views/topaz_ctx.lef"
gds = "build/topaz_ctx/results/6_final.gds"
lib = { slow = "build/topaz_ctx/views/topaz_ctx_slow.lib", typical = "build/topaz_ctx/views/topaz_ctx_typ.lib", fast = "build/topaz_ctx/views/topaz_ctx_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/topaz_rx.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/topaz_rx.shift.sdc"]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# Scan ports are held in functional mode and budgeted like the report link
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

[[timing.port]]
name = ["lane*_i", "lane*_q", "lane*_marker", "lane*_valid", "rpt_valid", "rpt_data", "rpt_ready", "scan_in", "scan_out"]
modes = ["shift"]
input_ns = [1.0, 10.0]
output_ns = [0.0, 10.0]

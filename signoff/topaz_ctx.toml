include = "signoff/topaz_ctx.limits.toml"
design = "designs/topaz_ctx.json"

[files]
synth = "build/topaz_ctx/results/1_synth.v"
odb = "build/topaz_ctx/results/6_final.odb"
gds = "build/topaz_ctx/results/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/topaz_ctx.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/topaz_ctx.shift.sdc"]

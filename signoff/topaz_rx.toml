include = "signoff/topaz_rx.limits.toml"
design = "designs/topaz_rx.json"
patience = 4

[files]
synth = "build/topaz_rx/results/1_synth.v"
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

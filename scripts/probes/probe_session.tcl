# Shared start of the timing probes: the top's routed database with
# sign-off's slow SPEF and the functional constraints, at the slow corner.
# PROBE_BUILD is the build folder (with signoff/topaz_rx/parasitics), and
# PROBE_ROOT the checkout whose constraints are read.
set build $::env(PROBE_BUILD)
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
}
read_liberty $build/topaz_ctx/views/topaz_ctx_slow.lib
read_db $build/topaz_rx/results/6_final.odb
read_spef [glob $build/signoff/topaz_rx/parasitics/slow_*.spef]
set ::clock_tree_built 1
set ::env(TOPAZ_ROOT) $::env(PROBE_ROOT)
read_sdc $::env(PROBE_ROOT)/constraints/topaz_rx.func.sdc
sta::set_thread_count [expr {[info exists ::env(PROBE_THREADS)] ? $::env(PROBE_THREADS) : 4}]

rtl/lib/clock_gate.sv
rtl/lib/sync_2ff.sv
rtl/lib/reset_sync.sv
rtl/lib/trig_table.sv
rtl/lib/sram_256x32.sv
rtl/lib/sram_256x48.sv
rtl/ctx/ctx_pkg.sv
rtl/ctx/serial_divider.sv
rtl/ctx/serial_multiplier.sv
rtl/ctx/cordic.sv
rtl/ctx/ctx_input.sv
rtl/ctx/window_schedule.sv
rtl/ctx/correlator.sv
rtl/ctx/corr_bank.sv
rtl/ctx/derotator.sv
rtl/ctx/sweep_peak.sv
rtl/ctx/cir_acc.sv
rtl/ctx/first_path.sv
rtl/ctx/ctx_ctrl.sv
rtl/ctx/topaz_ctx.sv
rtl/top/lane_rx.sv
rtl/top/deskew.sv
rtl/top/sample_buf.sv
rtl/top/replica_sub.sv
rtl/top/stream_bcast.sv
rtl/top/scheduler.sv
rtl/top/reg_port.sv
rtl/top/rpt_link.sv
rtl/top/topaz_rx.sv

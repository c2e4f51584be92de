set topaz_root [expr {[info exists ::env(TOPAZ_ROOT)] ? $::env(TOPAZ_ROOT) : [pwd]}]
source [file join $topaz_root flow/topaz_ctx/budgets.tcl]

# CLOCK
create_clock -name core_clk -period 7.518 [get_ports core_clk]
set_clock_uncertainty -setup 0.23 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Scan shift and the test reset bypass are off in functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# OCV
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# PORT DRIVERS AND LOADS
# Timing views are written without the driver, which would otherwise be
# counted into every arc of the model
if {![info exists ::env(TOPAZ_VIEWS)]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load $budget(pin_load) [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# STREAMS
set stream_inputs [get_ports {str_live_* str_sub_*}]
set_input_delay {*}$core -max $budget(stream,input) $stream_inputs
set_input_delay {*}$core -min $budget(min_arrival) $stream_inputs

# SCHEDULER, CONFIGURATION AND REPORTS
set local_inputs [get_ports {ctl_* cfg_valid cfg_write cfg_addr* cfg_wdata* rpt_ready scan_in*}]
set_input_delay {*}$core -max $budget(local,input) $local_inputs
set_input_delay {*}$core -min $budget(min_arrival) $local_inputs

set local_outputs [get_ports {sts_* cfg_rdata* tap_* rpt_valid rpt_data* rpt_last scan_out*}]
set_output_delay {*}$core -max $budget(local,output) $local_outputs
set_output_delay {*}$core -min 0.0 $local_outputs

# RESET
# core_rst_n is asserted without a clock (straight from the top's port in test
# mode) and released by the top's synchronizer; it is bounded instead of timed
# against core_clk, and its removal is left to that synchronizer.
set_max_delay $budget(reset) -ignore_clock_latency -from [get_ports core_rst_n]
# Asynchronous assertion has no hold requirement
set_false_path -hold -from [get_ports core_rst_n]

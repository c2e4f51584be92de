set topaz_root [expr {[info exists ::env(TOPAZ_ROOT)] ? $::env(TOPAZ_ROOT) : [pwd]}]
source [file join $topaz_root flow/topaz_ctx/budgets.tcl]

# CLOCK
create_clock -name test_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.23 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# In scan shift every register shifts, every clock gate is open and the reset
# comes straight from the port
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# OCV
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# PORT DRIVERS AND LOADS
if {![info exists ::env(TOPAZ_VIEWS)]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load $budget(pin_load) [all_outputs]

source /opt/signoff/sdc.tcl
set test [at_mean_arrival test_clk]

# SCAN AND FUNCTIONAL PORTS
set inputs [get_ports {str_* ctl_* cfg_valid cfg_write cfg_addr* cfg_wdata* rpt_ready scan_in*}]
set_input_delay {*}$test -max $budget(scan,input) $inputs
set_input_delay {*}$test -min $budget(scan,min) $inputs

set outputs [get_ports {sts_* cfg_rdata* tap_* rpt_valid rpt_data* rpt_last scan_out*}]
set_output_delay {*}$test -max $budget(scan,output) $outputs
set_output_delay {*}$test -min 0.0 $outputs

# RESET
# In test mode core_rst_n drives the register resets directly and is held
# inactive while the chains shift; it is bounded, not timed against test_clk.
set_max_delay $budget(reset) -ignore_clock_latency -from [get_ports core_rst_n]
# Asynchronous assertion has no hold requirement
set_false_path -hold -from [get_ports core_rst_n]

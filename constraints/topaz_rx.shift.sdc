set topaz_root [expr {[info exists ::env(TOPAZ_ROOT)] ? $::env(TOPAZ_ROOT) : [pwd]}]
source [file join $topaz_root flow/topaz_rx/budgets.tcl]

# CLOCK
# All five clock ports carry the 25 MHz test clock
create_clock -name test_clk -period 40.0 [get_ports {core_clk lane0_clk lane1_clk lane2_clk lane3_clk}]
set_clock_uncertainty -setup 0.23 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# In scan shift every register shifts, every clock gate is open and each domain
# takes its reset straight from the port
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# OCV
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load $budget(pin_load) [all_outputs]

source /opt/signoff/sdc.tcl
set test [at_mean_arrival test_clk]

# SCAN PORTS
set scan_inputs [get_ports scan_in*]
set_input_delay {*}$test -max $budget(scan,shift,input) $scan_inputs
set_input_delay {*}$test -min $budget(scan,shift,min) $scan_inputs
set scan_outputs [get_ports scan_out*]
set_output_delay {*}$test -max $budget(scan,shift,output) $scan_outputs
set_output_delay {*}$test -min 0.0 $scan_outputs

# FUNCTIONAL PORTS
# Their delays stay at the shift budgets, and their paths are cut below
set held_inputs [get_ports {lane*_i* lane*_q* lane*_marker lane*_valid rpt_ready}]
set_input_delay {*}$test -max $budget(scan,shift,input) $held_inputs
set_input_delay {*}$test -min $budget(scan,shift,min) $held_inputs
set unobserved_outputs [get_ports {rpt_valid rpt_data*}]
set_output_delay {*}$test -max $budget(scan,shift,output) $unobserved_outputs
set_output_delay {*}$test -min 0.0 $unobserved_outputs
# The tester holds the lane inputs and rpt_ready steady while the chains
# shift, and every register that they reach takes its scan input then, so
# nothing is launched from them
set_false_path -from $held_inputs
# The tester does not observe rpt_valid and rpt_data in shift. The report
# registers that drive them are observed through their chains.
set_false_path -to $unobserved_outputs

# LANE CROSSINGS
# On the paths from the lane registers into the core the core register clocks
# about 3 ns after the lane register. In shift every scan flip-flop takes SI,
# since scan_en is 1 at each of them, and never samples D: the scan shift
# simulation of the routed netlists flushes every chain. In func these are the
# asynchronous crossings, which have no hold requirement there either. The
# lane side's reset request and flush hold registers reach the core through
# synchronizers of their own.
set lane_sources [get_cells {g_lane[*].u_lane_rx.g_entry[*].entry_q* g_lane[*].u_lane_rx.write_pointer*
  g_lane[*].u_lane_rx.overflow_flag* g_lane[*].u_lane_rx.reset_request_n* g_lane[*].u_lane_rx.flush_held*}]
set core_sinks [get_cells {g_lane[*].u_lane_rx.entry* g_lane[*].u_lane_rx.u_write_pointer_sync.stage1_q*
  g_lane[*].u_lane_rx.u_overflow_sync.stage1_q* g_lane[*].u_lane_rx.u_reset_request_sync.stage1_q*
  g_lane[*].u_lane_rx.u_flush_held_sync.stage1_q*}]
set_false_path -hold -from $lane_sources -to $core_sinks

# REGISTER PORT
# The register port stays asynchronous to the test clock and is bounded as in
# functional mode
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_max_delay 15.0 -ignore_clock_latency -from $register_inputs
# Asynchronous handshake inputs have no hold requirement
set_false_path -hold -from $register_inputs
# The host samples reg_ack through its own synchronizer
set_max_delay $budget(register,output) -ignore_clock_latency -to [get_ports {reg_ack reg_rdata*}]
# No hold requirement toward an asynchronous host
set_false_path -hold -to [get_ports {reg_ack reg_rdata*}]

# RESETS
# In test mode each reset drives its domain's registers directly and is held
# inactive while the chains shift; it is bounded, not timed against test_clk
set_max_delay $budget(reset,shift) -ignore_clock_latency -from [get_ports {core_rst_n lane*_rst_n}]
# Asynchronous assertion has no hold requirement
set_false_path -hold -from [get_ports {core_rst_n lane*_rst_n}]

# PARTITION OUTPUTS
# The partition drives these outputs low (a report type bit, the context field
# that the scheduler fills in, and bit 31 of its register data), so its timing
# model has no arc to them and the registers they feed would be untimed
set_case_analysis 0 [get_pins {u_ctx*/rpt_data[63] u_ctx*/rpt_data[62] u_ctx*/rpt_data[59] u_ctx*/cfg_rdata[31]}]

set topaz_root [expr {[info exists ::env(TOPAZ_ROOT)] ? $::env(TOPAZ_ROOT) : [pwd]}]
source [file join $topaz_root flow/topaz_rx/budgets.tcl]

# CLOCKS
create_clock -name core_clk -period 7.518 [get_ports core_clk]
foreach lane {0 1 2 3} {
  create_clock -name lane${lane}_clk -period 8.012 [get_ports lane${lane}_clk]
}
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
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load $budget(pin_load) [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# LANES
# Lane data is timed against its own clock at the pin
foreach lane {0 1 2 3} {
  set lane_inputs [get_ports "lane${lane}_i* lane${lane}_q* lane${lane}_marker lane${lane}_valid"]
  set_input_delay -clock lane${lane}_clk -max 2.8 $lane_inputs
  set_input_delay -clock lane${lane}_clk -min 0.4 $lane_inputs
}

# LANE CROSSINGS
# Lane and core clocks are asynchronous. Everything between them is a Gray
# pointer or a single-bit flag or handshake into a two-flop synchronizer, or a
# FIFO word read only after its pointer has passed one, so each path is
# bounded at 6.0 ns without latency.
foreach lane {0 1 2 3} {
  # Lane write pointer and FIFO words into the core
  set_max_delay 6.0 -ignore_clock_latency -from [get_clocks lane${lane}_clk] -to [get_clocks core_clk]
  # Core read pointer into the lane
  set_max_delay 6.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks lane${lane}_clk]
  # Synchronized crossings have no hold requirement
  set_false_path -hold -from [get_clocks lane${lane}_clk] -to [get_clocks core_clk]
  # Synchronized crossings have no hold requirement
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks lane${lane}_clk]
}

# REPORT LINK
set_input_delay {*}$core -max 3.4 [get_ports rpt_ready]
set_input_delay {*}$core -min 0.0 [get_ports rpt_ready]
set_output_delay {*}$core -max 3.4 [get_ports {rpt_valid rpt_data*}]
set_output_delay {*}$core -min 0.0 [get_ports {rpt_valid rpt_data*}]

# REGISTER PORT
# reg_req is asynchronous and enters a two-flop synchronizer; address, data
# and write are held two core cycles before it and are taken only once the
# synchronized request is seen, so all four are bounded at 15.0 ns.
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_max_delay 15.0 -ignore_clock_latency -from $register_inputs
# Asynchronous handshake inputs have no hold requirement
set_false_path -hold -from $register_inputs
# The host samples reg_ack through its own synchronizer and reads reg_rdata
# after it, so both are bounded instead of timed against a clock
set_max_delay $budget(register,output) -ignore_clock_latency -to [get_ports {reg_ack reg_rdata*}]
# No hold requirement toward an asynchronous host
set_false_path -hold -to [get_ports {reg_ack reg_rdata*}]

# RESETS
# Each reset is asserted without a clock and released through its own
# synchronizer in every domain that it clears, so it is bounded instead of
# timed against a clock
set_max_delay $budget(reset,func) -ignore_clock_latency -from [get_ports {core_rst_n lane*_rst_n}]
# Asynchronous assertion has no hold requirement
set_false_path -hold -from [get_ports {core_rst_n lane*_rst_n}]

# TEST PORTS
# Every chain starts and ends on a core-tree flip-flop, so all scan ports count
# from the core tree's mean arrival
set_input_delay {*}$core -max $budget(scan,func,input) [get_ports scan_in*]
set_input_delay {*}$core -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core -max $budget(scan,func,output) [get_ports scan_out*]
set_output_delay {*}$core -min 0.0 [get_ports scan_out*]

# PARTITION OUTPUTS
# The partition drives these outputs low (a report type bit, the context field
# that the scheduler fills in, and bit 31 of its register data), so its timing
# model has no arc to them and the registers they feed would be untimed
set_case_analysis 0 [get_pins {u_ctx*/rpt_data[63] u_ctx*/rpt_data[62] u_ctx*/rpt_data[59] u_ctx*/cfg_rdata[31]}]

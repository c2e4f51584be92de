source $::env(TOPAZ_ROOT)/flow/lib/floorplan.tcl

# ROOT CLOCK GATES
# The datapath gate and the four partition gates sit beside the core_clk pin.
# The other gates on core_clk are placed at their registers: fixed at the root,
# a gate's clock arrived about 1.5 ns before its registers' and took that from
# its enable path (u_running_gate, runs/rx-grt-6.rst).
set root_patterns {u_datapath_gate.* g_partition_gate*}
place_root_gates core_clk sg13g2_slgcp_1 $root_patterns
buffer_root_gates core_clk sg13g2_slgcp_1 sg13g2_buf_16 $root_patterns

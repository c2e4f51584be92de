# Scan port bit and clock port of each chain of the top's own flip-flops
set scan_chains {
  0 lane0_clk
  1 lane1_clk
  2 lane2_clk
  3 lane3_clk
  4 core_clk
  5 core_clk
  6 core_clk
  7 core_clk
}

# Chains whose head and tail are flip-flops of another clock port. In shift
# the test clock reaches the lane trees about 3 ns before the core tree, and
# the port registers must lie on the core tree, so each lane segment runs
# between two core flip-flops and ends on a lockup latch of its lane clock.
set scan_ends {
  0 core_clk
  1 core_clk
  2 core_clk
  3 core_clk
}

# Partition chains on the top's scan ports, partition bit 0 then bit 1
set scan_partitions {
  u_ctx0 {8 9}
  u_ctx1 {10 11}
  u_ctx2 {12 13}
  u_ctx3 {14 15}
}

# Chains held to within 10% of each other's length
set scan_balance {
  {0 1 2 3}
  {4 5 6 7}
}

# A chain visits each clock net's flip-flops together (flow/lib/scan_stitch.tcl)
set scan_group_clocks 1

source $::env(TOPAZ_ROOT)/flow/lib/repair_placed.tcl

# The first round left a string of 14 rebuffer cells (1.4 ns) on the worst
# path of rx-place-6, so the strings are taken out and the paths repaired again
source $::env(TOPAZ_ROOT)/flow/lib/remove_chains.tcl
remove_rebuffer_chains
repair_timing_helper -setup
remove_rebuffer_chains

# A third round on a fifth of the failing endpoints, after the strings of the
# second are out. On the placement of rx-route-3 (rx-place-8) it took the
# worst slack from -0.53 to -0.397 ns and TNS from -106.8 to -49.4 ns (-0.40
# and -52.2 ns once the strings it left were out).
# The stage erases SETUP_SLACK_MARGIN, so the level's margin is named here
set ::placed_setup_margin 0.10
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -setup -setup_margin $::placed_setup_margin -repair_tns 20 -max_iterations 300
remove_rebuffer_chains

# Gates of the smallest drive that still drive long nets on failing paths get
# a strong buffer beside them (flow/lib/weak_drivers.tcl), and a short round
# repairs around the new buffers. On rx-place-8's database, after the third
# round and legalization (-0.421 ns), 76 such buffers took the worst slack from -0.421 to -0.374 ns, the
# round to -0.219 ns, and legalization left -0.269 ns (TNS -33.7 ns).
source $::env(TOPAZ_ROOT)/flow/lib/weak_drivers.tcl
buffer_weak_drivers 0.0 150 sg13g2_buf_8
estimate_parasitics -placement
repair_timing -setup -setup_margin $::placed_setup_margin -repair_tns 20 -max_iterations 100
remove_rebuffer_chains

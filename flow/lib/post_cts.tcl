# A level's own tuning of the built tree, where it has one. It comes ahead of
# the constraints, whose port budgets follow the tree.
set tuning $::env(TOPAZ_ROOT)/flow/$::env(DESIGN_NAME)/tune_clock.tcl
if {[file exists $tuning]} {
  set_propagated_clock [all_clocks]
  source $tuning
}

# Port budgets count from the mean clock arrival, which only the built tree
# gives, so the constraints are read again before timing is repaired
set ::clock_tree_built 1
source $::env(TOPAZ_SDC)
estimate_parasitics -placement

source $::env(TOPAZ_ROOT)/flow/lib/remove_chains.tcl
remove_rebuffer_chains

# Reset trees get stronger buffers where the level names one; the design
# repair next mends the nets whose load grew
if {[env_var_exists_and_non_empty POST_CTS_RESET_BUFFER]} {
  source $::env(TOPAZ_ROOT)/flow/lib/reset_tree.tcl
  strengthen_reset_trees *reset*.stage2_q* $::env(POST_CTS_RESET_BUFFER)
  # The swaps go through the database, behind the estimator's back: with no
  # chain removed in between, the design repair stopped on EST-0104
  # (rx-route-6's first tree step)
  estimate_parasitics -placement
}

if {[env_var_equals POST_CTS_REPAIR_DESIGN 1]} {
  repair_design_helper
}

# A level that misses setup by several ns stops its setup repair after a set
# number of iterations, past which the worst slack no longer moves
set limit {}
if {[env_var_exists_and_non_empty SETUP_REPAIR_ITERATIONS]} {
  set limit [list -max_iterations $::env(SETUP_REPAIR_ITERATIONS)]
}
repair_timing_helper {*}$limit

# Thousands of hold buffers on the scan paths follow the setup repair and
# undo part of it, so setup is repaired once more against them
repair_timing_helper -setup {*}$limit

# The last round strings rebuffer cells too: 60 of them (8 ns) stood on the
# worst global-route path of rx-route-3, from the scheduler's command register
if {[env_var_equals POST_CTS_REMOVE_CHAINS 1]} {
  remove_rebuffer_chains
}
detailed_placement
global_connect

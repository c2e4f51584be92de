source $::env(TOPAZ_ROOT)/flow/lib/floorplan.tcl

# ROOT CLOCK GATE
# The correlator bank's gate sits beside the core_clk pin, at the middle of the
# south edge, ahead of the bank that fills the south and middle
place_root_gates core_clk sg13g2_slgcp_1

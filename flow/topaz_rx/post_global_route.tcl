# ANTENNAS
# The stock repair reroutes the nets it changes without -allow_congestion. On
# the 1.8:1 outline the route itself had no overflow, and the diodes' moves
# then stopped it on GRT-0232 in the global cells north of the west SRAM pair
# (rx-grt-10, twice). What overflow the repair leaves goes to the detailed
# router.
log_cmd repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT) -allow_congestion
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

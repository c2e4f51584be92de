source $::env(TOPAZ_ROOT)/flow/lib/floorplan.tcl

# All pins are on the south edge, which faces the top's band. core_clk sits at
# the middle with the two streams on either side of it, so that the copies on
# both halves of the partition row see the same stream distance. Groups that
# run to pipeline stages in the band fill the outer parts.
set pitch 1.44
set gap 10.08
set middle [snap [expr {[microns [[[ord::get_db_block] getDieArea] dx]] / 2.0}] 0.48]

# CLOCK AND RESET
place_pin_row {core_clk} south $middle $pitch

# WEST HALF
set position [expr {$middle - 2 * $pitch}]
set position [place_pin_row_ending [concat [port_bits str_live_valid] [port_bits str_live_strobe] \
  [port_bits str_live_index*] [port_bits str_live_data*]] south $position $pitch]
set position [place_pin_row_ending [concat [port_bits tap_valid] [port_bits tap_addr*] [port_bits tap_data*]] \
  south [expr {$position - $gap}] $pitch]
set position [place_pin_row_ending [concat [port_bits rpt_valid] [port_bits rpt_last] [port_bits rpt_ready] \
  [port_bits rpt_data*]] south [expr {$position - $gap}] $pitch]
place_pin_row_ending [concat [port_bits scan_en] [port_bits test_mode] [port_bits scan_in*] [port_bits scan_out*]] \
  south [expr {$position - $gap}] $pitch

# EAST HALF
set position [place_pin_row {core_rst_n} south [expr {$middle + $pitch}] $pitch]
set position [place_pin_row [concat [port_bits str_sub_valid] [port_bits str_sub_strobe] \
  [port_bits str_sub_index*] [port_bits str_sub_data*]] south [expr {$position + $pitch}] $pitch]
set position [place_pin_row [concat [port_bits ctl_*] [port_bits sts_*]] south [expr {$position + $gap}] $pitch]
place_pin_row [concat [port_bits cfg_valid] [port_bits cfg_write] [port_bits cfg_addr*] [port_bits cfg_wdata*] \
  [port_bits cfg_rdata*]] south [expr {$position + $gap}] $pitch

source $::env(TOPAZ_ROOT)/flow/lib/floorplan.tcl

set block [ord::get_db_block]
set middle [snap [expr {[microns [[$block getDieArea] dx]] / 2.0}] 0.48]
set band_bottom [microns [[$block getCoreArea] yMin]]

# SOUTH EDGE
# Lanes enter at the middle, lane 0 west to lane 3 east, with core_clk and
# core_rst_n between lanes 1 and 2. Each lane's clock sits in the middle of its
# own group.
set pitch 4.80
set gap 19.20
proc lane_pins {lane} {
  set data [concat [port_bits lane${lane}_i*] [port_bits lane${lane}_q*] [port_bits lane${lane}_marker] \
    [port_bits lane${lane}_valid]]
  return [concat [lrange $data 0 6] [port_bits lane${lane}_clk] [port_bits lane${lane}_rst_n] [lrange $data 7 end]]
}
place_pin_row {core_clk} south $middle $pitch
place_pin_row {core_rst_n} south [expr {$middle + $pitch}] $pitch
set position [place_pin_row_ending [lane_pins 1] south [expr {$middle - $gap}] $pitch]
place_pin_row_ending [lane_pins 0] south [expr {$position - $gap}] $pitch
set position [place_pin_row [lane_pins 2] south [expr {$middle + $pitch + $gap}] $pitch]
place_pin_row [lane_pins 3] south [expr {$position + $gap}] $pitch

# EAST EDGE
# Report link and register port face the packet processor, beside the
# scheduler, register port and report link at the east end of the band
set pitch 1.68
set position [place_pin_row [concat [port_bits rpt_valid] [port_bits rpt_ready] [port_bits rpt_data*]] \
  east [expr {$band_bottom + 10.08}] $pitch]
place_pin_row [concat [port_bits reg_req] [port_bits reg_ack] [port_bits reg_write] [port_bits reg_addr*] \
  [port_bits reg_wdata*] [port_bits reg_rdata*]] east [expr {$position + 10.08}] $pitch

# WEST EDGE
set pitch 3.36
place_pin_row [concat [port_bits scan_en] [port_bits test_mode] [port_bits scan_in*] [port_bits scan_out*]] \
  west [expr {$band_bottom + 40.32}] $pitch

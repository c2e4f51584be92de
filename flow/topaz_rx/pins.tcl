source $::env(TOPAZ_ROOT)/flow/lib/floorplan.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set band_bottom [microns [$core yMin]]

# PARTITION ROW
# Pins are placed ahead of the partitions, so the row's middle and lower edge
# follow from the partition's size. The row starts at the core's west end
# with 30.24 um channels.
set partition [[ord::get_db] findMaster topaz_ctx]
set count [llength [macros_of topaz_ctx]]
set row_width [expr {$count * [microns [$partition getWidth]] + ($count - 1) * 30.24}]
set middle [snap [expr {[microns [$core xMin]] + $row_width / 2.0}] 0.48]
set row_bottom [expr {[microns [$core yMax]] - [microns [$partition getHeight]]}]

# SOUTH EDGE
# Lanes enter under the middle of the row, lane 0 west to lane 3 east, with
# core_clk and core_rst_n between lanes 1 and 2. Each lane's clock sits in the
# middle of its own group.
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
# Report link and register port face the packet processor from the foot of
# the column, just above the band
set pitch 1.68
set position [place_pin_row [concat [port_bits rpt_valid] [port_bits rpt_ready] [port_bits rpt_data*]] \
  east [expr {$row_bottom + 10.08}] $pitch]
place_pin_row [concat [port_bits reg_req] [port_bits reg_ack] [port_bits reg_write] [port_bits reg_addr*] \
  [port_bits reg_wdata*] [port_bits reg_rdata*]] east [expr {$position + 10.08}] $pitch

# WEST EDGE
# Centred on the band, well above the west SRAM pair
set pitch 3.36
set names [concat [port_bits scan_en] [port_bits test_mode] [port_bits scan_in*] [port_bits scan_out*]]
set start [expr {($band_bottom + $row_bottom - ([llength $names] - 1) * $pitch) / 2.0}]
place_pin_row $names west [expr {$band_bottom + [snap [expr {$start - $band_bottom}] 0.42]}] $pitch

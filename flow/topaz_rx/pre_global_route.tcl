# CLOCK NET RULES
# The band's clock nets carry the tree's double-spacing rule, and with it the
# global router overflowed and then dropped the rule one net at a time, five
# rounds of rip-up for each. The rule is taken off every net up front.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
utl::info FLW 945 "non-default rule taken off $cleared nets"

# COLUMN FOOT
# Every wire between the column and the band turns through the column's foot
# beside the east partition. The first global route of the 1.8:1 outline
# overflowed there by 13 on the vertical layers with 0.65 of Metal2 held back
# (route_layers.tcl, rx-outline-2), so global route holds back half.
set_global_routing_layer_adjustment Metal2 0.5

# BAND WEST END
# On this RTL the 1.8:1 outline overflowed by 50, 40 of it on Metal5 in a few
# horizontal tiles above the west SRAM pair (x 165 to 225 um), with the other
# layers under 64% of their capacity. With 9% of Metal5 held back the overflow
# fell to 23, all of it horizontal in one column of global cells (x 194.4 to
# 201.6 um, y 122 to 245 um) just north of the west SRAM pair, where a
# TopMetal1 supply strap drops its via stacks to every VDD rail and 26 to 27
# wires crossed a capacity of 25 (rx-grt-9). With nothing of Metal5 held back
# the route had no overflow, but the antenna repair's jumpers then found no
# room on Metal5 there (GRT-0232, rx-grt-10). Metal5 keeps its 9% for the
# jumpers, and Metal3 (62% used) is held back by a tenth instead of a quarter.
set_global_routing_layer_adjustment Metal3 0.1
set_global_routing_layer_adjustment Metal5 0.09

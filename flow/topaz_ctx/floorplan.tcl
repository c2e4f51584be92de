source $::env(TOPAZ_ROOT)/flow/lib/floorplan.tcl

# CIR SRAMS
# The two SRAMs stand unrotated, stacked in the north part and centred, so
# that Metal5 straps cross their upright Metal4 supply pins. The lower one is
# mirrored (MX) and the upper one is not, so both pin edges face the band
# between them, where cir_acc, derotator and first_path are placed.
set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set core_bottom [microns [$core yMin]]
set halo 10.0
set band 79.38   ;# 21 rows between the pin edges

lassign [macros_of RM_IHPSG13_1P_256x32_c2_bm_bist] lower upper
set width [microns [[$upper getMaster] getWidth]]
set height [microns [[$upper getMaster] getHeight]]
set x [expr {([microns [$core xMin]] + [microns [$core xMax]] - $width) / 2.0}]

# Upper SRAM flush with the core's north edge, on a row boundary
set upper_y [expr {$core_bottom + [snap [expr {[microns [$core yMax]] - $height - $core_bottom}] $row_height]}]
set lower_y [expr {$upper_y - $band - $height}]

place_macro $upper $x $upper_y R0 $halo
place_macro $lower $x $lower_y MX $halo

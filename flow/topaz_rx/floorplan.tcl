source $::env(TOPAZ_ROOT)/flow/lib/floorplan.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]

# PARTITIONS
# u_ctx0 to u_ctx3 stand west to east in a row along the north edge, all R0,
# with 30.24 um channels. Their pins face the band below.
set channel 30.24
set partitions [lsort -dictionary [lmap inst [macros_of topaz_ctx] { $inst getName }]]
if {[llength $partitions] != 4} { error "expected four topaz_ctx instances, found [llength $partitions]" }
set x $core_left
foreach name $partitions {
  set inst [$block findInst $name]
  set height [microns [[$inst getMaster] getHeight]]
  place_macro $inst $x [expr {$core_top - $height}] R0 0.0
  set x [expr {$x + [microns [[$inst getMaster] getWidth]] + $channel}]
}

# SAMPLE BUFFER SRAMS
# Two pairs along the south edge, west and east of the lane receivers, in MX so
# that their pins face north toward their read registers and the subtractor.
# The pairs are mirror images about the die's middle.
set srams [macros_of RM_IHPSG13_1P_256x48_c2_bm_bist]
if {[llength $srams] != 4} { error "expected four sample buffer SRAMs, found [llength $srams]" }
set width [microns [[[lindex $srams 0] getMaster] getWidth]]
set pair_gap 30.24
set halo 10.0
set west [list $core_left [expr {$core_left + $width + $pair_gap}]]
set east [lmap x $west { expr {$core_right + $core_left - $x - $width} }]
foreach inst $srams x [concat $west [lreverse $east]] {
  place_macro $inst $x $core_bottom MX $halo
}

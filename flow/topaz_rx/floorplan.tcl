source $::env(TOPAZ_ROOT)/flow/lib/floorplan.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]

# PARTITIONS
# u_ctx0 to u_ctx3 stand west to east in a row along the north edge from its
# west end, all R0, with 30.24 um channels. Their pins face the band below, and
# the core east of the row is the column.
set channel 30.24
set partitions [lsort -dictionary [lmap inst [macros_of topaz_ctx] { $inst getName }]]
if {[llength $partitions] != 4} { error "expected four topaz_ctx instances, found [llength $partitions]" }
set x $core_left
foreach name $partitions {
  set inst [$block findInst $name]
  set height [microns [[$inst getMaster] getHeight]]
  place_macro $inst $x [expr {$core_top - $height}] R0 0.0
  set row_right [expr {$x + [microns [[$inst getMaster] getWidth]]}]
  set x [expr {$row_right + $channel}]
}
set row_middle [expr {($core_left + $row_right) / 2.0}]

# COLUMN
# Global placement spread logic up the whole column, over a millimetre from
# the band, and the tree builder then set a clock buffer for it north of the
# core, where no row could take it (DPL-0036, rx-outline-2a). A soft blockage
# keeps global placement out of the column above its lowest 500 um, while
# tree and repair buffers may still be placed there.
set row_bottom [expr {$core_top - $height}]
set column [odb::dbBlockage_create $block [dbu $row_right] [dbu [expr {$row_bottom + 500.0}]] \
  [$core xMax] [$core yMax]]
$column setSoft

# SAMPLE BUFFER SRAMS
# Two pairs along the south edge, west and east of the lane receivers, in MX so
# that their pins face north toward their read registers and the subtractor.
# The pairs are mirror images about the middle of the partition row, where the
# lanes enter, so the column's foot is free of them.
set srams [macros_of RM_IHPSG13_1P_256x48_c2_bm_bist]
if {[llength $srams] != 4} { error "expected four sample buffer SRAMs, found [llength $srams]" }
set width [microns [[[lindex $srams 0] getMaster] getWidth]]
set pair_gap 30.24
set halo 10.0
set west [list $core_left [expr {$core_left + $width + $pair_gap}]]
set east [lmap x $west { expr {2.0 * $row_middle - $x - $width} }]
foreach inst $srams x [concat $west [lreverse $east]] {
  place_macro $inst $x $core_bottom MX $halo
}

# CLOCK GATES AT THEIR BRANCHES
# Placement puts a clock gate beside the logic of its enable, up to 1 mm from
# the registers it clocks, and its weak output then drives the wire to its
# branch. Each gate below the root moves to the middle of its registers, so
# that the tree builder starts the branch there; the enable wire grows
# instead.
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  if {[$inst getPlacementStatus] eq "FIRM"} continue

  set x_sum 0
  set y_sum 0
  set count 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    set x_sum [expr {$x_sum + $x}]
    set y_sum [expr {$y_sum + $y}]
    incr count
  }
  if {!$count} continue

  $inst setLocation [expr {$x_sum / $count}] [expr {$y_sum / $count}]
  incr moved
}
utl::info FLW 904 "$moved clock gates moved to their registers"
detailed_placement

# Placements written before the flow stopped marking the root drive buffers
# dont_touch still carry the mark
source $::env(TOPAZ_ROOT)/flow/lib/reset_tree.tcl
release_drive_buffers

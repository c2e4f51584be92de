# INPUT DIODES
# The top's router sees only the partition's abstract, so a net from the top
# into a partition pin ends on a gate that the top cannot protect. A diode on
# every input net, placed at its pin and legalized from there, gives the pin a
# diffusion area that the abstract carries to the top.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set core [$block getCoreArea]
set count 0

foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net isSpecial]} {
    continue
  }
  set pin [lindex [$bterm getBPins] 0]
  set box [$pin getBBox]
  set x [expr {max([$core xMin], min(([$box xMin] + [$box xMax]) / 2, [$core xMax] - [$diode getWidth]))}]
  set y [expr {max([$core yMin], min([$box yMin], [$core yMax] - [$diode getHeight]))}]

  set instance [odb::dbInst_create $block $diode "input_diode_[string map {\[ _ \] {}} [$bterm getName]]"]
  $instance setLocation $x $y
  $instance setPlacementStatus PLACED
  [$instance findITerm A] connect $net
  incr count
}
utl::info FLW 946 "$count input diodes placed"

global_connect
detailed_placement
check_placement

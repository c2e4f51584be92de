# Writes one line per placed instance (group, x0, y0, x1, y1 in um) for the placement picture.
set db_file $::env(PICTURE_DB)
set out_file $::env(PICTURE_CSV)
read_db $db_file

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set out [open $out_file w]

# DIE AND MACROS
set die [$block getDieArea]
puts $out "die,[expr {[$die xMin] / double($dbu)}],[expr {[$die yMin] / double($dbu)}],[expr {[$die xMax] / double($dbu)}],[expr {[$die yMax] / double($dbu)}]"

# INSTANCES BY UNIT
# Flat synthesis keeps the unit name in flip-flop names only, so other cells are drawn as logic
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [string match "*TAP*" [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$master isBlock]} {
    set group macro
  } elseif {[regexp {^(u_[a-z_]+|g_lane)} $name match unit]} {
    set group $unit
  } elseif {[regexp {^\\?(u_[a-z_]+|g_lane)} [string trimleft $name "\\"] match unit]} {
    set group $unit
  } else {
    set group logic
  }
  puts $out "$group,[expr {[$box xMin] / double($dbu)}],[expr {[$box yMin] / double($dbu)}],[expr {[$box xMax] / double($dbu)}],[expr {[$box yMax] / double($dbu)}]"
}
close $out

# Microns to database units and back
proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Round down to a multiple of grid
proc snap {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# Port names that match pattern, bus bits in index order
proc port_bits {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
  }
  if {![llength $names]} { error "no port matches $pattern" }
  return [lsort -dictionary $names]
}

# Places pins one pitch apart along the south or north edge (Metal2) or the east
# or west edge (Metal3), from position start onwards, and returns the position
# after the last one. Positions count along the edge from its west or south end.
proc place_pin_row {names edge start pitch} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set width [microns [$die dx]]
  set height [microns [$die dy]]
  set position $start
  foreach name $names {
    switch $edge {
      south { set layer Metal2; set location [list $position 0.5]; set size {0.20 1.00} }
      north { set layer Metal2; set location [list $position [expr {$height - 0.5}]]; set size {0.20 1.00} }
      west  { set layer Metal3; set location [list 0.5 $position]; set size {1.00 0.20} }
      east  { set layer Metal3; set location [list [expr {$width - 0.5}] $position]; set size {1.00 0.20} }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
  return $position
}

# Places a row of pins that ends at position finish (the row grows toward the
# west or south end) and returns the position ahead of its first pin.
proc place_pin_row_ending {names edge finish pitch} {
  set start [expr {$finish - ([llength $names] - 1) * $pitch}]
  place_pin_row $names $edge $start $pitch
  return [expr {$start - $pitch}]
}

# Fixes a macro with its lower left corner at x y (on the site grid) and keeps
# standard cells out of a ring of width halo around it (clipped to the core)
proc place_macro {inst x y orientation halo} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site_width [microns [[[lindex [$block getRows] 0] getSite] getWidth]]
  set x [snap $x $site_width]
  $inst setOrient $orientation
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  if {$halo > 0} {
    odb::dbBlockage_create $block \
      [expr {max([$box xMin] - [dbu $halo], [$core xMin])}] [expr {max([$box yMin] - [dbu $halo], [$core yMin])}] \
      [expr {min([$box xMax] + [dbu $halo], [$core xMax])}] [expr {min([$box yMax] + [dbu $halo], [$core yMax])}]
  }
  utl::info FLW 901 "[$inst getName] at ([microns [$box xMin]], [microns [$box yMin]]) $orientation"
}

# Macro instances of one master, sorted by name
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Fixes the clock gates that hang directly on a clock port in one row just
# inside the core, centred on the port's pin, so that every gated branch starts
# at the tree root
# Gates of one master on a clock port's net whose names match one of the
# patterns, by name
proc root_gates {port master patterns} {
  set block [ord::get_db_block]
  set roots {}
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne $master} continue
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend roots $inst
        break
      }
    }
  }
  if {![llength $roots]} { error "no $master matching $patterns on $port" }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $roots]
}

proc place_root_gates {port master {patterns *}} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set roots [root_gates $port $master $patterns]

  set pin_x [microns [lindex [$bterm getFirstPinLocation] 1]]
  set spacing [expr {[microns [[[lindex $roots 0] getMaster] getWidth]] + 0.96}]
  set x [snap [expr {$pin_x - ([llength $roots] - 1) * $spacing / 2.0}] 0.48]
  set x_end [expr {$x + [llength $roots] * $spacing}]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[microns [$box xMin]] <= $x && [microns [$box xMax]] >= $x_end} { lappend rows $row }
  }
  set row [lindex [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $rows] 0]

  foreach inst $roots {
    $inst setOrient [$row getOrient]
    $inst setLocation [dbu $x] [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    utl::info FLW 902 "root clock gate [$inst getName] at ($x, [microns [[$row getBBox] yMin]])"
    set x [expr {$x + $spacing}]
  }
}

# A root gate drives its branch through a strong buffer in the rows just
# above it. Left alone, the gate's weak output drove the wire to its branch
# (up to 1.5 mm) and put about 1 ns and a 0.9 ns slew ahead of each tree.
# The buffers are fixed in place but not marked dont_touch, since
# global_connect leaves a dont_touch cell's supply pins on no net (rx-route-2).
proc buffer_root_gates {port master buffer {patterns *}} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster $buffer]
  set roots [root_gates $port $master $patterns]

  set row_height [[[lindex $roots 0] getMaster] getHeight]
  set index 0
  foreach gate $roots {
    set output [$gate findITerm GCLK]
    set branch [$output getNet]
    set name [$gate getName]
    set drive_net [odb::dbNet_create $block "${name}_gclk"]
    $drive_net setSigType CLOCK
    $output disconnect
    $output connect $drive_net
    set drive [odb::dbInst_create $block $buffer_master "${name}_drive"]
    [$drive findITerm A] connect $drive_net
    [$drive findITerm X] connect $branch

    lassign [$gate getLocation] x y
    set y [expr {$y + (1 + $index % 2) * $row_height}]
    set row {}
    foreach candidate [$block getRows] {
      set box [$candidate getBBox]
      if {[$box yMin] == $y && [$box xMin] <= $x && [$box xMax] >= $x + [$buffer_master getWidth]} { set row $candidate }
    }
    if {$row eq {}} { error "no row above [$gate getName] for its drive buffer" }
    $drive setOrient [$row getOrient]
    $drive setLocation $x $y
    $drive setPlacementStatus FIRM
    utl::info FLW 903 "drive buffer [$drive getName] above [$gate getName]"
    incr index
  }
}

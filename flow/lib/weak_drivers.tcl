# WEAK DRIVERS ON LONG NETS
# After the setup rounds at placement, the worst paths of rx-place-8 still ran
# through gates of the smallest drive (sg13g2_nand4_1, sg13g2_nor2_2) that
# drove 70 to 160 fF of wire across the band, 0.8 to 1.1 ns each, with the
# design repair's wire buffer at the far end. Each such driver on a path below
# the slack limit gets a strong buffer beside it, which takes over the net's
# loads. Sizing cannot help where the family has no stronger cell, and the
# setup repair did not buffer these nets.

# Half-perimeter of a net's pins in microns
proc weak_net_span {db_net} {
  set xs {}
  set ys {}
  foreach iterm [$db_net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  foreach bterm [$db_net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  if {[llength $xs] == 0} {
    return 0.0
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set span [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
  return [ord::dbu_to_microns $span]
}

# Driver pins of weak drive (a master ending in _1 or _2, buffers and clock
# gates aside) on the max paths below slack_limit (ns), whose nets span more
# than min_span microns
proc find_weak_drivers {slack_limit min_span {max_paths 5000} {endpoint_paths 1}} {
  set found [dict create]
  set paths [find_timing_paths -path_delay max -slack_max $slack_limit \
    -group_path_count $max_paths -endpoint_path_count $endpoint_paths -unique_paths_to_endpoint]
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port]} continue
      if {[get_property $pin direction] ne "output"} continue
      set name [get_full_name $pin]
      if {[dict exists $found $name]} continue
      set inst [sta::sta_to_db_inst [$pin instance]]
      set master [[$inst getMaster] getName]
      if {![regexp {_[12]$} $master]} continue
      if {[regexp {^sg13g2_(buf|dlygate|antenna|s?lgcp|tie)} $master]} continue
      set db_net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
      if {$db_net eq "NULL" || [$db_net getSigType] ne "SIGNAL"} continue
      if {[weak_net_span $db_net] < $min_span} continue
      dict set found $name [list $inst $db_net]
    }
  }
  return $found
}

# Puts a buffer of master buffer beside each driver that find_weak_drivers
# returns, from the worst endpoint_paths paths to each endpoint; returns the
# number of buffers
proc buffer_weak_drivers {slack_limit min_span buffer {endpoint_paths 1}} {
  set drivers [find_weak_drivers $slack_limit $min_span [expr {5000 * $endpoint_paths}] $endpoint_paths]
  set count 0
  dict for {name entry} $drivers {
    lassign $entry inst db_net
    set net [get_nets -quiet [$db_net getName]]
    if {[llength $net] != 1} continue
    set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
    if {[llength $loads] == 0} continue
    set box [$inst getBBox]
    set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    set buffer_name weak_drive_$count
    set suffix 0
    while {[[ord::get_db_block] findInst $buffer_name] ne "NULL"} {
      set buffer_name weak_drive_${count}_[incr suffix]
    }
    insert_buffer -buffer_cell $buffer -load_pins $loads -location $location \
      -buffer_name $buffer_name -net_name ${buffer_name}_net
    incr count
  }
  utl::info FLW 980 "$count weak drivers on nets over $min_span um given a $buffer"
  return $count
}

source $::env(TOPAZ_ROOT)/flow/lib/scan_trace.tcl
scan_read_plan

set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Orders flops (x y inst) in bands of rows, north or south, with the direction
# along a band alternating. For evenly spread flops the band height
# sqrt(3 * area / count) gives the shortest chain; it is rounded to rows.
proc scan_serpentine {points upward row_height} {
  if {![llength $points]} { return {} }
  set ys [lsort -integer [lmap point $points { lindex $point 1 }]]
  set xs [lsort -integer [lmap point $points { lindex $point 0 }]]
  set bottom [lindex $ys 0]
  set top [lindex $ys end]
  set area [expr {max(1.0, double([lindex $xs end] - [lindex $xs 0]) * ($top - $bottom))}]
  set rows [expr {max(1, round(sqrt(3.0 * $area / [llength $points]) / $row_height))}]
  set band [expr {$rows * $row_height}]
  set keyed {}
  foreach point $points {
    lassign $point x y inst
    set index [expr {$upward ? ($y - $bottom) / $band : ($top - $y) / $band}]
    lappend keyed [list $index [expr {$index % 2 ? -$x : $x}] $inst]
  }
  set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  return [lmap point $keyed { lindex $point 2 }]
}

# Orders flops (x y inst) by clock net first, where a level's plan sets
# scan_group_clocks: the nets are visited in
# serpentine order of their flops' centres, and each net's flops in serpentine
# order among themselves. A shift path between two gated branches pays their
# skew in hold buffers. On rx-grt-10, with flops ordered by place alone, the
# tree step inserted 8,783 hold buffers, most of them on scan data pins, and
# they filled the band's west end to 98% of its rows. The partition, signed
# off with its chains ordered by place, keeps them so.
proc scan_grouped {points upward row_height} {
  set groups [dict create]
  foreach point $points {
    lassign $point x y inst
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $point
  }
  set centres {}
  dict for {net members} $groups {
    set x_sum 0
    set y_sum 0
    foreach member $members {
      incr x_sum [lindex $member 0]
      incr y_sum [lindex $member 1]
    }
    set count [llength $members]
    lappend centres [list [expr {$x_sum / $count}] [expr {$y_sum / $count}] $net]
  }
  set order {}
  foreach net [scan_serpentine $centres $upward $row_height] {
    lappend order {*}[scan_serpentine [dict get $groups $net] $upward $row_height]
  }
  return $order
}

# Connects an output port to net. The tie cell that held the port low in the
# RTL is removed with its net.
proc scan_drive_output {name net} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set old [$bterm getNet]
  $bterm disconnect
  set driver [scan_driver $old]
  if {[string match *dbITerm $driver] && [llength [$old getITerms]] == 1 && ![llength [$old getBTerms]]
      && [regexp {^sg13g2_tie} [[[$driver getInst] getMaster] getName]]} {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $old
  }

  # Sign-off wants a buffer between every port and the logic, so the chain
  # drives the port through one placed at the pin
  set block [ord::get_db_block]
  set label [string map {[ _ ] {}} $name]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "${label}_buffer"]
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  set port_net [odb::dbNet_create $block "${label}_port"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $port_net
  $bterm connect $port_net
}

# Flop nearest to a port. A chain's tail is never a synchronizer's first
# stage, since crossings fails it on scan_out.
proc scan_nearest {flops name tail} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  set best ""
  foreach inst $flops {
    if {$tail && [scan_is_first_stage [$inst getName]]} continue
    set location [$inst getLocation]
    set distance [expr {abs([lindex $location 0] - [$box xMin]) + abs([lindex $location 1] - [$box yMin])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

# DOMAINS
set domains [dict create]
foreach inst [scan_flops] {
  dict lappend domains [scan_clock_port [[$inst findITerm CLK] getNet]] $inst
}
set planned [dict create]
foreach {bit port} $::scan_chains {
  dict lappend planned $port $bit
}
dict for {port flops} $domains {
  if {![dict exists $planned $port]} {
    utl::error FLW 933 "[llength $flops] scan flip-flops are clocked from $port, which has no planned chain"
  }
}

# CHAIN ENDS
# A chain named in scan_ends takes its head and tail from that domain's pool
# before the domain's own chains are cut from it
set heads [dict create]
set tails [dict create]
if {[info exists ::scan_ends]} {
  foreach {bit port} $::scan_ends {
    if {![dict exists $domains $port]} {
      utl::error FLW 946 "chain $bit ends on $port, which clocks no scan flip-flop"
    }
    set pool [dict get $domains $port]
    set head [scan_nearest $pool "scan_in\[$bit\]" 0]
    set pool [lsearch -all -inline -not -exact $pool $head]
    set tail [scan_nearest $pool "scan_out\[$bit\]" 1]
    if {$head eq "" || $tail eq ""} {
      utl::error FLW 947 "$port has too few flip-flops for the ends of chain $bit"
    }
    dict set domains $port [lsearch -all -inline -not -exact $pool $tail]
    dict set heads $bit $head
    dict set tails $bit $tail
  }
}

# CHAINS
set lockup_master [[ord::get_db] findMaster sg13g2_dllrq_1]
set tie_master [[ord::get_db] findMaster sg13g2_tiehi]
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report [format "%-12s %-12s %-10s %7s  %s" scan_in scan_out clock length "first and last flip-flop, lockup latch"]
dict for {port bits} $planned {
  if {![dict exists $domains $port]} {
    utl::error FLW 934 "no scan flip-flop is clocked from $port"
  }
  set points {}
  foreach inst [dict get $domains $port] {
    set box [$inst getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
  }
  set points [lsort -integer -index 0 $points]
  set total [llength $points]
  set count [llength $bits]

  # Each chain takes a strip of the domain's flops, west to east, and runs
  # north through its west half and back south through its east half
  set index 0
  foreach bit $bits {
    set strip [lrange $points [expr {$index * $total / $count}] [expr {($index + 1) * $total / $count - 1}]]
    set half [expr {[llength $strip] / 2}]
    set order_proc scan_serpentine
    if {[info exists ::scan_group_clocks] && $::scan_group_clocks} {
      set order_proc scan_grouped
    }
    set order [concat [$order_proc [lrange $strip 0 [expr {$half - 1}]] 1 $row_height] \
      [$order_proc [lrange $strip $half end] 0 $row_height]]

    # A synchronizer's first stage on scan_out or ahead of a lockup latch
    # fails the crossing check, so the last flop that is not one changes
    # place with it
    set last [expr {[llength $order] - 1}]
    if {[scan_is_first_stage [[lindex $order $last] getName]]} {
      for {set other [expr {$last - 1}]} {$other >= 0} {incr other -1} {
        if {![scan_is_first_stage [[lindex $order $other] getName]]} break
      }
      if {$other < 0} { utl::error FLW 935 "chain $bit holds only synchronizer first stages" }
      set moved [lindex $order $other]
      set order [lreplace $order $other $other [lindex $order $last]]
      set order [lreplace $order $last $last $moved]
    }

    set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
    set lockup "-"
    if {[dict exists $heads $bit]} {
      set order [concat [list [dict get $heads $bit]] $order]
    }
    foreach inst $order {
      set data [$inst findITerm SCD]
      $data disconnect
      $data connect $net
      set net [[$inst findITerm Q] getNet]
    }

    # LOCKUP LATCH
    # The latch is transparent while the lane clock is low, so it holds the
    # segment's last bit through the high phase, in which the core tree's
    # later edge captures it. Its reset is tied off.
    if {[dict exists $tails $bit]} {
      set segment_end [lindex $order end]
      set location [$segment_end getLocation]
      set lockup "scan_lockup_$bit"
      set latch [odb::dbInst_create $block $lockup_master $lockup]
      set tie [odb::dbInst_create $block $tie_master "${lockup}_tie"]
      set high [odb::dbNet_create $block "${lockup}_high"]
      [$tie findITerm L_HI] connect $high
      [$latch findITerm RESET_B] connect $high
      [$latch findITerm GATE_N] connect [[$segment_end findITerm CLK] getNet]
      [$latch findITerm D] connect $net
      set net [odb::dbNet_create $block "${lockup}_q"]
      [$latch findITerm Q] connect $net
      foreach inst [list $latch $tie] {
        $inst setLocation {*}$location
        $inst setPlacementStatus PLACED
      }

      set tail [dict get $tails $bit]
      set data [$tail findITerm SCD]
      $data disconnect
      $data connect $net
      set net [[$tail findITerm Q] getNet]
      lappend order $tail
    }
    scan_drive_output "scan_out\[$bit\]" $net

    set first [[lindex $order 0] getName]
    set last [[lindex $order end] getName]
    utl::info FLW 936 "chain scan_in\[$bit\] to scan_out\[$bit\]: $port, [llength $order] flip-flops,\
      first $first, last $last, lockup latch $lockup"
    puts $report [format "%-12s %-12s %-10s %7d  %s %s %s" "scan_in\[$bit\]" "scan_out\[$bit\]" $port [llength $order] \
      $first $last $lockup]
    incr index
  }
}

# PARTITION CHAINS
# A partition's chains reach the top's scan_in ports through the RTL; their
# scan_out pins are open there and take the matching top ports here
foreach {name bits} $::scan_partitions {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { utl::error FLW 937 "no partition $name" }
  set port [scan_clock_port [[$inst findITerm core_clk] getNet]]
  foreach bit $bits pin {0 1} {
    set input [$inst findITerm "scan_in\[$pin\]"]
    if {[lsearch [scan_sinks [[$block findBTerm "scan_in\[$bit\]"] getNet]] $input] < 0} {
      utl::error FLW 938 "scan_in\[$bit\] does not reach $name/scan_in\[$pin\]"
    }
    set output [$inst findITerm "scan_out\[$pin\]"]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "${name}_scan_out_$pin"]
    }
    scan_drive_output "scan_out\[$bit\]" [$output getNet]
    utl::info FLW 939 "chain scan_in\[$bit\] to scan_out\[$bit\]: $port, through $name chain $pin"
    puts $report [format "%-12s %-12s %-10s %7s  %s %s %s" "scan_in\[$bit\]" "scan_out\[$bit\]" $port - \
      "$name/scan_in\[$pin\]" "$name/scan_out\[$pin\]" -]
  }
}
close $report

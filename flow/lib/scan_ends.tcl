# CHAIN ENDS BY CLOCK ARRIVAL
# Sign-off holds every register on a functional port path within 0.5 ns of
# its clock's mean arrival at slow, and the scan chains' heads and tails are
# such registers: scan_in and scan_out are budgeted like the report link in
# func. Stitching after global placement picks them by position alone, before
# the tree exists, and on rx-eco-9 the tails of three core chains sat in
# sample_buf's read and FIFO trees, 0.80 to 1.00 ns after the mean
# (u_sample_buf.read_data_q[24], read_data_q[190], fifo_data[637]).
#
# scan_ends_mend moves such an end: a register of the same chain segment
# (the same clock, no lockup latch between) whose arrival lies within pick ns
# of the mean, the nearest such to the port, leaves its place in the chain
# (its neighbours are joined) and becomes the new end. The chain keeps its
# length and its lockup latches; the nets whose pins change are rerouted by
# the round, and the design repair buffers the new long ones.

proc scan_ends_is_buffer {inst} {
  return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

proc scan_ends_is_flop {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$master findMTerm SCD] ne "NULL" && [$master findMTerm Q] ne "NULL"}]
}

# The element that drives a net through buffers: {instance attach} where
# attach is the pin or port on the instance's own output net that leads on
# toward the start net (a buffer's input or the start's own load)
# The attach moves back past a buffer only while the buffer's output net has
# no other load: on rx-eco-12 a buffer drove both the port's path and the
# functional loads of g_lane[0].u_lane_rx.entry[12], and moving its input to
# the new end gave those loads another register (sign-off equiv: 406
# registers differ)
proc scan_ends_loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc scan_ends_source {net first} {
  set attach $first
  set frozen 0
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    if {[scan_ends_loads $net] != 1} {
      set frozen 1
    }
    set inst [$driver getInst]
    if {[scan_ends_is_buffer $inst]} {
      set input [$inst findITerm A]
      if {!$frozen} {
        set attach $input
      }
      set net [$input getNet]
      continue
    }
    return [list $inst $attach]
  }
}

# The scan loads that a net reaches through buffers: {pin attach} pairs,
# where attach is the load pin on the net itself that leads to pin
proc scan_ends_sinks {net {attach ""}} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set lead [expr {$attach eq "" ? $iterm : $attach}]
    if {[scan_ends_is_buffer $inst]} {
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        # a buffer that also drives other loads is not moved: its sinks then
        # lead from their own pins
        if {[scan_ends_loads $output] != 1} {
          set lead ""
        }
        lappend sinks {*}[scan_ends_sinks $output $lead]
      }
    } elseif {$pin eq "SCD" || ([[$inst getMaster] isBlock] && [string match scan_in* $pin])
        || ([regexp {^sg13g2_dl[lh]} [[$inst getMaster] getName]] && $pin eq "D")} {
      lappend sinks [list $iterm $lead]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend sinks [list $bterm [expr {$attach eq "" ? $bterm : $attach}]]
    }
  }
  return $sinks
}

# The next element of the chain after a flip-flop: {pin attach}, or {} if
# the chain does not go on from its output in one way
proc scan_ends_next {inst} {
  set sinks [scan_ends_sinks [[$inst findITerm Q] getNet]]
  if {[llength $sinks] != 1} {
    return {}
  }
  return [lindex $sinks 0]
}

proc scan_ends_arrival {inst} {
  set pin [get_pins -quiet [$inst getName]/CLK]
  if {$pin eq ""} {
    return ""
  }
  set clocks [get_property $pin clocks]
  if {![llength $clocks]} {
    return ""
  }
  return [list [get_full_name [lindex $clocks 0]] [get_property $pin arrival_max_rise]]
}

proc scan_ends_distance {inst x y} {
  lassign [$inst getLocation] ix iy
  return [expr {abs($ix - $x) + abs($iy - $y)}]
}

# The segment's flip-flops from an end, one way, up to a lockup latch, a
# partition or a port; the far end of a segment that reaches a port is left
# out, since it is the chain's other end
proc scan_ends_segment {end direction} {
  set members {}
  set current $end
  for {set step 0} {$step < 20000} {incr step} {
    if {$direction eq "back"} {
      set source [scan_ends_source [[$current findITerm SCD] getNet] [$current findITerm SCD]]
      if {![llength $source]} {
        # fed by its scan_in port: the chain's head
        set members [lrange $members 0 end-1]
        break
      }
      set current [lindex $source 0]
    } else {
      set next [scan_ends_next $current]
      if {![llength $next]} break
      set pin [lindex $next 0]
      if {[string match *dbBTerm $pin]} {
        set members [lrange $members 0 end-1]
        break
      }
      set current [$pin getInst]
    }
    if {![scan_ends_is_flop $current]} break
    lappend members $current
  }
  return $members
}

# The new end takes the port's long net on its output, so it is the nearest
# register to the port whose own launches have 1 ns to spare at slow
proc scan_ends_pick {end members clock mean pick x y} {
  set ranked {}
  foreach inst $members {
    if {$inst eq $end || [regexp {(_sync|_reset)\.stage1_q} [$inst getName]]} continue
    set arrival [scan_ends_arrival $inst]
    if {[lindex $arrival 0] ne $clock || abs([lindex $arrival 1] - $mean) > $pick} continue
    lappend ranked [list $inst [scan_ends_distance $inst $x $y]]
  }
  foreach entry [lrange [lsort -integer -index 1 $ranked] 0 49] {
    set inst [lindex $entry 0]
    set paths [find_timing_paths -from [get_pins [$inst getName]/CLK] -path_delay max -sort_by_slack]
    if {![llength $paths] || [[lindex $paths 0] slack] * 1e9 >= 1.0} {
      return $inst
    }
  }
  return ""
}

# Flip-flops of one clock inside the chains, the chain's end excluded: each
# is fed on SCD by a flip-flop of its clock, through buffers alone, and feeds
# the SCD of one such flip-flop, so that an end of that clock which trades
# places with it (scan_ends_swap) puts no new clock crossing into either
# chain and moves no lockup latch. On rx-route-14 the heads of chains 0 to 3 (replica_sub's
# accumulator terms) sat 0.59 ns after the core mean at sign-off, and their
# segments hold no other core register. Only those within pick ns of the
# clock's mean arrival are listed.
proc scan_ends_inner {clock end mean pick} {
  set inner {}
  foreach pin [get_pins -quiet -of_objects [all_registers -clock [get_clocks $clock] -cells] -filter "name==CLK"] {
    if {abs([get_property $pin arrival_max_rise] - $mean) > $pick} continue
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {$inst eq $end || ![scan_ends_is_flop $inst]} continue
    set source [scan_ends_source [[$inst findITerm SCD] getNet] [$inst findITerm SCD]]
    if {![llength $source] || ![scan_ends_is_flop [lindex $source 0]]} continue
    if {[lindex [scan_ends_arrival [lindex $source 0]] 0] ne $clock} continue
    set next [scan_ends_next $inst]
    if {![llength $next] || [string match *dbBTerm [lindex $next 0]]} continue
    set follower [[lindex $next 0] getInst]
    if {![scan_ends_is_flop $follower] || [[[lindex $next 0] getMTerm] getName] ne "SCD"} continue
    if {[lindex [scan_ends_arrival $follower] 0] ne $clock} continue
    lappend inner $inst
  }
  return $inner
}

# A chain's end and a flip-flop from inside another chain trade places: each
# takes the other's scan input and the other's place on the next element's
# scan input (for a tail, on the port's path), so that both chains keep
# their lengths and their clocks in order. attach is the tail's pin on the
# port's path, unused for a head.
proc scan_ends_swap {end choice output attach} {
  set end_scan [$end findITerm SCD]
  set choice_scan [$choice findITerm SCD]
  set end_input [$end_scan getNet]
  set choice_input [$choice_scan getNet]
  set end_output [[$end findITerm Q] getNet]
  set choice_output [[$choice findITerm Q] getNet]
  set choice_next [scan_ends_next $choice]
  if {![llength $choice_next]} {
    error "scan_ends: [$choice getName] has no single chain successor"
  }
  if {$output} {
    set end_lead $attach
  } else {
    set end_next [scan_ends_next $end]
    if {![llength $end_next]} {
      error "scan_ends: [$end getName] has no single chain successor"
    }
    set end_lead [lindex $end_next 1]
  }
  set choice_lead [lindex $choice_next 1]
  $end_scan disconnect
  $choice_scan disconnect
  $end_scan connect $choice_input
  $choice_scan connect $end_input
  $end_lead disconnect
  $choice_lead disconnect
  $end_lead connect $choice_output
  $choice_lead connect $end_output
}

# Takes a flip-flop out of its chain: its neighbours are joined
proc scan_ends_unlink {inst} {
  set input [[$inst findITerm SCD] getNet]
  set next [scan_ends_next $inst]
  if {![llength $next]} {
    error "scan_ends: [$inst getName] has no single chain successor"
  }
  set attach [lindex $next 1]
  $attach disconnect
  $attach connect $input
}

proc scan_ends_mend {limit pick} {
  set block [ord::get_db_block]
  set moved 0
  set means [dict create]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set output [string match scan_out* $name]
    if {!$output && ![string match scan_in* $name]} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    if {$output} {
      set source [scan_ends_source $net $bterm]
      if {![llength $source]} continue
      lassign $source end attach
    } else {
      set sinks [scan_ends_sinks $net]
      if {[llength $sinks] != 1} continue
      set head_pin [lindex [lindex $sinks 0] 0]
      if {[string match *dbBTerm $head_pin]} continue
      set end [$head_pin getInst]
      set attach ""
    }
    if {![scan_ends_is_flop $end]} continue
    set arrival [scan_ends_arrival $end]
    if {$arrival eq ""} continue
    lassign $arrival clock late
    if {![dict exists $means $clock]} {
      dict set means $clock [mean_clock_arrival $clock [lindex $::env(CORNERS) 0]]
    }
    set mean [dict get $means $clock]
    if {abs($late - $mean) <= $limit} continue
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set members [scan_ends_segment $end [expr {$output ? "back" : "forward"}]]
    set choice [scan_ends_pick $end $members $clock $mean $pick $x $y]
    set swapped 0
    if {$choice eq ""} {
      # A lane chain's core head or tail is its segment's only register of
      # its clock: the next register is on the lane's clock. It trades places
      # with a register from inside another chain (scan_ends_inner).
      set inner [scan_ends_inner $clock $end $mean $pick]
      set choice [scan_ends_pick $end $inner $clock $mean $pick $x $y]
      if {$choice eq ""} {
        utl::warn FLW 930 [format "%s: end %s %.3f ns from the mean, no register of its segment (%d) or inside a chain\
          of its clock (%d) within %.2f ns" $name [$end getName] [expr {$late - $mean}] [llength $members] \
          [llength $inner] $pick]
        continue
      }
      set swapped 1
    }
    set choice_late [lindex [scan_ends_arrival $choice] 1]
    if {$swapped} {
      scan_ends_swap $end $choice $output $attach
    } else {
      scan_ends_unlink $choice
      set scan_in [$choice findITerm SCD]
      if {$output} {
        # the tail feeds the new end, which drives the port's path
        set tail_net [[$end findITerm Q] getNet]
        $scan_in disconnect
        $scan_in connect $tail_net
        $attach disconnect
        $attach connect [[$choice findITerm Q] getNet]
      } else {
        # the port's path feeds the new head, which feeds the old one
        set end_scan [$end findITerm SCD]
        set head_net [$end_scan getNet]
        $scan_in disconnect
        $scan_in connect $head_net
        $end_scan disconnect
        $end_scan connect [[$choice findITerm Q] getNet]
      }
    }
    incr moved
    utl::info FLW 931 [format "%s: end %s at %.3f ns (mean %.3f) replaced by %s at %.3f ns, %.0f um from the port" \
      $name [$end getName] $late $mean [$choice getName] $choice_late \
      [ord::dbu_to_microns [scan_ends_distance $choice $x $y]]]
  }
  return $moved
}

# BRANCH LATENCY
# The tree builder balances the gated branches and the partitions' pins
# against each other only coarsely: after the tree of rx-route-1 the core
# registers' mean arrivals spread over 1.3 ns. Each branch below a clock gate,
# and each register tree beside a gate's branches, is moved toward the mean
# late arrival of the top's own core_clk registers at the slow corner. Delay
# buffers that the tree builder put above a group of branches that are all
# late come out, and an early branch gets buffers at its head. A partition's
# pin counts with the mean late latency inside the partition.
# The partition's mean late latency at slow comes from its own clock table
# (make clock-trees-ctx, written beside its views)
proc tune_partition_latency {table} {
  set file [open $table]
  set sum 0.0
  set count 0
  foreach line [split [read $file] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign [split $line "\t"] pin early late
    set sum [expr {$sum + $late}]
    incr count
  }
  close $file
  if {!$count} { error "no clock pins in $table" }
  return [expr {$sum / $count}]
}
set ::tune_partition_ns [tune_partition_latency $::env(CTX_CLOCK_TABLE)]
utl::info FLW 985 [format "partition core_clk mean late latency %.3f ns from %s" $::tune_partition_ns $::env(CTX_CLOCK_TABLE)]
set ::tune_step_ns 0.11                ;# one sg13g2_buf_16 in a delay chain at slow
set ::tune_tolerance_ns 0.12
# The target sits a little below the mean, so that delay shared by every
# branch comes out and the latest register stays under the 5.1 ns insertion
set ::tune_bias_ns 0.08
set ::tune_block [ord::get_db_block]
set ::tune_buffer [[ord::get_db] findMaster sg13g2_buf_16]

# With several corners loaded the late arrival is the slow corner's
proc tune_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc tune_is_gate {inst} {
  return [expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"}]
}

proc tune_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  return NULL
}

proc tune_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

proc tune_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return NULL }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return NULL }
  return [$driver getInst]
}

proc tune_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
  }
  return $loads
}

# The head of a sink's branch: the nearest clock gate above it, or the
# register tree's first buffer (clkbuf_regs_*) where a gate or the root drives
# registers beside further gates
proc tune_head {inst} {
  set current $inst
  for {set depth 0} {$depth < 200} {incr depth} {
    set input [tune_input $current]
    if {$input eq "NULL"} { return NULL }
    set driver [tune_driver $input]
    if {$driver eq "NULL"} { return NULL }
    if {[tune_is_gate $driver]} { return $driver }
    if {[string match "clkbuf_regs_*" [$driver getName]]} { return $driver }
    set current $driver
  }
  return NULL
}

# Branch heads below an instance of the tree, kept in ::tune_below
proc tune_collect {inst} {
  set name [$inst getName]
  if {[info exists ::tune_below($name)]} { return $::tune_below($name) }
  set heads {}
  if {[info exists ::tune_offset($name)]} { lappend heads $name }
  if {![tune_is_gate $inst] && ![string match "*buf*" [[$inst getMaster] getName]]} {
    set ::tune_below($name) $heads
    return $heads
  }
  set output [tune_output $inst]
  if {$output ne "NULL"} {
    foreach load [tune_loads [$output getNet]] {
      lappend heads {*}[tune_collect $load]
    }
  }
  set ::tune_below($name) [lsort -unique $heads]
  return $::tune_below($name)
}

proc tune_remove {buffer} {
  set input_net [[$buffer findITerm A] getNet]
  set output_net [[$buffer findITerm X] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] eq $buffer} continue
    $iterm disconnect
    $iterm connect $input_net
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output_net
}

proc tune_insert {head count} {
  set input [tune_input $head]
  lassign [$head getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set name "tunebuf_[incr ::tune_serial]"
    set net [odb::dbNet_create $::tune_block "${name}_clk"]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $::tune_block $::tune_buffer $name]
    set feed [$input getNet]
    $input disconnect
    $input connect $net
    [$buffer findITerm A] connect $feed
    [$buffer findITerm X] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
}

# Delay buffers with one load, from the root down: one comes out where every
# branch below it is still late by more than a step
proc tune_trim {inst} {
  set removed 0
  set heads [tune_collect $inst]
  if {![llength $heads]} { return 0 }
  set output [tune_output $inst]
  if {$output eq "NULL"} { return 0 }
  set loads [tune_loads [$output getNet]]
  if {[string match "delaybuf_*" [$inst getName]] && [llength $loads] == 1} {
    set earliest [tcl::mathfunc::min {*}[lmap head $heads {set ::tune_offset($head)}]]
    if {$earliest > $::tune_step_ns - $::tune_tolerance_ns / 2} {
      foreach head $heads {
        set ::tune_offset($head) [expr {$::tune_offset($head) - $::tune_step_ns}]
      }
      tune_remove $inst
      incr removed
    }
  }
  foreach load $loads {
    if {[tune_is_gate $load] || [string match "*buf*" [[$load getMaster] getName]]} {
      incr removed [tune_trim $load]
    }
  }
  return $removed
}

# PARTITION CLOCKS FROM THE PORT
# The partitions' registers lie 2.2 to 2.9 ns below their pins, the latest of
# the core tree. The tree builder put five root levels and up to seven delay
# buffers above the partition gates (3.1 ns to the pins at slow) and then
# balanced the top's registers to the partitions' with 25 delay buffers below
# the datapath gate, so the insertion over both levels came to 6.49 ns
# against 5.1 (rx-grt-7). Each partition gate, which sits beside the core_clk
# pin, therefore takes the port's own net, the buffers left without a load
# come out, and the top's branches are tuned to the partitions' registers.
proc tune_drop_unloaded {net} {
  set removed 0
  while {$net ne "NULL" && ![llength [tune_loads $net]] && ![llength [$net getBTerms]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![string match "*buf*" [[$inst getMaster] getName]]} break
    set input_net [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set net $input_net
  }
  return $removed
}

set port_net [[$::tune_block findBTerm core_clk] getNet]
set bypassed 0
set dropped 0
foreach inst [$::tune_block getInsts] {
  if {![tune_is_gate $inst] || ![string match "g_partition_gate*" [$inst getName]]} continue
  set clock_input [$inst findITerm CLK]
  set feed [$clock_input getNet]
  if {$feed eq $port_net} continue
  $clock_input disconnect
  $clock_input connect $port_net
  incr dropped [tune_drop_unloaded $feed]
  incr bypassed
}
utl::info FLW 986 "$bypassed partition gates on the core_clk port net, $dropped tree buffers above them removed"

# GATE DRIVE
# The tree builder put the roots of replica_sub's job and prepare trees 550 um
# from their gates, and the gate's own cell then took 0.69 ns into 121 fF
# with 0.77 ns of slew, so those registers launched 1.34 ns after the class
# registers they feed (rx-eco-4). A gate whose loads lie over 100 um away
# drives them through an sg13g2_buf_16 beside it.
set driven 0
foreach inst [$::tune_block getInsts] {
  if {![tune_is_gate $inst]} continue
  set output [tune_output $inst]
  if {$output eq "NULL"} continue
  set net [$output getNet]
  lassign [$output getAvgXY] - gate_x gate_y
  set reach 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] - x y
    set reach [expr {max($reach, abs($x - $gate_x) + abs($y - $gate_y))}]
  }
  if {[ord::dbu_to_microns $reach] <= 100.0} continue
  set name "gatedrive_[incr driven]"
  set feed [odb::dbNet_create $::tune_block "${name}_clk"]
  $feed setSigType CLOCK
  set buffer [odb::dbInst_create $::tune_block $::tune_buffer $name]
  $output disconnect
  $output connect $feed
  [$buffer findITerm A] connect $feed
  [$buffer findITerm X] connect $net
  lassign [$inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
utl::info FLW 987 "$driven clock gates drive their tree through a buffer beside them"

set ::tune_serial 0
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -placement

  # SINKS BY BRANCH
  array unset branch_sum
  array unset branch_count
  array unset branch_inst
  array unset ::tune_offset
  array unset ::tune_below
  set total 0.0
  set weight 0
  set partition_total 0.0
  set partition_weight 0
  foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[tune_is_gate $inst]} continue
    set arrival [tune_arrival $pin]
    set own 1
    if {[[$inst getMaster] isBlock]} {
      set own 0
      if {[[$inst getMaster] getName] eq "topaz_ctx"} {
        set arrival [expr {$arrival + $::tune_partition_ns}]
        set partition_total [expr {$partition_total + $arrival}]
        incr partition_weight
      }
    }
    set head [tune_head $inst]
    if {$head eq "NULL"} continue
    set key [$head getName]
    set branch_inst($key) $head
    if {![info exists branch_sum($key)]} {
      set branch_sum($key) 0.0
      set branch_count($key) 0
    }
    set branch_sum($key) [expr {$branch_sum($key) + $arrival}]
    incr branch_count($key)
    if {$own} {
      set total [expr {$total + $arrival}]
      incr weight
    }
  }
  if {$round == 1} {
    if {!$partition_weight} { error "no partition clock pin on core_clk" }
    set target [expr {$partition_total / $partition_weight - $::tune_bias_ns}]
  }
  foreach key [array names branch_count] {
    set ::tune_offset($key) [expr {$branch_sum($key) / $branch_count($key) - $target}]
  }
  set spread [lmap key [array names branch_count] {set ::tune_offset($key)}]

  # LATE GROUPS, THEN EARLY BRANCHES
  set removed 0
  set root_net [[$::tune_block findBTerm core_clk] getNet]
  foreach load [tune_loads $root_net] {
    incr removed [tune_trim $load]
  }
  set added 0
  set late 0
  foreach key [array names branch_count] {
    set offset $::tune_offset($key)
    if {$offset > $::tune_tolerance_ns} {
      incr late
    } elseif {$offset < -$::tune_tolerance_ns} {
      set steps [expr {min(int(round(-$offset / $::tune_step_ns)), 40)}]
      tune_insert $branch_inst($key) $steps
      incr added $steps
    }
  }
  utl::info FLW 905 [format "clock tuning round %d: %d branches around %.3f ns, from %.3f to %.3f ns; %d delay buffers removed, %d added, %d branches still late" \
    $round [array size branch_count] $target [tcl::mathfunc::min {*}$spread] [tcl::mathfunc::max {*}$spread] $removed $added $late]
  if {$removed == 0 && $added == 0} break
}
detailed_placement
estimate_parasitics -placement

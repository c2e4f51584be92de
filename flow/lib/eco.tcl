source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_DB)
set block [ord::get_db_block]
set level [$block getName]

# Fillers go before the parasitics are read, since taking them out later
# leaves the estimator with stale nets (EST-0104). They are placed again after
# routing.
remove_fillers

# CONSTRAINTS
# The functional constraints as sign-off reads them. scan_en is freed again,
# as in the flow, so that the shift paths from Q to SCD get hold repair too.
set ::clock_tree_built 1
read_sdc $::env(TOPAZ_ROOT)/constraints/$level.func.sdc
unset_case_analysis [get_ports scan_en]
source $::env(PLATFORM_DIR)/setRC.tcl
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# INCREMENTAL GLOBAL ROUTE
log_cmd global_route -start_incremental

# PARASITICS
# One SPEF a corner from sign-off when ECO_SPEF_DIR is given, else the flow's
# nominal extraction for every corner. The placement estimate goes first, so
# that the nets which the repair changes are estimated from placement.
set spef_files {}
foreach corner $::env(CORNERS) {
  if {[env_var_exists_and_non_empty ECO_SPEF_DIR]} {
    # Sign-off names its files by the full corner, such as slow_1p08V_125C.spef
    set found [glob -nocomplain $::env(ECO_SPEF_DIR)/$corner.spef $::env(ECO_SPEF_DIR)/${corner}_*.spef]
    if {[llength $found] != 1} {
      utl::error FLW 949 "no single $corner SPEF in $::env(ECO_SPEF_DIR): $found"
    }
    set spef [lindex $found 0]
  } else {
    set spef $::env(ECO_SPEF)
  }
  if {![file exists $spef]} {
    utl::error FLW 950 "$spef is missing"
  }
  lappend spef_files $corner $spef
}

# CORNER CAPACITANCE
# The kit's extraction rules are nominal, and the flow's SPEF serves every
# corner. Sign-off times the slow corner with maximum RC and the fast one with
# minimum RC: its parasitics of rx-eco-5 (so-rx-b1) carry the nominal values
# under a capacitance unit of 1.12 pF at slow and 0.88 pF at fast. Read with
# the nominal SPEF at slow, the worst class sum of rx-eco-5 read -0.573 ns
# against sign-off's -0.983 ns, its 2.26 ns slew on one xnor2 output stayed
# inside the repair margin while sign-off read 2.51 ns against 2.507, and the
# round ended at -0.408 ns. ECO_CORNER_CAP gives corner:factor pairs; each such
# corner reads a copy of the flow's SPEF with its capacitance unit scaled, and
# the placement estimate for new nets scales the layers' capacitance alike.
# A sign-off SPEF (ECO_SPEF_DIR) is already scaled and is read as it is.
set corner_cap [dict create]
if {[env_var_exists_and_non_empty ECO_CORNER_CAP] && ![env_var_exists_and_non_empty ECO_SPEF_DIR]} {
  foreach entry $::env(ECO_CORNER_CAP) {
    lassign [split $entry :] corner factor
    if {[lsearch -exact $::env(CORNERS) $corner] < 0 || ![string is double -strict $factor]} {
      utl::error FLW 945 "ECO_CORNER_CAP entry $entry names no loaded corner or no factor"
    }
    dict set corner_cap $corner $factor
  }
}
set scaled_files {}
foreach {corner spef} $spef_files {
  if {[dict exists $corner_cap $corner]} {
    set factor [dict get $corner_cap $corner]
    set copy $::env(REPORTS_DIR)/eco_${corner}.spef
    exec sed -e "1,40s/^\\*C_UNIT 1 PF\$/*C_UNIT $factor PF/" $spef > $copy
    set units [exec sed -n {1,40{/^\*C_UNIT /p}} $copy]
    if {$units ne "*C_UNIT $factor PF"} {
      utl::error FLW 946 "$spef: capacitance unit not scaled to $factor ($units)"
    }
    utl::info FLW 947 "$corner reads $copy, capacitance unit $factor pF"
    set spef $copy
    # The same factor on the platform's layer and wire capacitance, for the
    # placement estimate of new nets
    set rc [open $::env(PLATFORM_DIR)/setRC.tcl]
    foreach line [split [read $rc] "\n"] {
      if {[regexp {^\s*(set_layer_rc|set_wire_rc)\s+(.*)-capacitance\s+(\S+)\s*$} $line -> command options value]} {
        $command -corner $corner {*}$options -capacitance [expr {$value * $factor}]
      }
    }
    close $rc
  }
  lappend scaled_files $corner $spef
}
set spef_files $scaled_files

proc eco_read_parasitics {} {
  estimate_parasitics -placement
  foreach {corner spef} $::spef_files {
    log_cmd read_spef -corner $corner $spef
  }
}
eco_read_parasitics

# MARGINS
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)

# Path ends below margin, one per endpoint, over all corners or one
proc eco_ends {min_max margin {scene ""}} {
  set options [list -path_delay $min_max -slack_max $margin -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  if {$scene ne ""} {
    lappend options -scenes $scene
  }
  return [find_timing_paths {*}$options]
}

proc eco_figures {label} {
  foreach scene [sta::scenes] {
    set line [format "ECO %-14s %-5s" $label $scene]
    foreach {check min_max margin} [list setup max $::setup_margin hold min $::hold_margin] {
      set worst [lindex [find_timing_paths -path_delay $min_max -scenes $scene -sort_by_slack] 0]
      set slack none
      if {$worst ne ""} {
        set slack [format %.3f [expr {[$worst slack] * 1e9}]]
      }
      append line [format "  %s %7s ns, %4d below %.3f" $check $slack [llength [eco_ends $min_max $margin $scene]] $margin]
    }
    puts $line
  }
}

# Pins over their slew limit at any corner, from the tool's own report
proc eco_slew_pins {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  return [lsort -unique $pins]
}

# Driver pins over their capacitance limit at any corner
proc eco_capacitance_pins {} {
  sta::redirect_string_begin
  report_check_types -max_capacitance -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  # Macro outputs whose load comes within ECO_MACRO_CAP of their limit
  # (pairs of a master's pattern and a limit in pF, under the Liberty's
  # own). The round estimates the load from the
  # flow's extraction scaled by the corner: u_sample_buf.g_sram[0] A_DOUT[42]
  # read under 64 fF after the second round of rx-route-14 and 64.12 fF at
  # sign-off.
  if {[env_var_exists_and_non_empty ECO_MACRO_CAP]} {
    foreach entry $::env(ECO_MACRO_CAP) {
      lassign [split $entry :] pattern limit
      foreach inst [[ord::get_db_block] getInsts] {
        if {![string match $pattern [[$inst getMaster] getName]]} continue
        foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction==output"] {
          set net [get_nets -quiet -of_objects $pin]
          if {$net eq ""} continue
          foreach scene [sta::scenes] {
            if {[$net capacitance $scene max] * 1e12 > $limit} {
              lappend pins [get_full_name $pin]
              break
            }
          }
        }
      }
    }
  }
  return [lsort -unique $pins]
}

# Clock nets whose buffer drives more loads than the kit's fanout limit.
# Antenna diodes count as capacitance and not as fanout.
set clock_fanout_limit 8
proc eco_clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} continue
    lappend loads $iterm
  }
  return $loads
}

proc eco_wide_clock_nets {limit} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    if {![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
    if {[llength [eco_clock_loads $net]] > $limit} {
      lappend nets $net
    }
  }
  return $nets
}

# Clock nets whose buffer leaves a register's clock pin over the slew that
# ECO_CLOCK_SLEW gives at the slowest corner loaded. Sign-off holds clock
# pins to 150 ps at typical; on rx-eco-4 the two pins over it read 276 ps at
# typical and 338 ps at slow.
set clock_slew_limit $::env(ECO_CLOCK_SLEW)
proc eco_slow_clock_nets {limit} {
  set nets {}
  foreach pin [get_pins -quiet -hierarchical */CLK] {
    if {[get_property $pin slew_max] <= $limit} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {[string match *lgcp* [[[$iterm getInst] getMaster] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    if {![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
    if {[llength [eco_clock_loads $net]] < 2} continue
    lappend nets $net
  }
  return [lsort -unique $nets]
}

# Clock gates whose output runs far to their tree. The tree builder put the
# roots of replica_sub's job and prepare trees 550 um from their gates, and the
# gate's own cell then took 0.69 ns into 121 fF with 0.77 ns of slew, which
# made its registers launch 1.34 ns after the class registers they feed
# (rx-eco-4, -0.96 ns at 390 class sum endpoints). ECO_GATE_REACH gives the
# distance in um where a level asks for it. In the partition, whose tree is
# balanced with its one such gate as it is, the buffer took setup from +0.352
# to +0.034 ns and hold at fast from +0.028 to -0.048 ns after routing.
proc eco_far_gates {limit} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match *lgcp* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm GCLK]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    lassign [$output getAvgXY] - gate_x gate_y
    set reach 0
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] - x y
      set reach [expr {max($reach, abs($x - $gate_x) + abs($y - $gate_y))}]
    }
    if {[ord::dbu_to_microns $reach] > $limit} {
      lappend gates $inst
    }
  }
  return $gates
}

set start [clock seconds]
eco_figures start
set setup_misses [llength [eco_ends max $setup_margin]]
set hold_misses [llength [eco_ends min $hold_margin]]
set slew_pins [eco_slew_pins]
set capacitance_pins [eco_capacitance_pins]
set wide_clock_nets [eco_wide_clock_nets $clock_fanout_limit]
set slow_clock_nets [eco_slow_clock_nets $clock_slew_limit]
set far_gates {}
set gate_reach_limit none
if {[env_var_exists_and_non_empty ECO_GATE_REACH]} {
  set gate_reach_limit $::env(ECO_GATE_REACH)
  set far_gates [eco_far_gates $gate_reach_limit]
}
utl::info FLW 951 "$setup_misses setup and $hold_misses hold endpoints below the margins, [llength $slew_pins] pins over\
  their slew limit, [llength $capacitance_pins] over their capacitance limit, [llength $wide_clock_nets] clock nets over\
  fanout $clock_fanout_limit, [llength $slow_clock_nets] with clock pins over [format %.3f $clock_slew_limit] ns of slew,\
  [llength $far_gates] clock gates over $gate_reach_limit um from their loads"
if {!$::env(ECO_REPAIR)} {
  exit
}
if {$setup_misses == 0 && $hold_misses == 0 && [llength $slew_pins] == 0 && [llength $capacitance_pins] == 0 &&
    [llength $wide_clock_nets] == 0 && [llength $slow_clock_nets] == 0 && [llength $far_gates] == 0} {
  utl::info FLW 952 "no endpoint misses, $level is passed through unchanged"
  exit
}

# START STATE
# Cells, places and the pins of every signal net, so that only what the
# repair changed is legalized and rerouted
proc eco_net_pins {net} {
  set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
  lappend pins {*}[lmap bterm [$net getBTerms] { $bterm getName }]
  return [lsort $pins]
}

proc eco_is_signal {net} {
  return [expr {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial]}]
}

set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[eco_is_signal $net]} {
    dict set pins_before [$net getName] [eco_net_pins $net]
  }
}

# CLOCK FANOUT AND SLEW
# These clock edits come first, so that the timing repairs below see the
# arrivals they give. The tree builder left the root buffers of seven small gated trees with 16
# registers each against the kit's limit of 8, and a leaf buffer of
# replica_sub's job tree with its eight registers far apart, 276 ps of slew at
# typical against 150 (rx-eco-4). Such a buffer gets twins of its own cell on
# its input net, each at the middle of its share of the loads, shared out by
# position, so every register keeps the same number of stages.
proc eco_twin_clock_net {net groups} {
  set block [ord::get_db_block]
  set buffer [[$net getFirstOutput] getInst]
  set master [$buffer getMaster]
  set input_net NULL
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      set input_net [$iterm getNet]
    }
  }
  if {$input_net eq "NULL"} {
    utl::error FLW 967 "clock buffer [$buffer getName] has no input net"
  }
  set loads [lsort -command { apply {{a b} {
    lassign [$a getAvgXY] - ax ay
    lassign [$b getAvgXY] - bx by
    expr {$ax != $bx ? ($ax < $bx ? -1 : 1) : ($ay < $by ? -1 : ($ay > $by))}
  }} } [eco_clock_loads $net]]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  # The buffer keeps the share nearest to it and each other share gets a
  # twin. Kept by position alone, the share farthest from the buffer stayed
  # with it: two of deskew's next_symbol registers 950 um from their leaf
  # buffer read 216 ps of slew at slow after two rounds (rx-eco-9).
  lassign [$buffer getLocation] buffer_x buffer_y
  set keep 0
  set nearest -1
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    if {[llength $members] == 0} continue
    set distance 0
    foreach iterm $members {
      lassign [$iterm getAvgXY] - load_x load_y
      incr distance [expr {abs($load_x - $buffer_x) + abs($load_y - $buffer_y)}]
    }
    set distance [expr {$distance / [llength $members]}]
    if {$nearest < 0 || $distance < $nearest} {
      set nearest $distance
      set keep $group
    }
  }
  set added 0
  # The kept share can itself lie far from the buffer: in A2 (R9's second
  # round) a leaf buffer of replica_sub's sub tree stood 760 um from the three
  # registers it kept, which read 179 ps of slew at typical against 150. The
  # buffer then moves to the middle of its share, as a twin stands at the
  # middle of its own, where a level gives ECO_GATE_REACH.
  if {$::gate_reach_limit ne "none" && [ord::dbu_to_microns $nearest] > $::gate_reach_limit} {
    set members [lrange $loads [expr {$keep * $size}] [expr {($keep + 1) * $size - 1}]]
    set x 0
    set y 0
    foreach iterm $members {
      lassign [$iterm getAvgXY] - load_x load_y
      incr x $load_x
      incr y $load_y
    }
    $buffer setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
    $buffer setPlacementStatus PLACED
    utl::info FLW 975 "clock buffer [$buffer getName] moved [format %.0f [ord::dbu_to_microns $nearest]] um to the\
      middle of the [llength $members] loads it keeps"
  }
  for {set group 0} {$group < $groups} {incr group} {
    if {$group == $keep} continue
    set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    if {[llength $members] == 0} continue
    # A later round finds the twins of the round before under these names
    set name [$buffer getName]_twin$group
    set net_name [$net getName]_twin$group
    set suffix 0
    while {[$block findInst $name] ne "NULL" || [$block findNet $net_name] ne "NULL"} {
      incr suffix
      set name [$buffer getName]_twin${group}_$suffix
      set net_name [$net getName]_twin${group}_$suffix
    }
    set twin [odb::dbInst_create $block $master $name]
    set twin_net [odb::dbNet_create $block $net_name]
    $twin_net setSigType CLOCK
    set x 0
    set y 0
    foreach iterm $members {
      lassign [$iterm getAvgXY] - load_x load_y
      incr x $load_x
      incr y $load_y
      $iterm disconnect
      $iterm connect $twin_net
    }
    foreach iterm [$twin getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $input_net
      } elseif {[$iterm isOutputSignal]} {
        $iterm connect $twin_net
      }
    }
    $twin setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
    $twin setPlacementStatus PLACED
    incr added
  }
  return $added
}

set twins 0
foreach net $wide_clock_nets {
  set loads [llength [eco_clock_loads $net]]
  incr twins [eco_twin_clock_net $net [expr {($loads + $clock_fanout_limit - 1) / $clock_fanout_limit}]]
}
foreach net $slow_clock_nets {
  if {[lsearch -exact $wide_clock_nets $net] < 0} {
    incr twins [eco_twin_clock_net $net 2]
  }
}
# The twins went in through the database, behind the estimator's back, and
# the next repair stopped on EST-0104 (rx-eco-5's first round), so the
# parasitics are read afresh: the estimate for the new nets, the SPEF for the
# rest
if {$twins > 0} {
  eco_read_parasitics
}
utl::info FLW 968 "$twins clock buffer twins for [llength $wide_clock_nets] clock nets over fanout $clock_fanout_limit\
  and [llength $slow_clock_nets] with register clock pins over [format %.3f $clock_slew_limit] ns of slew"

# CLOCK GATE DRIVE
# Each such gate gets an sg13g2_buf_16 beside it, which takes the long net
set gate_drives 0
foreach gate $far_gates {
  set net [[$gate findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [get_pins [$iterm getName]]
    }
  }
  lassign [$gate getLocation] x y
  insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $loads \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name eco_gate_drive_$gate_drives -net_name eco_gate_drive_${gate_drives}_net
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal]} {
          [$output getNet] setSigType CLOCK
        }
      }
    }
  }
  incr gate_drives
}
utl::info FLW 969 "$gate_drives clock gates given a drive buffer"

# BRANCH SKEW
# A gated branch whose registers miss setup as captures while their own
# launches have room is clocked later: delay cells of ECO_SKEW_CELLS, largest
# first, go between its gate's clock pin and the tree, at most
# ECO_SKEW_MAX_CELLS a branch, while the added delay at slow stays within
# what balances the branch's worst capture and launch setup slack (and within
# what reaches the setup margin) and its worst capture hold stays above
# ECO_SKEW_HOLD_FLOOR at every corner, scan data pins included, which the
# hold repair below then mends. A branch counts every register below its
# gate, nested gates included, since they move with it. On rx-eco-5 each of replica_sub's 32 class branches
# missed setup as a capture by 0.46 to 0.98 ns at sign-off, behind the
# prepare registers that launch into them 1.17 ns later, while their own
# launches had 2.2 to 2.9 ns to spare and their capture hold at fast 0.22 to
# 0.47 ns.
proc eco_branch_registers {net depth} {
  set registers {}
  if {$depth > 40} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match *antenna* $master]} continue
    if {[regexp {^sg13g2_(buf|inv|dlygate)} $master] || [string match *lgcp* $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend registers {*}[eco_branch_registers [$output getNet] [expr {$depth + 1}]]
        }
      }
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend registers $inst
    }
  }
  return $registers
}

proc eco_worst {paths} {
  set path [lindex $paths 0]
  if {$path eq ""} {
    return 1e3
  }
  return [expr {[$path slack] * 1e9}]
}

# Worst setup as capture and as launch at the slowest scene, and worst hold
# as capture at any scene, over the branch's data and scan data pins
proc eco_branch_hold {hold_pins} {
  return [eco_worst [find_timing_paths -to $hold_pins -path_delay min -sort_by_slack]]
}
proc eco_branch_slack {data clocks hold_pins} {
  return [list \
    [eco_worst [find_timing_paths -to $data -path_delay max -scenes $::skew_slow -sort_by_slack]] \
    [eco_worst [find_timing_paths -from $clocks -path_delay max -scenes $::skew_slow -sort_by_slack]] \
    [eco_branch_hold $hold_pins]]
}

# ECO_SKEW_ROUNDS lists the rounds that move branches, all when empty. Clock
# edits are judged on the placement estimate, and only the next round reads
# their routed arrivals: the second round of rx-route-14 moved a clock buffer
# of the scheduler's slice 0 by 274 um and gave it a twin, and two scan
# inputs of that slice then missed hold at fast by up to 0.149 ns at
# sign-off, where the round had read them met.
set skew_cells 0
set skew_branches 0
if {[env_var_exists_and_non_empty ECO_SKEW_CELLS] &&
    (![env_var_exists_and_non_empty ECO_SKEW_ROUNDS] || $::env(ECO_ROUND) in $::env(ECO_SKEW_ROUNDS))} {
  set ::skew_slow [lindex $::env(CORNERS) 0]
  set ::skew_fast [lindex $::env(CORNERS) end]
  set floor $::env(ECO_SKEW_HOLD_FLOOR)
  # The timer's pins by database instance, read in bulk: a lookup by name
  # for each register took minutes
  set clock_pin_of [dict create]
  foreach pin [get_pins -quiet -hierarchical */CLK] {
    dict set clock_pin_of [[sta::sta_to_db_pin $pin] getInst] $pin
  }
  set data_pin_of [dict create]
  foreach pin [get_pins -quiet -hierarchical */D] {
    dict set data_pin_of [[sta::sta_to_db_pin $pin] getInst] $pin
  }
  set scan_pin_of [dict create]
  foreach pin [get_pins -quiet -hierarchical */SCD] {
    dict set scan_pin_of [[sta::sta_to_db_pin $pin] getInst] $pin
  }
  # Registers on functional port paths (data pins reached from an input,
  # clock pins that launch to an output). Sign-off holds each within 0.5 ns
  # of its clock's mean arrival, and their port budgets count from that mean,
  # so a branch that holds one moves only until that register reaches
  # ECO_SKEW_PORT_LIMIT ns past the mean at slow. The ports that
  # ECO_SKEW_FREE_PORTS names (the chains' ends) do not hold a branch back:
  # the chains' heads and tails sit wherever stitching put them, in
  # replica_sub's class branches too, and the port skew of rx-eco-5 already
  # failed on four tails in sample_buf's read tree, which only stitching can
  # mend; a head in a moved branch gets its hold from the repair below.
  set inputs [all_inputs -no_clocks]
  set outputs [all_outputs]
  set free {}
  foreach pattern $::env(ECO_SKEW_FREE_PORTS) {
    lappend free {*}[lmap port [get_ports -quiet $pattern] { get_full_name $port }]
  }
  set kept {}
  foreach port $inputs {
    if {[get_full_name $port] ni $free} {
      lappend kept $port
    }
  }
  set inputs $kept
  set kept {}
  foreach port $outputs {
    if {[get_full_name $port] ni $free} {
      lappend kept $port
    }
  }
  set outputs $kept
  set port_registers [dict create]
  foreach path [find_timing_paths -from $inputs -path_delay max -scenes $::skew_slow \
      -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [$path pin]
    if {[$pin is_top_level_port]} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {[[$iterm getMTerm] getName] eq "D"} {
      dict set port_registers [$iterm getInst] 1
    }
  }
  foreach path [find_timing_paths -to $outputs -path_delay max -scenes $::skew_slow \
      -group_path_count 1000000 -endpoint_path_count 100000 -unique_paths_to_endpoint] {
    set pin [get_property [lindex [get_property $path points] 0] pin]
    if {[$pin is_top_level_port]} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      dict set port_registers [$iterm getInst] 1
    }
  }
  set branches {}
  foreach gate [$block getInsts] {
    if {![string match *lgcp* [[$gate getMaster] getName]]} continue
    set output [$gate findITerm GCLK]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || ![dict exists $clock_pin_of $gate]} continue
    set data {}
    set clocks {}
    set hold_pins {}
    set port_clocks {}
    foreach register [eco_branch_registers [$output getNet] 0] {
      if {[dict exists $data_pin_of $register] && [dict exists $clock_pin_of $register]} {
        lappend data [dict get $data_pin_of $register]
        lappend clocks [dict get $clock_pin_of $register]
        if {[dict exists $port_registers $register]} {
          lappend port_clocks [dict get $clock_pin_of $register]
        }
        lappend hold_pins [dict get $data_pin_of $register]
        if {[dict exists $scan_pin_of $register]} {
          lappend hold_pins [dict get $scan_pin_of $register]
        }
      }
    }
    if {![llength $data]} continue
    lappend branches [list $gate $data $clocks [dict get $clock_pin_of $gate] $hold_pins $port_clocks]
  }
  utl::info FLW 943 "[llength $branches] gated branches read for their skew"
  # LEAF REGISTERS
  # In the rounds that ECO_SKEW_LEAVES lists, each register that misses setup
  # as a capture is a branch of its own as well, after the gated ones, the
  # worst ECO_SKEW_LEAF_MAX of them: its delay cells go at its own clock pin.
  # The first round leaves them out, since its sizing mends most misses. On rx-eco-9, 140 of the 153 endpoints that missed setup at
  # slow were registers of replica_sub's ungated register tree (the generator
  # and reference symbols, the indices) or queue entries whose own launches
  # had 0.2 to 6.3 ns to spare, and which no gate's branch moves alone.
  set leaves 0
  if {[env_var_exists_and_non_empty ECO_SKEW_LEAVES] && $::env(ECO_ROUND) in $::env(ECO_SKEW_LEAVES)} {
    set names {}
    foreach path [eco_ends max $setup_margin $::skew_slow] {
      lappend names [list [get_full_name [$path pin]] [expr {[$path slack] * 1e9}]]
    }
    set names [lmap entry [lrange [lsort -real -index 1 $names] 0 [expr {$::env(ECO_SKEW_LEAF_MAX) - 1}]] { lindex $entry 0 }]
    foreach name $names {
      set pin [get_pins -quiet $name]
      if {$pin eq "" || [$pin is_top_level_port]} continue
      set iterm [sta::sta_to_db_pin $pin]
      set register [$iterm getInst]
      if {[[$iterm getMTerm] getName] ne "D" || [[$register getMaster] isBlock]} continue
      if {![dict exists $clock_pin_of $register]} continue
      set clock_pin [dict get $clock_pin_of $register]
      set hold_pins [list [dict get $data_pin_of $register]]
      if {[dict exists $scan_pin_of $register]} {
        lappend hold_pins [dict get $scan_pin_of $register]
      }
      set port_clocks {}
      if {[dict exists $port_registers $register]} {
        set port_clocks [list $clock_pin]
      }
      lappend branches [list $register [list [dict get $data_pin_of $register]] [list $clock_pin] $clock_pin $hold_pins $port_clocks]
      incr leaves
    }
    utl::info FLW 940 "$leaves registers that miss setup as captures read as branches of their own"
  }
  # INSERTION
  # ECO_SKEW_MAX_INSERTION bounds the latest register of a moved branch at
  # slow (ns from the clock port). The plan holds the core tree's insertion
  # over both levels to 5.1 ns; on rx-eco-9 replica_sub's class part registers
  # reached 5.108 ns behind the delay cells of their branches.
  set max_insertion [expr {[env_var_exists_and_non_empty ECO_SKEW_MAX_INSERTION] ? $::env(ECO_SKEW_MAX_INSERTION) : 1e3}]
  # A second pass finds the branches whose launches had no room until the
  # branches they feed were moved (replica_sub's prepare registers, which
  # launch into the class sums). Slack is read once a branch and pass; each
  # cell's delay is read at the gate's clock pin (late arrival at slow, early
  # at fast), and the branch takes cells while the delay stays within what
  # balances its capture and launch slack (and reaches the setup margin at
  # most) and its capture hold at fast stays above the floor.
  array set added {}
  for {set pass 1} {$pass <= $::env(ECO_SKEW_PASSES)} {incr pass} {
    set moved 0
    foreach branch $branches {
      lassign $branch gate data clocks clock_pin hold_pins port_clocks
      set capture [eco_worst [find_timing_paths -to $data -path_delay max -scenes $::skew_slow -sort_by_slack]]
      if {$capture >= $setup_margin} continue
      lassign [eco_branch_slack $data $clocks $hold_pins] capture launch hold
      set want [expr {min($setup_margin - $capture, ($launch - $capture) / 2.0)}]
      if {[llength $port_clocks]} {
        set latest [tcl::mathfunc::max {*}[lmap pin $port_clocks { get_property $pin arrival_max_rise }]]
        set clock [lindex [get_property [lindex $port_clocks 0] clocks] 0]
        set mean [mean_clock_arrival [get_full_name $clock] $::skew_slow]
        set want [expr {min($want, $mean + $::env(ECO_SKEW_PORT_LIMIT) - $latest)}]
      }
      set latest_register [tcl::mathfunc::max {*}[lmap pin $clocks { get_property $pin arrival_max_rise }]]
      set want [expr {min($want, $max_insertion - $latest_register)}]
      if {$want <= 0.05} continue
      set late [get_property $clock_pin arrival_max_rise]
      set early [get_property $clock_pin arrival_min_rise]
      lassign [$gate getLocation] x y
      set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      set name [$gate getName]
      if {![info exists added($name)]} {
        set added($name) 0
      }
      set before $added($name)
      set slow_delay 0.0
      set fast_delay 0.0
      set last_hold $hold
      foreach cell $::env(ECO_SKEW_CELLS) {
        while {$added($name) < $::env(ECO_SKEW_MAX_CELLS)} {
          # insert_buffer appends a number to the name it is given
          set inserted [sta::sta_to_db_inst [insert_buffer -buffer_cell $cell -load_pins $clock_pin \
            -location $location -buffer_name eco_skew_$skew_cells -net_name eco_skew_${skew_cells}_net]]
          set cell_name [$inserted getName]
          foreach iterm [$inserted getITerms] {
            if {[$iterm isOutputSignal]} {
              [$iterm getNet] setSigType CLOCK
            }
          }
          set new_slow [expr {[get_property $clock_pin arrival_max_rise] - $late}]
          set new_fast [expr {[get_property $clock_pin arrival_min_rise] - $early}]
          set new_hold [eco_branch_hold $hold_pins]
          if {$new_slow <= $want + 0.05 && $new_hold >= $floor} {
            set slow_delay $new_slow
            set fast_delay $new_fast
            set last_hold $new_hold
            incr skew_cells
            incr added($name)
          } else {
            # remove_buffers strips every buffer when its list is empty
            remove_buffers [get_cells $cell_name]
            break
          }
        }
        if {$added($name) >= $::env(ECO_SKEW_MAX_CELLS)} break
      }
      if {$added($name) > $before} {
        incr moved
        utl::info FLW 941 [format "pass %d, %s: %d delay cells, %.3f ns later at slow and %.3f at fast; capture\
          setup %.3f, launch setup %.3f ns before; capture hold %.3f -> %.3f ns" $pass $name \
          [expr {$added($name) - $before}] $slow_delay $fast_delay $capture $launch $hold $last_hold]
      }
    }
    if {!$moved} break
  }
  set skew_branches [llength [array names added]]
  foreach name [array names added] {
    if {!$added($name)} {
      incr skew_branches -1
    }
  }
}
utl::info FLW 942 "$skew_cells delay cells clock $skew_branches branches later"

# CHAIN ENDS
# After the clock edits, each scan chain end further than ECO_SCAN_END_LIMIT
# ns from its clock's mean arrival at slow is replaced by a register of its
# segment within ECO_SCAN_END_PICK ns of it (flow/lib/scan_ends.tcl)
set scan_moves 0
if {[env_var_exists_and_non_empty ECO_SCAN_END_LIMIT]} {
  source $::env(TOPAZ_ROOT)/flow/lib/scan_ends.tcl
  set scan_moves [scan_ends_mend $::env(ECO_SCAN_END_LIMIT) $::env(ECO_SCAN_END_PICK)]
  utl::info FLW 932 "$scan_moves scan chain ends replaced by registers nearer their clock's mean arrival"
}

# The misses are counted again on the edited trees. On the first partition
# round with the gate drive after the repairs, hold went from +0.028 to
# -0.093 ns with no repair left to mend it (make signoff of 536961c).
# The port budgets count from the mean clock arrival, through a reference
# register that the constraints pick when they are read. After the clock
# edits the constraints are read again, as sign-off reads them on the result:
# on the first round with branch skew the reference register of the chain
# inputs had moved with its branch, and the round met a hold that sign-off
# then read at -0.168 ns (scan_in[5] into a delayed class branch). The
# parasitics are read again after them, since the timer keeps each net's
# reduced model once the constraints have asked for an arrival.
if {$twins > 0 || $gate_drives > 0 || $skew_cells > 0 || $scan_moves > 0} {
  read_sdc $::env(TOPAZ_ROOT)/constraints/$level.func.sdc
  unset_case_analysis [get_ports scan_en]
  eco_read_parasitics
  eco_figures clocks
  set setup_misses [llength [eco_ends max $setup_margin]]
  set hold_misses [llength [eco_ends min $hold_margin]]
}

# REPAIR
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

# Strings of rebuffer cells that the flow's last setup repairs left behind
# (on the worst global-route paths of rx-route-2 and rx-route-3, 22 and 60
# single-load buffers, up to 8 ns) come out first. Their nets lose their
# wires ahead of the removal, which otherwise stops the incremental global
# route on the merged net (GRT-0703 on rx-route-3).
if {[env_var_equals ECO_REMOVE_CHAINS 1]} {
  source $::env(TOPAZ_ROOT)/flow/lib/remove_chains.tcl
  set chained [find_rebuffer_chains]
  foreach name $chained {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [eco_is_signal $net] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  utl::info FLW 962 "[llength $chained] chained rebuffer cells removed"
  if {[llength $chained] > 0} {
    remove_buffers {*}$chained
  }
}

# Root drive buffers that an older flow marked dont_touch are released, so
# that global_connect joins their supply pins, and reset trees get stronger
# buffers where the level names one (flow/lib/reset_tree.tcl)
source $::env(TOPAZ_ROOT)/flow/lib/reset_tree.tcl
release_drive_buffers
if {[env_var_exists_and_non_empty ECO_RESET_BUFFER]} {
  strengthen_reset_trees *reset*.stage2_q* $::env(ECO_RESET_BUFFER)
}

# INPUT PORTS
# The chains are stitched after the flow's port buffering, and the flow
# skips inputs under case analysis, so scan_in, scan_en and test_mode
# reached their logic with no buffer between (sign-off's port_buffers on
# rx-route-4), test_mode with a 5.2 ns slew at slow on its antenna diodes.
# Each such input gets a buffer at its pin, ahead of the design repair, which
# then builds the new net's tree.
set port_buffers 0
if {[env_var_exists_and_non_empty ECO_PORT_BUFFER]} {
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    set db_net [[$block findBTerm $name] getNet]
    if {$db_net eq "NULL"} continue
    set net [get_nets -quiet [$db_net getName]]
    if {[llength $net] != 1} {
      utl::error FLW 965 "no single net [$db_net getName] for port $name"
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
    if {[llength $loads] == 0} continue
    set bare 0
    foreach pin $loads {
      set master [[[sta::sta_to_db_inst [$pin instance]] getMaster] getName]
      if {![regexp {^sg13g2_(buf|dlygate|antenna)} $master]} {
        set bare 1
      }
    }
    if {!$bare} continue
    set box [[$block findBTerm $name] getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    set buffer eco_port_$port_buffers
    insert_buffer -buffer_cell $::env(ECO_PORT_BUFFER) -load_pins $loads \
      -location [lmap value $location { ord::dbu_to_microns $value }] \
      -buffer_name $buffer -net_name ${buffer}_net
    utl::info FLW 964 "$name: buffer $buffer ahead of [llength $loads] loads"
    incr port_buffers
  }
}
utl::info FLW 963 "$port_buffers input ports given a buffer ahead of their logic"

# Nets over their capacitance or slew limit get buffer trees where the level
# asks for it; the new nets are estimated from placement until they are routed
# Inputs that the functional constraints hold constant (test_mode) lose
# their case analysis for the repair alone, since repair_design leaves the net
# of a constant as it is: on rx-eco-2 the buffer that test_mode got at its pin
# was left driving its 141 loads and their antenna diodes, 5.27 ns of slew at
# slow. ECO_FREE_INPUTS lists port:value pairs, and each value is set again
# after the repair.
if {[env_var_equals ECO_REPAIR_DESIGN 1]} {
  set free_inputs {}
  if {[env_var_exists_and_non_empty ECO_FREE_INPUTS]} {
    set free_inputs $::env(ECO_FREE_INPUTS)
  }
  foreach entry $free_inputs {
    lassign [split $entry :] name value
    unset_case_analysis [get_ports $name]
    utl::info FLW 966 "$name is free during design repair"
  }
  # The level's margins, as in the flow's own design repairs: sign-off
  # extracts 1.12 times the nominal capacitance, and rx-eco-2, repaired
  # without them, kept 38 capacitance and 219 slew misses at sign-off
  set margins {}
  foreach {option variable} {-slew_margin SLEW_MARGIN -cap_margin CAP_MARGIN} {
    if {[env_var_exists_and_non_empty $variable]} {
      lappend margins $option $::env($variable)
    }
  }
  if {[env_var_exists_and_non_empty ECO_MAX_WIRE_LENGTH]} {
    lappend margins -max_wire_length $::env(ECO_MAX_WIRE_LENGTH)
  }
  log_cmd repair_design {*}$margins -verbose
  foreach entry $free_inputs {
    lassign [split $entry :] name value
    set_case_analysis $value [get_ports $name]
  }
  # Counted again on the repaired nets: rx-eco-5 left 7 of repair_design's
  # own sg13g2_buf_1 over their capacitance limit at sign-off
  set slew_pins [eco_slew_pins]
  set capacitance_pins [eco_capacitance_pins]
}

# WEAK DRIVERS
# Gates of the smallest drive with no stronger twin (sg13g2_xnor2_1) drove
# 140 to 180 fF of wire on the worst class sum and queue total paths of the
# first round on corner capacitance, 1.5 to 1.8 ns each at sign-off, and the
# sizing below cannot help them. Each such driver on a path below the setup
# margin whose net spans more than ECO_WEAK_SPAN um gets ECO_WEAK_BUFFER
# beside it, which takes over the net's loads (flow/lib/weak_drivers.tcl, as
# at placement), read from the worst ECO_WEAK_PATHS paths to each endpoint:
# with one path an endpoint, the round left the queue totals' xnor2_1 driving
# 615 um of wire (166 fF, 1.70 ns at sign-off) on the second worst path.
if {[env_var_exists_and_non_empty ECO_WEAK_SPAN] && $setup_misses > 0} {
  source $::env(TOPAZ_ROOT)/flow/lib/weak_drivers.tcl
  buffer_weak_drivers $setup_margin $::env(ECO_WEAK_SPAN) $::env(ECO_WEAK_BUFFER) $::env(ECO_WEAK_PATHS)
}

# Setup is repaired by sizing and pin swaps alone. Buffering, cloning and
# buffer removal build a net's tree from its routed wire and stop on a wire
# that they cannot follow (RSZ-0074).
set limit {}
if {[env_var_exists_and_non_empty ECO_SETUP_ITERATIONS]} {
  set limit [list -max_iterations $::env(ECO_SETUP_ITERATIONS)]
}
if {$setup_misses > 0} {
  log_cmd repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_gate_cloning -skip_buffer_removal \
    {*}$limit -verbose
}
if {$hold_misses > 0} {
  log_cmd repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin -verbose
  # repair_timing judges the nets it visits on its placement estimate: on the
  # partition's routed database it read +0.053 ns at fast where the extracted
  # nets give +0.011 ns, left both endpoints as they were, and so did the step
  # below. The extracted parasitics are read again first.
  eco_read_parasitics
}

# HOLD LEFTOVERS
# repair_timing can leave a few hold endpoints (RSZ-0064). Each gets a delay
# cell in front of its pin, which is taken out again where it costs the
# endpoint its setup margin.
set delays 0
set pins [lmap end [eco_ends min $hold_margin] { $end pin }]
foreach pin $pins {
  set name [get_full_name $pin]
  if {[$pin is_top_level_port]} {
    # An output port's miss gets its delay cell ahead of the port's buffer.
    # These were passed over here, so the output hold that repair_timing
    # judged met on its estimate stayed open: rpt_data at fast, -0.009 ns
    # at sign-off in R9 and -0.008 ns in A2.
    set path [lindex [find_timing_paths -to [get_ports $name] -path_delay min] 0]
    if {$path eq ""} continue
    set driver [get_property [lindex [get_property $path points] end-1] pin]
    set inputs [get_pins -quiet -of_objects [$driver instance] -filter "direction==input"]
    if {[llength $inputs] != 1} {
      utl::warn FLW 976 "$name keeps its hold miss: its driver [get_full_name $driver] is no buffer"
      continue
    }
    set location [[sta::sta_to_db_inst [$driver instance]] getLocation]
    set buffer eco_hold_$delays
    insert_buffer -buffer_cell $::env(ECO_DELAY_CELL) -load_pins [lindex $inputs 0] \
      -location [lmap value $location { ord::dbu_to_microns $value }] \
      -buffer_name $buffer -net_name ${buffer}_net
    set setup_end [lindex [find_timing_paths -to [get_ports $name] -path_delay max] 0]
    if {$setup_end ne "" && [$setup_end slack] * 1e9 < $setup_margin && [$block findInst $buffer] ne "NULL"} {
      remove_buffers [get_cells $buffer]
      utl::warn FLW 953 "$name keeps its hold miss, a delay cell would break its setup margin"
      continue
    }
    incr delays
    continue
  }

  set location [[sta::sta_to_db_inst [$pin instance]] getLocation]
  set buffer eco_hold_$delays
  insert_buffer -buffer_cell $::env(ECO_DELAY_CELL) -load_pins $pin \
    -location [lmap value $location { ord::dbu_to_microns $value }] \
    -buffer_name $buffer -net_name ${buffer}_net
  set setup_end [lindex [find_timing_paths -to $pin -path_delay max] 0]
  # remove_buffers strips every buffer when its list is empty
  if {$setup_end ne "" && [$setup_end slack] * 1e9 < $setup_margin && [$block findInst $buffer] ne "NULL"} {
    remove_buffers [get_cells $buffer]
    utl::warn FLW 953 "$name keeps its hold miss, a delay cell would break its setup margin"
    continue
  }
  incr delays
}
utl::info FLW 954 "$delays delay cells inserted ahead of hold endpoints"

# SHIFT OUTPUT HOLD
# In shift one test clock drives the lane and core trees, and its port
# budgets count from the mean arrival over all its registers, which the core
# tree sets. The chains that end on lane registers change their scan_out bits
# about 4 ns before that mean, so each such port gets delay cells ahead of its
# output buffer until, at every corner, it changes after the test clock's mean
# plus the hold margin. Its func budget counts from its lane's own mean, so the
# shift slack is the func slack less the distance between the two means.
proc eco_clock_mean {clocks corner} {
  set sum 0.0
  set count 0
  foreach clock $clocks {
    set registers [llength [all_registers -clock [get_clocks $clock] -cells]]
    set sum [expr {$sum + $registers * [mean_clock_arrival $clock $corner]}]
    incr count $registers
  }
  return [expr {$sum / $count}]
}

set shift_delays 0
if {[env_var_exists_and_non_empty ECO_SHIFT_HOLD_PORTS]} {
  set test_clocks [lmap clock [all_clocks] { get_name $clock }]
  foreach scene [sta::scenes] {
    set test_mean($scene) [eco_clock_mean $test_clocks $scene]
  }
  foreach entry $::env(ECO_SHIFT_HOLD_PORTS) {
    lassign [split $entry :] name lane_clock
    foreach scene [sta::scenes] {
      set distance($scene) [expr {$test_mean($scene) - [mean_clock_arrival $lane_clock $scene]}]
    }
    set port [get_ports $name]
    set points [get_property [lindex [find_timing_paths -to $port -path_delay min] 0] points]
    set driver [get_property [lindex $points end-1] pin]
    set buffer_input [lindex [get_pins -of_objects [$driver instance] -filter "direction==input"] 0]
    for {set step 0} {$step < 40} {incr step} {
      set need -1.0
      foreach scene [sta::scenes] {
        set path [lindex [find_timing_paths -to $port -path_delay min -scenes $scene] 0]
        set need [expr {max($need, $hold_margin - ([$path slack] * 1e9 - $distance($scene)))}]
      }
      if {$need <= 0} break
      set location [[sta::sta_to_db_inst [$driver instance]] getLocation]
      set buffer eco_shift_$shift_delays
      insert_buffer -buffer_cell $::env(ECO_DELAY_CELL) -load_pins $buffer_input \
        -location [lmap value $location { ord::dbu_to_microns $value }] \
        -buffer_name $buffer -net_name ${buffer}_net
      incr shift_delays
    }
    utl::info FLW 958 [format "%s: shift output hold needs %.3f ns more after %d delay cells" $name [expr {max($need, 0)}] $step]
  }
}

# SLEW AND CAPACITANCE
# A pin over its slew limit, such as an SRAM input at the end of a long net,
# and a driver over its capacitance limit (an output port's sg13g2_buf_1 on
# rx-eco-4) get the next stronger driver of the same cell family. A new buffer
# would need the net's tree, which the routed wire does not give (RSZ-0074).
set upsized 0
set drive_buffers 0
set checked {}
foreach name $slew_pins {
  lappend checked $name 0
}
foreach name $capacitance_pins {
  lappend checked $name 1
}
foreach {name over_capacitance} $checked {
  set net [get_nets -of_objects [get_pins $name]]
  foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
    set inst [sta::sta_to_db_inst [$driver instance]]
    set master [[$inst getMaster] getName]
    set swapped 0
    if {[regexp {^(.*)_([0-9]+)$} $master -> family drive]} {
      foreach stronger {2 4 8 16} {
        if {$stronger <= $drive} continue
        set candidate [[ord::get_db] findMaster ${family}_$stronger]
        if {$candidate ne "NULL"} {
          $inst swapMaster $candidate
          incr upsized
          set swapped 1
          break
        }
      }
    }
    # A macro's output, or a cell with no stronger twin, gets a buffer beside
    # it that takes the net: an SRAM output read 68.85 fF against 64 at
    # typical on rx-eco-5
    if {!$swapped && $over_capacitance} {
      set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
      if {![llength $loads]} continue
      lassign [[sta::sta_to_db_pin $driver] getAvgXY] - x y
      set buffer eco_drive_$drive_buffers
      insert_buffer -buffer_cell $::env(ECO_DRIVE_BUFFER) -load_pins $loads \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name $buffer -net_name ${buffer}_net
      utl::info FLW 944 "[get_full_name $driver]: buffer $buffer ahead of [llength $loads] loads"
      incr drive_buffers
    }
  }
}
utl::info FLW 948 "$upsized drivers upsized and $drive_buffers given a buffer for [llength $slew_pins] pins over their slew limit and\
  [llength $capacitance_pins] over their capacitance limit"
eco_figures repaired

# LEGALIZATION
# Cells that the repair left alone are locked, so that only new, resized and
# moved cells (clock buffers moved to their loads) move
set locked {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]
      || [lindex [dict get $cells_before $name] 1] ne [$inst getLocation]} {
    incr changed
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
if {$changed == 0 && [llength [$block getInsts]] == [dict size $cells_before]} {
  utl::info FLW 955 "the repair changed no cell, $level is passed through unchanged"
  exit
}
log_cmd detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set violations [check_placement -verbose]
if {$violations > 0} {
  utl::error FLW 956 "$violations placement violations after legalization"
}

# CHANGED NETS
# A net is rerouted when its pins changed or one of its cells was added,
# resized or moved
set touched [dict create]
set counts [dict create added 0 resized 0 moved 0 removed 0]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    dict incr counts added
  } else {
    lassign [dict get $cells_before $name] master location orient
    if {$master ne [[$inst getMaster] getName]} {
      dict incr counts resized
    } elseif {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
      dict incr counts moved
    } else {
      continue
    }
  }
  dict set touched $name 1
}
dict set counts removed [expr {[dict size $cells_before] + [dict get $counts added] - [llength [$block getInsts]]}]

set rerouted 0
foreach net [$block getNets] {
  if {![eco_is_signal $net]} continue
  set name [$net getName]
  set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [eco_net_pins $net]}]
  foreach iterm [$net getITerms] {
    if {[dict exists $touched [[$iterm getInst] getName]]} {
      set changed 1
      break
    }
  }
  if {!$changed} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
utl::info FLW 957 "cells added [dict get $counts added], resized [dict get $counts resized],\
  moved [dict get $counts moved], removed [dict get $counts removed], $rerouted nets to reroute"
log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

# LOCAL NETS
# The incremental global route gives no guide to a new net whose pins lie in
# one routing cell, and the router then leaves it open: in the second round of
# make signoff R4 (b9349e1), 27 delay cells beside their registers' clock
# pins ended unrouted. Each such net gets guides over its pins' box, 3 um
# wider, on Metal1 to Metal3, as a full global route gives a local net.
proc eco_guide_local_nets {block} {
  set tech [[ord::get_db] getTech]
  set margin [expr {3 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set guided 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[$net getITermCount] + [$net getBTermCount] < 2 || [llength [$net getGuides]] > 0} continue
    set first 1
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      if {$first} {
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        set first 0
      } else {
        set x0 [expr {min($x0, [$box xMin])}]; set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]; set y1 [expr {max($y1, [$box yMax])}]
      }
    }
    if {$first} continue
    set rect [odb::new_Rect [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
    foreach name {Metal1 Metal2 Metal3} {
      set layer [$tech findLayer $name]
      set guide [odb::dbGuide_create $net $layer $layer $rect 0]
      $guide setIsConnectedToTerm 1
    }
    incr guided
  }
  return $guided
}
set local_nets [eco_guide_local_nets $block]
utl::info FLW 933 "$local_nets nets within one routing cell given guides of their own"

# DETAILED ROUTE
# The flow's own router settings
set route_options [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
append_env_var route_options dbProcessNode -db_process_node 1
append_env_var route_options OR_SEED -or_seed 1
append_env_var route_options OR_K -or_k 1
append_env_var route_options VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_options VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_options DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_options REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_options DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
log_cmd detailed_route {*}$route_options

# Rerouted nets can break the antenna rules again
set rounds 0
while {[check_antennas] > 0 && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  log_cmd detailed_route {*}$route_options
  incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
set drc [detailed_route_num_drvs]
utl::info FLW 958 "$drc routing violations after the ECO's detailed route"
if {$drc > 0 || ![design_is_routed]} {
  write_db $::env(REPORTS_DIR)/eco_failed.odb
  utl::error FLW 959 "$level is not routed clean after the ECO"
}

# FILL AND SUPPLIES
log_cmd filler_placement $::env(FILL_CELLS)
set violations [check_placement -verbose]
if {$violations > 0} {
  utl::error FLW 960 "$violations placement violations after fill"
}
global_connect

write_db $::env(ECO_OUTPUT)
utl::info FLW 961 "ECO of $level written to $::env(ECO_OUTPUT) in [expr {[clock seconds] - $start}] s"

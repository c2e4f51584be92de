# TREE AT PLACEMENT
# Placement timed ideal clocks and passed rx-place-9 at -0.346 ns, while the
# same placement read -2.36 ns after the tree step and global route
# (runs/rx-grt-6.rst). The setup rounds below therefore time the tree that the
# tree step will build: registers, clock gates, partition pins and SRAMs get
# its latencies, the setup uncertainty grows by the skew and derate that it
# leaves between registers, and the wire estimate is scaled to global route.
# Latencies are rx-eco-4's at the slow corner, from sign-off's parasitics
# (the tree of rx-clock-2), and the fits are rx-grt-6's.

# Mean late arrival at each clock's registers. An ideal latency set on a gate
# passes to the registers below it, so every register pin is given its own.
set tree_latency {core_clk 3.98 lane0_clk 1.04 lane1_clk 1.07 lane2_clk 1.07 lane3_clk 1.19}
foreach {clock latency} $tree_latency {
  set_clock_latency $latency [get_clocks $clock]
  set_clock_latency $latency [all_registers -clock [get_clocks $clock] -clock_pins]
}

# Registers below a clock net, through buffers and inverters, and the number
# of clock gates met on the way
proc tree_sinks {net} {
  set sinks {}
  set gates 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_slgcp_1"} {
      incr gates
    } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        lassign [tree_sinks [$output getNet]] below nested
        lappend sinks {*}$below
        incr gates $nested
      }
    } else {
      lappend sinks $inst
    }
  }
  return [list $sinks $gates]
}

# The clock port above a clock net
proc tree_port {net} {
  for {set depth 0} {$depth < 20} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL"} break
  }
  return ""
}

# Clock gates. Below a gate the tree takes 0.35 ns plus 1.82 ns per mm of its
# registers' mean distance from their centre, and a gate fixed at the root
# adds 0.38 ns per mm from itself to that centre (fit over the 329 gates of
# rx-grt-6 that drive registers, 0.11 ns rms). The root gate above the others
# and the partition gates take their own latencies. The tree step moves
# the other gates to the centre of their registers (pre_cts.tcl).
set tree_root_gate 0.47
set tree_partition_gate 1.36
set gates_timed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set clock_net [[$inst findITerm CLK] getNet]
  set port [tree_port $clock_net]
  if {![dict exists $tree_latency $port]} continue
  lassign [tree_sinks [[$inst findITerm GCLK] getNet]] sinks nested
  if {![llength $sinks]} continue

  set x_sum 0
  set y_sum 0
  foreach sink $sinks {
    lassign [$sink getLocation] x y
    incr x_sum $x
    incr y_sum $y
  }
  set count [llength $sinks]
  set x_centre [expr {$x_sum / $count}]
  set y_centre [expr {$y_sum / $count}]
  set spread 0
  foreach sink $sinks {
    lassign [$sink getLocation] x y
    incr spread [expr {abs($x - $x_centre) + abs($y - $y_centre)}]
  }
  set spread_mm [expr {[ord::dbu_to_microns [expr {$spread / $count}]] / 1000.0}]
  set distance_mm 0.0
  if {[$inst getPlacementStatus] eq "FIRM"} {
    lassign [$inst getLocation] x y
    set distance_mm [expr {[ord::dbu_to_microns [expr {abs($x - $x_centre) + abs($y - $y_centre)}]] / 1000.0}]
  }

  if {$nested} {
    set latency $tree_root_gate
  } elseif {$count == 1 && [[[lindex $sinks 0] getMaster] isBlock]} {
    set latency $tree_partition_gate
  } else {
    set latency [expr {[dict get $tree_latency $port] - 0.35 - 1.82 * $spread_mm - 0.38 * $distance_mm}]
  }
  set_clock_latency $latency [get_pins [$inst getName]/CLK]
  incr gates_timed
}
utl::info FLW 981 "$gates_timed clock gates given their latency in the built tree"

# Partition clock pins and SRAMs, as the tree placed them (1.03 to 1.26 ns and
# 3.81 to 4.22 ns). The partition's own tree (2.63 ns late and 2.05 ns early
# in its model) counts only with propagated clocks, so it is added here.
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "topaz_ctx"} {
    set_clock_latency 3.75 [get_pins [$inst getName]/core_clk]
  } elseif {[string match RM_IHPSG13_* $master]} {
    set_clock_latency 4.00 [get_pins [$inst getName]/A_CLK]
  }
}

# Skew and derate between registers: on the 1,316 register paths that failed
# at rx-grt-6, late launch less early capture and reconvergence came to
# 0.30 ns on average (0.26 median, 0.60 at the 90th percentile)
set_clock_uncertainty -setup [expr {0.23 + 0.30}] [all_clocks]

# Wire estimate scaled to global route: on the failing endpoints of rx-grt-6
# placement's slack was 0.31 ns above global route's at the kit's values and
# 0.09 ns below at 1.15 times them
set_wire_rc -signal -resistance [expr {2.07259e-03 * 1.12}] -capacitance [expr {1.73072e-04 * 1.12}]
estimate_parasitics -placement

# A timing session that sets ::placed_judgement_only reads a placement with
# this judgement and stops here
if {[info exists ::placed_judgement_only]} {
  return
}

# LONG NETS
# Band nets from the scheduler to the far partitions stayed one wire of about
# 3 mm, and 23 of them ended over the 600 fF limit at sign-off (657 fF on
# u_scheduler.ctl_excl_lag[30], rx-eco-3), beyond what the 20% margin on the
# estimate covered. At 0.19 fF/um a 1.5 mm segment carries about 290 fF, so
# no segment comes near the limit whatever the route's detour.
set ::placed_max_wire_length 1500
repair_design -max_wire_length $::placed_max_wire_length -slew_margin $::env(SLEW_MARGIN) \
  -cap_margin $::env(CAP_MARGIN)

source $::env(TOPAZ_ROOT)/flow/lib/repair_placed.tcl

# The first round left a string of 14 rebuffer cells (1.4 ns) on the worst
# path of rx-place-6, so the strings are taken out and the paths repaired again
source $::env(TOPAZ_ROOT)/flow/lib/remove_chains.tcl
remove_rebuffer_chains
repair_timing_helper -setup
remove_rebuffer_chains

# A third round on a fifth of the failing endpoints, after the strings of the
# second are out. On the placement of rx-route-3 (rx-place-8) it took the
# worst slack from -0.53 to -0.397 ns and TNS from -106.8 to -49.4 ns (-0.40
# and -52.2 ns once the strings it left were out).
# The stage erases SETUP_SLACK_MARGIN, so the level's margin is named here
set ::placed_setup_margin 0.10
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -setup -setup_margin $::placed_setup_margin -repair_tns 20 -max_iterations 300
remove_rebuffer_chains

# Gates of the smallest drive that still drive long nets on failing paths get
# a strong buffer beside them (flow/lib/weak_drivers.tcl), and a short round
# repairs around the new buffers. On rx-place-8's database, after the third
# round and legalization (-0.421 ns), 76 such buffers took the worst slack from -0.421 to -0.374 ns, the
# round to -0.219 ns, and legalization left -0.269 ns (TNS -33.7 ns).
source $::env(TOPAZ_ROOT)/flow/lib/weak_drivers.tcl
buffer_weak_drivers 0.0 150 sg13g2_buf_8
estimate_parasitics -placement
repair_timing -setup -setup_margin $::placed_setup_margin -repair_tns 20 -max_iterations 100
remove_rebuffer_chains

source $::env(TOPAZ_ROOT)/scripts/timing_session.tcl

guarded {
  set ::dbu [expr {double([$block getDbUnitsPerMicron])}]
  set report_dir $::env(REPORTS_DIR)/ir_current_$corner
  file delete -force $report_dir
  file mkdir $report_dir

  # ACTIVITY
  # A workload's activity replaces the default input activity when it is given:
  # a VCD, or the register annotations that the idle power check writes for the
  # top (load_activity.tcl), of which a partition takes its copy IR_SCOPE. The
  # default input activity runs through the adder trees to many toggles a
  # cycle, about three times the workload's power and far more in some rows.
  if {[env_var_exists_and_non_empty IR_ACTIVITY] && [file extension $::env(IR_ACTIVITY)] eq ".tcl"} {
    if {![file exists $::env(IR_ACTIVITY)]} {
      error "$::env(IR_ACTIVITY) is missing: run make power-idle first"
    }
    set ::activity_prefix [expr {$level eq "topaz_rx" ? "" : "$::env(IR_SCOPE)/"}]
    set ::annotated 0
    proc annotate {path activities} {
      if {$::activity_prefix eq ""} {
        if {[string match u_ctx* $path]} return
      } elseif {[string first $::activity_prefix $path] == 0} {
        set path [string range $path [string length $::activity_prefix] end]
      } else {
        return
      }
      set cell [get_cells -quiet $path]
      if {[llength $cell] != 1} return
      foreach pin [get_pins -of_objects $cell] {
        set port [get_property $pin lib_pin_name]
        if {[dict exists $activities $port]} {
          lassign [dict get $activities $port] density duty
          set_power_activity -pins $pin -density $density -duty $duty
        }
      }
      incr ::annotated
    }
    proc annotate_input {port density duty} {
      if {$::activity_prefix eq ""} {
        set_power_activity -input_ports [get_ports $port] -density $density -duty $duty
      }
    }
    source $::env(IR_ACTIVITY)

    # Registers renamed since synthesis keep the default activity
    set registers 0
    foreach inst [$block getInsts] {
      if {[regexp {^sg13g2_(s?df|dl[hl])} [[$inst getMaster] getName]]} {
        incr registers
      }
    }
    if {$::annotated < 0.9 * $registers} {
      error "$::annotated cells annotated from $::env(IR_ACTIVITY) for $registers registers"
    }
    set activity [string trim "workload [file tail $::env(IR_ACTIVITY)] [string trimright $::activity_prefix /]"]
  } elseif {[env_var_exists_and_non_empty IR_ACTIVITY]} {
    read_vcd -scope $::env(IR_SCOPE) $::env(IR_ACTIVITY)
    set activity [file tail $::env(IR_ACTIVITY)]
  } else {
    set activity "default input activity"
  }

  # SUPPLY
  switch $corner {
    slow { set supply 1.08 }
    typ { set supply 1.20 }
    fast { set supply 1.32 }
    default { error "no supply voltage known for corner $corner" }
  }
  set_pdnsim_net_voltage -net VDD -voltage $supply
  set_pdnsim_net_voltage -net VSS -voltage 0.0

  set scene [sta::cmd_scene]
  set power [lindex [sta::design_power $scene] 3]
  set summary [open $report_dir/summary.txt w]
  puts $summary "level $level"
  puts $summary "corner $corner"
  puts $summary "supply $supply"
  puts $summary "activity $activity"

  # PARTITIONS
  # The top carries each partition's power from the partition's own run at the
  # same corner, fed in at its supply pins
  if {$level eq "topaz_rx"} {
    set partition_summary $::env(CTX_IR_SUMMARY)
    if {![file exists $partition_summary]} {
      error "$partition_summary is missing: run the partition's check at corner $corner first"
    }
    set stream [open $partition_summary]
    set partition_power ""
    while {[gets $stream line] >= 0} {
      if {[regexp {^corner (\S+)$} $line -> partition_corner] && $partition_corner ne $corner} {
        error "$partition_summary is for corner $partition_corner, not $corner"
      }
      regexp {^power ([0-9.eE+-]+)$} $line -> partition_power
    }
    close $stream
    if {$partition_power eq ""} {
      error "$partition_summary gives no power"
    }
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "topaz_ctx"} {
        set_pdnsim_inst_power -inst [$inst getName] -power $partition_power
        set power [expr {$power + $partition_power}]
      }
    }
  }
  puts $summary "power $power"
}

# FEED POINTS
# The partition is fed where the top's TopMetal2 straps cross its TopMetal1
# supply pins, which the top's database gives. The top is fed over its own
# TopMetal2 supply pins.
proc feed_points {net supply} {
  if {![file exists $::env(IR_TOP_DB)]} {
    error "$::env(IR_TOP_DB) is missing: the top's straps give the partition's feed points"
  }
  set other [odb::dbDatabase_create]
  odb::read_db $other $::env(IR_TOP_DB)
  set top [[$other getChip] getBlock]
  set copy ""
  foreach inst [$top getInsts] {
    if {[[$inst getMaster] getName] eq "topaz_ctx"} { set copy $inst; break }
  }
  if {$copy eq "" || [$copy getOrient] ne "R0"} {
    error "$::env(IR_TOP_DB) holds no topaz_ctx in R0"
  }
  lassign [$copy getLocation] origin_x origin_y
  set straps {}
  foreach swire [[$top findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
        lappend straps [list [expr {[$box xMin] - $origin_x}] [expr {[$box yMin] - $origin_y}] \
          [expr {[$box xMax] - $origin_x}] [expr {[$box yMax] - $origin_y}]]
      }
    }
  }
  set points {}
  set bterm [[ord::get_db_block] findBTerm $net]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "TopMetal1"} continue
      foreach strap $straps {
        lassign $strap left low right high
        if {$left > [$box xMin] || $right < [$box xMax]} continue
        set low [expr {max($low, [$box yMin])}]
        set high [expr {min($high, [$box yMax])}]
        if {$low >= $high} continue
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
        set y [expr {($low + $high) / 2.0 / $::dbu}]
        set size [expr {min([$box xMax] - [$box xMin], $high - $low) / $::dbu}]
        lappend points [format "%.3f, %.3f, %.3f, %.3f" $x $y $size $supply]
      }
    }
  }
  odb::dbDatabase_destroy $other
  return $points
}

guarded {
  # DROP AND CURRENT
  foreach {net voltage} [list VDD $supply VSS 0.0] {
    set arguments [list -net $net -corner $corner -enable_em \
      -em_outfile $report_dir/$net.current.csv -voltage_file $report_dir/$net.voltage.csv]
    if {$level eq "topaz_ctx"} {
      set points [feed_points $net $voltage]
      if {[llength $points] == 0} {
        error "no TopMetal2 strap of the top crosses a $net pin of the partition"
      }
      set stream [open $report_dir/$net.sources w]
      puts $stream [join $points "\n"]
      close $stream
      lappend arguments -vsrc $report_dir/$net.sources
      puts $summary "sources $net [llength $points] crossings of the top's TopMetal2 straps"
    } else {
      puts $summary "sources $net TopMetal2 supply pins"
    }
    analyze_power_grid {*}$arguments
    foreach file [list $net.current.csv $net.voltage.csv] {
      if {![file exists $report_dir/$file]} {
        error "analyze_power_grid wrote no $file"
      }
    }
  }

  # GRID SHAPES
  # Wire and via shapes of both supply nets, with the cut count of every via,
  # for the current density check
  set stream [open $report_dir/shapes.csv w]
  puts $stream "net,kind,layer,xmin,ymin,xmax,ymax,cuts"
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} { set via [$box getBlockVia] }
          set cuts {}
          foreach shape [$via getBoxes] {
            if {[[$shape getTechLayer] getType] eq "CUT"} {
              dict incr cuts [[$shape getTechLayer] getName]
            }
          }
          dict for {layer count} $cuts {
            puts $stream [format "%s,via,%s,%.3f,%.3f,%.3f,%.3f,%d" $net $layer [expr {[$box xMin] / $::dbu}] \
              [expr {[$box yMin] / $::dbu}] [expr {[$box xMax] / $::dbu}] [expr {[$box yMax] / $::dbu}] $count]
          }
        } else {
          puts $stream [format "%s,wire,%s,%.3f,%.3f,%.3f,%.3f,0" $net [[$box getTechLayer] getName] \
            [expr {[$box xMin] / $::dbu}] [expr {[$box yMin] / $::dbu}] [expr {[$box xMax] / $::dbu}] \
            [expr {[$box yMax] / $::dbu}]]
        }
      }
    }

    # Supply pins of cells and macros, between the grid and their own nodes
    foreach inst [$block getInsts] {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net} continue
        foreach geometry [$iterm getGeometries] {
          lassign $geometry layer rect
          if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
          puts $stream [format "%s,pin,%s,%.3f,%.3f,%.3f,%.3f,0" $net [$layer getName] [expr {[$rect xMin] / $::dbu}] \
            [expr {[$rect yMin] / $::dbu}] [expr {[$rect xMax] / $::dbu}] [expr {[$rect yMax] / $::dbu}]]
        }
      }
    }
  }
  close $stream
  close $summary
  puts "ir_current: $level at $corner, [format %.4f $power] W, $activity; files in $report_dir"
}

# RESULTS
# A miss exits 1, and a figure that cannot be judged exits 2, ahead of a miss
set failures 0
set unjudged 0
proc result {verdict text} {
  switch $verdict {
    pass { set word PASS }
    fail { set word FAIL; incr ::failures }
    none { set word "NO FIGURE"; incr ::unjudged }
  }
  puts "$word: $text"
}

proc finish {} {
  puts "$::failures failed, $::unjudged not judged"
  exit [expr {$::unjudged > 0 ? 2 : ($::failures > 0 ? 1 : 0)}]
}

# A Tcl error anywhere leaves the figures unjudged
proc guarded {body} {
  if {[catch {uplevel #0 $body} message]} {
    puts "NO FIGURE: $message"
    puts "$::failures failed, [expr {$::unjudged + 1}] not judged"
    exit 2
  }
}

proc require {path} {
  if {$path eq "" || ![file exists $path]} {
    error "[expr {$path eq "" ? "a file" : $path}] is missing"
  }
  return $path
}

# Tool messages of a step. A warning while reading the netlists or the
# constraints leaves the figures open. Warnings while reading parasitics are
# only counted, since the annotation check below judges what they left out.
proc quiet {description strict script} {
  sta::redirect_string_begin
  set error [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  if {$error} {
    error "$description: $message"
  }
  set warnings [lsearch -all -inline -regexp [split $text "\n"] {^(Warning|Error)}]
  if {[llength $warnings] == 0} {
    return
  }
  set summary "$description: [llength $warnings] warnings (first: [lindex $warnings 0])"
  if {$strict} {
    result none $summary
  } else {
    puts "note: $summary"
  }
}

guarded {
  set corner $::env(FLAT_CORNER)
  set mode $::env(FLAT_MODE)
  set topaz_root $::env(TOPAZ_ROOT)
  set partitions {u_ctx0 u_ctx1 u_ctx2 u_ctx3}
  sta::set_thread_count $::env(FLAT_THREADS)

  # LIBERTY
  switch $corner {
    slow { set cells slow_1p08V_125C; set srams slow_1p08V_125C }
    fast { set cells fast_1p32V_m40C; set srams fast_1p32V_m55C }
    default { error "no Liberty known for corner $corner" }
  }
  # The standard cells are read from the flow's platform, as the flow, its
  # timing views and sign-off read them: the kit's own copy is a later
  # revision whose delays differ by a few per cent
  set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  read_liberty [require $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cells.lib]
  foreach sram {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
    read_liberty [require $kit/sg13g2_sram/lib/${sram}_$srams.lib]
  }

  # NETLISTS
  # The top's netlist instantiates topaz_ctx, which the partition's netlist
  # defines, so the four copies are timed cell by cell
  quiet "netlists" 1 {
    read_verilog [require $::env(FLAT_TOP_NETLIST)]
    read_verilog [require $::env(FLAT_CTX_NETLIST)]
    link_design topaz_rx
  }
  foreach partition $partitions {
    set instance [get_cells -quiet $partition]
    if {$instance eq "" || [get_property $instance ref_name] ne "topaz_ctx" || [$instance is_leaf]} {
      error "$partition is not a linked copy of topaz_ctx"
    }
  }

  # PARASITICS
  # Each copy gets the partition's parasitics under its own path
  if {$::env(FLAT_TOP_SPEF) eq "" && $::env(FLAT_CTX_SPEF) eq ""} {
    set parasitics none
  } else {
    quiet "top parasitics" 0 {
      read_spef [require $::env(FLAT_TOP_SPEF)]
    }
    foreach partition $partitions {
      quiet "$partition parasitics" 0 {
        read_spef -path $partition [require $::env(FLAT_CTX_SPEF)]
      }
    }
    set parasitics "[file tail $::env(FLAT_TOP_SPEF)], [file tail $::env(FLAT_CTX_SPEF)] on each copy"
  }

  # CONSTRAINTS
  set ::clock_tree_built 1
  quiet "$mode constraints" 1 {
    read_sdc [require $topaz_root/constraints/topaz_rx.$mode.sdc]
  }

  # A clock whose port drives more loads than the kit's fanout limit of 8 has no
  # tree yet; it stays ideal and its figures are not claimed
  set ideal_clocks {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set loads [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $source]] -filter "direction == input"]
      if {[llength $loads] > 8 && [get_name $clock] ni $ideal_clocks} {
        unset_propagated_clock $clock
        lappend ideal_clocks [get_name $clock]
      }
    }
  }
  puts "flat timing: $mode at $corner, parasitics: $parasitics, ideal clocks: [expr {[llength $ideal_clocks] ? $ideal_clocks : "none"}]"

  # Every driver with a load must carry extracted parasitics. Drivers without
  # loads (tree dummy loads, unused inputs) have no wire to annotate.
  proc load_count {name} {
    set pattern [string map {[ \\[ ] \\]} $name]
    set pin [get_pins -quiet $pattern]
    if {$pin ne ""} {
      set net [$pin net]
    } else {
      set net [get_nets -quiet $pattern]
    }
    if {$net eq "" || $net eq "NULL"} {
      return 0
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    return [llength [lmap pin $loads { if {[get_property $pin is_hierarchical]} continue; set pin }]]
  }

  if {$parasitics ne "none"} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    set section ""
    set missing {}
    foreach line [split $text "\n"] {
      if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers\.$} $line -> section]} continue
      if {[string trim $line] eq ""} continue
      # A partially annotated driver is followed by its unannotated loads
      if {$section eq "partially unannotated" && [regexp {^  \S+$} $line]} continue
      if {$section eq "" || ![regexp {^ (\S+)$} $line -> name]} {
        error "report_parasitic_annotation: line not understood: $line"
      }
      if {[load_count $name] > 0} {
        lappend missing "$name ($section)"
      }
    }
    if {$section eq ""} {
      error "report_parasitic_annotation gave no count of unannotated drivers"
    }
    if {[llength $missing]} {
      set inside [llength [lsearch -all $missing {u_ctx[0-3]/*}]]
      result none "[llength $missing] loaded drivers without parasitics, $inside inside the partitions (first: [lindex $missing 0])"
    } else {
      result pass "every loaded driver has parasitics"
    }
  }

  # A test case may alter the netlist once the parasitics are checked
  if {[info exists ::env(FLAT_PATCH)] && $::env(FLAT_PATCH) ne ""} {
    source $::env(FLAT_PATCH)
  }

  # SLACK
  set report_dir $::env(FLAT_REPORT_DIR)
  file mkdir $report_dir
  set report $report_dir/flat_timing_${mode}_$corner.rpt
  set stream [open $report w]
  puts $stream "# Generated by scripts/flat_timing.tcl: $mode at $corner, parasitics: $parasitics."
  close $stream

  set boundary [get_pins -quiet [lmap partition $partitions { string cat $partition "/*" }]]
  if {[llength $boundary] == 0} {
    error "no pins found on the partitions' boundary"
  }
  set figures_claimed [expr {$parasitics ne "none" && [llength $ideal_clocks] == 0}]
  foreach {check side} {setup max hold min} {
    set worst [worst_slack -$side]
    set total [total_negative_slack -$side]
    set ends [find_timing_paths -through $boundary -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    # One path comes back per path group, so the worst is the least of them
    set crossing ""
    foreach end $ends {
      set slack [sta::time_sta_ui [$end slack]]
      if {$crossing eq "" || $slack < $crossing} { set crossing $slack }
    }
    set text [format "%s %s at %s: WNS %.3f ns, TNS %.3f ns" $mode $check $corner $worst $total]
    if {$crossing ne ""} {
      append text [format ", worst across a partition boundary %.3f ns" $crossing]
    } else {
      append text ", no path across a partition boundary"
    }
    if {!$figures_claimed} {
      result none "$text (without parasitics or clock trees)"
    } elseif {$worst >= 0.0} {
      result pass $text
    } else {
      result fail $text
    }

    # Worst boundary paths, one per endpoint
    set stream [open $report a]
    puts $stream "\n$check: [format "WNS %.3f ns, TNS %.3f ns" $worst $total]"
    puts $stream "worst paths across a partition boundary:"
    close $stream
    report_checks -through $boundary -path_delay $side -group_path_count 10 -endpoint_path_count 1 \
      -format end >> $report
    report_checks -through $boundary -path_delay $side -group_path_count 1 -format full_clock_expanded \
      -fields {slew cap fanout} >> $report
  }
}
finish

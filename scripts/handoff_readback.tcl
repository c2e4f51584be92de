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

proc require {path} {
  if {$path eq "" || ![file exists $path]} {
    error "[expr {$path eq "" ? "a file" : $path}] is missing"
  }
  return $path
}

# Worst slack of each path group in an endpoint report
proc group_worst {text} {
  set worst {}
  set group ""
  foreach line [split $text "\n"] {
    if {[regexp {^(?:max|min)_delay/(?:setup|hold) group (.+)$} $line -> group]} continue
    if {$group ne "" && [regexp {\s(-?[0-9.]+) \((?:VIOLATED|MET)\)$} $line -> slack]} {
      dict set worst $group $slack
      set group ""
    }
  }
  return $worst
}

# Least of the groups' figures, bounds without clock latency left out
proc least {groups} {
  set values [dict values [dict remove $groups "path delay"]]
  return [expr {[llength $values] ? [tcl::mathfunc::min {*}$values] : ""}]
}

proc read_text {path} {
  set stream [open [require $path]]
  set text [read $stream]
  close $stream
  return $text
}

if {[catch {
  set views $::env(HANDOFF_DIR)
  set mode $::env(READBACK_MODE)
  set corner $::env(READBACK_CORNER)
  set tolerance $::env(READBACK_TOLERANCE)
  set partitions {u_ctx0 u_ctx1 u_ctx2 u_ctx3}
  sta::set_thread_count $::env(READBACK_THREADS)

  # FLAT FIGURES
  # WNS as flat timing gave it, and the worst path across a partition boundary
  # in each path group of its report
  set flat {}
  foreach line [split [read_text $::env(FLAT_DIR)/flat_timing_${mode}_$corner.log] "\n"] {
    if {[regexp {^(?:PASS|FAIL): \S+ (setup|hold) at \S+: WNS (-?[0-9.]+) ns} $line -> check worst]} {
      dict set flat $check $worst
    }
  }
  set report [read_text $::env(FLAT_DIR)/flat_timing_${mode}_$corner.rpt]
  foreach check {setup hold} {
    set start [string first "\n$check: WNS" $report]
    set end [string first "\nStartpoint:" $report $start]
    set groups($check,flat) [group_worst [string range $report $start $end]]
    if {![dict exists $flat $check] || [dict size $groups($check,flat)] == 0} {
      error "flat timing gives no $mode $check figure at $corner in $::env(FLAT_DIR)"
    }
  }

  # LIBERTY
  switch $corner {
    slow { set cells slow_1p08V_125C; set srams slow_1p08V_125C }
    typ { set cells typ_1p20V_25C; set srams typ_1p20V_25C }
    fast { set cells fast_1p32V_m40C; set srams fast_1p32V_m55C }
    default { error "no Liberty known for corner $corner" }
  }
  # The standard cells are read from the flow's platform, as the flow, its
  # timing views and sign-off read them: the kit's own copy is a later
  # revision whose delays differ by a few per cent
  set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  read_liberty [require $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cells.lib]
  read_liberty [require $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_$srams.lib]
  set partition_lib $views/topaz_ctx/[expr {$mode eq "func" ? "topaz_ctx_$corner" : "topaz_ctx_${mode}_$corner"}].lib
  if {[info exists ::env(READBACK_PARTITION_LIB)] && $::env(READBACK_PARTITION_LIB) ne ""} {
    set partition_lib $::env(READBACK_PARTITION_LIB)
  }
  read_liberty [require $partition_lib]

  # NETLIST AND PARASITICS
  read_verilog [require $views/topaz_rx/topaz_rx.v]
  link_design topaz_rx
  foreach partition $partitions {
    set instance [get_cells -quiet $partition]
    if {$instance eq "" || ![$instance is_leaf] || [get_property $instance ref_name] ne "topaz_ctx"} {
      error "$partition is not a topaz_ctx cell of the partition's Liberty"
    }
  }
  read_spef [require $views/topaz_rx/topaz_rx_$corner.spef]

  # CONSTRAINTS
  # The handed-off file must stand alone
  set sdc $views/topaz_rx/topaz_rx.$mode.sdc
  if {[regexp -line {^\s*source\M.*$} [read_text $sdc] line]} {
    error "$sdc reads another file: $line"
  }
  read_sdc $sdc
  puts "read-back: $mode at $corner, [file tail $partition_lib], [file tail $sdc], tolerance $tolerance ns"

  # COMPARISON
  # A set_max_delay -ignore_clock_latency bound into a partition (the resets)
  # ends at the model's pin, whose setup arc holds the partition's own clock
  # latency, so the group "path delay" is left out on both sides and listed
  set boundary [get_pins [lmap partition $partitions { string cat $partition "/*" }]]
  foreach {check side} {setup max hold min} {
    sta::redirect_string_begin
    report_checks -through $boundary -path_delay $side -group_path_count 1 -endpoint_path_count 1 -format end
    set groups($check,views) [group_worst [sta::redirect_string_end]]
    set crossing [least $groups($check,views)]
    set flat_boundary [least $groups($check,flat)]
    if {$flat_boundary eq "" || $crossing eq ""} {
      result none "$mode $check at $corner: a boundary figure is missing (views '$crossing', flat '$flat_boundary')"
    } else {
      set text [format "%s %s at %s across the partition boundary: views %.3f ns, flat %.3f ns" \
        $mode $check $corner $crossing $flat_boundary]
      result [expr {abs($crossing - $flat_boundary) <= $tolerance ? "pass" : "fail"}] $text
    }
    foreach {source values} [list views $groups($check,views) flat $groups($check,flat)] {
      if {[dict exists $values "path delay"]} {
        puts [format "note: %s %s at %s, %s, bound without clock latency across the boundary %.3f ns (not compared)" \
          $mode $check $corner $source [dict get $values "path delay"]]
      }
    }

    # A flat WNS on a bound without clock latency into a partition has no
    # counterpart in the views
    set worst [worst_slack -$side]
    set flat_worst [dict get $flat $check]
    set text [format "%s %s at %s WNS: views %.3f ns, flat %.3f ns" $mode $check $corner $worst $flat_worst]
    if {abs($worst - $flat_worst) <= $tolerance} {
      result pass $text
    } elseif {[dict exists $groups($check,flat) "path delay"]
              && abs([dict get $groups($check,flat) "path delay"] - $flat_worst) <= 0.005} {
      puts "note: $text, the flat WNS is a bound without clock latency into a partition (not compared)"
    } else {
      result fail $text
    }
  }
} message]} {
  puts "NO FIGURE: $message"
  incr unjudged
}
finish

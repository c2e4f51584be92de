# SKEW TRIM
# The ECO's branch and leaf skew steps (flow/lib/eco.tcl, BRANCH SKEW) put
# delay cells ahead of registers whose captures missed setup in the round that
# added them. The latest core register of the routed top sets the core skew
# over both levels (the limit is 0.8 ns); where it sits right behind such a
# cell that its captures no longer need, the cell comes out. A cell comes out
# when it clocks registers alone, none of them on a port path, and each of them
# keeps its setup as capture at least TRIM_SETUP_MARGIN above the cell's delay
# at slow and its hold as launch at least TRIM_HOLD_MARGIN above it at every
# corner loaded. This repeats on the next latest register, at most
# TRIM_MAX_CELLS times, and stops at the first latest register that no such
# cell clocks. The changed nets are routed again as in an ECO round.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TRIM_DB)
set block [ord::get_db_block]
set level [$block getName]
set start [clock seconds]
remove_fillers

# CONSTRAINTS AND PARASITICS
# As in an ECO round: the functional constraints with scan_en free, the
# flow's SPEF under each corner's capacitance factor (TRIM_CORNER_CAP)
set ::clock_tree_built 1
read_sdc $::env(TOPAZ_ROOT)/constraints/$level.func.sdc
unset_case_analysis [get_ports scan_en]
source $::env(PLATFORM_DIR)/setRC.tcl
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
log_cmd global_route -start_incremental
set factors [dict create]
foreach entry $::env(TRIM_CORNER_CAP) {
  lassign [split $entry :] corner factor
  dict set factors $corner $factor
}
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  set spef $::env(TRIM_SPEF)
  if {[dict exists $factors $corner]} {
    set factor [dict get $factors $corner]
    set copy $::env(REPORTS_DIR)/trim_${corner}.spef
    exec sed -e "1,40s/^\\*C_UNIT 1 PF\$/*C_UNIT $factor PF/" $spef > $copy
    set units [exec sed -n {1,40{/^\*C_UNIT /p}} $copy]
    if {$units ne "*C_UNIT $factor PF"} {
      utl::error FLW 980 "$spef: capacitance unit not scaled to $factor ($units)"
    }
    set spef $copy
  }
  log_cmd read_spef -corner $corner $spef
}
set slow [lindex $::env(CORNERS) 0]

proc trim_worst {paths} {
  set worst 1e3
  foreach path $paths {
    set worst [expr {min($worst, [sta::time_sta_ui [$path slack]])}]
  }
  return $worst
}

# Flip-flop clock pins of core_clk with their late arrival (the slow corner's),
# latest first
proc trim_arrivals {} {
  set pins {}
  foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
    set cell [get_property [$pin instance] ref_name]
    if {$cell eq "topaz_ctx" || [string match RM_* $cell] || [string match *lgcp* $cell]} continue
    set late [get_property $pin arrival_max_rise]
    if {$late ne ""} {
      lappend pins [list $pin $late]
    }
  }
  return [lsort -real -decreasing -index 1 $pins]
}

set trimmed {}
set max_cells $::env(TRIM_MAX_CELLS)
set arrivals [trim_arrivals]
set latest [lindex $arrivals 0 1]
utl::info FLW 981 [format "latest core register %s at %.3f ns at slow" [get_full_name [lindex $arrivals 0 0]] $latest]
foreach entry $arrivals {
  lassign $entry pin arrival
  if {$arrival < $latest - $::env(TRIM_WINDOW) || [llength $trimmed] >= $max_cells} break
  set name [get_full_name $pin]
  set sta_net [get_nets -of_objects $pin]
  set drivers [get_pins -quiet -of_objects $sta_net -filter "direction == output"]
  if {[llength $drivers] != 1} continue
  set driver [sta::sta_to_db_inst [[lindex $drivers 0] instance]]
  if {![string match eco_skew_* [$driver getName]]} continue
  set net [[sta::sta_to_db_pin $pin] getNet]
  set cell [$driver getName]
  set input_net [[$driver findITerm A] getNet]
  # Every load a register clock pin, none on a port path
  set loads {}
  set fit 1
  foreach load_pin [get_pins -of_objects $sta_net -filter "direction == input"] {
    if {[get_property $load_pin is_hierarchical]} continue
    if {![get_property $load_pin is_register_clock]} {
      set fit 0
      utl::info FLW 982 "$cell also drives [get_full_name $load_pin], which is no register clock pin"
      break
    }
    set register [get_full_name [$load_pin instance]]
    set data [get_pins -quiet [list $register/D $register/SCD]]
    set ports_in [find_timing_paths -from [all_inputs] -to $data -path_delay max -scenes $slow]
    set ports_out [find_timing_paths -from $load_pin -to [all_outputs] -path_delay max -scenes $slow]
    if {[llength $ports_in] || [llength $ports_out]} {
      set fit 0
      utl::info FLW 983 "$register lies on a port path"
      break
    }
    lappend loads [list $load_pin $register $data]
  }
  if {!$fit} continue
  set delay [expr {[get_property [get_pins $cell/X] arrival_max_rise] - [get_property [get_pins $cell/A] arrival_max_rise]}]
  foreach load $loads {
    lassign $load load_pin register data
    set capture [trim_worst [find_timing_paths -to $data -path_delay max -scenes $slow -sort_by_slack]]
    set launch_hold [trim_worst [find_timing_paths -from $load_pin -path_delay min -sort_by_slack]]
    if {$capture < $::env(TRIM_SETUP_MARGIN) + $delay || $launch_hold < $::env(TRIM_HOLD_MARGIN) + $delay} {
      set fit 0
      utl::info FLW 984 [format "%s keeps %s: capture setup %.3f ns, launch hold %.3f ns, delay %.3f ns" \
        $register $cell $capture $launch_hold $delay]
      break
    }
  }
  if {!$fit} continue
  if {[info exists ::env(TRIM_DRY)]} {
    utl::info FLW 990 [format "dry run: %s would come off %s (%.3f ns)" $cell $name $delay]
    lappend trimmed $cell
    continue
  }
  # The loads move to the cell's input net, and the cell and its net go
  set moved {}
  foreach each [$net getITerms] {
    if {[$each isOutputSignal]} continue
    lappend moved $each
  }
  foreach each $moved {
    $each disconnect
    $each connect $input_net
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  set wire [$input_net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    set spef [expr {[dict exists $factors $corner] ? "$::env(REPORTS_DIR)/trim_${corner}.spef" : $::env(TRIM_SPEF)}]
    read_spef -corner $corner $spef
  }
  lappend trimmed $cell
  utl::info FLW 985 [format "%s taken off %s (%.3f ns at slow, latest at %.3f ns)" $cell $name $delay $arrival]
}
lassign [lindex [trim_arrivals] 0] pin arrival
utl::info FLW 986 [format "%d skew cells taken off; the latest core register is %s at %.3f ns at slow" \
  [llength $trimmed] [get_full_name $pin] $arrival]
if {[llength $trimmed] == 0 || [info exists ::env(TRIM_DRY)]} {
  exit
}

# ROUTE
# A net whose pins lie in one routing cell gets guides of its own, as in an
# ECO round (flow/lib/eco.tcl, LOCAL NETS)
log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/trim_congestion.rpt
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
set route_options [list -output_drc $::env(REPORTS_DIR)/trim_route_drc.rpt -verbose 1]
append_env_var route_options dbProcessNode -db_process_node 1
append_env_var route_options OR_SEED -or_seed 1
append_env_var route_options OR_K -or_k 1
append_env_var route_options VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_options VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_options DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_options REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_options DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
log_cmd detailed_route {*}$route_options
set rounds 0
while {[check_antennas] > 0 && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  log_cmd detailed_route {*}$route_options
  incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/trim_antennas.log
set drc [detailed_route_num_drvs]
if {$drc > 0 || ![design_is_routed]} {
  utl::error FLW 987 "$level is not routed clean after the skew trim ($drc violations)"
}
log_cmd filler_placement $::env(FILL_CELLS)
set violations [check_placement -verbose]
if {$violations > 0} {
  utl::error FLW 988 "$violations placement violations after fill"
}
global_connect
write_db $::env(TRIM_OUTPUT)
utl::info FLW 989 "skew trim of $level written to $::env(TRIM_OUTPUT) in [expr {[clock seconds] - $start}] s"

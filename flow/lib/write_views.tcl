source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEW_DB)

set stage [lindex [split [file rootname [file tail $::env(VIEW_DB)]] _] 0]
if {$stage >= 4} {
  set ::clock_tree_built 1
}

# The committed SDC leaves out the port drivers for the views, since the model
# would count the clock port's driver into every arc
set ::env(TOPAZ_VIEWS) 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# A routed partition is timed from its extracted parasitics. The kit's
# extraction rules are nominal; sign-off times the slow corner with maximum RC
# and the fast one with minimum RC, as the nominal values under a scaled
# capacitance unit. VIEW_CORNER_CAP gives those factors (corner:factor), and
# the view of such a corner reads a copy of the SPEF with its unit scaled.
set spef [file rootname $::env(VIEW_DB)].spef
set cap_factor ""
if {[info exists ::env(VIEW_CORNER_CAP)]} {
  foreach entry $::env(VIEW_CORNER_CAP) {
    lassign [split $entry :] cap_corner factor
    if {$cap_corner eq $::env(CORNERS)} {
      set cap_factor $factor
    }
  }
}
if {[file exists $spef] && $cap_factor ne ""} {
  set copy $::env(VIEW_DIR)/$::env(CORNERS).spef
  exec sed -e "1,40s/^\\*C_UNIT 1 PF\$/*C_UNIT $cap_factor PF/" $spef > $copy
  set units [exec sed -n {1,40{/^\*C_UNIT /p}} $copy]
  if {$units ne "*C_UNIT $cap_factor PF"} {
    error "write_views: $spef: capacitance unit not scaled to $cap_factor ($units)"
  }
  read_spef $copy
  file delete $copy
  utl::info FLW 949 "$::env(CORNERS) view timed with the capacitance of $spef scaled by $cap_factor"
} elseif {[file exists $spef]} {
  read_spef $spef
} elseif {$stage >= 5} {
  error "write_views: $spef is missing for a routed database"
} else {
  estimate_parasitics -placement
}

# The model holds no source latency
set_clock_latency -source 0 [all_clocks]

# The model's setup and hold arcs carry the derates (flow/lib/derated_model.tcl)
set corner $::env(CORNERS)
set liberty $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.lib
source $::env(TOPAZ_ROOT)/flow/lib/derated_model.tcl
write_derated_model $corner $::env(DESIGN_NAME)_$corner $liberty

# ANTENNA AREAS
# The abstract carries no antenna areas, so the top's router would check no
# net that enters the partition. Each signal pin gets the gate and diffusion
# areas of the cell pins on its net inside, from the libraries' LEF.
proc read_antenna_areas {file} {
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      MACRO { set macro [lindex $words 1] }
      PIN { set pin [lindex $words 1] }
      ANTENNAGATEAREA - ANTENNADIFFAREA {
        set key [list $macro $pin [lindex $words 0]]
        if {![info exists ::antenna_area($key)]} { set ::antenna_area($key) 0.0 }
        set ::antenna_area($key) [expr {$::antenna_area($key) + [lindex $words 1]}]
      }
    }
  }
  close $stream
}

# The abstract is written once, in the slow corner's session
if {$corner eq "slow"} {
  set lef $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
  write_abstract_lef -bloat_occupied_layers $lef

  foreach file [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_antenna_areas $file
  }

  set areas {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set gate 0.0
    set diffusion 0.0
    foreach iterm [$net getITerms] {
      set macro [[[$iterm getInst] getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      foreach {kind key} {gate ANTENNAGATEAREA diffusion ANTENNADIFFAREA} {
        if {[info exists ::antenna_area([list $macro $pin $key])]} {
          set $kind [expr {[set $kind] + $::antenna_area([list $macro $pin $key])}]
        }
      }
    }
    dict set areas [$bterm getName] [list $gate $diffusion]
  }

  set stream [open $lef]
  set text [split [string trimright [read $stream] "\n"] "\n"]
  close $stream
  set stream [open $lef w]
  set pin ""
  set annotated 0
  foreach line $text {
    if {[regexp {^  PIN (\S+)$} $line -> name]} {
      set pin $name
    }
    puts $stream $line
    if {$pin ne "" && [regexp {^    USE (SIGNAL|CLOCK) ;$} $line] && [dict exists $areas $pin]} {
      lassign [dict get $areas $pin] gate diffusion
      if {$diffusion > 0.0} {
        puts $stream [format "    ANTENNADIFFAREA %.4f ;" $diffusion]
      }
      if {$gate > 0.0} {
        puts $stream "    ANTENNAMODEL OXIDE1 ;"
        puts $stream [format "    ANTENNAGATEAREA %.4f ;" $gate]
      }
      incr annotated
      set pin ""
    }
  }
  close $stream
  if {$annotated != [dict size $areas]} {
    error "write_views: antenna areas written for $annotated of [dict size $areas] signal pins"
  }
  utl::info FLW 947 "antenna areas written for $annotated pins"
}

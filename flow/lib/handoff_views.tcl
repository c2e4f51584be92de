source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_DB)

set level [[ord::get_db_block] getName]
set output $::env(HANDOFF_DIR)
set ::clock_tree_built 1

# PARASITICS
# Sign-off's extraction, one SPEF per corner loaded
foreach corner $::env(CORNERS) {
  set spef [glob -nocomplain $::env(HANDOFF_SPEF_DIR)/${corner}_*.spef]
  if {[llength $spef] != 1} {
    error "handoff_views: no single ${corner}_*.spef in $::env(HANDOFF_SPEF_DIR)"
  }
  read_spef -corner $corner [lindex $spef 0]
}

# CONSTRAINTS PER MODE
# Written from the constraints as read, with every budget and mean-arrival
# reference resolved. The driving cell's -library names one corner's Liberty,
# so it is dropped to let the file serve every corner.
if {$::env(HANDOFF_STEP) eq "sdc"} {
  set mode $::env(HANDOFF_MODE)
  read_sdc $::env(TOPAZ_ROOT)/constraints/$level.$mode.sdc
  set sdc $output/$level.$mode.sdc
  write_sdc -no_timestamp -digits 4 $sdc
  set stream [open $sdc]
  set text [read $stream]
  close $stream
  regsub -all -- {-library \S+ } $text {} text
  if {[regexp -line {^\s*source\M.*$} $text line]} {
    error "handoff_views: $sdc still reads a file: $line"
  }
  set stream [open $sdc w]
  puts -nonewline $stream $text
  close $stream
  utl::info FLW 960 "wrote $sdc"
  exit
}

# TIMING MODEL
# One per mode, the functional one under the plain corner name. Port drivers
# are left out, since the model would count the clock port's driver into every
# arc. The committed partition constraints skip them when TOPAZ_VIEWS is set;
# the top's set them always, so the command is stubbed.
set mode $::env(HANDOFF_MODE)
set ::env(TOPAZ_VIEWS) 1
rename ::set_driving_cell ::handoff_set_driving_cell
proc ::set_driving_cell {args} {}
read_sdc $::env(TOPAZ_ROOT)/constraints/$level.$mode.sdc
rename ::set_driving_cell {}
rename ::handoff_set_driving_cell ::set_driving_cell
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNERS)
set name [expr {$mode eq "func" ? "${level}_$corner" : "${level}_${mode}_$corner"}]
source $::env(TOPAZ_ROOT)/flow/lib/derated_model.tcl
write_derated_model $corner $name $output/$name.lib
utl::info FLW 961 "wrote $output/$name.lib"
if {$corner ne "typ" || $mode ne "func"} {
  exit
}

# NETLISTS
# Cells without a signal pin (fill, decap, tap) are left out. Antenna diodes
# stay, since the SPEF holds their pins.
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
set physical {}
foreach master [dict values $masters] {
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals == 0} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells $physical $output/$level.v
write_verilog -include_pwr_gnd -remove_cells $physical $output/$level.pg.v

# ABSTRACT
set lef $output/$level.lef
write_abstract_lef -bloat_occupied_layers $lef

# ANTENNA AREAS
# The abstract has none. Each signal pin gets the summed gate and diffusion
# areas of the cell and macro pins on its net, as their LEF gives them.
set antenna {}
foreach file [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  if {![file exists $file]} continue
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      MACRO { set macro [lindex $words 1] }
      PIN { set pin [lindex $words 1] }
      ANTENNAGATEAREA - ANTENNADIFFAREA {
        dict set antenna $macro $pin [lindex $words 0] [lindex $words 1]
      }
    }
  }
  close $stream
}

set areas {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} continue
  set gate 0.0
  set diffusion 0.0
  foreach iterm [$net getITerms] {
    set macro [[[$iterm getInst] getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[dict exists $antenna $macro $pin ANTENNAGATEAREA]} {
      set gate [expr {$gate + [dict get $antenna $macro $pin ANTENNAGATEAREA]}]
    }
    if {[dict exists $antenna $macro $pin ANTENNADIFFAREA]} {
      set diffusion [expr {$diffusion + [dict get $antenna $macro $pin ANTENNADIFFAREA]}]
    }
  }
  dict set areas [$bterm getName] [list $gate $diffusion]
}

set stream [open $lef]
set lines [split [read $stream] "\n"]
close $stream
set stream [open $lef w]
set pin ""
set written 0
foreach line $lines {
  regexp {^  PIN (\S+)$} $line -> pin
  puts $stream $line
  if {[regexp {^    USE (SIGNAL|CLOCK) ;$} $line] && [dict exists $areas $pin]} {
    lassign [dict get $areas $pin] gate diffusion
    if {$diffusion > 0.0} {
      puts $stream [format "    ANTENNADIFFAREA %.4f ;" $diffusion]
    }
    if {$gate > 0.0} {
      puts $stream "    ANTENNAMODEL OXIDE1 ;"
      puts $stream [format "    ANTENNAGATEAREA %.4f ;" $gate]
    }
    incr written
  }
}
close $stream
if {$written != [dict size $areas]} {
  error "handoff_views: antenna areas for $written of [dict size $areas] signal pins of $lef"
}
utl::info FLW 962 "wrote $output/$level.v, $level.pg.v and $level.lef ($written pins with antenna areas)"

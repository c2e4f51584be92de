source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(TOPAZ_ROOT)/flow/lib/floorplan.tcl
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set failures 0
proc fail {message} {
  upvar #0 failures failures
  incr failures
  utl::warn FLW 910 "CHECK FAIL: $message"
}

# CONSTRAINTS
# A mode's SDC must read without a single warning (a name that matches nothing
# is one) and leave no endpoint, register or clock unconstrained.
set mode $::env(CHECK_MODE)
set sdc $::env(TOPAZ_ROOT)/constraints/$::env(DESIGN_NAME).$mode.sdc
utl::teeStringBegin
set error [catch {read_sdc $sdc} message]
set text [utl::teeStringEnd]
if {$error} { fail "$sdc does not read: $message" }
foreach line [split $text "\n"] {
  if {[regexp {\[(WARNING|ERROR) STA-} $line]} { fail "$sdc: $line" }
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

utl::teeStringBegin
check_setup -verbose -multiple_clock -no_clock -loops -generated_clocks
set text [string trim [utl::teeStringEnd]]
if {$text ne ""} { fail "check_setup in $mode: [lindex [split $text "\n"] 0]" }

# check_setup also lists endpoints that only an asynchronous input reaches,
# which its set_max_delay does bound; an endpoint without any timed path fails
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints
set text [string trim [utl::teeStringEnd]]
foreach line [lrange [split $text "\n"] 1 end] {
  set name [string trim $line]
  if {$name eq ""} continue
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {$pin eq "" || ![llength [find_timing_paths -to $pin -path_delay max]]} {
    fail "unconstrained endpoint in $mode: $name"
  }
}

# MACROS
# Each macro is fixed inside the core on the site grid, overlaps no other
# macro and has no row beneath it.
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set macros [lsearch -all -inline -not [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? $inst : ""}
}] ""]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} { fail "macro $name is not fixed" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % [$site getWidth] != 0} { fail "macro $name is off the site grid" }
  foreach other $macros {
    if {$other eq $inst || [string compare [$other getName] $name] < 0} continue
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      fail "macros $name and [$other getName] overlap"
    }
  }
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$box xMin] < [$rbox xMax] && [$rbox xMin] < [$box xMax] && [$box yMin] < [$rbox yMax] && [$rbox yMin] < [$box yMax]} {
      fail "row [$row getName] runs under macro $name"
      break
    }
  }
}

# SUPPLY PINS
# Every supply pin is on a supply net, and every supply pin shape of a macro
# is touched by a via of its net.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}

# Metal shapes of the vias of net that fall on a macro, as {layer x1 y1 x2 y2}
proc via_shapes {net macros} {
  set boxes [lmap inst $macros { $inst getBBox }]
  set shapes {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} continue
      set inside 0
      foreach box $boxes {
        if {[$sbox xMin] < [$box xMax] && [$box xMin] < [$sbox xMax] && [$sbox yMin] < [$box yMax] && [$box yMin] < [$sbox yMax]} {
          set inside 1
          break
        }
      }
      if {!$inside} continue
      set via [$sbox getBlockVia]
      if {$via eq "NULL"} { set via [$sbox getTechVia] }
      lassign [$sbox getViaXY] x y
      foreach shape [$via getBoxes] {
        set layer [$shape getTechLayer]
        if {[$layer getType] ne "ROUTING"} continue
        lappend shapes [list [$layer getName] [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] \
          [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]]
      }
    }
  }
  return $shapes
}

set vias {}
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {![dict exists $vias [$net getName]]} { dict set vias [$net getName] [via_shapes $net $macros] }
    set shapes [dict get $vias [$net getName]]
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer pin
      set layer [$layer getName]
      set reached 0
      foreach shape $shapes {
        lassign $shape shape_layer x1 y1 x2 y2
        if {$shape_layer eq $layer && $x1 < [$pin xMax] && [$pin xMin] < $x2 && $y1 < [$pin yMax] && [$pin yMin] < $y2} {
          set reached 1
          break
        }
      }
      if {!$reached} {
        fail "[$inst getName]/[[$iterm getMTerm] getName] shape on $layer at ([microns [$pin xMin]], [microns [$pin yMin]]) reaches no via"
      }
    }
  }
}

# Once every cell is legal, the grid itself must reach every instance
if {[string match "3_5*" [file tail $::env(CHECK_DB)]] || [string match "3_place*" [file tail $::env(CHECK_DB)]]} {
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} { fail "check_power_grid on $net: $message" }
  }
}

if {$failures} {
  utl::error FLW 911 "$failures placement check(s) failed on $::env(CHECK_DB) in mode $mode"
}
utl::info FLW 912 "placement checks passed on $::env(CHECK_DB) in mode $mode"

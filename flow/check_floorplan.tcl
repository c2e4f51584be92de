source $::env(TOPAZ_ROOT)/flow/lib/floorplan.tcl
read_db $::env(CHECK_DB)

# A test case may alter the database before the checks
if {[info exists ::env(CHECK_PATCH)] && $::env(CHECK_PATCH) ne ""} {
  source $::env(CHECK_PATCH)
}

set block [ord::get_db_block]
set level [$block getName]
set failures 0
proc check {condition message} {
  upvar #0 failures failures
  if {[uplevel 1 [list expr $condition]]} {
    utl::info FLW 920 "pass: $message"
  } else {
    incr failures
    utl::warn FLW 921 "FAIL: $message"
  }
}

# TARGETS
# utilization: percent of the rows' area; keepout: cell-free ring around each
# macro kind, in um (x y); layers: signal routing range; aspect: long side of
# the die over its short side
switch $level {
  topaz_ctx {
    set utilization 53.0
    set keepout {RM_IHPSG13_1P_256x32_c2_bm_bist {10.0 10.0}}
    set layers {Metal2 Metal5}
    set aspect 1.5
  }
  topaz_rx {
    set utilization 50.0
    set keepout {RM_IHPSG13_1P_256x48_c2_bm_bist {10.0 10.0} topaz_ctx {15.0 10.0}}
    set layers {Metal2 TopMetal1}
    set aspect 2.0
  }
  default { error "no floorplan targets for $level" }
}

# The die area goal is the one in the level's limits
set limits_file $::env(TOPAZ_ROOT)/signoff/$level.limits.toml
set limits [open $limits_file]
set limits_text [read $limits]
close $limits
if {![regexp {figure\s*=\s*"die_area_um2"\s*\n\s*max\s*=\s*([0-9.]+)} $limits_text -> area_goal]} {
  error "no die_area_um2 goal in $limits_file"
}

# OUTLINE
set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set ratio [expr {max($die_width, $die_height) / min($die_width, $die_height)}]
check {abs($ratio / $aspect - 1.0) <= 0.10} \
  [format "aspect %.2f:1 of the %.2f x %.2f um die (target %.1f:1 +-10%%)" $ratio $die_width $die_height $aspect]
set die_area [expr {$die_width * $die_height}]
check {$die_area <= $area_goal} [format "die area %.0f um2 (goal at most %.0f)" $die_area $area_goal]

# UTILIZATION
# Standard cells over the rows, which the floorplan cut away under macros,
# their keep-outs and the channels
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} continue
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set percent [expr {100.0 * $cell_area / $row_area}]
check {abs($percent - $utilization) <= 3.0} \
  [format "utilization %.1f%% of %.0f um2 of rows (target %.0f%% +-3)" $percent $row_area $utilization]

# KEEP-OUTS
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $keepout $master]} continue
  lassign [dict get $keepout $master] halo_x halo_y
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] - [dbu $halo_x] + 1}]
  set y1 [expr {[$box yMin] - [dbu $halo_y] + 1}]
  set x2 [expr {[$box xMax] + [dbu $halo_x] - 1}]
  set y2 [expr {[$box yMax] + [dbu $halo_y] - 1}]
  set clear 1
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox xMin] < $x2 && $x1 < [$rbox xMax] && [$rbox yMin] < $y2 && $y1 < [$rbox yMax]} { set clear 0; break }
  }
  check $clear "keep-out of $halo_x x $halo_y um around [$inst getName]"
}

# MACROS
proc macro_list {master} {
  set found [macros_of $master]
  return [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $found]
}
set core [$block getCoreArea]
if {$level eq "topaz_ctx"} {
  set srams [macro_list RM_IHPSG13_1P_256x32_c2_bm_bist]
  check {[llength $srams] == 2} "two CIR SRAMs"
  set srams [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $srams]
  lassign $srams lower upper
  check {[$lower getOrient] eq "MX"} "lower SRAM [$lower getName] in MX (is [$lower getOrient])"
  check {[$upper getOrient] eq "R0"} "upper SRAM [$upper getName] in R0 (is [$upper getOrient])"
  check {[[$lower getBBox] yMin] > [$core yMin] + [$core dy] / 2} "SRAMs in the north half"
} else {
  set srams [macro_list RM_IHPSG13_1P_256x48_c2_bm_bist]
  check {[llength $srams] == 4} "four sample buffer SRAMs"
  foreach sram $srams {
    check {[$sram getOrient] eq "MX"} "[$sram getName] in MX (is [$sram getOrient])"
    check {[[$sram getBBox] yMin] == [$core yMin]} "[$sram getName] on the south edge"
  }
  set partitions [macro_list topaz_ctx]
  check {[llength $partitions] == 4} "four partitions"
  set names [lmap inst $partitions { $inst getName }]
  check {$names eq [lsort -dictionary $names]} "partitions west to east in name order ($names)"
  foreach inst $partitions {
    check {[$inst getOrient] eq "R0"} "[$inst getName] in R0 (is [$inst getOrient])"
    check {[[$inst getBBox] yMax] == [$core yMax]} "[$inst getName] on the north edge"
  }
  foreach west [lrange $partitions 0 end-1] east [lrange $partitions 1 end] {
    set channel [microns [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    check {$channel > 0.0 && $channel <= 40.0} "channel of $channel um between [$west getName] and [$east getName]"
  }
}

# PIN SIDES
proc pin_side {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}
proc pin_x {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![llength [$bterm getBPins]]} { check 0 "pin $name is placed"; continue }
  if {$level eq "topaz_ctx"} {
    set expected south
  } elseif {[string match lane* $name] || $name in {core_clk core_rst_n}} {
    set expected south
  } elseif {[string match rpt_* $name] || [string match reg_* $name]} {
    set expected east
  } else {
    set expected west
  }
  set side [pin_side $bterm]
  if {$side ne $expected} { check 0 "pin $name on the $expected edge (is $side)" }
}
if {$level eq "topaz_ctx"} {
  check {abs([pin_x core_clk] - $middle) <= [dbu 5.0]} "core_clk at the middle of the south edge"
} else {
  set row_middle [expr {([[[lindex $partitions 0] getBBox] xMin] + [[[lindex $partitions end] getBBox] xMax]) / 2}]
  check {abs([pin_x core_clk] - $row_middle) <= [dbu 5.0]} "core_clk under the middle of the partition row"
  set order [list [pin_x lane0_clk] [pin_x lane1_clk] [pin_x core_clk] [pin_x lane2_clk] [pin_x lane3_clk]]
  check {$order eq [lsort -integer $order]} "south edge order lane 0, lane 1, core_clk, lane 2, lane 3"

  # Report and register pins beside the column east of the partition row, and
  # no pin within 60 um of an SRAM's keep-out, whose routing it would block
  set row_bottom [[[lindex $partitions 0] getBBox] yMin]
  set low {}
  set blocked {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || ![llength [$bterm getBPins]]} continue
    set name [$bterm getName]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {([string match rpt_* $name] || [string match reg_* $name]) && [$box yMin] < $row_bottom} { lappend low $name }
    set reach [dbu 60.0]
    set x1 [expr {[$box xMin] - $reach}]
    set y1 [expr {[$box yMin] - $reach}]
    set x2 [expr {[$box xMax] + $reach}]
    set y2 [expr {[$box yMax] + $reach}]
    foreach sram $srams {
      set sbox [$sram getBBox]
      if {[$sbox xMin] - [dbu 10.0] < $x2 && $x1 < [$sbox xMax] + [dbu 10.0] &&
          [$sbox yMin] - [dbu 10.0] < $y2 && $y1 < [$sbox yMax] + [dbu 10.0]} { lappend blocked $name }
    }
  }
  check {![llength $low]} "report and register pins beside the column ([llength $low] below the partition row)"
  check {![llength $blocked]} "no pin beside an SRAM ([llength $blocked] pins: [lrange $blocked 0 3])"
}

# ROUTING LAYERS
lassign $layers bottom top
check {$::env(MIN_ROUTING_LAYER) eq $bottom && $::env(MAX_ROUTING_LAYER) eq $top} \
  "signal routing $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER) (target $bottom to $top)"
set top_level [[[ord::get_db_tech] findLayer $top] getRoutingLevel]
set high 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  foreach shape [[$net getWire] getShapes] {
    set layer [$shape getTechLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} { incr high; break }
  }
}
check {$high == 0} "no signal wire above $top ($high nets)"

# SCAN CHAINS
source $::env(TOPAZ_ROOT)/flow/check_scan.tcl

if {$failures} {
  utl::error FLW 922 "$failures floorplan target(s) missed on $::env(CHECK_DB)"
}
utl::info FLW 923 "floorplan targets met on $::env(CHECK_DB)"

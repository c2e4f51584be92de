# Setup slack estimate if every late clock branch of the top's core tree were
# balanced to PROBE_TARGET ns at slow (the tree step's target, from the
# partition's mean latency): each register's arrival moves by the target
# minus its branch's mean arrival where that mean is more than 0.12 ns late,
# and each path's slack by the capture's move less the launch's. Paths within
# 1.6 ns of failing, up to six an endpoint. Used in runs/rx-eco-10.rst.
source [file join [file dirname [info script]] probe_session.tcl]
set T $::env(PROBE_TARGET)
set TOL 0.12
set block [ord::get_db_block]
proc is_gate {inst} { expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} }
proc clk_in {inst} {
  foreach it [$inst getITerms] {
    if {[$it isInputSignal] && [$it getNet] ne "NULL" && [[$it getNet] getSigType] eq "CLOCK"} { return $it }
  }
  return NULL
}
proc head_of {inst} {
  set cur $inst
  for {set d 0} {$d < 300} {incr d} {
    set it [clk_in $cur]
    if {$it eq "NULL"} { return NULL }
    set drv [[$it getNet] getFirstOutput]
    if {$drv eq "NULL"} { return ROOT }
    set di [$drv getInst]
    if {[is_gate $di] || [string match "clkbuf_regs_*" [$di getName]]} { return [$di getName] }
    set cur $di
  }
  return NULL
}
# branch means over register clock pins
array set sum {}; array set cnt {}; array set head {}
set part_ns 0
foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[is_gate $inst]} continue
  if {[[$inst getMaster] isBlock]} continue
  set h [head_of $inst]
  set head([$inst getName]) $h
  set a [get_property $pin arrival_max_rise]
  if {![info exists sum($h)]} { set sum($h) 0.0; set cnt($h) 0 }
  set sum($h) [expr {$sum($h)+$a}]; incr cnt($h)
}
array set delta {}
set late 0
foreach h [array names sum] {
  set m [expr {$sum($h)/$cnt($h)}]
  set d [expr {$T - $m}]
  if {$m - $T > $TOL} { set delta($h) $d; incr late } else { set delta($h) 0.0 }
}
puts "branches [array size sum], late [llength [lmap h [array names delta] {if {$delta($h)==0} continue; set h}]]"
# gate's own delta = delta of the branch it heads
proc d_of_inst {inst} {
  global head delta
  set name [$inst getName]
  if {[is_gate $inst]} {
    if {[info exists delta($name)]} { return $delta($name) }
    return 0.0
  }
  if {[info exists head($name)] && [info exists delta($head($name))]} { return $delta($head($name)) }
  return 0.0
}
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 6 -unique_paths_to_endpoint -slack_max 1.6]
puts "paths [llength $paths]"
array set worst_new {}; array set worst_old {}
foreach p $paths {
  set s [get_property $p slack]
  set sp [get_property $p startpoint]
  set ep [get_property $p endpoint]
  set dl 0.0; set dc 0.0
  catch { set dl [d_of_inst [sta::sta_to_db_inst [$sp instance]]] }
  catch { set dc [d_of_inst [sta::sta_to_db_inst [$ep instance]]] }
  set n [expr {$s + $dc - $dl}]
  set e [get_full_name $ep]
  if {![info exists worst_new($e)] || $n < $worst_new($e)} { set worst_new($e) $n; set why($e) [format "%s old %.3f dl %.3f dc %.3f" [get_full_name $sp] $s $dl $dc] }
  if {![info exists worst_old($e)] || $s < $worst_old($e)} { set worst_old($e) $s }
}
set neg 0; set negold 0; set tns 0.0
set l {}
foreach e [array names worst_new] {
  if {$worst_new($e) < 0} { incr neg; set tns [expr {$tns + $worst_new($e)}] }
  if {$worst_old($e) < 0} { incr negold }
  lappend l [list $worst_new($e) $e $why($e)]
}
puts "endpoints old<0 $negold  new<0 $neg  new TNS $tns"
foreach x [lrange [lsort -real -index 0 $l] 0 40] { puts [format "%.3f %s | %s" {*}$x] }
exit

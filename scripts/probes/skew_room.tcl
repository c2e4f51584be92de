# For each endpoint that misses setup at slow, the slack of the paths its
# register launches and its hold slack at slow: a capture with launch room is
# one that a delay cell at its own clock pin could mend. Used in
# runs/rx-eco-10.rst.
source [file join [file dirname [info script]] probe_session.tcl]
set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 0.0]
puts "failing endpoints [llength $ends]"
set rows {}
set items {}
foreach p $ends {
  set ep [get_property $p endpoint]
  lappend items [list [get_full_name [$ep instance]] [get_property $p slack]]
}
foreach item $items {
  lassign $item name s
  set cell [get_property [get_cells $name] ref_name]
  set ck [get_pins -quiet $name/CLK]
  if {$ck eq "" || [get_pins -quiet $name/D] eq ""} { lappend rows [list $s $name $cell - -]; continue }
  set lp [find_timing_paths -from $ck -path_delay max -sort_by_slack]
  set launch [expr {[llength $lp] ? [get_property [lindex $lp 0] slack] : 99}]
  set hp [find_timing_paths -to [get_pins $name/D] -path_delay min -sort_by_slack]
  set hold [expr {[llength $hp] ? [get_property [lindex $hp 0] slack] : 99}]
  lappend rows [list $s $name $cell $launch $hold]
}
set fixable 0
foreach r [lsort -real -index 0 $rows] {
  lassign $r s n c l h
  if {$l ne "-" && ($l - $s)/2.0 > -$s} { incr fixable }
  puts [format "%.3f %s %s launch %s hold(slow) %s" $s $n $c $l $h]
}
puts "fixable by leaf skew (launch-capture)/2 > deficit: $fixable"
exit

# REBUFFER CHAINS
# Setup repair can string rebuffer cells one behind another, each driving
# only the next, where together they only add delay: 60 of them (8 ns) stood
# on the worst global-route path of rx-route-3. Only such strings are taken
# out: a run of at least min_run rebuffer cells in which each drives the next
# alone. An earlier rule also took out every rebuffer driven by another one;
# on rx-route-4 that removed 192 cells after the tree step's last repair,
# among them buffers that split loads, and the worst slack went from -2.09 to
# -3.94 ns.
proc find_rebuffer_chains {{min_run 3}} {
  set block [ord::get_db_block]
  # next: rebuffer -> the rebuffer that is its only load
  set next [dict create]
  set has_previous [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match rebuffer* $name]} continue
    set output [[$inst findITerm X] getNet]
    if {$output eq "NULL" || [llength [$output getBTerms]] > 0} continue
    set sinks {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks [[$iterm getInst] getName]
      }
    }
    if {[llength $sinks] == 1 && [string match rebuffer* [lindex $sinks 0]]} {
      dict set next $name [lindex $sinks 0]
      dict set has_previous [lindex $sinks 0] 1
    }
  }
  # Each run starts at a rebuffer with a link out and none in
  set chained {}
  dict for {start following} $next {
    if {[dict exists $has_previous $start]} continue
    set run [list $start]
    set cell $start
    while {[dict exists $next $cell]} {
      set cell [dict get $next $cell]
      if {[dict exists $next $cell]} {
        lappend run $cell
      }
      if {[llength $run] > 1000} break
    }
    if {[llength $run] >= $min_run} {
      lappend chained {*}$run
    }
  }
  return $chained
}

proc remove_rebuffer_chains {{min_run 3}} {
  set chained [find_rebuffer_chains $min_run]
  utl::info FLW 940 "[llength $chained] chained rebuffer cells removed (runs of $min_run or more)"
  # remove_buffers without names strips every buffer, the clock tree too
  if {[llength $chained] > 0} {
    remove_buffers {*}$chained
  }
  return $chained
}

# RESET TREES
# Placement buffers a reset synchronizer's output for fanout alone, with the
# weakest buffer: on rx-route-2 the core reset crossed eleven sg13g2_buf_1
# with slews up to 1.5 ns and missed recovery by 1.05 ns at slow. Setup repair
# does not take recovery paths. This walks from each synchronizer's last
# stage, through the bypass gates in front of the tree, down every buffer of
# the tree, and gives each weaker buffer the drive named here. repair_design
# afterwards mends the nets whose load grew.
proc strengthen_reset_trees {pattern buffer} {
  set block [ord::get_db_block]
  set strong [[ord::get_db] findMaster $buffer]
  if {$strong eq "NULL"} {
    utl::error FLW 970 "no cell $buffer"
  }
  if {![regexp {_([0-9]+)$} $buffer -> target]} {
    utl::error FLW 974 "$buffer names no drive strength"
  }
  set queue {}
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend queue [list [$iterm getNet] 0]
      }
    }
  }
  if {[llength $queue] == 0} {
    utl::error FLW 971 "no reset synchronizer matches $pattern"
  }
  set seen [dict create]
  set swapped 0
  set buffers 0
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net depth
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set name [$master getName]
      set is_buffer [regexp {^sg13g2_buf_[0-9]+$} $name]
      # The first two levels are the inverter and the test bypass gate; past
      # them only buffers belong to the tree
      if {!$is_buffer && ($depth >= 2 || [$master isSequential])} continue
      set outputs [lsearch -all -inline [lmap it [$inst getITerms] {$it isOutputSignal}] 1]
      if {!$is_buffer && [llength $outputs] != 1} continue
      if {$is_buffer} {
        incr buffers
        if {[regexp {^sg13g2_buf_([0-9]+)$} $name -> drive] && $drive < $target && ![$inst isDoNotTouch]} {
          $inst swapMaster $strong
          incr swapped
        }
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend queue [list [$out getNet] [expr {$is_buffer ? $depth : $depth + 1}]]
        }
      }
    }
  }
  utl::info FLW 972 "reset trees from $pattern: $buffers buffers, $swapped of them given $buffer"
  return $swapped
}

# Root drive buffers of databases placed before the flow stopped marking them
# dont_touch: global_connect leaves such a cell's supply pins on no net
proc release_drive_buffers {} {
  set released 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch] && [[$inst getMaster] getName] eq "sg13g2_buf_16"} {
      $inst setDoNotTouch 0
      incr released
    }
  }
  utl::info FLW 973 "$released drive buffers released from dont_touch"
}

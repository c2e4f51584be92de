source $::env(TOPAZ_ROOT)/flow/lib/scan_trace.tcl
scan_read_plan
set block [ord::get_db_block]

# Lockup latches: the kit's low- and high-transparent latches, which nothing
# but the chains uses
proc scan_is_lockup {master} {
  return [regexp {^sg13g2_dl[lh]} [$master getName]]
}

# Lockup latch data inputs that a net reaches, through repair buffers
proc scan_lockup_inputs {net} {
  set inputs {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[scan_is_lockup $master] && [[$iterm getMTerm] getName] eq "D"} {
      lappend inputs $iterm
    } elseif {[scan_is_buffer $master]} {
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} { lappend inputs {*}[scan_lockup_inputs $output] }
    }
  }
  return $inputs
}

# FLIP-FLOPS
set plain 0
set lockups {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[scan_is_lockup $master]} {
    lappend lockups $inst
  } elseif {[$master isSequential] && ![$master isBlock] && [$master findMTerm SCD] eq "NULL"
      && ![scan_is_clock_gate $master]} {
    incr plain
  }
}
check {$plain == 0} "every flip-flop is a scan flip-flop ($plain are not)"

set flops [scan_flops]
set domain_count [dict create]
foreach inst $flops {
  set domain($inst) [scan_clock_port [[$inst findITerm CLK] getNet]]
  dict incr domain_count $domain($inst)
}
foreach inst $lockups {
  set domain($inst) [scan_clock_port [[$inst findITerm GATE_N] getNet]]
}
set ends [expr {[info exists ::scan_ends] ? $::scan_ends : {}}]

# CHAINS
# Each chain is followed from its scan_in port, SCD to Q and through lockup
# latches, D to Q, across any repair buffers, until it reaches a port
set lengths [dict create]
set chains_of [dict create]
foreach {bit port} $::scan_chains {
  set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
  set order {}
  while 1 {
    set sinks [scan_sinks $net]
    set data [concat [lsearch -all -inline $sinks *dbITerm] [scan_lockup_inputs $net]]
    set ports [lsearch -all -inline $sinks *dbBTerm]
    if {[llength $data] == 1 && ![llength $ports] && [[[lindex $data 0] getMTerm] getName] in {SCD D}} {
      set inst [[lindex $data 0] getInst]
      if {[info exists chain($inst)]} {
        set state "meets [$inst getName] a second time"
        break
      }
      set chain($inst) $bit
      lappend order $inst
      set net [[$inst findITerm Q] getNet]
      if {$net eq "NULL"} {
        set state "ends at the open output of [$inst getName]"
        break
      }
      continue
    }
    if {![llength $data] && [llength $ports] == 1} {
      set state "ends at [[lindex $ports 0] getName]"
    } else {
      set state "then stops at net [$net getName], which reaches [llength $data] scan inputs\
        and [llength $ports] scan ports"
    }
    break
  }
  set chain_flops {}
  foreach inst $order {
    if {![scan_is_lockup [$inst getMaster]]} { lappend chain_flops $inst }
  }
  set name "chain scan_in\[$bit\] to scan_out\[$bit\]"
  check {$state eq "ends at scan_out\[$bit\]"} "$name: [llength $chain_flops] flip-flops,\
    [expr {[llength $order] - [llength $chain_flops]}] lockup latches, $state"
  dict set lengths $bit [llength $chain_flops]
  if {![llength $chain_flops]} continue

  # Head and tail on the end domain, the flops between on the chain's own
  set end_port [expr {[dict exists $ends $bit] ? [dict get $ends $bit] : $port}]
  set segment $chain_flops
  if {$end_port ne $port} {
    set head [lindex $chain_flops 0]
    set tail [lindex $chain_flops end]
    check {[llength $chain_flops] > 2 && $domain($head) eq $end_port && $domain($tail) eq $end_port} \
      "$name: head [$head getName] and tail [$tail getName] on $end_port\
      ($domain($head), $domain($tail))"
    set segment [lrange $chain_flops 1 end-1]
  }
  set clocks [lsort -unique [lmap inst $segment { set domain($inst) }]]
  check {$clocks eq [list $port]} "$name: segment all on $port (clocked from [join $clocks {, }])"
  if {[llength $clocks] == 1} { dict lappend chains_of $clocks $bit }
  set last [[lindex $chain_flops end] getName]
  check {![scan_is_first_stage $last]} "$name: ends on $last, not on a synchronizer's first stage"

  # LOCKUP LATCHES
  # Where the chain passes from a flop of one clock to one of the end domain,
  # a latch on the first flop's clock must hold its bit through the high
  # phase. A latch anywhere else is not planned.
  set previous ""
  set between {}
  foreach inst $order {
    if {[scan_is_lockup [$inst getMaster]]} {
      lappend between $inst
      continue
    }
    if {$previous ne ""} {
      set from $domain($previous)
      set to $domain($inst)
      set passage "$name: from $from flop [$previous getName] to $to flop [$inst getName]"
      set latch_clocks [lmap latch $between { set domain($latch) }]
      if {$from ne $to && $to eq $end_port} {
        set found [expr {[llength $between] ? "latches on [join $latch_clocks {, }]" : "no latch"}]
        check {$latch_clocks eq [list $from] && ![scan_is_first_stage [$previous getName]]} \
          "$passage through one lockup latch on $from, not after a synchronizer's first stage ($found)"
      } elseif {[llength $between]} {
        check 0 "$passage needs no lockup latch ([llength $between] found)"
      }
    }
    set previous $inst
    set between {}
  }
}

set unchained {}
foreach inst $lockups {
  if {![info exists chain($inst)]} { lappend unchained [$inst getName] }
}
check {![llength $unchained]} "[llength $unchained] of [llength $lockups] lockup latches on no chain\
  [join [lrange $unchained 0 2] {, }]"

set unchained {}
foreach inst $flops {
  if {![info exists chain($inst)]} { lappend unchained [$inst getName] }
}
check {![llength $unchained]} "[llength $unchained] of [llength $flops] scan flip-flops on no chain\
  [join [lrange $unchained 0 2] {, }]"

# DOMAINS
set planned [dict create]
foreach {bit port} $::scan_chains {
  dict incr planned $port
}
dict for {port count} $domain_count {
  check {[dict exists $planned $port]} "$count scan flip-flops clocked from $port have a planned chain"
}
dict for {port count} $planned {
  set found [expr {[dict exists $chains_of $port] ? [llength [dict get $chains_of $port]] : 0}]
  check {$found == $count} "$port: $found chains (planned $count)"
}

# BALANCE
foreach group $::scan_balance {
  set values [lmap bit $group { dict get $lengths $bit }]
  set longest [tcl::mathfunc::max {*}$values]
  set shortest [tcl::mathfunc::min {*}$values]
  check {$longest - $shortest <= 0.1 * $longest} \
    "lengths of chains [join $group {, }] within 10% ([join $values {, }])"
}

# PARTITION CHAINS
foreach {name bits} $::scan_partitions {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    check 0 "partition $name is placed"
    continue
  }
  set clock [scan_clock_port [[$inst findITerm core_clk] getNet]]
  foreach bit $bits pin {0 1} {
    set input [$inst findITerm "scan_in\[$pin\]"]
    set reached [scan_sinks [[$block findBTerm "scan_in\[$bit\]"] getNet]]
    set output [[$inst findITerm "scan_out\[$pin\]"] getNet]
    set driven [expr {$output eq "NULL" ? {} : [lmap sink [scan_sinks $output] { $sink getName }]}]
    check {$reached eq [list $input] && $driven eq [list "scan_out\[$bit\]"] && $clock eq "core_clk"} \
      "chain scan_in\[$bit\] to scan_out\[$bit\] through $name chain $pin on $clock"
  }
}

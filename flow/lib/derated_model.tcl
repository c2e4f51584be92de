# DERATED TIMING MODELS
# write_timing_model times the block with the derates set aside (OpenSTA,
# MakeTimingModel::saveSdc). The top's derates reach the model's delay arcs
# (clock to output, input to output) but no setup or hold arc, so a model
# written alone hides the OCV on the data and clock paths inside the block
# behind every input's check. write_derated_model writes the model and then
# gives each setup and hold arc of an input the margin that the session's
# derates give, found the way the model finds its own: from an arrival at the
# input on the default arrival clock, the largest over the registers it
# reaches of
#   setup: data delay - clock latency + check   (late data, early clock)
#   hold:  clock latency - data delay + check   (late clock, early data)
# The same search is run once more without derates, and each of its margins
# must equal the model's own within ::derated_model_tolerance, or the model
# is not written. The session's derates are cleared on return.

set ::derated_model_tolerance 0.001 ;# ns

# Margins of every input that is no clock source, as a dict
# port -> related clock port -> timing type -> rise|fall (the input's edge) -> ns.
# Each input gets an arrival on the default arrival clock far outside the
# constraints' own (late for setup, early for hold), so that every register's
# worst path starts from it, and the offset is taken off again.
proc derated_model_margins {} {
  set offset 1000.0
  set clock [sta::default_arrival_clock]
  set margins [dict create]
  set clock_sources {}
  foreach each [all_clocks] {
    foreach source [get_property $each sources] {
      lappend clock_sources [get_full_name $source]
    }
  }
  foreach port [get_ports -filter "direction == input"] {
    set name [get_full_name $port]
    if {$name in $clock_sources} continue
    foreach pin [sta::get_port_pins_error pins $port] {
      sta::set_input_delay_cmd $pin rise_fall $clock rise NULL 0 0 max 1 [sta::time_ui_sta $offset]
      sta::set_input_delay_cmd $pin rise_fall $clock rise NULL 0 0 min 1 [sta::time_ui_sta [expr {-$offset}]]
    }
    foreach edge {rise fall} {
      set ends [find_timing_paths -${edge}_from $port -path_delay min_max \
        -group_path_count 10000000 -endpoint_path_count 1]
      foreach end $ends {
        if {[$end is_output_delay] || [$end is_unconstrained]} continue
        set target [$end target_clk_edge]
        if {$target eq "NULL" || $target eq ""} continue
        set tag [[[$end path] start_path] tag]
        if {![string match "* input port clock *" $tag]} {
          error "derated_model: [get_full_name [$end pin]] is reached first by another arrival at $name ($tag)"
        }
        set related {}
        foreach source [[$target clock] sources] {
          if {[get_property $source is_port]} {
            lappend related [get_full_name $source]
          }
        }
        if {[llength $related] == 0} continue
        set data [expr {[sta::time_sta_ui [$end data_arrival_time]]}]
        set latency [sta::time_sta_ui [$end target_clk_delay]]
        set check [sta::time_sta_ui [$end margin]]
        set clock_edge [expr {[$target transition] eq "^" || [$target transition] eq "rise" ? "rising" : "falling"}]
        if {[$end min_max] eq "max"} {
          set type setup_$clock_edge
          set margin [expr {$data - $offset - $latency + $check}]
        } else {
          set type hold_$clock_edge
          set margin [expr {$latency - ($data + $offset) + $check}]
        }
        foreach source $related {
          set key [list $name $source $type $edge]
          if {![dict exists $margins {*}$key] || $margin > [dict get $margins {*}$key]} {
            dict set margins {*}$key $margin
          }
        }
      }
    }
    # Back to the session's own arrivals
    foreach pin [sta::get_port_pins_error pins $port] {
      sta::unset_input_delay_cmd $pin rise_fall $clock rise min_max
    }
  }
  return $margins
}

# Read a model's setup and hold arcs (with margins = {}) or write them anew
# from margins. Returns the arcs read as a dict keyed like the margins.
proc derated_model_arcs {file {margins {}}} {
  set stream [open $file]
  set lines [split [read $stream] "\n"]
  close $stream
  set arcs [dict create]
  set pin ""
  set related ""
  set type ""
  set edge ""
  set out {}
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\) \{$} $line -> pin]} {
      set type ""
    } elseif {[regexp {^\s*timing\(\) \{$} $line]} {
      set related ""
      set type ""
      set edge ""
    } elseif {[regexp {^\s*related_pin : "([^"]+)";$} $line -> related]} {
    } elseif {[regexp {^\s*timing_type : (\S+);$} $line -> type]} {
      if {![regexp {^(setup|hold)_(rising|falling)$} $type]} { set type "" }
    } elseif {[regexp {^\s*(rise|fall)_constraint\(scalar\) \{$} $line -> edge]} {
    } elseif {$type ne "" && $edge ne "" && [regexp {^(\s*values\(")([-0-9.eE+]+)("\);)$} $line -> head value tail]} {
      set key [list $pin $related $type $edge]
      if {$related eq "" || [dict exists $arcs {*}$key]} {
        error "derated_model: $file: arc $key is not read as one scalar value"
      }
      dict set arcs {*}$key $value
      if {[dict size $margins]} {
        if {![dict exists $margins {*}$key]} {
          error "derated_model: $file: no margin found for arc $key"
        }
        set line [format "%s%.5f%s" $head [dict get $margins {*}$key] $tail]
      }
      set edge ""
    } elseif {[regexp {constraint\(} $line]} {
      error "derated_model: $file: a check table that is not scalar: [string trim $line]"
    }
    lappend out $line
  }
  if {[dict size $margins]} {
    set stream [open $file w]
    puts -nonewline $stream [join $out "\n"]
    close $stream
  }
  return $arcs
}

# Flatten a dict of margins or arcs to a dict of key -> value
proc derated_model_flat {nested} {
  set flat [dict create]
  dict for {pin a} $nested {
    dict for {related b} $a {
      dict for {type c} $b {
        dict for {edge value} $c {
          dict set flat [list $pin $related $type $edge] $value
        }
      }
    }
  }
  return $flat
}

# write_derated_model SCENE LIBRARY_NAME FILE
# DERATED_MODEL_PATCH names a test case, sourced once the model is written,
# that alters the model file (::derated_model_file) to show the check failing.
proc write_derated_model {scene library_name file} {
  write_timing_model -scene $scene -library_name $library_name $file
  if {[info exists ::env(DERATED_MODEL_PATCH)] && $::env(DERATED_MODEL_PATCH) ne ""} {
    set ::derated_model_file $file
    uplevel #0 [list source $::env(DERATED_MODEL_PATCH)]
  }
  set derated [derated_model_margins]
  unset_timing_derate
  set plain [derated_model_margins]
  set model [derated_model_flat [derated_model_arcs $file]]
  set found [derated_model_flat $plain]

  # Without derates the search must give the model's own arcs
  set worst 0.0
  dict for {key value} $model {
    if {![dict exists $found $key]} {
      error "derated_model: the model's arc $key was not found by the search"
    }
    set worst [expr {max($worst, abs($value - [dict get $found $key]))}]
  }
  dict for {key value} $found {
    if {![dict exists $model $key]} {
      error "derated_model: the search found arc $key, which the model does not hold"
    }
  }
  if {$worst > $::derated_model_tolerance} {
    error [format "derated_model: the search differs from the model by up to %.4f ns" $worst]
  }

  derated_model_arcs $file $derated
  set largest 0.0
  set largest_key ""
  dict for {key value} [derated_model_flat $derated] {
    set change [expr {$value - [dict get $model $key]}]
    if {$change > $largest} {
      set largest $change
      set largest_key $key
    }
  }
  utl::info FLW 948 [format "%s: %d setup and hold arcs carry the derates (search within %.4f ns of the model without them; largest change +%.3f ns, %s)" \
    [file tail $file] [dict size $model] $worst $largest $largest_key]
}

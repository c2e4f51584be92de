# Moves the setup arc of core_rst_n in a written timing model 0.01 ns later, as
# a model would read whose arcs the derated model's search does not reproduce.
set stream [open $::derated_model_file]
set text [read $stream]
close $stream
set start [string first {pin("core_rst_n")} $text]
if {$start < 0} { error "model_arc_shifted: no pin core_rst_n in $::derated_model_file" }
if {![regexp -start $start -indices {timing_type : setup_rising;\s+rise_constraint\(scalar\) \{\s+values\("([-0-9.]+)"\)} $text -> range]} {
  error "model_arc_shifted: no setup arc on core_rst_n"
}
lassign $range first last
set value [string range $text $first $last]
set text [string replace $text $first $last [format "%.5f" [expr {$value + 0.01}]]]
set stream [open $::derated_model_file w]
puts -nonewline $stream $text
close $stream
puts "model fault: core_rst_n setup arc moved from $value to [format %.5f [expr {$value + 0.01}]] ns"

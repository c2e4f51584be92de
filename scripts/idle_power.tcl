# DESIGN
foreach liberty $::env(POWER_LIBERTY) {
  read_liberty $liberty
}
foreach netlist $::env(POWER_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(POWER_TOP)

# PARASITICS
# Top nets, then each partition copy under its own path
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  lassign $::env(POWER_SPEF) top_spef partition_spef
  read_spef $top_spef
  foreach partition [get_cells -filter "ref_name == topaz_ctx" *] {
    read_spef -path [get_full_name $partition] $partition_spef
  }
  report_parasitic_annotation
}

# CLOCKS AND MODE
foreach {port period} $::env(POWER_CLOCKS) {
  create_clock -name $port -period $period [get_ports $port]
}
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ACTIVITY
# Each activity file calls these for every annotated cell and input port
proc annotate {path activities} {
  set cell [get_cells -quiet $path]
  if {[llength $cell] != 1} {
    error "no single cell $path"
  }
  foreach pin [get_pins -of_objects $cell] {
    set port [get_property $pin lib_pin_name]
    if {[dict exists $activities $port]} {
      lassign [dict get $activities $port] density duty
      set_power_activity -pins $pin -density $density -duty $duty
      incr ::annotated_pins
    }
  }
  incr ::annotated_cells
}

proc annotate_input {port density duty} {
  set_power_activity -input_ports [get_ports $port] -density $density -duty $duty
  incr ::annotated_inputs
}

# POWER PER STIMULUS
foreach {stimulus activity_file} $::env(POWER_ACTIVITY) {
  set ::annotated_cells 0
  set ::annotated_pins 0
  set ::annotated_inputs 0
  source $activity_file
  puts "ANNOTATED $stimulus cells $::annotated_cells pins $::annotated_pins inputs $::annotated_inputs"
  puts "POWER $stimulus"
  report_power -digits 6
}
puts "POWER DONE"

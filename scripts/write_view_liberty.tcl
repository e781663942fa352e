# One corner's timing model of the signed database with the sign-off extraction of that corner: the
# model's arcs as write_timing_model lays them out, and their figures from timing of the same session.
foreach name {ODB LIBERTY SPEF SDC MODEL FIGURES} {
  if {![info exists ::env(VIEW_$name)]} { error "VIEW_$name is not set" }
}

foreach liberty $::env(VIEW_LIBERTY) { read_liberty $liberty }
read_db $::env(VIEW_ODB)

source [file join [file dirname [info script]] view_constraints.tcl]
set port_clocks [read_view_constraints $::env(VIEW_SDC)]
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

write_timing_model -library_name modulation_engine -cell_name modulation_engine $::env(VIEW_MODEL)

# figures
# write_timing_model leaves out the derates and counts an output's own wire into the driver's load
# twice, so every figure of the model is timed here again with both as sign-off has them. Margins
# count without uncertainty, as the model's checks do.
set model [open $::env(VIEW_MODEL)]
set loads {}
foreach {-> values} [regexp -all -inline {index_1\("([^"]*)"\)} [read $model]] {
  foreach load [split $values ", "] { if {$load ne ""} { lappend loads [expr {$load}] } }
}
close $model
set loads [lsort -real -unique $loads]

set_clock_uncertainty 0 [all_clocks]
dict for {name clock} $port_clocks {
  set port [get_ports $name]
  if {[get_property $port direction] eq "input"} {
    set_input_delay 0 -clock $clock $port
  } else {
    set_output_delay 0 -clock $clock $port
  }
}

set figures [open $::env(VIEW_FIGURES) w]
dict for {name clock} $port_clocks {
  set port [get_ports $name]
  if {[get_property $port direction] ne "input"} continue
  set slacks [port_slacks $port {slack_max_rise slack_max_fall slack_min_rise slack_min_fall}]
  puts $figures "input $name $clock [get_property [get_clocks $clock] period] $slacks"
}

# A load set after the SPEF is timed wrongly until the SPEF is read again.
foreach load $loads {
  set_load $load [all_outputs]
  read_spef $::env(VIEW_SPEF)
  dict for {name clock} $port_clocks {
    set port [get_ports $name]
    if {[get_property $port direction] ne "output"} continue
    set slacks [port_slacks $port {slack_max_rise slack_max_fall slack_min_rise slack_min_fall}]
    puts $figures "output $name $clock [get_property [get_clocks $clock] period] $load $slacks"
  }
}
close $figures

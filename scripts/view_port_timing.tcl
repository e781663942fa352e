# Port timing of the signed database at one corner, for the view check. Each port of PORTS (pairs of a
# glob and a clock) gets a zero delay against its clock, and the session prints one "port" line for
# each with the worst setup and hold slack by edge, in ns.
foreach name {ODB LIBERTY SPEF SDC PORTS} {
  if {![info exists ::env(VIEW_$name)]} { error "VIEW_$name is not set" }
}

foreach liberty $::env(VIEW_LIBERTY) { read_liberty $liberty }
read_db $::env(VIEW_ODB)

# The port delays come next with a zero delay each.
source [file join [file dirname [info script]] view_constraints.tcl]
read_view_constraints $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# margins count without uncertainty, as the model's checks do
set_clock_uncertainty 0 [all_clocks]

set ports {}
foreach {pattern clock} $::env(VIEW_PORTS) {
  foreach port [get_ports $pattern] {
    if {[get_property $port direction] eq "input"} {
      set_input_delay 0 -clock $clock $port
    } else {
      set_output_delay 0 -clock $clock $port
    }
    lappend ports $port $clock
  }
}

read_spef $::env(VIEW_SPEF)

foreach {port clock} $ports {
  set slacks [port_slacks $port {slack_max_rise slack_max_fall slack_min_rise slack_min_fall}]
  puts "port [get_full_name $port] [get_property $port direction] $clock [get_property [get_clocks $clock] period] $slacks"
}

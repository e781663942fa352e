# The constraints of a view SDC without drivers and port delays, and the clock of each delayed port.
# Drivers stay out, because the model counts a clock port's driving cell into every arc from it. The
# port delays stay out as well, so that zero delays can take their place, as OpenSTA crashes some time
# after an input delay that had a reference pin is deleted.
proc read_view_constraints {path} {
  set source [open $path]
  set constraints [file tempfile constraints_file .sdc]
  set port_clocks {}
  foreach line [split [read $source] "\n"] {
    if {[regexp {^set_(input|output)_delay .*-clock (\S+) .*-max .*\[get_ports (.*)\]$} $line -> direction clock ports]} {
      foreach port [get_ports [lindex $ports 0]] { dict set port_clocks [get_full_name $port] $clock }
    }
    if {[regexp {^(set_driving_cell|set_input_delay|set_output_delay) } $line]} continue
    puts $constraints $line
  }
  close $source
  close $constraints
  read_sdc $constraints_file
  file delete $constraints_file
  return $port_clocks
}

# An unconnected port has no path, which OpenSTA reports as a slack of zero.
proc port_slacks {port properties} {
  set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
  set connected [expr {$net ne "NULL" && [llength [$net getITerms]] > 0}]
  set slacks {}
  foreach property $properties {
    lappend slacks [expr {$connected ? [get_property $port $property] : 1e30}]
  }
  return $slacks
}

# Setup and hold slack at each endpoint of an ECO's changed logic, at one corner, with the sign-off
# extraction of that corner.
foreach name {ODB SDC MODE CORNER SPEF LIBERTY PINS} {
  if {![info exists ::env(ECO_$name)]} { error "ECO_$name is not set" }
}

foreach liberty $::env(ECO_LIBERTY) { read_liberty $liberty }
read_db $::env(ECO_ODB)
read_spef $::env(ECO_SPEF)
set ::env(SIGNOFF_MODE) $::env(ECO_MODE)
set clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]

set names [split [string trim [read [open $::env(ECO_PINS)]]] \n]
if {$names eq ""} { error "no pin in $::env(ECO_PINS)" }
foreach name $names {
  set pin [get_pins $name]
  if {$pin eq ""} { error "no pin $name" }
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -path_delay $delay -to $pin]
    if {$paths eq ""} {
      puts [format "%s %s %s none" $::env(ECO_CORNER) $check $name]
      continue
    }
    # the path objects do not outlive the next search, so the slack is read first
    set slack [sta::time_sta_ui [[lindex $paths 0] slack]]
    sta::redirect_string_begin
    report_checks -path_delay $delay -to $pin -format full -digits 3
    set text [sta::redirect_string_end]
    if {![regexp {Startpoint: (\S+)} $text -> start]} { error "no startpoint for $name" }
    puts [format "%s %s %s %.3f from %s" $::env(ECO_CORNER) $check $name $slack $start]
  }
}

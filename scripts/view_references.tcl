# Prints the reference pin that at_mean_arrival picks for each clock of one mode, with the mean clock
# arrival and the pin's own latency at every corner, as "reference CLOCK PIN" and "arrival CLOCK CORNER
# MEAN PIN" lines in ns.
foreach name {ODB SDC MODE CORNERS} {
  if {![info exists ::env(VIEW_$name)]} { error "VIEW_$name is not set" }
}

define_corners {*}[dict keys $::env(VIEW_CORNERS)]
dict for {corner files} $::env(VIEW_CORNERS) {
  foreach liberty [lrange $files 1 end] { read_liberty -corner $corner $liberty }
}
read_db $::env(VIEW_ODB)
dict for {corner files} $::env(VIEW_CORNERS) {
  read_spef -corner $corner [lindex $files 0]
}

set ::env(SIGNOFF_MODE) $::env(VIEW_MODE)
set clock_tree_built 1
source $::env(VIEW_SDC)

foreach clock {core_clk fabric_clk} {
  set words [at_mean_arrival $clock]
  if {[llength $words] != 4} { error "at_mean_arrival $clock gave no reference pin: $words" }
  set pin [lindex $words 3]
  puts "reference $clock [get_full_name $pin]"
  set latencies [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] $clock]
  dict for {corner files} $::env(VIEW_CORNERS) {
    set mean [mean_clock_arrival $clock $corner]
    set own [sta::time_sta_ui [dict get $latencies $corner]]
    puts [format "arrival %s %s %.4f %.4f" $clock $corner $mean $own]
  }
}

# Load on every used SRAM output and the setup slack of its read path, at one corner, with the
# sign-off extraction of that corner, largest first. Fails where a load exceeds SRAM_LOAD_SHARE of the
# macro's limit.
foreach name {ODB SDC MODE CORNER SPEF LIBERTY LOAD_SHARE} {
  if {![info exists ::env(SRAM_$name)]} { error "SRAM_$name is not set" }
}

foreach liberty $::env(SRAM_LIBERTY) { read_liberty $liberty }
read_db $::env(SRAM_ODB)
read_spef $::env(SRAM_SPEF)
set ::env(SIGNOFF_MODE) $::env(SRAM_MODE)
set clock_tree_built 1
source $::env(SRAM_SDC)
set_propagated_clock [all_clocks]
set_cmd_units -capacitance fF

set rows {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[llength [[$iterm getNet] getITerms]] < 2 && [llength [[$iterm getNet] getBTerms]] == 0} continue
    set name [$inst getName]/[[$iterm getMTerm] getName]
    set pin [get_pins $name]
    sta::redirect_string_begin
    report_check_types -max_capacitance -net [get_full_name [get_nets -of_objects $pin]] -digits 3
    set text [sta::redirect_string_end]
    if {![regexp "[string map {[ \\[ ] \\]} $name]\\s+(\\S+)\\s+(\\S+)" $text -> limit load]} {
      error "no capacitance check for $name"
    }
    set paths [find_timing_paths -path_delay max -through $pin]
    set slack [expr {$paths eq "" ? "none" : [format %.3f [sta::time_sta_ui [[lindex $paths 0] slack]]]}]
    lappend rows [list $name $load $limit $slack]
  }
}
if {$rows eq ""} { error "no SRAM output in $::env(SRAM_ODB)" }
set over 0
foreach row [lsort -real -decreasing -index 1 $rows] {
  lassign $row name load limit slack
  puts [format "%s %s %.2f fF %.0f%% of %.0f fF setup %s" $::env(SRAM_CORNER) $name $load \
    [expr {100.0 * $load / $limit}] $limit $slack]
  if {$load > $::env(SRAM_LOAD_SHARE) * $limit} { incr over }
}
set share [format %.0f [expr {100.0 * $::env(SRAM_LOAD_SHARE)}]]
if {$over} {
  puts "FAIL: $over of [llength $rows] SRAM outputs carry more than $share% of their limit"
  exit 1
}
puts "PASS: [llength $rows] SRAM outputs within $share% of their limit"

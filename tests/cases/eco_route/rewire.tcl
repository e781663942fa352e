source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_input.odb 6_eco_input.sdc
source [file join [file dirname [file normalize [info script]]] .. .. .. flow scripts eco_route.tcl]
set block [ord::get_db_block]
set work $::env(ECO_ROUTE_WORK)
file mkdir $work
write_def $work/before.def

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  return [expr {hypot($ax - $bx, $ay - $by)}]
}

proc driver {net} {
  set drivers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }]
  return [expr {[llength $drivers] == 1 && [llength [$net getBTerms]] == 0 ? [lindex $drivers 0] : ""}]
}

proc loads {net} {
  lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}

# ordinary logic nets: one cell drives them, a few cells read them, no clock, tie or spare
set sources {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [string match spare_* [$net getName]]} continue
  set inst [driver $net]
  if {$inst eq "" || [string match spare_* [$inst getName]] || [string match *tie* [[$inst getMaster] getName]]} continue
  set count [llength [loads $net]]
  if {$count == 0 || $count >= 6} continue
  if {[lsearch -exact [lmap iterm [$net getITerms] { [$iterm getMTerm] getName }] CLK] >= 0} continue
  lappend sources $net
}
lassign [lmap value $::env(ECO_ROUTE_REACH) { ord::microns_to_dbu $value }] near far
utl::info FLW 900 "[llength $sources] candidate nets, reach [join $::env(ECO_ROUTE_REACH) -] um"

# the net whose driver lies nearest the middle of the reach from an instance
proc far_net {inst exclude} {
  upvar near near far far sources sources
  set best ""
  foreach net $sources {
    if {$net in $exclude} continue
    set length [distance [driver $net] $inst]
    if {$length < $near || $length > $far} continue
    set score [expr {abs($length - ($near + $far) / 2.0)}]
    if {$best eq "" || $score < $best_score} {
      set best $net
      set best_score $score
    }
  }
  if {$best eq ""} { utl::error FLW 901 "no net within reach of [$inst getName]" }
  return $best
}

set touched [dict create]
proc attach {iterm net} {
  upvar touched touched
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] $old
    $iterm disconnect
  }
  $iterm connect $net
  dict set touched [$net getName] $net
  utl::info FLW 902 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] from\
    [expr {$old eq "NULL" ? "nothing" : [$old getName]}] to [$net getName]"
}

# Loads spread over the design move to nets driven from within the reach.
set moves $::env(ECO_ROUTE_MOVES)
set candidates {}
foreach net $sources {
  foreach iterm [loads $net] {
    if {![string match spare_* [[$iterm getInst] getName]]} { lappend candidates $iterm }
  }
}
set candidates [lsort -command {apply {{a b} {
  string compare "[[$a getInst] getName]/[[$a getMTerm] getName]" "[[$b getInst] getName]/[[$b getMTerm] getName]"
}}} $candidates]
for {set index 0} {$index < $moves} {incr index} {
  set iterm [lindex $candidates [expr {$index * [llength $candidates] / $moves + [llength $candidates] / (2 * $moves)}]]
  set inst [$iterm getInst]
  set exclude [list [$iterm getNet]]
  foreach other [$inst getITerms] {
    if {[$other getNet] ne "NULL"} { lappend exclude [$other getNet] }
  }
  attach $iterm [far_net $inst $exclude]
}

# Free spare gates take their inputs from nets within the reach and drive a load moved to them.
set spares {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  if {![regexp {^sg13g2_(inv|nand2|nor2|a21oi|o21ai|xnor2)_1$} [[$inst getMaster] getName]]} continue
  set free 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set free 0 }
  }
  if {$free} { lappend spares $inst }
}
set spares [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $spares]
set count $::env(ECO_ROUTE_SPARES)
for {set index 0} {$index < $count} {incr index} {
  set inst [lindex $spares [expr {$index * [llength $spares] / $count}]]
  $inst setDoNotTouch 0
  set used {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set tie [$iterm getNet]
    if {$tie ne "NULL"} { $tie setDoNotTouch 0 }
    set net [far_net $inst $used]
    lappend used $net
    attach $iterm $net
  }
  set output [odb::dbNet_create $block eco_route_spare_$index]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { $iterm connect $output }
  }
  dict set touched [$output getName] $output
  set load [lindex [loads [far_net $inst $used]] 0]
  attach $load $output
  $inst setDoNotTouch 1
}

# routing
set nets [dict values $touched]
foreach net $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set handle [open $work/touched.txt w]
puts $handle [join [lsort [dict keys $touched]] \n]
close $handle
set start [clock milliseconds]
route_held_nets $nets $work/route
utl::info FLW 903 [format "route_held_nets took %.1f s for %d nets" \
  [expr {([clock milliseconds] - $start) / 1000.0}] [llength $nets]]

# lengths of the rerouted nets
foreach net $nets {
  set length 0
  foreach shape [expr {[$net getWire] eq "NULL" ? {} : [wire_shapes [$net getWire]]}] {
    if {[lindex $shape 0] eq "via"} continue
    lassign $shape layer x1 y1 x2 y2
    incr length [expr {max($x2 - $x1, $y2 - $y1)}]
  }
  utl::info FLW 904 [format "%s %.1f um" [$net getName] [ord::dbu_to_microns $length]]
}

# The bad case moves one end of a held net's first segment by one grid step, as a router that
# nudged a neighbour would.
if {$::env(ECO_ROUTE_CASE) eq "bad"} {
  set victim ""
  foreach net [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} [$block getNets]] {
    if {[dict exists $touched [$net getName]] || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    set victim $net
    break
  }
  set lines [wiring_lines $victim]
  set index [lsearch -index 0 $lines point]
  lset lines $index 1 [expr {[lindex $lines $index 1] + [[[ord::get_db] getTech] getManufacturingGrid]}]
  set vias [dict create]
  foreach line $lines {
    if {[lindex $line 0] eq "via"} { dict set vias [lindex $line 1] [via_lines [$block findVia [lindex $line 1]]] }
  }
  odb::dbWire_destroy [$victim getWire]
  encode_wiring $victim $lines $vias
  utl::info FLW 905 "held net [$victim getName] changed"
}

write_def $work/after.def
write_db $work/after.odb

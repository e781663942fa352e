source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_input.odb 6_eco_input.sdc
package require json
set block [ord::get_db_block]
set patch [json::json2dict [read [open $::env(ECO_PATCH)]]]
set report [open $::env(REPORTS_DIR)/6_spare_eco.rpt w]

# free spares by kind
# A spare is free while no output drives a net and every input is still on a tie of its group, or
# open for a diode.
proc spare_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} { return 0 }
    } elseif {$net eq "NULL"} {
      if {[[$inst getMaster] getName] ne [lindex [split $::env(SPARE_DIODE) :] 0]} { return 0 }
    } elseif {$pin ne "CLK" && ![string match spare_* [$net getName]]} {
      return 0
    }
  }
  return 1
}

set free [dict create]
foreach inst [$block getInsts] {
  if {![string match $::env(SPARE_PATTERN) [$inst getName]]} continue
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_tie* $master]} continue
  if {[spare_free $inst]} {
    dict lappend free $master $inst
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The database keeps bus brackets escaped in names that the netlist writes plain.
proc db_name {name} { string map {[ \\[ ] \\]} $name }

proc net_named {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} { set net [$block findNet [db_name $name]] }
  if {$net eq "NULL"} { utl::error FLW 971 "patch net $name is not in the database" }
  return $net
}

proc inst_named {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { set inst [$block findInst [db_name $name]] }
  if {$inst eq "NULL"} { utl::error FLW 972 "patch instance $name is not in the database" }
  return $inst
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# patch elements
# Each gate and register of the patch is one element. Its known neighbours are the drivers of the
# database nets it reads and the instances whose pins it feeds.
set elements {}
set kinds [dict create]
set reads [dict create]
foreach gate [dict get $patch gates] {
  set id [dict get $gate id]
  lappend elements $id
  dict set kinds $id [dict get $gate cell]
  dict set reads $id [dict get $gate pins]
}
foreach register [dict get $patch registers] {
  set id [dict get $register name]
  lappend elements $id
  dict set kinds $id [dict get $register cell]
  dict set reads $id [dict get $register pins]
}

set neighbours [dict create]
foreach id $elements {
  dict set neighbours $id {}
}
proc add_neighbour {id source} {
  upvar neighbours neighbours
  if {[dict exists $source net]} {
    set driver [net_driver [net_named [dict get $source net]]]
    if {$driver ne ""} { dict lappend neighbours $id [list inst $driver] }
  } elseif {[dict exists $source gate]} {
    dict lappend neighbours $id [list element [dict get $source gate]]
  } elseif {[dict exists $source register]} {
    dict lappend neighbours $id [list element [dict get $source register]]
  }
}
dict for {id pins} $reads {
  dict for {pin source} $pins {
    add_neighbour $id $source
    foreach key {gate register} {
      if {[dict exists $source $key]} {
        dict lappend neighbours [dict get $source $key] [list element $id]
      }
    }
  }
}
foreach endpoint [dict get $patch endpoints] {
  set inst [inst_named [dict get $endpoint instance]]
  set source [dict get $endpoint from]
  foreach key {gate register} {
    if {[dict exists $source $key]} {
      dict lappend neighbours [dict get $source $key] [list inst $inst]
    }
  }
}

# spare choice
# Each element is first given the place that balances its neighbours, the database instances it reads
# or feeds staying where they are, by repeated averaging. That place serves an element whose loads
# are not yet placed.
proc mean_place {places} {
  set xs [lmap place $places { lindex $place 0 }]
  set ys [lmap place $places { lindex $place 1 }]
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

set fixed [dict create]
set all_fixed {}
foreach id $elements {
  set places {}
  foreach neighbour [dict get $neighbours $id] {
    lassign $neighbour kind object
    if {$kind eq "inst"} { lappend places [centre $object] }
  }
  dict set fixed $id $places
  lappend all_fixed {*}$places
}
if {$all_fixed eq ""} { utl::error FLW 973 "the patch has no database neighbour" }
set estimate [dict create]
foreach id $elements {
  set places [dict get $fixed $id]
  dict set estimate $id [mean_place [expr {$places eq "" ? $all_fixed : $places}]]
}
for {set round 0} {$round < 50} {incr round} {
  foreach id $elements {
    set places {}
    foreach neighbour [dict get $neighbours $id] {
      lassign $neighbour kind object
      lappend places [expr {$kind eq "inst" ? [centre $object] : [dict get $estimate $object]}]
    }
    dict set estimate $id [mean_place $places]
  }
}

# loads of each element
set loads [dict create]
foreach id $elements {
  dict set loads $id {}
}
dict for {id pins} $reads {
  dict for {pin source} $pins {
    foreach key {gate register} {
      if {[dict exists $source $key]} { dict lappend loads [dict get $source $key] [list element $id] }
    }
  }
}
foreach endpoint [dict get $patch endpoints] {
  set source [dict get $endpoint from]
  foreach key {gate register} {
    if {[dict exists $source $key]} {
      dict lappend loads [dict get $source $key] [list inst [inst_named [dict get $endpoint instance]]]
    }
  }
}

# Elements whose loads are all placed go first, from the endpoints back, each to the free spare of its
# kind nearest its loads. Where a loop through a new register leaves none such, the element with the
# most placed loads goes next, and an element with no placed load goes to its balance point.
set placed [dict create]
set remaining $elements
while {[llength $remaining]} {
  set chosen ""
  set chosen_count -1
  foreach id $remaining {
    set places {}
    foreach load [dict get $loads $id] {
      lassign $load kind object
      if {$kind eq "inst"} {
        lappend places [centre $object]
      } elseif {[dict exists $placed $object]} {
        lappend places [centre [dict get $placed $object]]
      }
    }
    set complete [expr {[llength $places] == [llength [dict get $loads $id]] && [llength $places] > 0}]
    if {$complete || [llength $places] > $chosen_count} {
      set chosen $id
      set chosen_count [llength $places]
      set target [expr {$places eq "" ? [dict get $estimate $id] : [mean_place $places]}]
      if {$complete} break
    }
  }
  set remaining [lsearch -all -inline -not -exact $remaining $chosen]
  set kind [dict get $kinds $chosen]
  if {![dict exists $free $kind] || [llength [dict get $free $kind]] == 0} {
    utl::error FLW 974 "no free spare $kind for patch element $chosen"
  }
  lassign $target tx ty
  set best ""
  foreach inst [dict get $free $kind] {
    lassign [centre $inst] x y
    set distance [expr {hypot($x - $tx, $y - $ty)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $best]
  dict set placed $chosen $best
}

# rewiring
# The router needs the incremental state before any connection changes, so that it reroutes
# exactly the nets that the edits touch.
source $::env(FASTROUTE_TCL)
source [file join [file dirname [info script]] route_layers.tcl]
global_route -start_incremental

set touched [dict create]
proc touch {net} {
  upvar touched touched
  if {$net ne "NULL"} { dict set touched [$net getName] $net }
}

proc release {inst} {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [string match spare_* [$net getName]]} { $net setDoNotTouch 0 }
  }
}

proc attach {iterm net} {
  upvar touched touched
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
    set old_name [$old getName]
    if {[llength [$old getITerms]] <= 1 && [llength [$old getBTerms]] == 0 && [string match spare_* $old_name]} {
      foreach other [$old getITerms] {
        set tie [$other getInst]
        $tie setDoNotTouch 0
        $other disconnect
        $tie setDoNotTouch 1
      }
      odb::dbNet_destroy $old
      dict unset touched $old_name
    }
  }
  $iterm connect $net
  touch $net
}

# output nets first, so that any source can be found
set outputs [dict create]
foreach gate [dict get $patch gates] {
  set id [dict get $gate id]
  set inst [dict get $placed $id]
  release $inst
  set net [odb::dbNet_create $block "eco_${id}_net"]
  [$inst findITerm [dict get $gate output]] connect $net
  dict set outputs $id $net
  touch $net
}
set register_index 0
foreach register [dict get $patch registers] {
  set id [dict get $register name]
  set inst [dict get $placed $id]
  release $inst
  set net [odb::dbNet_create $block "eco_register_${register_index}_q"]
  incr register_index
  [$inst findITerm Q] connect $net
  dict set outputs $id $net
  touch $net
}

proc source_net {source} {
  upvar outputs outputs
  if {[dict exists $source net]} { return [net_named [dict get $source net]] }
  if {[dict exists $source gate]} { return [dict get $outputs [dict get $source gate]] }
  if {[dict exists $source register]} { return [dict get $outputs [dict get $source register]] }
  utl::error FLW 975 "patch source $source is not supported"
}

# A database net already at the library's fanout limit passes the new load to another net of its
# buffer tree, which carries the same signal, the one with room nearest the spare.
proc is_buffer {inst} { string match sg13g2_buf_* [[$inst getMaster] getName] }

proc net_loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return $count
}

proc roomy_net {net inst} {
  if {[net_loads $net] < $::env(SPARE_MAX_FANOUT)} { return $net }
  set root $net
  while {[set driver [net_driver $root]] ne "" && [is_buffer $driver]} {
    set root [[$driver findITerm A] getNet]
  }
  lassign [centre $inst] x y
  set best ""
  set stack [list $root]
  while {[llength $stack]} {
    set candidate [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    set driver [net_driver $candidate]
    if {[net_loads $candidate] < $::env(SPARE_MAX_FANOUT) && $driver ne ""} {
      lassign [centre $driver] dx dy
      set distance [expr {hypot($dx - $x, $dy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $candidate
        set best_distance $distance
      }
    }
    foreach iterm [$candidate getITerms] {
      if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
        lappend stack [[[$iterm getInst] findITerm X] getNet]
      }
    }
  }
  if {$best eq ""} { utl::error FLW 980 "[$net getName] and its buffer tree have no room for another load" }
  utl::info FLW 981 "[$inst getName] takes [$best getName] in place of [$net getName], which is at the fanout limit"
  return $best
}

dict for {id pins} $reads {
  set inst [dict get $placed $id]
  dict for {pin source} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { utl::error FLW 976 "[$inst getName] has no pin $pin" }
    set net [source_net $source]
    if {[dict exists $source net]} { set net [roomy_net $net $inst] }
    attach $iterm $net
  }
}

# A new register keeps the clock of its spare, which the tree already balances, and it must sit on
# the same clock as the patch asks for.
foreach register [dict get $patch registers] {
  set inst [dict get $placed [dict get $register name]]
  set clock [[$inst findITerm CLK] getNet]
  puts $report "register [dict get $register name] on [$inst getName], clock net [$clock getName]"
}

foreach endpoint [dict get $patch endpoints] {
  set inst [inst_named [dict get $endpoint instance]]
  set iterm [$inst findITerm [dict get $endpoint pin]]
  attach $iterm [source_net [dict get $endpoint from]]
}

# spares used
puts $report "element kind spare x_um y_um loads_um"
foreach id $elements {
  set inst [dict get $placed $id]
  lassign [centre $inst] x y
  set far 0
  set net [dict get $outputs $id]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [centre [$iterm getInst]] lx ly
    set far [expr {max($far, hypot($lx - $x, $ly - $y))}]
  }
  puts $report [format "%s %s %s %.2f %.2f %.1f" $id [dict get $kinds $id] [$inst getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [ord::dbu_to_microns [expr {round($far)}]]]
}

# endpoints of the changed logic, for timing
set pins [open $::env(REPORTS_DIR)/6_spare_eco_pins.txt w]
foreach endpoint [dict get $patch endpoints] {
  puts $pins "[[inst_named [dict get $endpoint instance]] getName]/[dict get $endpoint pin]"
}
foreach register [dict get $patch registers] {
  set inst [dict get $placed [dict get $register name]]
  dict for {pin source} [dict get $register pins] {
    puts $pins "[$inst getName]/$pin"
  }
}
close $pins

# routing
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
utl::info FLW 977 "[llength $elements] spares used, [dict size $touched] nets rewired"

global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/6_spare_eco_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args

# antennas
# No diode is placed here. A net that check_antennas flags takes the free spare diode nearest its
# loads, whose gates the rule protects, and is routed again.
set diodes [dict get $free [lindex [split $::env(SPARE_DIODE) :] 0]]
for {set round 1} {$round <= 3} {incr round} {
  set flagged {}
  foreach net [dict values $touched] {
    if {[check_antennas -net [$net getName]]} { lappend flagged $net }
  }
  if {$flagged eq ""} break
  global_route -start_incremental
  foreach net $flagged {
    set places {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend places [centre [$iterm getInst]] }
    }
    if {$places eq ""} { utl::error FLW 982 "antenna net [$net getName] has no load" }
    lassign [mean_place $places] dx dy
    utl::info FLW 983 "[$net getName] breaks an antenna rule"
    set best ""
    foreach diode $diodes {
      lassign [centre $diode] x y
      set distance [expr {hypot($x - $dx, $y - $dy)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $diode
        set best_distance $distance
      }
    }
    if {$best eq ""} { utl::error FLW 978 "no free spare diode for [$net getName]" }
    set diodes [lsearch -all -inline -not -exact $diodes $best]
    release $best
    [$best findITerm A] connect $net
    puts $report "diode [$best getName] on [$net getName]"
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/6_spare_eco_antennas.log
check_placement
close $report

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

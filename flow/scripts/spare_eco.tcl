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

# anchors
# Each new register and the gates of its own next-state cone go to the free spares nearest the
# combinational cut points that only its cone reads, beside the stage that clamps, so that only
# registered signals cross the die. A gate shared by several cones (the clear) goes beside the
# database nets it reads, and the rest (the read terms) beside their loads, from the endpoints back.
proc registered_net {net} {
  if {[llength [$net getBTerms]]} { return 1 }
  set driver [net_driver $net]
  if {$driver eq ""} { return 1 }
  return [[$driver getMaster] isSequential]
}

set gate_reads [dict create]
set gate_outputs [dict create]
foreach gate [dict get $patch gates] {
  dict set gate_reads [dict get $gate id] [dict get $gate pins]
  dict set gate_outputs [dict get $gate id] [dict get $gate output]
}
set cone_of [dict create]
set cuts_of [dict create]
foreach register [dict get $patch registers] {
  set name [dict get $register name]
  set queue [list [dict get $register pins D]]
  set seen [dict create]
  dict set cuts_of $name {}
  while {[llength $queue]} {
    set source [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $source gate]} {
      set id [dict get $source gate]
      if {[dict exists $seen $id]} continue
      dict set seen $id 1
      dict lappend cone_of $id $name
      dict for {pin next} [dict get $gate_reads $id] { lappend queue $next }
    } elseif {[dict exists $source net]} {
      set net [net_named [dict get $source net]]
      if {![registered_net $net]} { dict lappend cuts_of $name $net }
    }
  }
}

# a cut point read by one cone only anchors that cone
set readers [dict create]
dict for {name nets} $cuts_of {
  foreach net [lsort -unique $nets] { dict lappend readers [$net getName] $name }
}
set anchor [dict create]
dict for {name nets} $cuts_of {
  set own {}
  foreach net [lsort -unique $nets] {
    if {[llength [dict get $readers [$net getName]]] == 1} { lappend own [centre [net_driver $net]] }
  }
  if {$own eq ""} { utl::error FLW 960 "new register $name reads no cut point of its own" }
  dict set anchor $name [mean_place $own]
  lassign [dict get $anchor $name] ax ay
  puts $report [format "anchor %s at %.2f %.2f um from %d cut points" $name \
    [ord::dbu_to_microns [expr {round($ax)}]] [ord::dbu_to_microns [expr {round($ay)}]] [llength $own]]
}

proc take_spare {id target} {
  upvar free free kinds kinds placed placed
  set kind [dict get $kinds $id]
  if {![dict exists $free $kind] || [llength [dict get $free $kind]] == 0} {
    utl::error FLW 974 "no free spare $kind for patch element $id"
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
  dict set placed $id $best
}

set placed [dict create]
foreach register [dict get $patch registers] {
  set name [dict get $register name]
  take_spare $name [dict get $anchor $name]
}
foreach id $elements {
  if {[dict exists $cone_of $id] && [llength [lsort -unique [dict get $cone_of $id]]] == 1} {
    take_spare $id [dict get $anchor [lindex [dict get $cone_of $id] 0]]
  }
}

# shared gates in order from their inputs
set progress 1
while {$progress} {
  set progress 0
  foreach id $elements {
    if {[dict exists $placed $id] || ![dict exists $cone_of $id]} continue
    set places {}
    set ready 1
    dict for {pin source} [dict get $gate_reads $id] {
      if {[dict exists $source net]} {
        set net [net_named [dict get $source net]]
        set driver [net_driver $net]
        if {$driver ne ""} { lappend places [centre $driver] }
      } elseif {[dict exists $source gate]} {
        if {[dict exists $placed [dict get $source gate]]} {
          lappend places [centre [dict get $placed [dict get $source gate]]]
        } else {
          set ready 0
        }
      }
    }
    if {!$ready || $places eq ""} continue
    take_spare $id [mean_place $places]
    set progress 1
  }
}

# The rest go from the endpoints back, each to the free spare of its kind nearest its loads. Where a
# loop leaves none whose loads are all placed, the element with the most placed loads goes next, and
# an element with no placed load goes to its balance point.
set remaining {}
foreach id $elements {
  if {![dict exists $placed $id]} { lappend remaining $id }
}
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
  take_spare $chosen $target
}

# clocks
# A new register keeps the clock of its spare, which the tree already balances. Its tree must reach
# the same clock port as the net that the patch names, through buffers and inverters alone, with the
# same sense.
proc clock_root {net} {
  set inverted 0
  set path {}
  while {1} {
    if {[llength [$net getBTerms]]} {
      return [list [[lindex [$net getBTerms] 0] getName] $inverted $path]
    }
    set driver [net_driver $net]
    if {$driver eq ""} { return [list "" $inverted $path] }
    set master [[$driver getMaster] getName]
    lappend path $master
    if {[string match sg13g2_buf_* $master]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[string match sg13g2_inv_* $master]} {
      set net [[$driver findITerm A] getNet]
      set inverted [expr {!$inverted}]
    } else {
      return [list "" $inverted $path]
    }
    if {$net eq "NULL"} { return [list "" $inverted $path] }
  }
}

foreach register [dict get $patch registers] {
  set name [dict get $register name]
  set inst [dict get $placed $name]
  set clock [[$inst findITerm CLK] getNet]
  lassign [clock_root $clock] port inverted path
  lassign [clock_root [net_named [dict get $register clock]]] wanted wanted_inverted wanted_path
  if {$port eq "" || $port ne $wanted || $inverted != $wanted_inverted} {
    utl::error FLW 961 "[$inst getName] for $name is clocked by [$clock getName] from '$port' through\
      {$path}, but the patch names [dict get $register clock] from '$wanted' through {$wanted_path}"
  }
  puts $report "register $name on [$inst getName], clock net [$clock getName] from $port through\
    [llength $path] buffers, as [dict get $register clock]"
}

# rewiring
set touched [dict create]
set emptied [dict create]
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

# A spare tie net left with no load goes, and its tie is listed as used.
proc attach {iterm net} {
  upvar touched touched emptied emptied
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
        dict set emptied [$tie getName] $tie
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

proc is_buffer {inst} { string match sg13g2_buf_* [[$inst getMaster] getName] }

proc net_loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return $count
}

# The nets of a buffer tree with room for another load, nearest first from a spare.
proc tree_nets {net inst} {
  set root $net
  while {[set driver [net_driver $root]] ne "" && [is_buffer $driver]} {
    set root [[$driver findITerm A] getNet]
  }
  lassign [centre $inst] x y
  set found {}
  set stack [list $root]
  while {[llength $stack]} {
    set candidate [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    set driver [net_driver $candidate]
    if {[net_loads $candidate] < $::env(SPARE_MAX_FANOUT) && $driver ne ""} {
      lassign [centre $driver] dx dy
      lappend found [list [expr {hypot($dx - $x, $dy - $y)}] $candidate]
    }
    foreach iterm [$candidate getITerms] {
      if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
        lappend stack [[[$iterm getInst] findITerm X] getNet]
      }
    }
  }
  if {$found eq ""} { utl::error FLW 980 "[$net getName] and its buffer tree have no room for another load" }
  return [lmap entry [lsort -real -index 0 $found] { lindex $entry 1 }]
}

# A data net already at the library's fanout limit passes the new load to the net of its buffer tree
# nearest the spare. Reset and scan enable come from the nearest net of their trees with room.
proc roomy_net {net inst} {
  if {[net_loads $net] < $::env(SPARE_MAX_FANOUT)} { return $net }
  set best [lindex [tree_nets $net $inst] 0]
  utl::info FLW 981 "[$inst getName] takes [$best getName] in place of [$net getName], which is at the fanout limit"
  return $best
}

proc tree_net {net inst} {
  set best [lindex [tree_nets $net $inst] 0]
  utl::info FLW 962 "[$inst getName] takes [$best getName] of the tree of [$net getName]"
  return $best
}

dict for {id pins} $reads {
  set inst [dict get $placed $id]
  dict for {pin source} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { utl::error FLW 976 "[$inst getName] has no pin $pin" }
    set net [source_net $source]
    if {[dict exists $source net]} {
      set net [expr {$pin eq "RESET_B" ? [tree_net $net $inst] : [roomy_net $net $inst]}]
    }
    attach $iterm $net
  }
}

foreach endpoint [dict get $patch endpoints] {
  set inst [inst_named [dict get $endpoint instance]]
  set iterm [$inst findITerm [dict get $endpoint pin]]
  attach $iterm [source_net [dict get $endpoint from]]
}

# long nets
# A patch net with loads far from its driver takes the free spare buffer nearest the midpoint between
# the driver and those loads, which then drives them.
set repeaters {}
foreach id $elements {
  set net [dict get $outputs $id]
  set driver [dict get $placed $id]
  lassign [centre $driver] x y
  set far {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [centre [$iterm getInst]] lx ly
    if {hypot($lx - $x, $ly - $y) > [ord::microns_to_dbu $::env(SPARE_REPEAT_UM)]} { lappend far $iterm }
  }
  if {$far eq ""} continue
  lassign [mean_place [lmap iterm $far { centre [$iterm getInst] }]] fx fy
  set buffer_id "${id}_repeater"
  dict set kinds $buffer_id $::env(SPARE_REPEATER)
  take_spare $buffer_id [list [expr {($x + $fx) / 2}] [expr {($y + $fy) / 2}]]
  set buffer [dict get $placed $buffer_id]
  release $buffer
  set far_net [odb::dbNet_create $block "eco_${id}_far"]
  [$buffer findITerm X] connect $far_net
  touch $far_net
  foreach iterm $far { attach $iterm $far_net }
  attach [$buffer findITerm A] $net
  lappend repeaters $buffer_id
  puts $report "repeater [$buffer getName] drives [llength $far] loads of [$net getName]"
}

# scan
# Each new register joins a chain of its own between two core flops, at the hop that keeps the hold
# margin at every corner with its own clock arrival. A hop short of it goes through two spare inverters.
source [file join [file dirname [info script]] eco_scan_choice.tcl]
set hop_files [dict create {*}$::env(ECO_HOPS)]
set chain_of [dict create]
set pairs {}
set scan_pins {}
foreach register [dict get $patch registers] {
  set name [dict get $register name]
  set inst [dict get $placed $name]
  set hop [choose_scan_hop [$inst getName] $hop_files $::env(SCAN_HOLD_MARGIN) [dict values $chain_of]]
  set next [inst_named [dict get $hop to]]
  set next_scan [$next findITerm SCD]
  set chain_net [$next_scan getNet]
  if {$chain_net eq "NULL"} { utl::error FLW 963 "[$next getName]/SCD is on no net" }
  attach [$inst findITerm SCD] $chain_net
  set q [dict get $outputs $name]
  if {[dict get $hop pair]} {
    lassign [centre $inst] nx ny
    lassign [centre $next] bx by
    set middle [list [expr {($nx + $bx) / 2}] [expr {($ny + $by) / 2}]]
    set source $q
    foreach stage {0 1} {
      set pair_id "${name}_scan_$stage"
      dict set kinds $pair_id $::env(SPARE_SCAN_INVERTER)
      take_spare $pair_id $middle
      set gate [dict get $placed $pair_id]
      release $gate
      set stage_net [odb::dbNet_create $block "eco_scan_${register_index}_$stage"]
      [$gate findITerm Y] connect $stage_net
      touch $stage_net
      attach [$gate findITerm A] $source
      set source $stage_net
      lappend pairs $pair_id
    }
    attach $next_scan $source
  } else {
    attach $next_scan $q
  }
  set enable [[$next findITerm SCE] getNet]
  attach [$inst findITerm SCE] [tree_net $enable $inst]
  dict set chain_of $name [dict get $hop chain]
  lappend scan_pins "[$inst getName]/SCD" "[$next getName]/SCD"
  puts $report "scan $name on chain [dict get $hop chain] between [dict get $hop from] and [dict get $hop to],\
    estimated hold in [dict get $hop slack_in] out [dict get $hop slack_out], pair [dict get $hop pair]"
  incr register_index
}

# timing pins
set handle [open $::env(REPORTS_DIR)/6_spare_eco_pins_func.txt w]
foreach endpoint [dict get $patch endpoints] {
  puts $handle "to [[inst_named [dict get $endpoint instance]] getName]/[dict get $endpoint pin]"
}
foreach register [dict get $patch registers] {
  set inst [dict get $placed [dict get $register name]]
  dict for {pin source} [dict get $register pins] {
    puts $handle "to [$inst getName]/$pin"
  }
}
foreach id $elements {
  if {[dict exists $cone_of $id] && [llength [lsort -unique [dict get $cone_of $id]]] > 1} {
    set gate [dict get $placed $id]
    puts $handle "through [$gate getName]/[dict get $gate_outputs $id]"
  }
}
close $handle
set handle [open $::env(REPORTS_DIR)/6_spare_eco_pins_shift.txt w]
foreach pin $scan_pins { puts $handle "to $pin" }
close $handle

# routing
# The changed nets are routed in a session of their own on Metal2 and Metal3, with every other net
# held as it is, and their wires are then rebuilt here.
source [file join [file dirname [info script]] eco_route.tcl]
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
utl::info FLW 977 "[expr {[llength $elements] + [llength $repeaters] + [llength $pairs]}] spares used,\
  [dict size $touched] nets rewired"
route_held_nets [dict values $touched] $::env(ECO_ROUTE_WORK)/round_0

# antennas
# No diode is placed here. A net that check_antennas flags takes the free spare diode nearest its
# loads, whose gates the rule protects, and is routed again.
set diode_master [lindex [split $::env(SPARE_DIODE) :] 0]
set diodes [dict get $free $diode_master]
set used_diodes {}
for {set round 1} {$round <= 3} {incr round} {
  set flagged {}
  foreach net [dict values $touched] {
    if {[check_antennas -net [$net getName]]} { lappend flagged $net }
  }
  if {$flagged eq ""} break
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
    lappend used_diodes $best
    puts $report "diode [$best getName] on [$net getName]"
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  route_held_nets $flagged $::env(ECO_ROUTE_WORK)/round_$round
}
check_antennas -report_file $::env(REPORTS_DIR)/6_spare_eco_antennas.log
check_placement

# spares used
puts $report "element kind spare x_um y_um loads_um"
foreach id [concat $elements $repeaters $pairs] {
  set inst [dict get $placed $id]
  lassign [centre $inst] x y
  set far 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [centre [$iterm getInst]] lx ly
    set far [expr {max($far, hypot($lx - $x, $ly - $y))}]
  }
  puts $report [format "%s %s %s %.2f %.2f %.1f" $id [dict get $kinds $id] [$inst getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [ord::dbu_to_microns [expr {round($far)}]]]
}

set handle [open $::env(REPORTS_DIR)/6_spare_eco_used.txt w]
puts $handle "# spares used by the metal-only stage: instance, role and the chain of a register"
foreach id [concat $elements $repeaters $pairs] {
  set inst [dict get $placed $id]
  if {[[$inst getMaster] isSequential]} {
    puts $handle "[$inst getName] register chain=[dict get $chain_of $id]"
  } else {
    puts $handle "[$inst getName] logic"
  }
}
foreach diode $used_diodes { puts $handle "[$diode getName] diode" }
foreach tie [dict values $emptied] { puts $handle "[$tie getName] tie" }
close $handle
close $report

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

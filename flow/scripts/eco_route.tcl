set ::eco_route_dir [file dirname [file normalize [info script]]]

# routing and cut layers that a rerouted net may use
set ::eco_route_bottom Metal2
set ::eco_route_top Metal3
set ::eco_route_layers {Metal1 Via1 Metal2 Via2 Metal3}

foreach name {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE} {
  set ::eco_wire_opcodes([set ::odb::dbWireDecoder_$name]) $name
}

# The decoder's rectangle offsets cannot be read from Tcl, so they come from the raw wire data, where
# each patch is opcode 14 followed by three operands.
proc wire_rects {wire} {
  set rects {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 0x1F) == 14} {
      lappend rects [lmap offset {0 1 2 3} { $wire getData [expr {$index + $offset}] }]
    }
  }
  return $rects
}

# One line for each record of a net's wire, layers, vias and pins by name. A rule that follows a path
# is folded into that path's line, as the encoder takes it.
proc wiring_lines {net} {
  set lines {}
  set wire [$net getWire]
  if {$wire eq "NULL"} { return $lines }
  set rects [wire_rects $wire]

  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {1} {
    set opcode $::eco_wire_opcodes([$decoder next])
    switch $opcode {
      PATH - JUNCTION - SHORT - VWIRE {
        set line [list [string tolower $opcode] [[$decoder getLayer] getName] [$decoder getWireType]]
        if {$opcode ne "PATH"} { lappend line [$decoder getJunctionValue] }
        if {$::eco_wire_opcodes([$decoder peek]) eq "RULE"} {
          $decoder next
          lappend line [[[$decoder getRule] getNonDefaultRule] getName]
        }
        lappend lines $line
      }
      POINT {
        lassign [$decoder getPoint] x y
        lappend lines [list point $x $y [$decoder getJunctionId]]
      }
      POINT_EXT {
        lassign [$decoder getPoint_ext] x y extension
        lappend lines [list point_ext $x $y $extension [$decoder getJunctionId]]
      }
      VIA { lappend lines [list via [[$decoder getVia] getName] [$decoder getJunctionId]] }
      TECH_VIA { lappend lines [list tech_via [[$decoder getTechVia] getName] [$decoder getJunctionId]] }
      RECT {
        lappend lines [list rect {*}[lindex $rects 0]]
        set rects [lrange $rects 1 end]
      }
      ITERM {
        set iterm [$decoder getITerm]
        lappend lines [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      }
      BTERM { lappend lines [list bterm [[$decoder getBTerm] getName]] }
      RULE { utl::error FLW 990 "[$net getName] has a rule without a path" }
      END_DECODE break
    }
  }
  return $lines
}

# Every segment, via and patch of a wire as an exact rectangle or a placed via. The path iterator
# leaves out patches, so they are placed from the decoder, each on its path's layer at the point
# before it.
proc wire_shapes {wire} {
  set shapes {}
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [odb::dbWirePathShape_shape_get $shape]
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getVia] }
        set point [odb::dbWirePathShape_point_get $shape]
        lappend shapes [list via [$via getName] [$point getX] [$point getY]]
      } else {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }

  set rects [wire_rects $wire]
  if {$rects eq ""} { return $shapes }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set point {}
  while {1} {
    set opcode $::eco_wire_opcodes([$decoder next])
    switch $opcode {
      POINT { set point [$decoder getPoint] }
      POINT_EXT { set point [lrange [$decoder getPoint_ext] 0 1] }
      VIA - TECH_VIA - PATH - JUNCTION - SHORT - VWIRE { set point {} }
      RECT {
        if {$point eq ""} { utl::error FLW 1000 "a patch of [[$wire getNet] getName] follows no point" }
        lassign $point x y
        lassign [lindex $rects 0] x1 y1 x2 y2
        set rects [lrange $rects 1 end]
        lappend shapes [list [[$decoder getLayer] getName] [expr {$x + $x1}] [expr {$y + $y1}] \
          [expr {$x + $x2}] [expr {$y + $y2}]]
      }
      END_DECODE break
    }
  }
  return $shapes
}

proc via_lines {via} {
  set lines {}
  foreach box [$via getBoxes] {
    lappend lines [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $lines
}

# Block vias are carried with their boxes, because the router may make ones that the other block
# lacks.
proc write_wiring {nets path} {
  set handle [open $path w]
  set vias [dict create]
  foreach net $nets {
    set lines [wiring_lines $net]
    puts $handle [list net [$net getName] [llength $lines]]
    foreach line $lines {
      puts $handle $line
      if {[lindex $line 0] eq "via"} { dict set vias [lindex $line 1] 1 }
    }
    set shapes [expr {[$net getWire] eq "NULL" ? {} : [lsort [wire_shapes [$net getWire]]]}]
    puts $handle [list shapes [$net getName] [llength $shapes]]
    foreach shape $shapes { puts $handle $shape }
  }
  set block [ord::get_db_block]
  foreach name [dict keys $vias] {
    set boxes [via_lines [$block findVia $name]]
    puts $handle [list block_via $name [llength $boxes]]
    foreach box $boxes { puts $handle $box }
  }
  close $handle
}

proc read_wiring {path} {
  set handle [open $path]
  set lines [split [string trimright [read $handle] \n] \n]
  close $handle
  set wiring [dict create nets {} shapes {} vias {}]
  for {set index 0} {$index < [llength $lines]} {} {
    lassign [lindex $lines $index] kind name count
    set body [lrange $lines [expr {$index + 1}] [expr {$index + $count}]]
    if {$kind eq "net"} {
      dict set wiring nets $name $body
    } elseif {$kind eq "shapes"} {
      dict set wiring shapes $name $body
    } elseif {$kind eq "block_via"} {
      dict set wiring vias $name $body
    } else {
      utl::error FLW 991 "$path line [expr {$index + 1}] is not understood"
    }
    incr index [expr {$count + 1}]
  }
  return $wiring
}

proc block_via {name boxes} {
  set block [ord::get_db_block]
  set via [$block findVia $name]
  if {$via ne "NULL"} {
    if {[via_lines $via] ne $boxes} { utl::error FLW 992 "via $name differs from the routed one" }
    return $via
  }
  set tech [[ord::get_db] getTech]
  set via [odb::dbVia_create $block $name]
  foreach box $boxes {
    lassign $box layer x1 y1 x2 y2
    odb::dbBox_create $via [$tech findLayer $layer] $x1 $y1 $x2 $y2
  }
  return $via
}

proc encode_wiring {net lines vias} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set junctions [dict create]
  foreach line $lines {
    set kind [lindex $line 0]
    switch $kind {
      path - junction - short - vwire {
        lassign $line kind layer type
        set layer [$tech findLayer $layer]
        set rest [lrange $line 3 end]
        if {$kind ne "path"} {
          set junction [dict get $junctions [lindex $rest 0]]
          set rest [lrange $rest 1 end]
        }
        set rule {}
        if {[llength $rest]} { set rule [[$block findNonDefaultRule [lindex $rest 0]] getLayerRule $layer] }
        switch $kind {
          path { $encoder newPath $layer $type {*}$rule }
          junction { $encoder newPath $junction $type {*}$rule }
          short { $encoder newPathShort $junction $layer $type {*}$rule }
          vwire { $encoder newPathVirtualWire $junction $layer $type {*}$rule }
        }
      }
      point {
        lassign $line kind x y id
        dict set junctions $id [$encoder addPoint $x $y]
      }
      point_ext {
        lassign $line kind x y extension id
        dict set junctions $id [$encoder addPoint $x $y $extension]
      }
      via {
        lassign $line kind name id
        dict set junctions $id [$encoder addVia [block_via $name [dict get $vias $name]]]
      }
      tech_via {
        lassign $line kind name id
        dict set junctions $id [$encoder addTechVia [$tech findVia $name]]
      }
      rect {
        lassign $line kind x1 y1 x2 y2
        $encoder addRect $x1 $y1 $x2 $y2
      }
      iterm {
        lassign $line kind inst pin
        $encoder addITerm [[$block findInst $inst] findITerm $pin]
      }
      bterm { $encoder addBTerm [$block findBTerm [lindex $line 1]] }
    }
  }
  $encoder end
}

# Pins of a net that have no shape on the rerouting layers or below
proc high_pins {net} {
  set tech [[ord::get_db] getTech]
  set top [[$tech findLayer $::eco_route_top] getRoutingLevel]
  set pins {}
  foreach iterm [$net getITerms] {
    set low 0
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > 0 && [$layer getRoutingLevel] <= $top} { set low 1 }
      }
    }
    if {!$low} { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  }
  foreach bterm [$net getBTerms] {
    set low 0
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > 0 && [$layer getRoutingLevel] <= $top} { set low 1 }
      }
    }
    if {!$low} { lappend pins [$bterm getName] }
  }
  return $pins
}

# Routed nets that a detailed router's violation report names
proc drc_nets {path names} {
  set found {}
  if {![file exists $path]} { return $found }
  set handle [open $path]
  foreach line [split [read $handle] \n] {
    if {![regexp {^\s*srcs:(.*)} $line -> sources]} continue
    foreach source [split [string trim $sources]] {
      if {[regexp {^net:(.+)$} $source -> name] && $name in $names && $name ni $found} {
        lappend found $name
      }
    }
  }
  close $handle
  return $found
}

# Route the listed nets, whose wires the caller has destroyed, on Metal2 and Metal3 in a scratch
# session that holds every other net as special wires, and rebuild their wires here from its result.
# Other nets' wires are never opened for writing. Returns the number of nets rebuilt.
proc route_held_nets {nets work_dir} {
  set start [clock milliseconds]
  file mkdir $work_dir
  set names {}
  foreach net $nets {
    if {[$net getWire] ne "NULL"} { utl::error FLW 993 "[$net getName] still has a wire" }
    if {[$net isSpecial]} { utl::error FLW 1001 "[$net getName] is special" }
    set high [high_pins $net]
    if {$high ne ""} {
      utl::error FLW 1002 "[$net getName] has pins with no shape on $::eco_route_top or below: $high"
    }
    lappend names [$net getName]
  }
  set handle [open $work_dir/nets.txt w]
  puts $handle [join $names \n]
  close $handle
  write_def $work_dir/input.def

  # scratch session
  set log $work_dir/scratch.log
  set drc $work_dir/drc.rpt
  set ::env(ECO_ROUTE_DEF) $work_dir/input.def
  set ::env(ECO_ROUTE_NETS) $work_dir/nets.txt
  set ::env(ECO_ROUTE_WIRING) $work_dir/wiring.txt
  set ::env(ECO_ROUTE_DRC) $drc
  set ::env(ECO_ROUTE_ANTENNAS) $work_dir/antennas.txt
  file delete $work_dir/wiring.txt $drc $work_dir/antennas.txt
  set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : [info nameofexecutable]}]
  set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]
  set scratch_start [clock milliseconds]
  set failed [catch {exec $openroad -threads $threads -no_init -no_splash -exit \
    $::eco_route_dir/eco_route_scratch.tcl >& $log} message]
  set scratch_time [expr {([clock milliseconds] - $scratch_start) / 1000.0}]

  # A net that the router could not finish on the two layers is named, so that the patch can be
  # changed or the net let onto Metal4 by hand.
  set stuck [drc_nets $drc $names]
  if {$stuck ne ""} {
    utl::error FLW 996 "nets that do not route on $::eco_route_bottom-$::eco_route_top with other nets\
      held: $stuck (see $drc)"
  }
  if {$failed} {
    set handle [open $log]
    set errors [regexp -all -inline -line {^\[ERROR .*$} [read $handle]]
    close $handle
    utl::error FLW 994 "scratch routing failed, see $log: [lindex [concat $errors [list $message]] 0]"
  }
  if {![file exists $work_dir/wiring.txt] || ![file exists $drc]} {
    utl::error FLW 995 "scratch routing wrote no wiring or DRC report, see $log"
  }
  if {[file size $drc] > 0} {
    utl::error FLW 1003 "scratch routing left DRC violations on held nets only, see $drc"
  }

  # splice
  set wiring [read_wiring $work_dir/wiring.txt]
  set routed [dict get $wiring nets]
  foreach name $names {
    if {![dict exists $routed $name]} { utl::error FLW 997 "scratch routing returned no wiring for $name" }
    set layers [lsort -unique [lmap shape [dict get $wiring shapes $name] {
      expr {[lindex $shape 0] eq "via" ? [lindex $shape 1] : [lindex $shape 0]}
    }]]
    set tech [[ord::get_db] getTech]
    foreach layer $layers {
      set via [$tech findVia $layer]
      if {$via ne "NULL"} {
        set used [lmap box [$via getBoxes] { [$box getTechLayer] getName }]
      } elseif {[dict exists $wiring vias $layer]} {
        set used [lmap box [dict get $wiring vias $layer] { lindex $box 0 }]
      } else {
        set used [list $layer]
      }
      foreach name_used $used {
        if {$name_used ni $::eco_route_layers} {
          utl::error FLW 1004 "$name was routed on $name_used, outside $::eco_route_layers"
        }
      }
    }
  }
  foreach net $nets {
    set lines [dict get $routed [$net getName]]
    if {$lines ne ""} { encode_wiring $net $lines [dict get $wiring vias] }
    set shapes [expr {$lines eq "" ? {} : [lsort [wire_shapes [$net getWire]]]}]
    if {[wiring_lines $net] ne $lines || $shapes ne [dict get $wiring shapes [$net getName]]} {
      utl::error FLW 998 "[$net getName] was not rebuilt exactly"
    }
  }

  # antennas as the scratch session saw them
  set handle [open $work_dir/antennas.txt]
  foreach line [split [string trim [read $handle]] \n] {
    lassign $line name count
    if {[check_antennas -net $name] != $count} {
      utl::error FLW 999 "$name has other antenna results here than in the scratch session"
    }
  }
  close $handle
  utl::info FLW 989 [format "%d nets routed on %s-%s with other nets held, in %.1f s (scratch session %.1f s)" \
    [llength $nets] $::eco_route_bottom $::eco_route_top [expr {([clock milliseconds] - $start) / 1000.0}] \
    $scratch_time]
  return [llength $nets]
}

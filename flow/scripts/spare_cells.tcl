# Spare cells for metal-only changes go in after global placement, in groups on a regular grid over
# the rows. A grid point that falls in an SRAM or its keep-out moves to the free place of its square
# nearest the point, and a square without room for a group has none. The bands in front of the SRAM
# pins hold the SRAM output loads and take no group, so a group in an SRAM channel stands in its
# middle rows.
source [file join [file dirname [info script]] sram_bands.tcl]
set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# grid
set pitch [ord::microns_to_dbu $::env(SPARE_PITCH)]
set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
set rows [expr {int(ceil(double([$core dy]) / $pitch))}]
set step_x [expr {[$core dx] / $columns}]
set step_y [expr {[$core dy] / $rows}]

# row segments by their lower edge
set segments [dict create]
set ::spare_row_orient [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend segments [$box yMin] [list [$box xMin] [$box xMax]]
  dict set ::spare_row_orient [$box yMin] [$row getOrient]
}

set ::spare_keepouts {}
foreach band [sram_pin_bands] {
  lappend ::spare_keepouts [lindex $band 1]
}

proc band_free {left bottom right top} {
  foreach box $::spare_keepouts {
    lassign $box x_low y_low x_high y_high
    if {$left < $x_high && $x_low < $right && $bottom < $y_high && $y_low < $top} { return 0 }
  }
  return 1
}

proc row_free {segments y left right} {
  if {![dict exists $segments $y]} { return 0 }
  foreach span [dict get $segments $y] {
    lassign $span low high
    if {$low <= $left && $right <= $high} { return 1 }
  }
  return 0
}

# A group takes three rows, flops in the first, gates in the second, ties and diodes in the third.
set group_width [ord::microns_to_dbu $::env(SPARE_GROUP_WIDTH)]
set group_rows 3
# FIRM groups are never legalized, so they start on whole sites.
set search [expr {max(1, [ord::microns_to_dbu 2] / $site_width) * $site_width}]

proc group_place {segments core row_height site_width group_rows group_width search x0 y0 x1 y1 cx cy} {
  set best {}
  set best_distance {}
  set first_row [expr {[$core yMin] + (($y0 - [$core yMin] + $row_height - 1) / $row_height) * $row_height}]
  for {set y $first_row} {$y + $group_rows * $row_height <= $y1} {incr y $row_height} {
    for {set x [expr {$x0 - ($x0 - [$core xMin]) % $site_width}]} {$x + $group_width <= $x1} {incr x $search} {
      set fits 1
      for {set row 0} {$row < $group_rows} {incr row} {
        if {![row_free $segments [expr {$y + $row * $row_height}] $x [expr {$x + $group_width}]]} {
          set fits 0
          break
        }
      }
      if {!$fits} continue
      if {![band_free $x $y [expr {$x + $group_width}] [expr {$y + $group_rows * $row_height}]]} continue
      set distance [expr {hypot($x + $group_width / 2 - $cx, $y + $group_rows * $row_height / 2 - $cy)}]
      if {$best eq "" || $distance < $best_distance} {
        set best [list $x $y]
        set best_distance $distance
      }
    }
  }
  return $best
}

# cell mix
set gates {}
foreach entry $::env(SPARE_GATES) {
  lassign [split $entry :] master count
  lappend gates $master $count
}
lassign [split $::env(SPARE_FLOP) :] flop_master flop_count
lassign [split $::env(SPARE_DIODE) :] diode_master diode_count
set tie_fanout $::env(SPARE_TIE_FANOUT)
foreach master [concat [dict keys $gates] $flop_master $diode_master sg13g2_tielo sg13g2_tiehi] {
  if {[$db findMaster $master] eq "NULL"} {
    utl::error FLW 951 "spare master $master is not in the library"
  }
}

# The spare flops hang on the core clock ahead of the tree, so that the tree takes them as sinks.
set clock_port [$block findBTerm core_clk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
  utl::error FLW 952 "no net on the core_clk port"
}
set clock_net [$clock_port getNet]

# The groups are FIRM, so that legalization moves other cells out of their way and the grid keeps
# its pitch. Legalizing them with the rest moved the mean spacing along the columns by 1.4 um. Each
# cell takes its row's orientation, which the legalizer would otherwise have given it.
proc new_cell {block db master name x y} {
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setOrient [dict get $::spare_row_orient $y]
  $inst setLocation $x $y
  set box [$inst getBBox]
  $inst setLocation [expr {2 * $x - [$box xMin]}] [expr {2 * $y - [$box yMin]}]
  $inst setPlacementStatus FIRM
  return $inst
}

proc tie_pins {block db group pins master pin x y fanout} {
  set ties {}
  set index 0
  for {set first 0} {$first < [llength $pins]} {incr first $fanout} {
    set tie [new_cell $block $db $master "${group}_${master}_$index" $x $y]
    set net [odb::dbNet_create $block "${group}_[string range $master 7 end]_net_$index"]
    [$tie findITerm $pin] connect $net
    foreach iterm [lrange $pins $first [expr {$first + $fanout - 1}]] {
      $iterm connect $net
    }
    lappend ::spare_untouched $tie
    $net setDoNotTouch 1
    lappend ties $tie
    incr x [[$tie getMaster] getWidth]
    incr index
  }
  return $ties
}

# Supplies are joined before dont_touch is set, since global_connect skips dont_touch cells.
set ::spare_untouched {}
set group_count 0
set cell_count 0
set report [open $::env(REPORTS_DIR)/spare_groups.rpt w]
puts $report "group x_um y_um grid_x_um grid_y_um"
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set x0 [expr {[$core xMin] + $column * $step_x}]
    set y0 [expr {[$core yMin] + $row * $step_y}]
    set x1 [expr {$column == $columns - 1 ? [$core xMax] : $x0 + $step_x}]
    set y1 [expr {$row == $rows - 1 ? [$core yMax] : $y0 + $step_y}]
    set cx [expr {($x0 + $x1) / 2}]
    set cy [expr {($y0 + $y1) / 2}]
    set place [group_place $segments $core $row_height $site_width $group_rows $group_width $search \
      $x0 $y0 $x1 $y1 $cx $cy]
    if {$place eq ""} {
      utl::info FLW 953 [format "no room for a spare group in the square at %.1f %.1f" \
        [ord::dbu_to_microns $cx] [ord::dbu_to_microns $cy]]
      continue
    }
    lassign $place x y
    set group [format "spare_x%02dy%02d" $column $row]
    puts $report [format "%s %.2f %.2f %.2f %.2f" $group [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] \
      [ord::dbu_to_microns $cx] [ord::dbu_to_microns $cy]]

    # flops
    set low_pins {}
    set high_pins {}
    set cursor $x
    for {set index 0} {$index < $flop_count} {incr index} {
      set inst [new_cell $block $db $flop_master "${group}_flop_$index" $cursor $y]
      [$inst findITerm CLK] connect $clock_net
      foreach pin {D SCD SCE} { lappend low_pins [$inst findITerm $pin] }
      lappend high_pins [$inst findITerm RESET_B]
      incr cursor [[$inst getMaster] getWidth]
      incr cell_count
    }
    set ties [tie_pins $block $db $group $high_pins sg13g2_tiehi L_HI $cursor $y $tie_fanout]
    incr cell_count [llength $ties]

    # gates
    set untouched {}
    set cursor $x
    set gate_y [expr {$y + $row_height}]
    dict for {master count} $gates {
      for {set index 0} {$index < $count} {incr index} {
        set inst [new_cell $block $db $master "${group}_[string range $master 7 end]_$index" $cursor $gate_y]
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} { lappend low_pins $iterm }
        }
        lappend untouched $inst
        incr cursor [[$inst getMaster] getWidth]
        incr cell_count
      }
    }

    # ties and diodes
    set cursor $x
    set tie_y [expr {$y + 2 * $row_height}]
    set ties [tie_pins $block $db $group $low_pins sg13g2_tielo L_LO $cursor $tie_y $tie_fanout]
    incr cell_count [llength $ties]
    set last [lindex $ties end]
    set cursor [expr {[lindex [$last getLocation] 0] + [[$last getMaster] getWidth]}]
    for {set index 0} {$index < $diode_count} {incr index} {
      set inst [new_cell $block $db $diode_master "${group}_diode_$index" $cursor $tie_y]
      lappend untouched $inst
      incr cursor [[$inst getMaster] getWidth]
      incr cell_count
    }
    lappend ::spare_untouched {*}$untouched
    incr group_count
  }
}
close $report
global_connect
foreach inst $::spare_untouched { $inst setDoNotTouch 1 }
utl::info FLW 954 "$group_count spare groups of [expr {$cell_count / max(1, $group_count)}] cells, $cell_count cells in all"

# The band in front of an SRAM's pin edge is SRAM_PIN_BAND rows deep, starting at the first row past
# the keep-out, and as wide as the macro with its keep-out. Each band is a list of the macro, its
# box (xlo ylo xhi yhi) and the lower edges of its rows, nearest the pins first.
proc sram_pin_bands {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set keepout [ord::microns_to_dbu $::env(SRAM_KEEPOUT)]
  set depth $::env(SRAM_PIN_BAND)
  set bands {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]

    # pin edge from the signal pins
    set pin_y 0
    set pins 0
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
      set pin_box [$iterm getBBox]
      incr pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      incr pins
    }
    if {$pins == 0} {
      utl::error FLW 971 "[$inst getName] has no signal pins"
    }
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    set rows {}
    if {$pin_y / $pins < $middle} {
      set top [expr {[$core yMin] + (([$box yMin] - $keepout - [$core yMin]) / $row_height) * $row_height}]
      for {set row 1} {$row <= $depth} {incr row} {
        lappend rows [expr {$top - $row * $row_height}]
      }
      set y_low [lindex $rows end]
      set y_high $top
    } else {
      set bottom [expr {[$core yMin] + (([$box yMax] + $keepout - [$core yMin] + $row_height - 1) / $row_height) * $row_height}]
      for {set row 0} {$row < $depth} {incr row} {
        lappend rows [expr {$bottom + $row * $row_height}]
      }
      set y_low $bottom
      set y_high [expr {$bottom + $depth * $row_height}]
    }
    set x_low [expr {max([$core xMin], [$box xMin] - $keepout)}]
    set x_high [expr {min([$core xMax], [$box xMax] + $keepout)}]
    lappend bands [list $inst [list $x_low $y_low $x_high $y_high] $rows]
  }
  return $bands
}

# loads of an SRAM's outputs, as pairs of the output pin and the load instance
proc sram_output_loads {inst} {
  set loads {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach sink [$net getITerms] {
      if {$sink eq $iterm || ![$sink isInputSignal]} continue
      if {[[[$sink getInst] getMaster] isBlock]} continue
      lappend loads [list $iterm [$sink getInst]]
    }
  }
  return $loads
}

# held loads back to the legalizer
proc release_sram_output_loads {} {
  set count 0
  foreach band [sram_pin_bands] {
    foreach pair [sram_output_loads [lindex $band 0]] {
      set load [lindex $pair 1]
      if {[$load getPlacementStatus] eq "FIRM"} {
        $load setPlacementStatus PLACED
        incr count
      }
    }
  }
  return $count
}

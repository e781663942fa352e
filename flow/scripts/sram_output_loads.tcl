# SRAM outputs drive their read registers across the channel, and the placer pulled some of them
# 170 um along it toward their own loads, which took A_DOUT past the macro's 64 fF limit once spares
# stood in the channel. Each output's loads are held in the band in front of its pin through global
# placement, packed along the band's rows nearest the pin, and released for legalization in the next
# hook.
source [file join [file dirname [info script]] sram_bands.tcl]
set block [ord::get_db_block]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

set held 0
set worst 0
foreach band [sram_pin_bands] {
  lassign $band inst box rows
  lassign $box x_low y_low x_high y_high
  set cursors [lrepeat [llength $rows] $x_low]

  set loads {}
  foreach pair [sram_output_loads $inst] {
    lassign $pair iterm load
    if {[$load getPlacementStatus] in {FIRM LOCKED FIXED}} continue
    set pin_box [$iterm getBBox]
    lappend loads [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] $load]
  }

  foreach entry [lsort -integer -index 0 $loads] {
    lassign $entry pin_x load
    set width [[$load getMaster] getWidth]
    set target [expr {$pin_x - $width / 2}]
    set target [expr {[$core xMin] + (($target - [$core xMin]) / $site_width) * $site_width}]
    set target [expr {max($x_low, min($target, $x_high - $width))}]

    # nearest free place, rows nearer the pins first on a tie
    set best -1
    set best_cost 0
    for {set index 0} {$index < [llength $rows]} {incr index} {
      set x [expr {max([lindex $cursors $index], $target)}]
      if {$x + $width > $x_high} continue
      set cost [expr {abs($x - $target) + $index * ($y_high - $y_low) / [llength $rows]}]
      if {$best < 0 || $cost < $best_cost} {
        set best $index
        set best_cost $cost
        set best_x $x
      }
    }
    if {$best < 0} {
      utl::error FLW 972 "no room in the band of [$inst getName] for [$load getName]"
    }
    $load setLocation $best_x [lindex $rows $best]
    $load setPlacementStatus FIRM
    lset cursors $best [expr {$best_x + $width}]
    set worst [expr {max($worst, abs($best_x - $target))}]
    incr held
  }
}
utl::info FLW 973 [format "%d SRAM output loads held in front of their pins, at most %.1f um along the row from the pin" \
  $held [ord::dbu_to_microns $worst]]


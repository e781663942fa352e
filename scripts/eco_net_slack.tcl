# Worst setup slack and driver place of every signal net, and the place of every free spare, on a
# routed database with its sign-off extraction at one corner. The patch program reads the file to
# choose cut points.
foreach name {ODB SDC MODE SPEF LIBERTY OUT PATTERN DIODE} {
  if {![info exists ::env(ECO_$name)]} { error "ECO_$name is not set" }
}

foreach liberty $::env(ECO_LIBERTY) { read_liberty $liberty }
read_db $::env(ECO_ODB)
read_spef $::env(ECO_SPEF)
set ::env(SIGNOFF_MODE) $::env(ECO_MODE)
set clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set out [open $::env(ECO_OUT) w]
puts $out "# net slack_ns x_um y_um, then spare name master x_um y_um"

proc centre {inst} {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# nets
set count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm; break }
  }
  if {$driver eq ""} continue
  set inst [$driver getInst]
  set pin [get_pins -quiet "[$inst getName]/[[$driver getMTerm] getName]"]
  if {$pin eq ""} { error "no timing pin for [$inst getName]/[[$driver getMTerm] getName]" }
  set slack [get_property $pin slack_max]
  if {$slack eq "" || [string is double -strict $slack] == 0 || abs($slack) > 1e6} {
    set slack none
  } else {
    set slack [format %.4f $slack]
  }
  lassign [centre $inst] x y
  puts $out [format "net %s %s %.2f %.2f" [$net getName] $slack $x $y]
  incr count
}

# free spares
# A spare is free while no output drives a net and every input is on a tie of its group, or open for
# a diode.
set diode [lindex [split $::env(ECO_DIODE) :] 0]
set spares 0
foreach inst [$block getInsts] {
  if {![string match $::env(ECO_PATTERN) [$inst getName]]} continue
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_tie* $master]} continue
  set free 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} { set free 0 }
    } elseif {$net eq "NULL"} {
      if {$master ne $diode} { set free 0 }
    } elseif {[[$iterm getMTerm] getName] ne "CLK" && ![string match spare_* [$net getName]]} {
      set free 0
    }
  }
  if {!$free} continue
  lassign [centre $inst] x y
  puts $out [format "spare %s %s %.2f %.2f" [$inst getName] $master $x $y]
  incr spares
}
close $out
puts "$count nets and $spares free spares written to $::env(ECO_OUT)"

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_input.odb 6_eco_input.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# parasitics of the sign-off extraction, by corner
proc read_extraction {} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner [glob $::env(ECO_PARASITICS)/${corner}_*.spef]
  }
}

# late port registers
# Routing left some core port registers later after the mean than the tree's step could foresee.
# Each one over PORT_CLOCK_LATE at the slow corner, judged on the sign-off extraction, moves one
# buffer up the tree (port_clock.tcl). This comes before any estimate, since netlist edits made
# once the estimator runs leave its state inconsistent, and the repairs then refuse to start
# (EST-0104). The changed nets are rerouted with those of the repairs.
read_extraction
source [file join [file dirname [info script]] port_clock.tcl]
set lifted_nets [lift_late_port_registers $::env(PORT_CLOCK_LATE) $::env(PORT_CLOCK_WINDOW) \
  [lindex $::env(CORNERS) 0]]

# The routed database has no global routes, so the incremental global router starts from the
# detailed wires and reroutes only what the repairs disturb. Nets that the repairs change lose their
# extracted parasitics and fall back to global-route estimates.
remove_fillers
source $::env(FASTROUTE_TCL)
source [file join [file dirname [info script]] route_layers.tcl]
global_route -start_incremental
estimate_parasitics -global_routing

# The extraction again, over the estimates. The net that took the moved registers keeps its old
# extraction, without their clock pins, until it is rerouted.
read_extraction

proc report_state {label} {
  puts "$label"
  report_worst_slack -max -digits 3
  report_tns -digits 3
  report_worst_slack -min -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end -digits 3
}
report_state "routed, late port registers moved"

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# repairs
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

# The resizer judges slew at the driver, and on the way to an SRAM pin the wire adds enough to break
# the macro's own limit (0.84 ns at a delay SRAM's address, against 0.595 ns). Each such pin gets a
# buffer of its own beside it.
set sram_buffers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew <= $::env(SRAM_INPUT_SLEW)} continue
    set box [$iterm getBBox]
    insert_buffer -buffer_cell $::env(SRAM_INPUT_BUFFER) -load_pins $pin \
      -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
      -buffer_name sram_input_buffer -net_name sram_input_net
    incr sram_buffers
  }
}
utl::info FLW 963 "$sram_buffers SRAM inputs buffered for slew"
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# hold on the extraction
# The resizer judges every net it has touched on global-route estimates, even where it put back what it
# tried, and a short net can then read nearly twice its extracted load. An endpoint behind such a net
# looks repaired while the extraction still has it under the margin (u_delay_line/pair_am_q[21] read
# 0.041 ns here and 0.009 ns at sign-off, at the fast corner). So the extraction is read again, and
# each endpoint still under the margin gets a delay cell in front of its pin where setup allows.
read_extraction
set hold_ends {}
foreach end [find_timing_paths -path_delay min -slack_max $::env(HOLD_SLACK_MARGIN) \
    -group_path_count 1000 -endpoint_path_count 1] {
  lappend hold_ends [get_full_name [$end pin]] [$end slack]
}
set hold_cells 0
foreach {name slack} $hold_ends {
  set pin [get_pins $name]
  set setup_ends [find_timing_paths -path_delay max -to $pin]
  if {$setup_ends eq ""} {
    utl::warn FLW 966 "$name has a hold check and no setup check, left as it is"
    continue
  }
  set setup [expr {[[lindex $setup_ends 0] slack] * 1e9}]
  if {$setup < $::env(ECO_HOLD_SETUP)} {
    utl::warn FLW 965 "$name keeps a hold slack of [format %.3f [expr {$slack * 1e9}]] ns, with [format %.3f $setup] ns of setup"
    continue
  }
  set box [[sta::sta_to_db_pin $pin] getBBox]
  insert_buffer -buffer_cell $::env(ECO_HOLD_CELL) -load_pins $pin \
    -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
    -buffer_name eco_hold -net_name eco_hold_net
  incr hold_cells
}
utl::info FLW 964 "[expr {[llength $hold_ends] / 2}] endpoints under the hold margin on the extraction, $hold_cells given a delay cell"

# SRAM pin diodes
# The diode placed beside each SRAM input before global routing stays on the net that the new buffer
# now drives from, and the buffer is legalized up to tens of microns from the pin, so the wire into
# the pin was left without a diode (A_DIN[19] of the complement SRAM at a ratio of 224 in the first
# build of this stage). Each buffered pin takes its diode back onto its own net.
set moved_diodes 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin_net [$iterm getNet]
    set driver ""
    foreach other [$pin_net getITerms] {
      if {[$other isOutputSignal] && [string match *sram_input_buffer* [[$other getInst] getName]]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} continue
    set feed "NULL"
    foreach term [$driver getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
        set feed [$term getNet]
      }
    }
    if {$feed eq "NULL"} continue
    set box [$iterm getBBox]
    set nearest ""
    set best 0
    foreach other [$feed getITerms] {
      if {![string match sram_antenna_* [[$other getInst] getName]]} continue
      lassign [[$other getInst] getLocation] x y
      set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
      if {$nearest eq "" || $distance < $best} {
        set nearest $other
        set best $distance
      }
    }
    if {$nearest eq ""} continue
    $nearest disconnect
    $nearest connect $pin_net
    incr moved_diodes
  }
}
utl::info FLW 967 "$moved_diodes SRAM pin diodes moved onto the buffered pin nets"

# SRAM output diodes
# The diodes beside the gates that an SRAM output drives are legalized with the other cells, and in the
# crowded bands in front of the pins one can end far from its gate, where it protects nothing and its
# wire loads the SRAM output (u_delay_complement A_DOUT[17] carried 64.94 fF, with its diode 212 um
# from the pin, in the fresh build of f83599b). The SRAM output's own diffusion protects the net, so
# such a diode is removed and the net rerouted.
set removed_diodes 0
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  }
}
foreach inst $srams {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    set gates {}
    set diodes {}
    foreach other [$net getITerms] {
      if {$other eq $iterm} continue
      if {[string match sram_antenna_* [[$other getInst] getName]]} {
        lappend diodes [$other getInst]
      } elseif {[$other isInputSignal]} {
        lappend gates [$other getInst]
      }
    }
    foreach diode $diodes {
      lassign [$diode getLocation] x y
      set nearest ""
      foreach gate $gates {
        lassign [$gate getLocation] gx gy
        set distance [ord::dbu_to_microns [expr {abs($x - $gx) + abs($y - $gy)}]]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
        }
      }
      if {$nearest ne "" && $nearest <= $::env(SRAM_DIODE_REACH)} continue
      odb::dbInst_destroy $diode
      lappend lifted_nets [$net getName]
      incr removed_diodes
    }
  }
}
utl::info FLW 968 "$removed_diodes SRAM output diodes further than $::env(SRAM_DIODE_REACH) um from their gates removed"

# Only new and resized cells are legalized, so the routed ones keep their wires.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] ne [$inst getLocation]} {
    lappend changed $inst
  }
}

set nets {}
foreach name $lifted_nets {
  dict set nets $name [$block findNet $name]
}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set nets [$net getName] $net
  }
}
foreach net [dict values $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 962 "[llength $changed] cells new, resized or moved, [dict size $nets] nets rerouted"

global_route -end_incremental

# detailed route and fill
set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args

# antennas on the rerouted nets
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
report_state "after the repairs, on the extraction and on estimates for new nets"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

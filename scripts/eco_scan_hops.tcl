# Every hop of the scan chains with its shift-mode hold timing, and the clock arrival of every spare
# flop, on a routed database with its sign-off extraction. Each corner is run in a session of its
# own, because with several corners loaded their values mix.
foreach name {ODB SDC SPEF LIBERTY CORNER OUT} {
  if {![info exists ::env(ECO_$name)]} { error "ECO_$name is not set" }
}

foreach liberty $::env(ECO_LIBERTY) { read_liberty $liberty }
read_db $::env(ECO_ODB)
read_spef $::env(ECO_SPEF)
set ::env(SIGNOFF_MODE) shift
set clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]
sta::find_timing_cmd 1

set block [ord::get_db_block]
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} { incr chain_count }
if {$chain_count == 0} { error "no port scan_in\[0\]" }

set fabric {}
foreach cell [all_registers -clock [get_clocks fabric_clk] -cells] {
  dict set fabric [sta::sta_to_db_inst $cell] 1
}

proc ns {seconds} { return [sta::time_sta_ui $seconds] }

proc centre {inst} {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc sta_pin {inst pin} {
  set found [get_pins -quiet "[$inst getName]/$pin"]
  if {[llength $found] != 1} { error "no single pin $pin on [$inst getName]" }
  return $found
}

proc pin_arrival {pin min_max {edges rise}} {
  set vertex [lindex [sta::Pin_vertices $pin] 0]
  set times {}
  foreach edge $edges {
    set path [sta::vertex_worst_arrival_path_rf $vertex $edge $min_max]
    if {$path ne "NULL" && $path ne ""} { lappend times [ns [$path arrival]] }
  }
  if {$times eq ""} { error "no $min_max arrival at [get_full_name $pin]" }
  if {$min_max eq "min"} { return [tcl::mathfunc::min {*}$times] }
  return [tcl::mathfunc::max {*}$times]
}

proc is_repeater {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dly* $master]}]
}

# The scan path from an element's output may run through hold buffers, and the same net feeds
# functional logic through buffers of its own. The repeater tree is searched whole, and exactly one
# scan input (a flop's SCD or the lockup latch's D) or the chain's output port must be found in it.
proc chain_successor {net chain} {
  set found {}
  set queue [list $net]
  set seen [dict create [$net getName] 1]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_out\[$chain\]"} { lappend found [list port $bterm $net] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD" || ($pin eq "D" && [string match sg13g2_dllrq* [[$inst getMaster] getName]])} {
        lappend found [list element $iterm $net]
      } elseif {[is_repeater $inst]} {
        set output [$inst findITerm X]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        set next [$output getNet]
        if {![dict exists $seen [$next getName]]} {
          dict set seen [$next getName] 1
          lappend queue $next
        }
      }
    }
  }
  if {[llength $found] != 1} {
    error "chain $chain: [llength $found] scan successors behind net [$net getName]: [lmap item $found {lindex $item 0}]"
  }
  return [lindex $found 0]
}

proc output_net {inst} {
  set iterm [$inst findITerm Q]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "[$inst getName] drives no net" }
  return [$iterm getNet]
}

# Hold at a scan input, read from the path objects. The common clock path credit is read from the
# report, because the path objects do not give it and a new register does not share it.
proc hop_timing {pin} {
  set ends [find_timing_paths -path_delay min -to $pin]
  if {[llength $ends] == 0} { error "no hold path to [get_full_name $pin]" }
  set end [lindex $ends 0]
  if {![$end is_check]} { error "the path to [get_full_name $pin] ends in no hold check" }
  set start [sta::sta_to_db_pin [[[$end path] start_path] pin]]
  if {$start eq "NULL" || $start eq ""} { error "the hold path to [get_full_name $pin] starts at a port" }
  set timing [list [$start getInst] [ns [[$end target_clk_path] arrival]] [ns [$end data_arrival_time]] \
    [ns [$end data_required_time]] [ns [$end slack]]]

  sta::redirect_string_begin
  report_checks -path_delay min -to $pin -format full -digits 4
  set text [sta::redirect_string_end]
  if {![regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $text -> crpr]} {
    error "no clock reconvergence line in the hold report of [get_full_name $pin]"
  }
  return [list {*}$timing [expr {-$crpr}]]
}

proc clock_span {name early late} {
  global clock_arrival
  if {[dict exists $clock_arrival $name]} {
    lassign [dict get $clock_arrival $name] low high
    set early [expr {min($early, $low)}]
    set late [expr {max($late, $high)}]
  }
  dict set clock_arrival $name [list $early $late]
}

set out [open $::env(ECO_OUT) w]
puts $out "# corner $::env(ECO_CORNER) mode shift"
puts $out "# times in ns, places in um"
puts $out "# hop chain index from to net launch capture arrival required slack from_x from_y to_x to_y launcher crpr"
puts $out "# clock net early late"
puts $out "# spare inst clock_net early late clock_to_q x y"
set clock_arrival [dict create]
set hop_total 0
set candidate_total 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "no net on port scan_in\[$chain\]" }
  set net [$bterm getNet]
  set previous ""
  set index 0
  set hops 0
  set candidates 0
  while 1 {
    lassign [chain_successor $net $chain] kind object net
    if {$kind eq "port"} break
    set inst [$object getInst]
    set pin_name [[$object getMTerm] getName]
    set is_latch [string match sg13g2_dllrq* [[$inst getMaster] getName]]

    # Hops that end at the lockup latch are left out. Those launched by it or by a fabric flop are
    # written but marked, since a register must not join the chain ahead of the latch.
    if {$previous ne "" && !$is_latch} {
      set pin [sta_pin $inst $pin_name]
      set enable [sta_pin $inst SCE]
      if {[sta::pin_sim_logic_value $enable] ne "1"} {
        error "[$inst getName]/SCE is not held at 1, so the shift mode's case analysis is missing"
      }
      lassign [hop_timing $pin] start capture arrival required slack crpr
      if {$start ne $previous} {
        error "hold path to [$inst getName]/$pin_name starts at [$start getName], not at [$previous getName]"
      }
      if {[string match sg13g2_dllrq* [[$previous getMaster] getName]]} {
        set launch [pin_arrival [sta_pin $previous GATE_N] min {rise fall}]
        set launcher lockup
      } elseif {[dict exists $fabric $previous]} {
        set launch [pin_arrival [sta_pin $previous CLK] min]
        set launcher fabric
      } else {
        set launch [pin_arrival [sta_pin $previous CLK] min]
        set launcher core
        incr candidates
      }
      lassign [centre $previous] from_x from_y
      lassign [centre $inst] to_x to_y
      puts $out [format "hop %d %d %s %s %s %.4f %.4f %.4f %.4f %.4f %.2f %.2f %.2f %.2f %s %.4f" $chain $index \
        [$previous getName] [$inst getName] [$net getName] $launch $capture $arrival $required $slack \
        $from_x $from_y $to_x $to_y $launcher $crpr]
      incr hops
    }
    if {!$is_latch} {
      set clock_pin [sta_pin $inst CLK]
      clock_span [[[$inst findITerm CLK] getNet] getName] [pin_arrival $clock_pin min] [pin_arrival $clock_pin max]
    }
    set previous $inst
    incr index
    set net [output_net $inst]
  }
  if {$previous eq ""} { error "chain $chain holds no element" }
  puts "chain $chain: $index elements, $hops hops, $candidates candidates"
  incr hop_total $hops
  incr candidate_total $candidates
}

# spare flops
set spare_total 0
set spares {}
foreach inst [$block getInsts] {
  if {![string match spare_*_flop_* [$inst getName]]} continue
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} { error "spare [$inst getName] has no clock net" }
  set clock_pin [sta_pin $inst CLK]
  set early [pin_arrival $clock_pin min]
  set late [pin_arrival $clock_pin max]
  set clock_to_q [expr {[pin_arrival [sta_pin $inst Q] min {rise fall}] - $early}]
  clock_span [[$clock getNet] getName] $early $late
  lassign [centre $inst] x y
  lappend spares [format "spare %s %s %.4f %.4f %.4f %.2f %.2f" [$inst getName] [[$clock getNet] getName] \
    $early $late $clock_to_q $x $y]
  incr spare_total
}
if {$spare_total == 0} { error "no spare flop spare_*_flop_* in the database" }

dict for {name span} $clock_arrival {
  puts $out [format "clock %s %.4f %.4f" $name {*}$span]
}
foreach line $spares { puts $out $line }
close $out
puts "$::env(ECO_CORNER): $hop_total hops, $candidate_total candidates, $spare_total spare flops,\
  [dict size $clock_arrival] clock nets written to $::env(ECO_OUT)"

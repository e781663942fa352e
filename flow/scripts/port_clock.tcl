proc core_registers {} {
  set pins {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match *lgcp* [get_property $cell ref_name]]} continue
    lappend pins $pin
  }
  return $pins
}

proc port_register_pins {} {
  set cells [concat \
    [get_fanin -to [get_ports {dds_offset[*] dds_amplitude[*] dds_valid}] -startpoints_only -only_cells] \
    [get_fanin -to [get_ports {sdm_offset[*] sdm_valid}] -startpoints_only -only_cells] \
    [get_fanout -from [get_ports {cal_error[*] cal_valid}] -endpoints_only -only_cells]]
  set core {}
  foreach pin [core_registers] { dict set core [get_full_name [get_cells -of_objects $pin]] $pin }
  set pins {}
  foreach cell $cells {
    set name [get_full_name $cell]
    if {[dict exists $core $name]} { lappend pins [dict get $core $name] }
  }
  return $pins
}

# With both corners loaded, the late arrival is the slow corner's.
proc late_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc mean_late_arrival {} {
  set sum 0.0
  set pins [core_registers]
  foreach pin $pins { set sum [expr {$sum + [late_arrival $pin]}] }
  return [expr {$sum / [llength $pins]}]
}

# One delay cell per leaf net and round, chosen by the largest shortfall on that net.
proc pad_cell {shortfall} {
  if {$shortfall > 0.6} { return sg13g2_dlygate4sd3_1 }
  if {$shortfall > 0.32} { return sg13g2_dlygate4sd1_1 }
  return sg13g2_buf_1
}

proc pad_port_registers {window} {
  set block [ord::get_db_block]
  set count 0
  for {set round 1} {$round <= 8} {incr round} {
    estimate_parasitics -placement
    set mean [mean_late_arrival]
    set nets {}
    foreach pin [port_register_pins] {
      set offset [expr {[late_arrival $pin] - $mean}]
      if {$offset >= -$window} continue
      set net [get_full_name [get_nets -of_objects $pin]]
      dict lappend nets $net [list $pin [expr {-$offset}]]
    }
    utl::info FLW 931 [format "port clock round %d: mean late arrival %.3f ns, %d leaf nets to pad" \
      $round $mean [dict size $nets]]
    if {![dict size $nets]} break

    dict for {net entries} $nets {
      set shortfall 0.0
      set load_pins {}
      set x 0
      set y 0
      foreach entry $entries {
        lassign $entry pin need
        set shortfall [expr {max($shortfall, $need)}]
        lappend load_pins [get_full_name $pin]
        lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] ix iy
        incr x $ix
        incr y $iy
      }
      set x [ord::dbu_to_microns [expr {$x / [llength $entries]}]]
      set y [ord::dbu_to_microns [expr {$y / [llength $entries]}]]
      insert_buffer -net $net -load_pins $load_pins -buffer_cell [pad_cell $shortfall] \
        -location [list $x $y] -buffer_name port_clock_pad -net_name port_clock_pad
      incr count
    }
  }
  utl::info FLW 932 "$count port clock pads inserted"
}

# Late port registers, on the routed database with the sign-off extraction read.
# Padding can only delay a register, so a port register that routing left late is moved from its leaf
# net onto the net that feeds its leaf buffer, one buffer earlier. Latencies are those of the SDC
# helper that the port budgets count from: midway between early and late, at the named corner.
proc sdc_latency {pin corner} {
  set vertex [lindex [[sta::get_port_pin_error pin $pin] vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise]
  return [expr {[dict get $times core_clk $corner] * 1e9}]
}

# A register moves only where its new latency stays within the window before the mean. A leaf
# buffer left driving nothing but the tree builder's dummy loads is removed with them. Returns the
# names of the nets whose pins changed.
proc db_iterm {pin} {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  return [$inst findITerm [get_property $pin lib_pin_name]]
}

proc iterm_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc lift_late_port_registers {late window corner} {
  # The database's own SDC, written by the flow, does not load the helper that the project's SDC sources.
  if {[info commands mean_clock_arrival] eq ""} { source /opt/signoff/sdc.tcl }
  set mean [mean_clock_arrival core_clk $corner]
  set touched {}
  set moved 0
  foreach pin [port_register_pins] {
    set offset [expr {[sdc_latency $pin $corner] - $mean}]
    if {$offset <= $late} continue
    set name [get_full_name $pin]
    set iterm [db_iterm $pin]
    set leaf [$iterm getNet]
    set driver [$leaf getFirstOutput]
    set input NULL
    foreach term [[$driver getInst] getITerms] {
      if {[$term isInputSignal]} { set input $term }
    }
    set feed [$input getNet]
    set landing [expr {[sdc_latency [iterm_pin $input] $corner] - $mean}]
    if {$landing < -$window} {
      utl::warn FLW 951 [format "%s %.3f ns after the mean stays: one buffer up it would be %.3f" \
        $name $offset $landing]
      continue
    }
    $iterm disconnect
    $iterm connect $feed
    utl::info FLW 952 [format "%s %.3f ns after the mean moved from %s to %s (%.3f there before the move)" \
      $name $offset [$leaf getName] [$feed getName] $landing]
    dict set touched [$feed getName] 1
    dict set touched [$leaf getName] 1
    incr moved
  }

  # leaf buffers left with dummy loads only
  foreach name [dict keys $touched] {
    set net [[ord::get_db_block] findNet $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set loads {}
    set dummy 1
    foreach term [$net getITerms] {
      if {$term eq $driver} continue
      set inst [$term getInst]
      lappend loads $inst
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { set dummy 0 }
      }
    }
    if {!$dummy} continue
    set buffer [$driver getInst]
    utl::info FLW 953 "[$buffer getName] removed with [llength $loads] dummy loads"
    foreach inst $loads { odb::dbInst_destroy $inst }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    dict unset touched $name
  }
  utl::info FLW 954 "$moved late port registers moved one buffer up"
  return [dict keys $touched]
}

# Reads the hop tables that scripts/eco_scan_hops.tcl writes, one a corner, and chooses where a spare
# flop joins a scan chain. Plain Tcl, so it runs in tclsh as well as in OpenROAD.

proc scan_hop_number {value where} {
  if {![string is double -strict $value]} { error "$where: '$value' is not a number" }
  return $value
}

proc read_scan_hop_table {path corner} {
  if {[catch {open $path r} channel]} { error "hop table of corner $corner: $channel" }
  set lines [split [read $channel] \n]
  close $channel

  set table [dict create corner "" mode "" hops {} clocks {} spares {}]
  set number 0
  foreach line $lines {
    incr number
    set where "$path:$number"
    set fields [regexp -all -inline {\S+} $line]
    if {$fields eq ""} continue
    if {[lindex $fields 0] eq "#"} {
      if {[lindex $fields 1] eq "corner" && [lindex $fields 3] eq "mode"} {
        dict set table corner [lindex $fields 2]
        dict set table mode [lindex $fields 4]
      }
      continue
    }
    switch -- [lindex $fields 0]/[llength $fields] {
      hop/17 {
        lassign $fields - chain index from to net launch capture arrival required slack \
          from_x from_y to_x to_y launcher crpr
        if {![string is integer -strict $chain] || ![string is integer -strict $index]} {
          error "$where: chain and index must be integers"
        }
        if {$launcher ni {core fabric lockup}} { error "$where: unknown launcher '$launcher'" }
        set hop [dict create chain $chain index $index from $from to $to net $net launcher $launcher]
        foreach name {launch capture arrival required slack from_x from_y to_x to_y crpr} {
          dict set hop $name [scan_hop_number [set $name] $where]
        }
        if {abs($arrival - $required - $slack) > 0.0005} {
          error "$where: slack $slack is not arrival $arrival less required $required"
        }
        dict lappend table hops $hop
      }
      clock/4 {
        lassign $fields - net early late
        dict set table clocks $net [list [scan_hop_number $early $where] [scan_hop_number $late $where]]
      }
      spare/8 {
        lassign $fields - inst net early late clock_to_q x y
        set spare [dict create net $net]
        foreach name {early late clock_to_q x y} {
          dict set spare $name [scan_hop_number [set $name] $where]
        }
        dict set table spares $inst $spare
      }
      default { error "$where: unparsed line: $line" }
    }
  }
  if {[dict get $table corner] ne $corner} {
    error "$path is a table of corner '[dict get $table corner]', not of $corner"
  }
  if {[dict get $table mode] ne "shift"} { error "$path is not timed in shift mode" }
  if {[llength [dict get $table hops]] == 0} { error "$path holds no hop" }
  return $table
}

# ranked by distance, then the second field, then chain and index
proc scan_hop_first {ranked} {
  foreach {index type} {3 integer 2 integer 1 real 0 real} {
    set ranked [lsort -$type -index $index $ranked]
  }
  return [lindex $ranked 0]
}

# The estimates take no common clock path credit between the new register and its neighbours, so
# the credit of the old hop is taken back out of both. A register that joins between A and B is
# timed as a capture after A with the data arrival of the old hop, and as a launch before B with
# its own early clock and the clock-to-output of an unloaded Q.
proc choose_scan_hop {flop_inst hop_files margin taken_chains} {
  scan_hop_number $margin "hold margin"
  if {[dict size $hop_files] == 0} { error "no hop table given" }

  set corners [dict keys $hop_files]
  set spare ""
  set candidates [dict create]
  foreach corner $corners {
    set table [read_scan_hop_table [dict get $hop_files $corner] $corner]
    if {![dict exists $table spares $flop_inst]} {
      error "$flop_inst is not a spare flop of the $corner table"
    }
    set own [dict get $table spares $flop_inst]
    if {$spare eq ""} {
      set spare $own
    } elseif {[dict get $own net] ne [dict get $spare net] || [dict get $own x] != [dict get $spare x] ||
        [dict get $own y] != [dict get $spare y]} {
      error "$flop_inst sits on another clock net or place in the $corner table"
    }

    set seen [dict create]
    foreach hop [dict get $table hops] {
      if {[dict get $hop launcher] ne "core"} continue
      set chain [dict get $hop chain]
      if {$chain in $taken_chains} continue
      set key [list $chain [dict get $hop index]]
      dict set seen $key 1

      set slack_in [expr {[dict get $hop slack] + [dict get $hop capture] - [dict get $own late] -
        [dict get $hop crpr]}]
      set slack_out [expr {[dict get $own early] + [dict get $own clock_to_q] - [dict get $hop required] -
        [dict get $hop crpr]}]

      if {$corner eq [lindex $corners 0]} {
        set x [dict get $spare x]
        set y [dict get $spare y]
        set distance [expr {abs($x - [dict get $hop from_x]) + abs($y - [dict get $hop from_y]) +
          abs($x - [dict get $hop to_x]) + abs($y - [dict get $hop to_y])}]
        dict set candidates $key [dict create chain $chain index [dict get $hop index] \
          from [dict get $hop from] to [dict get $hop to] net [dict get $hop net] distance $distance \
          slack_in {} slack_out {}]
      } elseif {![dict exists $candidates $key] ||
          [dict get $candidates $key from] ne [dict get $hop from] ||
          [dict get $candidates $key to] ne [dict get $hop to]} {
        error "hop $key of the $corner table is not in the [lindex $corners 0] table"
      }
      dict set candidates $key slack_in $corner [format %.4f $slack_in]
      dict set candidates $key slack_out $corner [format %.4f $slack_out]
    }
    if {[dict size $seen] != [dict size $candidates]} {
      error "the $corner table lacks hops of the [lindex $corners 0] table"
    }
  }
  if {[dict size $candidates] == 0} {
    error "no hop between two core flops in a chain other than [join $taken_chains {, }]"
  }

  # Passing hops go by added wire. Failing that, a hop short on one side only is taken through a
  # buffer pair on that side. A hop short on both sides would need two pairs and is not taken.
  set passing {}
  set paired {}
  dict for {key hop} $candidates {
    set worst_in [tcl::mathfunc::min {*}[dict values [dict get $hop slack_in]]]
    set worst_out [tcl::mathfunc::min {*}[dict values [dict get $hop slack_out]]]
    set short_in [expr {$worst_in < $margin}]
    set short_out [expr {$worst_out < $margin}]
    if {!$short_in && !$short_out} {
      lappend passing [list [dict get $hop distance] [expr {-min($worst_in, $worst_out)}] {*}$key]
    } elseif {$short_in != $short_out} {
      set side [expr {$short_in ? "in" : "out"}]
      set shortfall [expr {$margin - ($short_in ? $worst_in : $worst_out)}]
      lappend paired [list [dict get $hop distance] $shortfall {*}$key $side]
    }
  }

  if {[llength $passing]} {
    set best [scan_hop_first $passing]
    set choice [dict get $candidates [lrange $best 2 3]]
    dict set choice pair 0
    dict set choice pair_side none
    dict set choice shortfall 0.0000
  } elseif {[llength $paired]} {
    set best [scan_hop_first $paired]
    set choice [dict get $candidates [lrange $best 2 3]]
    dict set choice pair 1
    dict set choice pair_side [lindex $best 4]
    dict set choice shortfall [format %.4f [lindex $best 1]]
  } else {
    error "no hop for $flop_inst keeps the hold margin of $margin ns at every corner, and none is\
      short on one side only"
  }
  dict set choice distance [format %.2f [dict get $choice distance]]
  return $choice
}

read_db $::env(SCAN_DB)
write_verilog $::env(SCAN_DIR)/modulation_engine.v

set block [ord::get_db_block]

proc is_scan_flop {master} { string match sg13g2_sdf* [$master getName] }
proc is_buffer {master} { regexp {^sg13g2_(buf|dlygate)} [$master getName] }

# Buffers and delay cells on a scan net are walked through, because repair and hold fixing
# can put them between a Q pin and the next SCD pin.
proc scan_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[is_scan_flop $master] && $pin eq "SCD"} {
      lappend sinks [list flop $inst]
    } elseif {[$master getName] eq "sg13g2_dllrq_1" && $pin eq "D"} {
      lappend sinks [list latch $inst]
    } elseif {[is_buffer $master] && $pin eq "A"} {
      set next [[$inst findITerm X] getNet]
      if {$next ne "NULL"} { lappend sinks {*}[scan_sinks $next] }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match {scan_out\[*\]} [$bterm getName]]} { lappend sinks [list port [$bterm getName]] }
  }
  return $sinks
}

# The tree's buffers, inverters and clock gates are walked through to the clock port.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
    set ports [$net getBTerms]
    if {[llength $ports]} { return [[lindex $ports 0] getName] }
    set next "NULL"
    foreach term [$net getITerms] {
      if {![$term isOutputSignal]} continue
      foreach pin {CLK A} {
        set input [[$term getInst] findITerm $pin]
        if {$input ne "NULL"} {
          set next [$input getNet]
          break
        }
      }
    }
    set net $next
  }
  return ""
}

proc driven_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { error "[$inst getName] has no net on $pin" }
  return $net
}

# used spares on a chain, from the list that scripts/spare_use.py has checked
set stitched [dict create]
if {$::env(SCAN_USED) ne ""} {
  set used_file [open $::env(SCAN_USED)]
  foreach line [split [read $used_file] "\n"] {
    if {[llength $line] == 3 && [lindex $line 1] eq "register" && [lindex $line 2] ne "-"} {
      dict set stitched [lindex $line 0] [lindex $line 2]
    }
  }
  close $used_file
}

# chains from scan_in to scan_out
# Spare flops are of the scan type but on no chain, so they are left out by name and counted. A spare
# flop that the ECO stitched into a chain counts as a scan flop.
set spare_pattern $::env(SCAN_SPARE_PATTERN)
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {![is_scan_flop [$inst getMaster]]} continue
  if {$spare_pattern ne "" && [string match $spare_pattern [$inst getName]]
      && ![dict exists $stitched [$inst getName]]} {
    incr spare_flops
  } else {
    incr scan_flops
  }
}
if {$::env(SCAN_USED) eq ""} {
  puts "$spare_flops spare flops left out of the chains"
} else {
  puts "$spare_flops spare flops left out of the chains, [dict size $stitched] used spare flops counted"
}

set chain_file [open $::env(SCAN_DIR)/chains.txt w]
puts $chain_file "chain length latches ahead_of_latch first last"
set visited [dict create]
set order [dict create]
set lengths {}
set chained 0
set chain 0
while {[set port [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
  set net [$port getNet]
  if {$net eq "NULL"} { error "scan_in\[$chain\] has no net" }
  set length 0
  set latches 0
  set ahead 0
  set first ""
  set last ""
  set members {}
  while 1 {
    set sinks [scan_sinks $net]
    if {[llength $sinks] != 1} {
      error "chain $chain: [llength $sinks] scan sinks on net [$net getName] after $length flops"
    }
    lassign [lindex $sinks 0] kind target
    if {$kind eq "port"} {
      if {$target ne "scan_out\[$chain\]"} { error "chain $chain ends at $target" }
      break
    }
    if {[dict exists $visited [$target getName]]} {
      error "chain $chain reaches [$target getName] a second time"
    }
    dict set visited [$target getName] $chain
    lappend members [list $kind [$target getName]]
    if {$kind eq "latch"} {
      incr latches
      set ahead $length
    } else {
      incr length
      if {$first eq ""} { set first [$target getName] }
      set last [$target getName]
    }
    set net [driven_net $target Q]
  }
  puts $chain_file "$chain $length $latches $ahead $first $last"
  dict set order $chain $members
  lappend lengths $length
  incr chained $length
  incr chain
}
close $chain_file

if {$chain == 0} { error "no scan_in ports" }
puts "chain lengths $lengths"
if {$chained != $scan_flops} { error "$chained of $scan_flops scan flops are on a chain" }
puts "$chained of $scan_flops scan flops are on a chain"

# A stitched spare flop sits after any lockup latch of its chain, between two core flops.
dict for {name wanted} $stitched {
  if {![dict exists $visited $name]} { error "$name is listed on chain $wanted but is on no chain" }
  if {[dict get $visited $name] != $wanted} {
    error "$name is listed on chain $wanted but is on chain [dict get $visited $name]"
  }
  set members [dict get $order $wanted]
  set position [lsearch -index 1 -exact $members $name]
  if {[lsearch -index 0 -exact [lrange $members $position end] latch] >= 0} {
    error "$name lies ahead of the lockup latch of chain $wanted"
  }
  foreach neighbour [list [lindex $members [expr {$position - 1}]] [lindex $members [expr {$position + 1}]]] {
    lassign $neighbour kind other
    if {$kind ne "flop" || [dict exists $stitched $other]
        || ($spare_pattern ne "" && [string match $spare_pattern $other])
        || [clock_root [[$block findInst $other] findITerm CLK]] ne "core_clk"} {
      error "$name does not sit between two core flops of chain $wanted"
    }
  }
}

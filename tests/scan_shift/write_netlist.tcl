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

proc driven_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { error "[$inst getName] has no net on $pin" }
  return $net
}

# chains from scan_in to scan_out
# Spare flops are of the scan type but on no chain, so they are left out by name and counted.
set spare_pattern $::env(SCAN_SPARE_PATTERN)
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {![is_scan_flop [$inst getMaster]]} continue
  if {$spare_pattern ne "" && [string match $spare_pattern [$inst getName]]} {
    incr spare_flops
  } else {
    incr scan_flops
  }
}
puts "$spare_flops spare flops left out of the chains"

set chain_file [open $::env(SCAN_DIR)/chains.txt w]
puts $chain_file "chain length latches ahead_of_latch first last"
set visited [dict create]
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
    dict set visited [$target getName] 1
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
    incr chained $length
  incr chain
}
close $chain_file

if {$chain == 0} { error "no scan_in ports" }
if {$chained != $scan_flops} { error "$chained of $scan_flops scan flops are on a chain" }

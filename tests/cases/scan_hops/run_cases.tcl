#!/usr/bin/env tclsh
# small cases for choose_scan_hop: every case must give its expected choice or its expected error
set here [file dirname [file normalize [info script]]]
set chooser [expr {$argc > 0 ? [lindex $argv 0] : [file join $here ../../../flow/scripts/eco_scan_choice.tcl]}]
source $chooser

proc tables {args} {
  global here
  set files [dict create]
  foreach {corner folder} $args { dict set files $corner [file join $here $folder $corner.txt] }
  return $files
}

set good [tables slow good typ good fast good]
set pair [tables slow pair typ pair fast pair]
set spare spare_x01y01_flop_0
set passed 0
set failed 0

proc expect {label files flop taken expected} {
  global passed failed
  if {[catch {choose_scan_hop $flop $files 0.03 $taken} choice]} {
    incr failed
    puts "BAD  $label: $choice"
    return
  }
  set wrong {}
  dict for {key value} $expected {
    if {![dict exists $choice $key]} {
      lappend wrong "$key missing"
    } elseif {$key in {slack_in slack_out}} {
      dict for {corner estimate} $value {
        set got none
        if {[dict exists $choice $key $corner]} { set got [dict get $choice $key $corner] }
        if {![string is double -strict $got] || abs($got - $estimate) > 0.00005} {
          lappend wrong "$key $corner $got, not $estimate"
        }
      }
    } elseif {[dict get $choice $key] ne $value} {
      lappend wrong "$key [dict get $choice $key], not $value"
    }
  }
  if {$wrong eq ""} {
    incr passed
    puts "ok   $label: chain [dict get $choice chain] [dict get $choice from] -> [dict get $choice to] pair [dict get $choice pair]"
  } else {
    incr failed
    puts "BAD  $label: [join $wrong {; }]"
  }
}

proc expect_error {label files flop taken pattern} {
  global passed failed
  if {![catch {choose_scan_hop $flop $files 0.03 $taken} message]} {
    incr failed
    puts "BAD  $label: chose chain [dict get $message chain] instead of failing"
  } elseif {![string match $pattern $message]} {
    incr failed
    puts "BAD  $label: failed with '$message'"
  } else {
    incr passed
    puts "ok   $label: $message"
  }
}

# passing hops
expect nearest_passing $good $spare {2} {chain 4 index 30 from u_d/q_30 to u_d/q_31 net u_d/q_30 pair 0
  slack_in {slow 0.3800 typ 0.2100 fast 0.1550} slack_out {slow 0.2400 typ 0.1200 fast 0.0750}}
expect nearest_untaken $good $spare {} {chain 2 index 10 from u_b/q_2 to u_b/q_3 pair 0
  slack_in {slow 0.3500 typ 0.1900 fast 0.1400} slack_out {slow 0.2000 typ 0.1000 fast 0.0600}}
expect short_at_fast_only $good $spare {2 4} {chain 5 index 40 net net40 pair 0
  slack_in {fast 0.1800} slack_out {fast 0.0700}}
expect other_spare $good spare_x03y03_flop_0 {} {chain 5 index 40 pair 0 distance 10.00}

# no passing hop
expect pair_in $pair $spare {} {chain 1 index 7 from u_f/q_7 to u_f/q_8 pair 1 pair_side in shortfall 0.0200
  slack_in {slow 0.2250 typ 0.1150 fast 0.0100} slack_out {fast 0.1100}}
expect pair_out $pair $spare {1} {chain 6 index 2 pair 1 pair_side out shortfall 0.0200 slack_out {slow 0.0100}}
expect_error short_both_sides $pair $spare {1 6} "no hop for $spare keeps the hold margin*"

# bad inputs
expect_error all_taken $good $spare {2 3 4 5} "no hop between two core flops*"
expect_error unknown_spare $good spare_x09y09_flop_1 {} "*is not a spare flop of the slow table"
expect_error swapped_corner [dict create slow [dict get $good fast]] $spare {} "*is a table of corner 'fast', not of slow"
expect_error unparsed_line [tables fast broken] $spare {} "*broken/fast.txt:5: unparsed line*"
expect_error mixed_tables [dict create slow [dict get $good slow] fast [dict get $pair fast]] $spare {} \
  "hop * of the fast table is not in the slow table"
expect_error missing_table [dict create fast [file join $here absent fast.txt]] $spare {} "hop table of corner fast:*"

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]

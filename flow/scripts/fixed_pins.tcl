# pins of release 1.0
# Every later release keeps the abstract of 1.0, so each signal pin is moved to where that abstract
# has it, and fixed there, before global placement. The pin placer follows the netlist, and in the
# first build of release 1.2 it had moved every pin along its edge. It still runs first, because it
# stops (SIGABRT) when every pin is already placed.
set lef [open $::env(FIXED_PINS_LEF)]
set pin ""
set layer ""
set placed 0
while {[gets $lef line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    PIN { set pin [lindex $words 1] }
    LAYER { set layer [lindex $words 1] }
    RECT {
      if {$pin eq "" || $pin in {VDD VSS}} continue
      lassign [lrange $words 1 4] x0 y0 x1 y1
      place_pin -pin_name $pin -layer $layer -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
        -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
      incr placed
      set pin ""
    }
    END { if {[lindex $words 1] eq $pin} { set pin "" } }
  }
}
close $lef
set ports [llength [[ord::get_db_block] getBTerms]]
utl::info FLW 990 "$placed pins placed as in $::env(FIXED_PINS_LEF), of $ports ports"

source [file join [file dirname [file normalize [info script]]] eco_route.tcl]

# The block comes from the patched database's DEF, which route_held_nets writes, so that nothing of
# this session can reach the database.
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
if {[info exists ::env(ADDITIONAL_LEFS)]} {
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
}
read_def $::env(ECO_ROUTE_DEF)
set block [ord::get_db_block]

# nets to route
set handle [open $::env(ECO_ROUTE_NETS)]
set nets {}
set listed [dict create]
foreach name [split [string trim [read $handle]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { utl::error FLW 985 "net $name is not in the DEF" }
  if {[$net isSpecial]} { utl::error FLW 986 "net $name is special" }
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  lappend nets $net
  dict set listed [$net getName] 1
}
close $handle

# held nets
# Every other net becomes special, with each segment, via and patch of its wire as a special wire of
# the same rectangle. Both routers then take it as fixed metal, and neither rips it up.
set held 0
set tech [[ord::get_db] getTech]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $listed [$net getName]]} continue
  $net setSpecial
  incr held
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set special [odb::dbSWire_create $net ROUTED]
  foreach shape [wire_shapes $wire] {
    if {[lindex $shape 0] eq "via"} {
      lassign $shape kind name x y
      set via [$tech findVia $name]
      if {$via eq "NULL"} { set via [$block findVia $name] }
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      lassign $shape layer x1 y1 x2 y2
      odb::dbSBox_create $special [$tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
    }
  }
  odb::dbWire_destroy $wire
}
utl::info FLW 987 "$held nets held as special wires, [llength $nets] nets to route"

# routing
# Congestion is let through the global router, because the held wires fill many of its cells on the
# two layers, and the detailed router's own violation report then names any net left unfinished.
source $::env(FASTROUTE_TCL)
source $::eco_route_dir/route_layers.tcl
set_routing_layers -signal $::eco_route_bottom-$::eco_route_top
global_route -allow_congestion -verbose
detailed_route -output_drc $::env(ECO_ROUTE_DRC) -droute_end_iter 64 -verbose 1
utl::info FLW 988 "[detailed_route_num_drvs] DRC violations after routing"

write_wiring $nets $::env(ECO_ROUTE_WIRING)
set handle [open $::env(ECO_ROUTE_ANTENNAS) w]
foreach net $nets {
  puts $handle [list [$net getName] [check_antennas -net [$net getName]]]
}
close $handle

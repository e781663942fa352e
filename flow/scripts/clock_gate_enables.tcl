# The tree builder moves each clock gate to the middle of its registers, up to 660 um from the cell
# that drives its enable, and a small enable driver then carries that wire alone (g_xover[1]: a nor3_1
# over 172 um of Metal5, the worst setup path at the slow corner). Each enable driven from farther
# than CLOCK_GATE_REACH gets a strong buffer beside its driver, which takes the long wire.
set block [ord::get_db_block]
set reach [ord::microns_to_dbu $::env(CLOCK_GATE_REACH)]
set enable_buffers 0
foreach inst [$block getInsts] {
  if {![string match *lgcp* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GATE] getNet]
  if {$net eq "NULL"} continue
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq "NULL"} continue
  lassign [$inst getLocation] x y
  set box [$driver getBBox]
  if {abs($x - [$box xMin]) + abs($y - [$box yMin]) <= $reach} continue
  insert_buffer -buffer_cell $::env(CLOCK_GATE_ENABLE_BUFFER) -load_pins [get_pins [$inst getName]/GATE] \
    -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
    -buffer_name enable_buffer -net_name enable_net
  incr enable_buffers
}
utl::info FLW 981 "$enable_buffers clock gate enables buffered beside their drivers"

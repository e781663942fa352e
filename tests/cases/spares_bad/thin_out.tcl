# A copy of a placed database with every other column of spare groups removed, one spare gate free of
# dont_touch and one spare flop off the clock.
read_db $::env(SPARES_GOOD)
set block [ord::get_db_block]

foreach net [$block getNets] {
  if {[regexp {^spare_x(\d+)y\d+_} [$net getName] -> column] && [scan $column %d] % 2} {
    $net setDoNotTouch 0
  }
}
foreach inst [$block getInsts] {
  if {![regexp {^spare_x(\d+)y\d+_} [$inst getName] -> column]} continue
  if {[scan $column %d] % 2} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
}

set gate [$block findInst spare_x00y00_nand2_1_0]
$gate setDoNotTouch 0
[[$block findInst spare_x00y00_flop_0] findITerm CLK] disconnect

write_db $::env(SPARES_BAD)

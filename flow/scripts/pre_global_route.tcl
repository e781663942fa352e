source [file join [file dirname $::env(PRE_GLOBAL_ROUTE_TCL)] route_layers.tcl]

# sram antenna diodes
# A diode goes beside each SRAM input pin and beside each gate input that an SRAM output drives.
# They were planned on the belief that the SRAM LEFs carry no antenna values; the kit's LEFs do give
# a gate area for each input pin and a diffusion area for each output pin, so check_antennas judges
# these nets without the diodes, and the diodes are margin. They load the SRAM address and data nets,
# which is why the ECO stage buffers some SRAM inputs for slew.
set ::diode_count 0

proc add_diode {net x y} {
  set block [ord::get_db_block]
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  set inst [odb::dbInst_create $block $diode "sram_antenna_$::diode_count"]
  incr ::diode_count
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}

foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      add_diode $net [$box xMin] [$box yMin]
    } elseif {[$iterm isOutputSignal]} {
      foreach sink [$net getITerms] {
        if {$sink eq $iterm || ![$sink isInputSignal]} continue
        if {[[[$sink getInst] getMaster] isBlock]} continue
        add_diode $net {*}[[$sink getInst] getLocation]
      }
    }
  }
}
utl::info FLW 941 "$::diode_count antenna diodes added at the SRAMs"

global_connect
detailed_placement
check_placement -verbose

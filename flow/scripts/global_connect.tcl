source [file join [file dirname [info script]] spare_cells.tcl]

# Buffers that the timing-driven placer adds take their supplies from the rules stored with the grid.
global_connect

# release the complement registers for legalization
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match $::env(CHANNEL_REGISTERS) [$inst getName]] && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
  }
}

source [file join [file dirname [info script]] sram_bands.tcl]
utl::info FLW 974 "[release_sram_output_loads] SRAM output loads released for legalization"

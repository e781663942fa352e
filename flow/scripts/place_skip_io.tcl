# The flow skips its placement without pins once every pin is placed, and the steps below need the
# cells placed, so that placement runs here with the flow's own arguments.
if {[all_pins_placed]} {
  global_placement -skip_io -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    {*}[env_var_or_empty GLOBAL_PLACEMENT_ARGS]
}

source [file join [file dirname $::env(POST_GLOBAL_PLACE_SKIP_IO_TCL)] complement_registers.tcl]
source [file join [file dirname $::env(POST_GLOBAL_PLACE_SKIP_IO_TCL)] sram_output_loads.tcl]
source [file join [file dirname $::env(POST_GLOBAL_PLACE_SKIP_IO_TCL)] scan_stitch.tcl]

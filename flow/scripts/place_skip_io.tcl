source [file join [file dirname $::env(POST_GLOBAL_PLACE_SKIP_IO_TCL)] complement_registers.tcl]
source [file join [file dirname $::env(POST_GLOBAL_PLACE_SKIP_IO_TCL)] sram_output_loads.tcl]
source [file join [file dirname $::env(POST_GLOBAL_PLACE_SKIP_IO_TCL)] scan_stitch.tcl]

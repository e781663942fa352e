# The port budgets count from the registers' mean clock arrival, which only exists once the tree is
# built, so the SDC is read again here and timing is repaired against it. SDC_FILE is no longer set
# at this stage, hence FLOW_SDC.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement

# clock fanout
source [file join [file dirname $::env(POST_CTS_TCL)] clock_fanout.tcl]

# port registers
# The tree builder balances every sink alike, and the port registers can land anywhere in its spread.
# Early ones get a buffer or delay cell in front of their clock pins, a round at a time, until they
# lie within PORT_CLOCK_WINDOW of the mean late arrival at the slow corner.
source [file join [file dirname $::env(POST_CTS_TCL)] port_clock.tcl]
pad_port_registers $::env(PORT_CLOCK_WINDOW)

# clock gate enables
source [file join [file dirname $::env(POST_CTS_TCL)] clock_gate_enables.tcl]

# The tree's buffers and the pads take their supplies here. Parasitics are estimated again after
# that, since repair_timing refuses to start on the invalidated ones (EST-0104).
global_connect
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose

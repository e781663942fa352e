# antenna repair, diodes only
# Jumpers lift long wires of the delay channel onto Metal5, which is full there, and the reroute then
# overflowed (GRT-0232). The flow's own repair is therefore off at this stage, and this one places
# diodes alone. Their reroute may leave a track of overflow in a few cells of the channel, which the
# detailed router clears, so the repair does not stop on it.
repair_antennas -diode_only -allow_congestion -iterations $::env(GRT_ANTENNA_ITERATIONS)
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
estimate_parasitics -global_routing

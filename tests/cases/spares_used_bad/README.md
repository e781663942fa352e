`leave_out.py` makes the bad input of the used-spare checks from the ECO stage's list of used spares:
a copy without its first logic gate, or without its first register on a scan chain. The spare check
then judges that gate as a free spare, and the scan shift trace and the floorplan check's scan group
leave that register out of the scan flops, although it lies on a chain.

`make check-spares-used-bad` expects the spare check to fail on the gate's output, and
`make scan-shift-used-bad` and `make check-floorplan-used-bad` expect the count of scan flops on the
chains to fail. Each runs on `SPARE_DB` with the list named by `SPARE_USED`.

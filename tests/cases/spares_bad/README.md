`thin_out.tcl` makes the bad input of `scripts/check_spares.py` from the placed database: every other
column of spare groups is removed, so cells lie up to about 190 um from a group, `spare_x00y00_nand2_1_0`
loses its dont_touch and `spare_x00y00_flop_0` its clock. `make check-spares-bad` expects the check to
fail on all three.

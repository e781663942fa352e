`1.0/modulation_engine.lef` is the abstract of release 1.0, written by `make views`
(`scripts/write_view_lef.tcl`) from the signed database of the fresh build of commit a1f21b1. It is
kept as written, since the sign-off's rebuilt check compares it byte for byte with the abstract of
each later build, so that the footprint, pins and obstructions stay those of 1.0.

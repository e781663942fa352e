`move_shape.py` writes the bad input of `scripts/compare_layers.py` from the signed GDS. The first placed
`sg13g2_a21o_1` (lowest x, then y) gets a copy of its cell in which one Activ rectangle is moved by 0.5 um
in x, and every other instance keeps the original cell. The rectangle is the first one, by position, that
lies inside the cell's Activ extent, because a moved shape on that edge (the tap strip along the row) can
still be covered by the same shape of a neighbour. No GDS is kept in the repository, so the copy is
written into the build folder. `make compare-layers-bad` expects the comparison to exit with 1 and to
name Activ.drawing (1/0), a base layer that a metal-only change must keep.

Without `--cell`, the script moves the first shape of the given layer that the top cell itself holds,
which is a routed wire on a metal layer. On a layer that is not kept, the comparison must list the layer
as changed and still pass.

Grid stage and bank positions
=============================

On the 48-entry floorplan the grid stage stopped with::

    Error: pdn.tcl, 71 every M7 strap offset crosses the end of an M6 line at a bank

The core had grown to 252.2 um, and with it the slice width, so the eight
banks no longer shared a position against the 6.4 um M7 strap pitch. An M7
strap over the end of an M6 line at a bank's edge would need a V6 narrower
than the strap, which the via rules refuse, and no single strap offset
cleared all sixteen bank edges.

A first fix held every bank at one phase of the pitch, which moved some banks
by up to a pitch and out of the east side of their slice, and the floorplan
check failed on "banks face their slice". The floorplan now moves each bank
by whole sites, west first, until both its edges are clear of the straps
that the grid stage will draw. The banks moved by at most a few sites, the
grid stage found its offset at the first try, and the floorplan check
passed.

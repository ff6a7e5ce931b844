Placement by slice regions
==========================

The first placement of the 40-entry netlist, in one timed pass, put only 47
to 88% of each slice's registers over their own column, and some sat up to
103 um away along the strip. That is the layout the review's finding DR-9
warns of: the 512-bit buses then run along the strip.

Placement now runs a first pass with one region for each slice and one for
the central region, and then a timed pass from that start without regions.
After it 88 to 100% of each slice's registers were in their column and at
most 7.4 um out, and setup slack went from +115 to +118 ps.

.. list-table::
   :header-rows: 1

   * - placement
     - registers in column
     - farthest out
     - WNS after detailed placement
   * - one timed pass
     - 47 to 88%
     - 103 um
     - +115 ps
   * - regions first
     - 88 to 100%
     - 7.4 um
     - +117.9 ps

At 48 entries (run 6) a few mask flops of slice 6 sat 13.8 um past their
column's pins while every input, forward and drain register stayed inside.
The floorplan check holds those bus registers to 10 um, as the review asks,
and the other registers of a slice to within one column. Hold was not
repaired at this stage; the clock tree stage repairs it.

First synthesis and the entry count
===================================

The first synthesis of the full RTL at 40 entries gave 34,540 cells. A later
synthesis at 40 entries, after the commit and recovery paths were shortened,
gave 35,147 cells, and the same RTL at 48 entries gave 39,938. The entry
count is set nearest the planned 47,000 synthesized cells within 32 to 48, so
``NUM_ENTRIES`` became 48, and the plan's size was corrected to about 40,000
cells with its cause (the plan, section Budgets).

.. list-table::
   :header-rows: 1

   * - module
     - cells at 40
     - registers at 40
     - cells at 48
     - registers at 48
   * - each ``gen_slice[c].u_slice``
     - 2,982 to 2,996
     - 752
     - 3,363 to 3,387
     - 824
   * - ``u_cam``
     - 6,196
     - 1,984
     - see the synthesis report
     - see the synthesis report
   * - ``u_apb``
     - 1,214
     - 329
     - 1,214
     - 329
   * - ``u_ctl``
     - 416
     - 126
     - 438
     - 133
   * - ``u_enq``
     - 409
     - 59
     - 790
     - 59
   * - total
     - 35,147
     - 8,516
     - 40,191
     - 9,459

The synthesis report counts logic with the module whose registers it feeds,
so the counts are an attribution rather than a hierarchy. SLVT was 1.9% of
cells at 40 entries and 3.4% at 48.

The first synthesis also showed the worst path, from ``u_enq.tail`` through
the commit run and the recovery scan in ``kvsq_ctl`` back to the tail, at
about 1,190 ps with 5 ps to spare by the synthesis estimate. Tags are now
matched at the edge they are taken, the tail and the commit pointer are kept
one-hot and as a thermometer, and the removed flag has a tree of its own.
The path then left the top of the list; at 48 entries the latest path runs
from the line-compare hit register to a slice's combined winner register.

Nothing was left unchecked at this step except timing with real wires, which
the placement runs give.

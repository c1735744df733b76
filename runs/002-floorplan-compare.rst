.. ====================================================================
.. 002-floorplan-compare.rst  South bank row against the east fallback
.. ====================================================================

================================================
Run 002: south bank row against the east rows
================================================

Both macro arrangements were placed from one synthesized netlist (32 entries,
commit ``85e16d0``) with the committed flow settings of ``d5a9d81``: ``make
place ARRANGEMENT=south`` and ``ARRANGEMENT=east``, 8 threads, slow corner,
ideal clocks, 5% derates, 33 ps uncertainty, scan flops swapped in and
stitched.

.. list-table:: Placement of the two arrangements
   :header-rows: 1

   * - Arrangement
     - WNS (ps)
     - TNS (ns)
     - HPWL (dbu, global placement)
     - Core side (um)
   * - south row, four face-to-face pairs
     - -230.1
     - -438.1
     - 648,035,115
     - 174.96
   * - east, two rows of four
     - -294.5
     - -646.9
     - 648,425,518
     - 174.96

A quick global route of each placement (10 congestion iterations, 0.25
layer adjustment, ``scripts/report_placed.tcl``) overflowed in 60 gcells
(75 tracks) for the south row and in 5,838 gcells (6,446 tracks) for the east
rows, where the logic is packed into the west half.

The wirelength is the same within 0.1%, but the east arrangement puts the
banks on the far side of the die from the request and response pins on the
west edge, and every stage D path from the table to a bank write register
then crosses the band. The south row keeps the bank channels under the table,
so it was chosen. The floorplan check on the south placement passed every
item (core 174.96 um square, 54.7% of the 16,929 um2 free area, halos clear,
pairs face to face and back to back, pins on their sides, 8 chains of 1,232
and 1,233 flops, signals on M2 to M7, both supplies on every instance).

.. image:: images/pfa_south_placed.png

.. image:: images/pfa_east_placed.png

At both, almost every failing endpoint lay in stage D: 901 from the table to
the table, 871 from the table to the bank write registers, and 226 from the
table to the snoop queue (south). Run 003 records the fix.

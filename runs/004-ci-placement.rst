.. ====================================================================
.. 004-ci-placement.rst  Placement of the committed design as CI runs it
.. ====================================================================

============================================
Run 004: placement of the committed design
============================================

``make ci-flow`` was run in a fresh clone of commit ``393c0ac`` (RTL of
``f2b7edd``), 6 threads: synthesis, floorplan, global and detailed placement
of the south arrangement, then the floorplan check and its bad inputs. The
check passed every item:

::

   ok   core is square, 174.96 um
   ok   utilization 55.3% of 16929 um2 free area (9364 um2 of cells), target 52% +- 4
   ok   8 chains of 1256 1255 1255 1255 1255 1255 1255 1255 flops
   ok   pfa_func.sdc: every endpoint constrained and clocked
   FLOORPLAN CHECK PASSED

The figures are in the following table.

.. list-table:: Placed design
   :header-rows: 1

   * - Figure
     - Value
   * - synthesized cells
     - 64,133
   * - placed cells (taps and macros excluded)
     - 62,396, of which 6,862 buffers
   * - taps
     - 5,234
   * - cell area
     - 9,364 um2, 55.3% of the free area
   * - WNS, TNS (slow corner, ideal clocks)
     - -30.8 ps, -0.71 ns
   * - failing endpoints
     - 75

The worst path runs from the P lane's operation register ``u_lookup.d_pipe``
through the install decision into the snoop queue places (-30.8 ps). The
failing endpoints are 53 table entry bits, 8 snoop queue bits and the egress
reservation counters. This meets the placed target of -56 ps. The
utilization is 3.3 points above the 52% that the outline was sized for,
because the cell area grew by 6% with the stage D change; the outline is
resized from the placed cell area at RTL freeze.

A quick global route of the same placement overflowed in 683 gcells (726
tracks), at the top ends of the bank channels: read data of banks 3, 6 and 7
crosses the neighbouring banks on M6, because the bank slices do not fit in
the rows of a 9 um channel. Resizing the outline at RTL freeze (a cell area of
9,400 um2 gives a 179.28 um core) widens the channels to about 11.4 um, which
the floorplan check's tolerance for the channel width must then allow.

The placed count is 62,396 cells against the 49,000 of the estimate. The table
size is already at its floor of 32 entries, so nothing else moves the count
without cutting function.

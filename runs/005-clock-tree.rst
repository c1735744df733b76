.. ====================================================================
.. 005-clock-tree.rst  Outline at RTL freeze and the first clock tree
.. ====================================================================

===============================================
Run 005: outline at RTL freeze, clock tree
===============================================

The outline was resized from the 9,364 um2 of cells placed in run 004, which
gives a 179.28 um core (die 183.60 um, 33,709 um2) and bank channels of
11.38 um. The floorplan check passed on the new placement (commit ``5ca55cb``,
8 threads):

::

   ok   core is square, 179.28 um
   ok   utilization 50.8% of 18460 um2 free area (9371 um2 of cells), target 52% +- 4
   ok   8 chains of 1256 1255 1255 1255 1255 1255 1255 1255 flops
   FLOORPLAN CHECK PASSED

With ideal clocks the placed design meets setup at the slow corner (WNS
+1.2 ps, no failing endpoint, 62,368 cells). A quick global route of it still
overflows in 485 gcells, over the banks of the row, where the read and write
data of all eight banks cross toward the three lane multiplexers in stage R
and only M6 runs horizontally above the SRAMs.

Clock tree
==========

The first tree, with LVT ``BUFx12`` buffers as planned, reached the registers
at about 390 ps on average and 425 ps at the latest (slow corner, placement
parasitics with the clock wire on M5, no derate). Its worst branches were the
clock gates. The tree builder clusters them as macro sinks, four to a leaf
buffer within 168 um, and the average wire from a leaf buffer to a gate was
257 um. It then delays every other branch to match them.

Tree-builder settings were compared on the same placement in separate
sessions, each about two minutes. The figures are arrivals at the 9,938
register clock pins.

.. list-table:: Clock tree settings, slow corner, no derate
   :header-rows: 1

   * - Settings
     - Mean (ps)
     - Latest (ps)
     - Spread (ps)
   * - LVT ``BUFx12``, stock clustering (measured with derate, divided by 1.05)
     - 391
     - 426
     - 63
   * - LVT, gates eight to a leaf within 40 um, ``ICGx2`` SLVT gates
     - 367
     - 415
     - 102
   * - SLVT ``BUFx12``, gates eight within 40 um
     - 339
     - 375
     - 81
   * - same, ``ICGx2`` SLVT gates
     - 325
     - 366
     - 88
   * - same, ``BUFx24`` entry buffer beside the pin
     - 342
     - 380
     - 66

Larger or smaller register clusters, ``-balance_levels``, a ``BUFx24`` root
buffer and ``BUFx16f`` buffers changed the latest arrival by less than 10 ps or
made it worse. ``-no_insertion_delay`` spread the arrivals over 240 ps. The
flow takes the last row, which meets the skew limit. Its latest arrival misses
the 350 ps limit by about 30 ps at placement. The routed figure decides.

SRAM clocks and hold
====================

The SRAM clock pins are taken off the net before the tree and hung after it
on one ``BUFx12`` driver for each face-to-face pair. A first driver of
``BUFx4`` with a fixed delay estimate put the pins 100 ps late, because four
25 fF pins behind 40 um of wire are slow. The script now measures the pins
after each choice of tap and corrects the aim, up to three times.

::

   [INFO FLW-0417] 16 SRAM clock pins on 6 drivers, 44.8 to 61.6 ps ahead of the register mean

No SRAM input needed a hold buffer. The shift paths did. With the scan chains
ordered by location alone, a chain link often joined registers under
different clock gates, and hold repair inserted 7,672 buffers, 4,172 of them
on scan inputs. Ordering each gate's registers together in the chains cut
that to 1,144 buffers for 1,149 endpoints. Setup repair after the tree ended
at +1.3 ps with placement parasitics.

.. list-table:: Hold repair after the tree
   :header-rows: 1

   * - Scan order
     - Hold endpoints
     - Hold buffers
   * - by location
     - 5,108
     - 7,672
   * - by clock gate, then location
     - 1,149
     - 1,144

.. image:: images/pfa_south_cts.png
   :width: 480

The global route of the first tree was stopped after 60 of its congestion
iterations, since it was superseded by the second scan order.

A trial kept cells out of the lower half of the four bank channels with
placement blockages, so that the stage R multiplexers would sit above the
row and the read data of far banks would climb the channels instead of
crossing the banks on M6. Repair then grew the design to 67% of the core
area, and detailed placement failed (``DPL-0036``). The blockages were taken
out again.

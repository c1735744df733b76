.. ====================================================================
.. 006-global-route.rst  Global routing capacity over the bank row
.. ====================================================================

===============================================
Run 006: global routing over the bank row
===============================================

The clock tree database of run 005 was globally routed in the flow with the
platform's layer adjustment of 25% on M2 to M7. The router kept running
congestion iterations: 30, then another round after it dropped the clock
nets' non-default rule, and it was stopped after about 60. A separate session
on the same database, without timing, still had overflow after 110
iterations.

The congestion lay over the bank row. The read and write data of all eight
banks runs to the three stage R lane multiplexers, and above the SRAMs only M5
to M7 are free, with M6 the only horizontal layer. The total demand was not
the problem (36% of the derated capacity), so the derate of the upper layers
was lowered. Cell pins are reached on M1 to M3, which keep 20%, while M4 to M7
keep 10%. The same database then routed without overflow in 10 iterations in
the separate session, and in 14 in the flow:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              563981        271757           48.19%             0 /  0 /  0
   M3              750797        397575           52.95%             0 /  0 /  0
   M4              635715        236318           37.17%             0 /  0 /  0
   M5              755902        249930           33.06%             0 /  0 /  0
   M6              710075        250586           35.29%             0 /  0 /  0
   M7              769300        121202           15.75%             0 /  0 /  0
   Total          4185770       1527368           36.49%             0 /  0 /  0

.. list-table:: Global routing of the clock tree database
   :header-rows: 1

   * - Layer adjustment
     - Iterations
     - Overflow
   * - 25% on M2 to M7 (platform)
     - over 60 in the flow, over 110 alone
     - not converged
   * - 20% on M2 and M3, 10% on M4 to M7
     - 14 in the flow
     - 0

Setup repair with global-route parasitics took 1,218 failing endpoints to a
WNS of +0.02 ps (185 buffers, 329 resized cells). Hold repair then started on
1,969 endpoints, most of them scan inputs in the table, with a WNS of -69 ps
at the fast corner. It ran for 47 minutes and stopped short:

::

   final |       0 |      71 |            0 |    +1.4% | -46.382 | -231.874 | u_ttable.entries[236]$_DFF_P_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The remaining misses are shift paths into the table's scan inputs, which
count in shift mode. They are left to the ECO stage on the routed database.
Antenna repair after global routing found no violation. The design area
after global routing is 22,652 um2 with the macros, 70% of the core.

The flow redid every stage from the floorplan in this run, because ORFS
judges a stage by the dates of its hook scripts and the macro script had been
edited. The results were the same as in run 005 (the same 1,144 hold buffers
after the tree and the same SRAM clock lead).

The estimated congestion (RUDY) of the routed database shows the load over
the banks and in the two middle channels, where the data of the far banks
turns north toward the table.

.. image:: images/pfa_south_grt_rudy.png
   :width: 480

Own checks on the global-route netlist
======================================

The netlist written from the global-route database did not compile in Icarus,
because the entry buffer of the clock tree and its output net were both named
``clk_core_entry``. The tree script now names the buffer
``clk_core_entry_buffer``, which takes effect when the flow next runs the clock
tree. On a copy of the netlist with the instance renamed, both simulations
passed:

::

   chain length polarity       result
       0   1256 non-inverting  pass
       1   1255 inverting      pass
       ...
       7   1255 inverting      pass
   result   pass                               (scan flush, 2 ring phases)

   ok   115 output bits unknown before the first edge
   result   pass                               (four-state reset)

Detailed routing was started on this database with 8 threads. Its first
pass had 39,289 violations at 90% of the die after 36 minutes, using 24 GB,
when this record was written, and it had not finished. Whether the later
passes clear them is not known yet.

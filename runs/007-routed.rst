.. ====================================================================
.. 007-routed.rst  First routed pfa, GDS and the whole sign-off run
.. ====================================================================

===============================================
Run 007: routed to GDS, whole sign-off
===============================================

The flow was run again from detailed placement with ``make final
NUM_CORES=8`` at commit ``a64e6f7`` (the clock tree had to be rebuilt, since
the entry buffer's new name takes effect there, and the spares had to be
placed again, since they had no supply). It is the first run of the block
through detailed routing, fill and GDS.

Changes since run 006
=====================

- ``flow/spares.tcl`` called ``global_connect`` after marking the spares
  ``dont_touch``, and ``global_connect`` skips such cells, so the 44 spare gates
  and their tie cells had no supply pins connected (ODB-0383 in the log). They
  are connected first now.
- ``flow/config.mk`` sets ``SKIP_LAST_GASP = 1``: in run 006 the last-gasp
  phase of setup repair after global routing ran 1,600 iterations at -5.0 ps
  without a gain. It also sets ``SKIP_REPORT_METRICS = 1``.
- ``signoff/pfa.toml`` lists the netlist structure and the clock-domain
  crossings that a first sign-off run on the tree database reported (below).
- The bench no longer judges ``scan_out``, which carries the chains in the
  final netlist (below).

Clock tree and global routing
=============================

The tree (``4_1_cts.log``) is the one of run 005: 1,863 clock loads behind the
entry buffer, SRAM clock pins 44.8 to 61.6 ps ahead of the register mean, and
1,144 hold buffers after the tree. Repair after the tree took 184 s, against
several minutes with the last-gasp phase.

Global routing converged with no overflow in 15 congestion iterations. Setup
repair with global-route parasitics ended at +2.5 ps and hold repair at
+10.0 ps (the 10 ps margin met, fast corner) with 158 buffers; the stage took
27 minutes, against 64 in run 006:

::

   final |  3 | 279 | 142 | 0 | 9 | +0.1% |  2.549 | ... | u_lookup.install_q[20]$_SDFFE_PN0P_/D
   final |  0 | 158 |   0 |   +0.2% | 10.012 | 0.000 | u_ttable.entries[737]$_SDFF_PN0_/SI

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              563981        271599           48.16%             0 /  0 /  0
   M3              750797        397275           52.91%             0 /  0 /  0
   M4              635715        237032           37.29%             0 /  0 /  0
   M5              755902        251634           33.29%             0 /  0 /  0
   M6              710075        250209           35.24%             0 /  0 /  0
   M7              769300        121129           15.75%             0 /  0 /  0

Clock arrivals with global-route parasitics
===========================================

The tree database was globally routed in separate sessions
(``scripts/clock_arrivals_grt.tcl``, 4 threads) with the flow's layer
settings, and the clock arrivals read with ``estimate_parasitics
-global_routing`` (no derate; slow corner latest, fast corner earliest rising
arrival at the 9,950 ``clk_core`` register and SRAM clock pins). Each row is
one tree-builder setting on the same placement, judged at global route:

.. list-table:: Clock arrivals, ps
   :header-rows: 1

   * - Tree
     - Placement estimate, slow mean / max
     - Global route, slow min / 1% / mean / 99% / max
     - Global route, fast mean / max
   * - flow setting (this run)
     - 356.4 / 400.4
     - 280.7 / 298.6 / 349.8 / 384.5 / 465.7
     - 226.0 / 335.5
   * - plus ``-distance_between_buffers 40``
     - 326.6 / 363.2
     - 279.5 / 300.8 / 358.6 / 421.7 / 448.4
     - 238.3 / 317.2
   * - plus sink clusters of 30 within 60 um
     - 322.9 / 351.1
     - 272.5 / 294.1 / 352.6 / 408.3 / 431.3
     - 233.8 / 304.2
   * - plus ``-obstruction_aware``
     - 322.2 / 351.2
     - 279.6 / 296.9 / 349.4 / 396.7 / 492.6
     - 230.0 / 366.4
   * - platform clock wire (51 ohm/um) in place of M5
     - 382.1 / 414.7
     - 294.8 / 300.5 / 378.9 / 440.2 / 489.2
     - 252.4 / 361.0
   * - flow tree, leaf buffers more than 30 um from their sinks moved to them (41)
     - 356.7 / 402.3
     - 280.2 / 297.7 / 355.4 / 415.1 / 439.3
     - 231.3 / 304.0

The earliest pins are the SRAM clock pins, which lead on purpose and are left
out of the skew. Every setting that looked better at placement came out the
same or worse at global route, so none was taken. Two causes were found in
the worst paths:

- The latest registers are the pending write data of the eight banks
  (``u_lookup.g_bank[*].u_bank.write_pending_data``). Each bank's write gate
  has its registers in two bank channels 40 um apart, with SRAMs between them.
  The tree builder puts the branch point between them over an SRAM, and
  legalization moves its leaf buffer out of the bank row, 70 um from its eight
  registers. That last net then takes 98 to 117 ps and reaches 310 to 370 ps
  of slew at the slow corner:

  ::

       8   42.4   18.9   34.1  944.6 v clkbuf_4_10_0_u_lookup.g_bank[1].u_bank.u_write_gate.gated_clk/Y
                 308.1   97.6 1042.2 v u_lookup.g_bank[1].u_bank.write_pending_data[7]$_SDFF_PN0_/CLK

  The bank channels are not full (22% of the first channel's area is cells),
  so the leaf buffers can stand among their registers.
- The register tree has nine to ten buffer levels between the pin and a
  gated register: the entry buffer at the north-east pin, a repair buffer on
  the 70 um wire to the tree's root, two levels to the gate clusters, a leaf,
  the gate and three levels below it. At 25 to 45 ps a level at the slow corner
  that is the 350 ps on average before the long nets add their tails.

Moving the far leaf buffers next to their registers (last row) shortened the
latest arrival by 26 ps but lengthened the 99th percentile by 31 ps, since the
long wire then sits on the net above. Neither cause is mended in this run.

Detailed routing
================

Detailed routing started on the global-route database with 8 threads and up
to 28 GB. The violations after each iteration were:

::

   iteration   0      1      2     3     4     5     6    7    8    9   10   11   12   13   14   15
   violations  52,706 19,870 18,270 4,209 2,266 1,685 1,227 936  827  752  413  307  236  170  154  143

The first three iterations took about 35 minutes each, the later ones 7 to 12,
and from iteration 13 on each removed under 10% of what was left, and after
iteration 37 4 violations were left; routing was still running when this
record was last updated.
In the report after iteration 5 (1,685 violations) most are end-of-line
keep-out, shorts and metal spacing on M2 to M4, and nine in ten lie in one
area above the bank row, x 60 to 100 um and y 80 to 120 um, where the data of
the far banks turns north toward the table and the misplaced leaf clock
buffers of the write gates stand:

::

   734 Lef58EolKeepOut   433 Short   230 Metal Spacing   188 Lef58SpacingEndOfLine
    79 Lef58CutSpacingTable   21 Cut Short
   by 20 um tile (x,y): 948 at (60,80), 234 at (60,100), 225 at (80,100), 196 at (80,80)

Routing had not finished when this record was written, so fill, GDS, the
final report and the whole sign-off run are not in it.

.. image:: images/pfa_south_007_grt.png
   :width: 480

Sign-off checks on the tree and global-route databases
======================================================

While routing ran, ``signoff run`` was pointed at copies of ``signoff/pfa.toml``
whose ``odb`` was the tree database (``4_cts.odb``) or the global-route
database (``5_1_grt.odb``), with ``--only`` and an ``--out`` of their own.
These are previews, not the block's sign-off:

.. list-table:: Checks on earlier databases
   :header-rows: 1

   * - Database
     - Check
     - Result
   * - tree
     - size, equiv, placement, macros
     - pass (2, 6, 4 and 11 items)
   * - tree
     - grid
     - 6 of 7: 2,332 supply pins of cells added by repair unconnected (the
       final report's ``global_connect`` connects them)
   * - tree
     - structure, crossings
     - failed at first: the scan lockup latch, 135 constant header bits and
       132 unread ones were not listed, nor the 57 crossings of the register
       handshake and the resets. Listed in ``signoff/pfa.toml`` with their
       reasons from the interface document; then 7 of 7 each
   * - global route
     - design, equiv, rtl
     - pass (14, 6 and 7 items; rtl 575 s)
   * - global route
     - gatesim
     - failed at first on all 12 runs of the final netlist, on the bench's own
       line ``scan_out is not driven low``: there ``scan_out`` is the end of a
       stitched chain. The bench no longer judges ``scan_out`` (``f1cab27``);
       then 24 of 24

After the bench change ``make ci-function`` gave bench 16 of 16, coverage
99.69% of lines and 99.08% of branches, mutants 29 of 30 and 19 of 20, with
the same two survivors as before.

Own checks on the global-route netlist
======================================

The netlist written from ``5_1_grt.odb`` now compiles in Icarus unchanged.
Scan flush (``make scan-flush NETLIST=...``): 8 chains, 1,256 and 1,255 flops,
chain 7 with 104 ring flops behind one lockup latch, 2,612 shift cycles at
ring lags of 0 and 3 ns, result pass. Four-state reset
(``make reset-x-netlist``): no control output unknown after reset, 115 output
bits unknown before the first edge, result pass.

Timing ECO
==========

``make eco`` (``flow/eco_hold.tcl``) copies the routed database, its SDC and
its extraction into the variant ``south_eco``, repairs setup and then hold on
the extracted parasitics with the start cells locked, reroutes the nets whose
pins changed, and runs the flow's final report and GDS steps on the result.
``signoff run signoff/pfa.toml -D variant=south_eco`` signs off that variant.
It has not been run yet: there is no routed database.

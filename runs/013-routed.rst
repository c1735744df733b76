.. ====================================================================
.. 013-routed.rst  Mouths cleared, repair on extracted wire loads, routed
.. ====================================================================

=====================================================================
Run 013: channel mouths cleared and repair on extracted wire loads
=====================================================================

Runs 010 to 012 left two causes open: the mouth of the channel between
banks 2 and 3, under the data-buffer SRAM ``u_dbuf.g_sram[2]``, which held
most routing, DRC and LVS violations, and setup that was met at global route
(+47.0 ps in run 010) and missed after extraction (-95.1 ps). This run reads
the second cause from run 010's databases, changes the floorplan and the
repair for both, and takes a new placement (variant ``south_f``, commit
``a60ae07``) through the whole flow and sign-off.

Why setup was lost after global routing
=======================================

``scripts/wire_caps.tcl`` wrote the wire capacitance of every net of run
010 at the slow corner twice: on ``5_1_grt.odb`` with the global route's
estimate, as the flow's repair sees it, and on ``6_final.odb`` with the
extraction. ``scripts/wire_cap_ratio.py`` compares the two (67,138 signal
nets in both):

.. list-table:: Extracted against estimated wire capacitance, run 010
   :header-rows: 1

   * - Estimate (fF)
     - Nets
     - Ratio of sums
     - Quartiles of the ratio per net
     - Median
     - 90th percentile
   * - under 1
     - 46,040
     - 0.662
     - 0.359, 0.794
     - 0.564
     - 0.997
   * - 1 to 2
     - 6,004
     - 0.991
     - 0.856, 1.113
     - 0.990
     - 1.223
   * - 2 to 5
     - 5,468
     - 1.114
     - 1.002, 1.222
     - 1.122
     - 1.303
   * - 5 to 10
     - 4,657
     - 1.130
     - 1.032, 1.256
     - 1.156
     - 1.337
   * - 10 to 20
     - 3,818
     - 1.144
     - 1.039, 1.272
     - 1.166
     - 1.357
   * - 20 to 50
     - 1,017
     - 1.151
     - 1.066, 1.263
     - 1.165
     - 1.331
   * - 5 and more
     - 9,492
     - 1.141
     - 1.039, 1.263
     - 1.160
     - 1.344

Short nets come out lighter than estimated, where pin capacitance dominates
anyway; every net of 2 fF and more comes out about 15% heavier. The worst
extracted path of run 010, from ``u_lookup.g_bank[1].u_bank.write_pending``
to ``u_lookup.d_set_q[18]``, had +57.0 ps at global route and -95.1 ps
extracted; the data path grew by 135 ps, spread over every net on it:

::

   net driver                    estimate   extracted
   place15525/Y  (BUFx2)         16.1 fF    20.0 fF
   _079361_/Y    (AO221x1)       13.5 fF    18.9 fF
   _082152_/Y    (INVx4)         14.4 fF    19.4 fF
   wire19086/Y   (BUFx16f)       37.6 fF    41.2 fF
   _082864_ arrival            1250.1 ps  1381.6 ps

The repair after global routing therefore met its 50 ps margin against
loads that the routed block does not have. ``flow/rc_scale.tcl`` now
multiplies the platform's signal wire capacitance of every layer by
``PFA_RC_CAP_SCALE`` = 1.16, the median above, for the repair after the tree
and after global routing; resistance and the clock wire setting stay. On
run 010's global route the scaled estimate matches the extraction at a
median of 1.000 for nets of 5 fF and more (quartiles 0.896 and 1.088), and
its worst slack reads -13.6 ps instead of +41.4 ps (extracted: -95.1 ps).

Floorplan
=========

- ``PFA_BUFFER_X`` = ``mouths`` (``flow/macros.tcl``): each data-buffer
  pair stands centred between two bank channel mouths, pair 0 at x 35.64 to
  58.36 um and pair 1 at x 80.46 to 103.18 um; before, pair 1 started at
  63.77 um, straight above the mouth at x 63.70 to 75.08 um. The pairs stay
  west of the band centre (91.8 um).
- ``PFA_MOUTH_BLOCK_UM`` = 8: a soft placement blockage 8 um high over each
  mouth, as run 009's ``south`` placement had.
- ``PFA_CTS_REPAIR_ITERATIONS`` = 500 bounds the repair after the tree, which
  ran away on run 009's blocked placement.

Placement and RUDY congestion estimate of ``south_f``
(``scripts/layout_images.tcl``):

.. image:: images/pfa_south_013_placed.png
   :width: 480

.. image:: images/pfa_south_013_rudy.png
   :width: 480

Flow to global route
====================

``make place``, ``make cts`` at 4 threads, ``make grt`` at 6 threads:

.. list-table:: Stages of ``south_f`` against run 010
   :header-rows: 1

   * - Stage
     - ``south_f``
     - run 010 (``south_e``)
   * - placement: utilization of the free area
     - 50.9% (9,394 um2)
     - 50.8%
   * - tree: gates cloned, gates driving directly
     - 99 gates into 557 copies; 704
     - 98 into 510; 669
   * - repair after the tree
     - 202 buffers, 824 cells resized, 1,692 hold buffers; setup -3.5 ps
       with scaled loads (273 endpoints under 0)
     - 96 buffers, 2,004 hold buffers
   * - global route
     - no overflow after 14 extra iterations, 1,062,273 um
     - no overflow, 1,033,162 um
   * - repair after global route
     - setup +26.4 ps with scaled loads (90 endpoints under the 50 ps
       margin), hold +10.0 ps; 825 + 178 buffers, 1,092 cells resized,
       652 hold buffers
     - setup +47.0 ps, unscaled loads; hold +10.0 ps
   * - time
     - placement 8 min, tree 14 min, global route 35 min
     - tree 11 min, global route 15 min

Setup after global route reads 21 ps lower than run 010's, but against
loads 16% heavier: run 010's own global route read -13.6 ps with them.

Detailed routing
================

``make final NUM_CORES=12 VARIANT=south_f``, with the flow's 13-iteration
limit: 1 hour 15 minutes (9.9 CPU hours, 31.2 GB peak).

::

   iteration   0      1      2      3     4     5    6    7    8    9    10   11  12  13
   violations  47,601 16,202 13,779 2,372 1,067 662  439  374  205  160  101  27  11  11
   run 010     to 13:                                                             128

The 11 violations left lie together at x 82.9 to 89.0 um, y 91.1 to 100.0 um,
above bank 3 and below data-buffer pair 1: 7 shorts on M2, 1 on M3, 1 cut
short on V2 and 2 M3 spacing violations. None lies at a channel mouth.

.. image:: images/pfa_south_013_routed.png
   :width: 480

Whole sign-off run
==================

``signoff run signoff/pfa.toml -D variant=south_f --out build/signoff/pfa_f
-j 6 --record``, 27 minutes: SIGNOFF FAIL, 22 checks passed. ``slack`` and
``drc`` failed only on their pending rows, which still called them open, and
passed otherwise, so both rows were removed. Figures in
``runs/signoff.csv``.

.. list-table:: Sign-off of run 013 against runs 010 and 012
   :header-rows: 1

   * - Check
     - Run 010 (flow, no ECO)
     - Run 012 (ECO on run 010)
     - Run 013 (flow, no ECO)
   * - slack, setup (slow)
     - -95.1 ps, 730 endpoints
     - -136.5 ps, 275 endpoints
     - pass, +13.6 ps (``u_lookup.d_pipe[2]`` to ``u_ttable.entries[1530]``)
   * - slack, hold
     - +4.1 ps
     - -7.4 ps (fast), 15 endpoints
     - pass, +4.4 ps (fast), +11.3 ps (typical)
   * - clocks, clock slew (typical)
     - 68.2 ps at 26 pins
     - pass
     - 64.4 ps at 11 of 10,042 pins
   * - electrical, slew (slow)
     - 89 pins, worst 370 ps
     - 265 pins, worst 744 ps
     - 29 pins, worst 480 ps at ``wire19584/A``; 11 typical, 12 fast
   * - routing
     - 128 violations
     - 111
     - 11
   * - drc
     - 17 markers in 6 rules
     - 10 in 3 rules
     - pass (73 of 361 windows drawn)
   * - lvs
     - 27 shorts
     - 18 shorts
     - 6 shorts
   * - ir
     - 0.96% VDD, 0.97% VSS
     - pass
     - 0.92% VDD, 1.05% VSS
   * - power
     - 74.8 mW
     - 75.1 mW
     - 75.1 mW

Every other check passed, as in run 012.

Own checks
==========

- Clock tree (``make clock-tree VARIANT=south_f``): slow corner insertion
  366.3 ps and register skew 110.8 ps, fast corner 265.0 ps and 90.3 ps,
  against 350 ps and 80 ps: fail. The latest register,
  ``u_ttable.entries[1865]`` at 384.6 ps in a hold timing of the same
  extraction, hangs on the leaf buffer ``clkbuf_leaf_27_clk_core_trunk``,
  which takes 107.2 ps to drive 24.3 fF of wire to its eight gates (the
  other leaf buffers on the way take 30 to 40 ps), and then on
  ``u_ttable.g_entry[22].u_place_gate.u_icg`` (20 registers, 46.9 ps). The
  ECO's gate split does not reach that leaf wire.
- Final check: SLVT 13.7% of logic cells, utilization 54.7% (10,096 um2),
  pin sides, routing and supply layers: pass; run 012's M1 wire shape is
  gone with the routing violations it came from.
- Scan flush of the routed netlist (``south_f``'s chains): 8 chains of 1,255
  and 1,256 flops, pass.
- Four-state reset of the routed netlist: pass.

The incremental route of the timing ECO
=======================================

Run 010's incremental ECO route had been stopped after 16 minutes of global
routing. The ECO was repeated on run 012's database in the incremental mode
(``south_e_eco3``, 8 threads, setup margin 20 ps, hold margin 8 ps): repair
estimated +20.5 ps and +8.1 ps, 792 nets and 6,564 neighbouring nets lost
their wires, and ``global_route -end_incremental`` then ran for 55 minutes
on one thread and was stopped. A stack sample of a repeat
(``south_e_eco4``, 643 nets rerouted) showed it in FastRoute's maze routing
(``mazeRouteMSMD``) after 20 minutes. With the flow's layer adjustments
sourced before ``-start_incremental`` it still ran for over 5 minutes
(``south_e_eco5``, stopped); with ``-congestion_iterations 5
-allow_congestion`` as well it took 4 minutes (``south_e_eco6``, 691 nets,
66,565 um) and left an overflow of 291 on those nets. ``flow/eco_hold.tcl``
now sources the flow's global-route settings in that mode and takes the bound
from ``ECO_GRT_ITERATIONS``.

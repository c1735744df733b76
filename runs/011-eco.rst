.. ====================================================================
.. 011-eco.rst  Timing ECO on run 010's routed database, signed off
.. ====================================================================

=========================================================
Run 011: the timing ECO on run 010's database, signed off
=========================================================

Run 010 signed off with setup -95.1 ps, clock slew 68.2 ps against 60 at 26
pins, data slew at 89 pins and 128 routing violations, 117 of them at one
bank channel mouth. This run is the timing ECO (``make eco``,
``flow/eco_hold.tcl``) on that routed database, with two edits added to it,
then the whole sign-off and the project's own checks on its result (variant
``south_e_eco``).

Command (commit ``533394f``, 14 threads, nothing else running beside the
router)::

   ECO_REROUTE=all ECO_SETUP_MARGIN=20 ECO_GATE_SLEW=60 ECO_MOUTH_PAD=2 \
     ECO_ROUTE_END_ITERATION=16 make eco VARIANT=south_e NUM_CORES=14

What the ECO changed
====================

- Clock gates (``ECO_GATE_SLEW``): a timing session on run 010's extraction
  at the typical corner reproduced sign-off's 68.2 ps at
  ``u_ttable.entries[641]`` and found the slow nets all driven directly by
  ``ICGx5`` gates (18 to 24 registers over up to 45 um). An ``ICGx8DC`` in
  place of each of the 21 worst brought the worst only to 59.5 ps, since
  the wire dominates, so the ECO instead splits every gate whose gated net
  is slower than 60 ps at the slow corner in two, each half of its
  registers behind a gate at the half's centre: 57 gates, 57 copies.
- Repair on the extraction: ``repair_design`` resized 41 cells and
  inserted 215 buffers on 238 nets; setup repair with a 20 ps margin resized
  287 cells (258 to another Vt), cloned 5 and swapped pins on 16; hold
  repair inserted 13 buffers. Estimate after repair: setup +20.7 ps, hold
  +2.2 ps.
- Channel mouths (``ECO_MOUTH_PAD``): the 2,482 cells from 2 um under the
  banks' top edge to 12 um above it, across each of the four bank channels,
  got two free sites on each side and were legalized with the new and
  resized cells. A trial of that step alone on run 010's database moved
  1,412 cells, at most 3.9 um.
- Then every signal net lost its wires (55,362) and the block was routed
  again: global route 6.5 minutes, no overflow, 1,060,707 um (run 010:
  1,033,162); detailed routing 90.5 minutes (12.1 CPU hours, 33.8 GB peak).

A global-route capacity cut over the mouths was tried first, on run 010's
tree database (``set_global_routing_region_adjustment`` of 0.5 and 0.3 on
M2 to M4 over each mouth). With it the tool lost the layer adjustments
everywhere: M2's capacity read 1,603,659 against 563,174 without it, the
wire grew to 1,123,195 um and 40 overflows stayed after 30 iterations
(without the cut: no overflow after 14, 1,035,214 um). It was not kept.

Detailed routing
================

::

   iteration   0      1      2      3     4     5     6    7    8    9    10   11   12   13   14   15   16
   violations  51,453 18,452 17,809 3,806 1,785 1,207 846  623  353  281  134  87   43   32   29   24   24
   run 010     49,702 17,431 16,077 3,713 1,798 1,048 708  551  487  408  274  169  148  128

From iteration 8 on, the spread mouths routed faster than run 010's: 43
violations after iteration 12 against 148. Of the 24 left, 20 lie at the same
mouth (x 61.9 to 72.9 um, y 88.8 to 95.6 um) and four at (78.1, 90.2),
(83.7, 95.3), (83.6, 111.0) and (89.1, 105.6): 10 shorts, 10 metal spacing
and 4 end-of-line violations on M2 to M4.

.. image:: images/pfa_south_011_eco_routed.png
   :width: 480

Whole sign-off run
==================

``signoff run signoff/pfa.toml -D variant=south_e_eco --out build/signoff/pfa
-j 8 --record``, 26 minutes: SIGNOFF OPEN, 22 checks passed, every miss on a
pending row. Figures in ``runs/signoff.csv``.

.. list-table:: Sign-off of run 011 against run 010
   :header-rows: 1

   * - Check
     - Run 010
     - Run 011 (ECO)
   * - slack, setup (slow)
     - -95.1 ps, 730 endpoints, -13.78 ns
     - -339.7 ps, 956 endpoints, -84.52 ns
   * - slack, hold (fast)
     - +4.1 ps
     - -9.0 ps, 10 endpoints (scan inputs in the table)
   * - clocks, clock slew (typical)
     - 68.2 ps at 26 pins
     - 105.4 ps at 3 pins
   * - electrical, slew (slow)
     - 89 pins, worst 370 ps
     - 305 pins, worst 833 ps; capacitance at 6 pins, worst 50.1 fF
   * - routing
     - 128 violations, 46 shorts
     - 24 violations, 10 shorts
   * - drc
     - 17 markers in 6 rules
     - 4 markers in 2 rules (M4.S.1, M4.S.2), at the mouth
   * - lvs
     - 27 shorts
     - 6 shorts
   * - ir, power
     - 0.96% / 0.97%, 74.8 mW
     - pass, 75.0 mW

Routing, DRC and LVS improved by a factor of four to five. Timing got worse,
and the reason was read from the paths:

- The worst setup path (``u_lookup.r_pipe_line[0]`` to
  ``u_lookup.d_hit_r[9]``) passes ``wire19975``, a wire buffer that
  ``repair_design`` made an ``HB1xp67``: 50.1 fF at 809 ps of slew, 340 ps
  of delay. The ECO session never set the flow's dont-use list, since ORFS
  sets it in each step's script and not in ``load_design``; 82 ``HB*``
  cells came in, none in run 010. This is a fault of the script, fixed in
  ``c0e91ba``.
- The clock slew and the clock-tree check's miss (below) come from one
  split: ``u_ttable.g_entry[0].u_place_gate.u_icg_clone1`` was cut at the
  median, which left ``u_ttable.entries[67]`` alone 17 um from the nine
  registers of its new half, at 109 ps of slew. The split now cuts where
  the two halves' half perimeters add up least (``c0e91ba``).
- The hold misses (scan paths between table entries, -9.0 ps) were not
  traced. A likely cause: the split gates' new nets had no parasitics when
  hold was repaired, with a 2 ps margin, so the new clock arrivals were
  estimated without wire.

Own checks on the ECO's database
================================

- Clock tree (``make clock-tree VARIANT=south_e_eco``): slow corner
  insertion 361.4 ps and skew 96.9 ps (limits 350 and 80): fail, latest
  register ``u_ttable.entries[67]``; fast corner 257.1 ps and 78.0 ps: pass.
- Final check: SLVT 12.6% of logic cells, utilization 54.3% (10,024 um2):
  pass.
- Scan flush of the ECO's netlist (chains of run 010): 8 chains, pass.
- Four-state reset of the ECO's netlist: pass.

Run 010 stays the better database for timing; run 011's routing shows that
spreading the mouth cells works.

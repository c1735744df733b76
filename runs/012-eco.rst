.. ====================================================================
.. 012-eco.rst  Timing ECO on run 010's database with the fixed script
.. ====================================================================

===========================================================
Run 012: the timing ECO again, with the dont-use list fixed
===========================================================

Run 011's ECO lost timing because its session had no dont-use list and one
clock gate split left a register far from its gate (runs/011). This run
repeats the ECO on run 010's routed database with both fixed (commit
``c0e91ba``) and with wider repair margins, into variant ``south_e_eco2``,
then the whole sign-off and the project's own checks.

Command (14 threads, nothing else running beside the router)::

   ECO_REROUTE=all ECO_SETUP_MARGIN=40 ECO_HOLD_MARGIN=8 ECO_GATE_SLEW=60 \
     ECO_MOUTH_PAD=2 ECO_ROUTE_END_ITERATION=16 \
     make eco VARIANT=south_e ECO_VARIANT=south_e_eco2 NUM_CORES=14

The setup margin went from 20 to 40 ps and the hold margin from 2 to 8 ps,
since run 011's whole-block route moved setup and hold by more than the
margins it had.

What the ECO changed
====================

- The same 57 clock gates were split, each where its two halves' half
  perimeters add up least.
- Repair with the flow's dont-use list: ``repair_design`` resized 11 cells
  and inserted 265 buffers on 269 nets; setup repair resized 510 cells (436
  to another Vt), cloned 9 and swapped pins on 30; hold repair inserted 51
  buffers. Estimate after repair: setup +40.6 ps, hold +8.1 ps.
- 458 resized cells and the 2,484 cells at the channel mouths were
  legalized; then every signal net lost its wires (52,341) and the block was
  routed again: global route 7.2 minutes, no overflow, 1,059,793 um;
  detailed routing 1 hour 50 minutes (11.5 CPU hours, 33.7 GB peak).

Detailed routing
================

::

   iteration   0      1      2      3     4     5     6    7    8    9    10   11   12   13   14   15   16
   violations  51,587 17,984 17,102 3,497 1,686 1,105 771  662  574  551  328  253  165  155  144  136  111
   run 011     51,453 18,452 17,809 3,806 1,785 1,207 846  623  353  281  134  87   43   32   29   24   24

111 violations are left, 106 of them at the same channel mouth (x 61.9 to
72.9 um, y 86.4 to 95.8 um): 41 end-of-line keep-out, 25 shorts, 19 metal
spacing, 14 end-of-line spacing, 11 cut spacing and 1 cut short. With the
same spreading, run 011 ended at 24: the router's result at this mouth
varies with the rest of the route by a factor of four, so two sites of
spreading do not settle it. The data-buffer SRAM ``u_dbuf.g_sram[2]`` sits straight above
this mouth (x 63.8 to 72.1 um, from y 116.6 um); of the other three mouths
only the one between banks 0 and 1 has an SRAM edge above it (1.2 um of
``u_dbuf.g_sram[0]``). Whether moving that SRAM or blocking the mouth at
placement (``PFA_MOUTH_BLOCK_UM``) settles it needs a new placement and
route, not yet run.

.. image:: images/pfa_south_012_eco_routed.png
   :width: 480

Whole sign-off run
==================

``signoff run signoff/pfa.toml -D variant=south_e_eco2 --out build/signoff/pfa
-j 8 --record``, 26 minutes: SIGNOFF FAIL, 22 checks passed. ``clocks``
failed only on its pending row, which still called it open, and passed
otherwise, so the row was removed. Figures in ``runs/signoff.csv``.

.. list-table:: Sign-off of run 012 against runs 010 and 011
   :header-rows: 1

   * - Check
     - Run 010 (no ECO)
     - Run 011 (ECO)
     - Run 012 (ECO, fixed)
   * - slack, setup (slow)
     - -95.1 ps, 730 endpoints, -13.78 ns
     - -339.7 ps, 956 endpoints, -84.52 ns
     - -136.5 ps, 275 endpoints, -7.35 ns
   * - slack, hold
     - +4.1 ps
     - -9.0 ps (fast), 10 endpoints
     - -7.4 ps (fast), 15 endpoints; -2.7 ps (typical), 5
   * - clocks, clock slew (typical)
     - 68.2 ps at 26 pins
     - 105.4 ps at 3 pins
     - pass
   * - electrical, slew (slow)
     - 89 pins, worst 370 ps
     - 305 pins, worst 833 ps; capacitance at 6 pins
     - 265 pins, worst 744 ps at ``_065870_/A``; capacitance passes
   * - routing
     - 128 violations
     - 24
     - 111
   * - drc
     - 17 markers in 6 rules
     - 4 in 2 rules
     - 10 in 3 rules (M4.S.2, M5.S.2, V4.S.1-2-3), at the mouth
   * - lvs
     - 27 shorts
     - 6 shorts
     - 18 shorts
   * - power
     - 74.8 mW
     - 75.0 mW
     - 75.1 mW

The worst setup path, ``u_lookup.r_pipe_line[2]`` to
``u_lookup.d_hit_r[11]``, is of the kind that run 011's ECO also missed
worst (the tag compare after the line register), now by 136.5 ps rather
than 339.7; the hold misses are scan inputs between registers of
``u_lookup.g_bank[0].u_bank.write_pending_data``. The repair estimate was
+40.6 ps and +8.1 ps, so the whole-block route took 177 ps of setup and
15.5 ps of hold from what the repair saw on run 010's wires. Neither those
paths nor the 265 slew pins were traced further in this run.

Own checks on the ECO's database
================================

- Clock tree (``make clock-tree VARIANT=south_e_eco2``): slow corner
  insertion 342.1 ps and register skew 77.5 ps, fast corner 238.1 ps and
  59.3 ps (limits 350 and 80): pass, latest register
  ``u_ttable.entries[67]`` as in run 011, now 19.3 ps earlier.
- Final check: SLVT 12.9% of logic cells, utilization 54.4% (10,039 um2),
  pin sides and supply layers pass; 1 signal wire shape on M1, below the
  lowest routing layer M2: fail, from the router's pin access at the
  routing violations, as in run 008.
- Scan flush of the ECO's netlist (chains of run 010): 8 chains, pass.
- Four-state reset of the ECO's netlist: pass.

Conclusions
===========

- With the dont-use list and the better split, the ECO repairs the clock
  slew and keeps the clock tree within its limits.
- Repair on one route followed by a new route of the whole block loses
  most of what the repair gained: 177 ps of setup here, 360 ps in run 011.
  A whole-block reroute cannot close timing in one round; the ECO has to
  keep the wires of nets it does not touch (the incremental mode, whose
  global route ran on one thread for over 16 minutes in run 010), or a
  second round must repair on the new route.
- The mouth between banks 2 and 3 sets the routing, DRC and LVS results,
  and spreading its cells is not enough.

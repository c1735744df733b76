.. ====================================================================
.. 010-routed.rst  pfa routed with the flow of run 009 and signed off
.. ====================================================================

======================================================
Run 010: the current flow routed to GDS and signed off
======================================================

Run 009 changed the grid, the clock tree and the repair margins, and its
routing (``south_b``) was stopped after three iterations at half run 008's
pace. This run takes the same placed database (``3_place.odb`` of
``south_b``, copied as variant ``south_e``; the flow before the tree is
unchanged since) through the committed tree, global route, detailed routing,
fill and GDS, then the whole sign-off and the project's own checks.

Commands, from the copied placement::

   make -C $FLOW_HOME ... FLOW_VARIANT=south_e NUM_CORES=4 cts
   make -C $FLOW_HOME ... FLOW_VARIANT=south_e NUM_CORES=14 finish

The tree step ran at 4 threads; global route, detailed routing and the rest
at 14, with nothing else running beside the router.

Why routing was slow, and the fix
=================================

The first attempt, ``south_d``'s global route routed at 11 threads beside
this run's tree step, repeated ``south_b``'s pace: 40% of iteration 0 after
9.8 minutes, against 5.4 minutes in run 008 at 14 threads. Of the three
differences from run 008 (denser M7 straps, 3.6% more cell area, the new
tree), the tree's routing rules were the one that changed most:

.. list-table:: Clock nets with the tree's double-spacing rule, global route
   :header-rows: 1

   * - Database
     - Nets with the rule
     - of which reach register clock pins
     - register clock pins under the rule
   * - run 008
     - 356
     - 0
     - 0
   * - run 009 ``south_b``
     - 1,161
     - 0
     - 0
   * - run 009 ``south_d``
     - 1,358
     - 669
     - 8,135

The tree builder gives each clock net's root double spacing, and every gate
(cloned gates too) roots a tree of its own. Once gates of at most 24
registers drive them directly (``flow/flatten_gates.tcl``), those root nets
are the leaf nets. ``flow/pre_grt.tcl`` now takes the rule off every clock
net that reaches a register clock pin before global routing (669 nets,
8,135 pins); the 689 nets above the gates keep it. The other two
differences stay. With that change the router ran at twice run 008's pace
(below). ``south_b`` had no rule at register pins but was as slow as
``south_d``, so the rule at the register pins is not the whole story; the
flattened tree also has 2,044 fewer clock buffers. Which of these made the
difference was not isolated.

Clock tree and global route
===========================

The tree step (11 minutes at 4 threads) cloned 98 gates into 510 copies;
669 gates then drove their registers directly as ``ICGx5`` (2,007 tree
buffers and 37 delay buffers removed); the 16 SRAM clock pins hang on six
drivers 59.0 to 67.6 ps ahead of the register mean. Repair after the tree
inserted 96 buffers and 2,004 hold buffers.

Global route (15 minutes at 14 threads with its repair): no overflow,
1,033,162 um of wire (``south_d``: 1,043,685), M2 48.4% and M3 53.0% used.
Repair with the 50 ps setup margin: setup +47.0 ps, hold +10.0 ps.

Detailed routing
================

Routing took 1 hour 26 minutes at 14 threads (10.7 CPU hours, 31.4 GB peak),
against 3 hours 6 minutes and 27 CPU hours in run 008:

::

   iteration   0      1      2      3     4     5     6    7    8    9    10   11   12   13
   violations  49,702 17,431 16,077 3,713 1,798 1,048 708  551  487  408  274  169  148  128
   run 008     52,706 19,870 18,270 4,209 2,266 1,685 1,227 936 827 752  413  307  236  170

Iteration 0 took 10.7 minutes (run 008: 22.9) and iteration 1 12.5 (31.6).
Of the 128 violations left (``5_route_drc.rpt``), 48 are shorts, 39
end-of-line keep-out, 21 metal spacing, 10 cut spacing, 8 end-of-line
spacing and 2 cut shorts. 117 lie in the 20 um tile at x 60 to 80 um,
y 80 to 100 um, most at x 65 to 70 um, y 88 to 94 um: the mouth of the bank
channel at x 63.7 to 75.1 um, as in run 008. Fill, the final report and GDS
took 4 minutes more.

The flow's routed view; the white crosses are the routing violations:

.. image:: images/pfa_south_010_routed.png
   :width: 480

Whole sign-off run
==================

``signoff run signoff/pfa.toml -D variant=south_e --out build/signoff/pfa
-j 8 --record`` on the routed database and GDS, both modes, every corner;
26 minutes. Verdict SIGNOFF FAIL: 21 checks passed; ``ir`` failed only on
its pending row, which still called it open, and passed otherwise, so the
row was removed. Figures went to ``runs/signoff.csv``.

.. list-table:: Sign-off of run 010 against run 008
   :header-rows: 1

   * - Check
     - Run 008
     - Run 010
   * - slack, setup (slow)
     - -175.6 ps, 671 endpoints, -20.3 ns
     - -95.1 ps, 730 endpoints, -13.78 ns
   * - slack, hold (fast)
     - -7.0 ps, 7 endpoints
     - +4.1 ps: passes
   * - ir, static drop
     - 2.66% VDD, 2.41% VSS
     - 0.96% VDD, 0.97% VSS: passes
   * - clocks, clock slew (typical)
     - 232 ps at 106 of 10,042 pins
     - 68.2 ps at 26 pins (limit 60)
   * - electrical, slew (slow)
     - 499 pins, worst 447 ps
     - 89 pins, worst 370 ps (limit 320)
   * - routing
     - 170 violations
     - 128 violations; 46 shorts
   * - drc
     - 19 markers in 5 rules
     - 17 markers in 6 rules, all at the routing violations
   * - lvs
     - 31 shorts
     - 27 shorts
   * - power
     - 74.1 mW
     - 74.8 mW

The worst setup path runs from ``u_lookup.g_bank[1].u_bank.write_pending``
to ``u_lookup.d_set_q[18]``: 13 cells after the register, seven of them
repair buffers; the heaviest nets are those of ``place12206`` (BUFx10, 52
loads, 48.8 fF) and ``wire19086`` (BUFx16f, 24 loads, 41.2 fF). At global
route the block's worst setup slack was +47.0 ps; extracted it is 142 ps
less, so the 50 ps margin covered about a third of the difference. The worst clock slew is on
``u_ttable.g_entry[7].place_clk``, which the table entry's ``ICGx5`` gate
drives directly to 20 registers.

Own checks on the routed database
=================================

- Clock tree (``make clock-tree VARIANT=south_e SPEF=.../6_final.spef``,
  each corner in its own session): slow corner insertion 334.8 ps and
  register skew 71.0 ps (263.8 to 334.8, mean 298.5); fast corner 230.0 ps
  and 51.5 ps. Limits 350 and 80: pass, the first tree of this block to
  meet both (run 008: 418.3 and 150.0). SRAM clock pins lead the register
  mean by up to 80 ps, as intended. 812 drivers had no parasitics in this
  check's session (916 in run 008); they were not examined.
- Final check (``make final-check VARIANT=south_e``): SLVT 12.2% of logic
  cells (limit 35%), utilization 54.1% of the row area (9,982 um2 of cells
  and taps; target 52%, ceiling 60%), pins, layers and supply shapes: pass.
  Run 008's two M1 wire shapes are gone.
- Scan flush (``make scan-flush VARIANT=south_e``, the routed netlist): 8
  chains, pass.
- Four-state reset (``make reset-x-netlist VARIANT=south_e``): no control
  output unknown after reset: pass.

Timing ECO
==========

``make eco VARIANT=south_e NUM_CORES=14`` with ``ECO_REROUTE=all``,
``ECO_SETUP_MARGIN=20`` and ``ECO_ROUTE_END_ITERATION=13`` (the flow's
limit, so that the route ends in the session). Before the edits
``flow/eco_hold.tcl`` read setup -95.1 ps with 730 failing endpoints, as
sign-off did, and hold +4.9 ps. Repair on the extraction: ``repair_design``
(with the flow's 25% slew and 15% capacitance margins, now passed to it)
resized 41 cells and inserted 214 buffers on 238 nets; setup repair with a
20 ps margin resized 197 cells (172 of them to another Vt), cloned 5 and
swapped pins on 17. Its estimate after repair: setup +19.9 ps, hold +4.9 ps,
no failing endpoint. The repair is deterministic: the three calls below gave
the same figures.

Routing took three calls:

1. ``ECO_REROUTE=all`` first took the wires off every signal net before
   ``global_route -end_incremental``; the incremental global route then
   rerouted all nets on one thread and was stopped after 15 minutes.
2. With the wires taken off after it, the incremental global route of the
   6,580 changed and neighbouring nets (809 and 5,771) ran on one thread for
   over 16 minutes and was stopped.
3. ``ECO_REROUTE=all`` now skips the incremental global route and routes the
   block again as the flow does: its layer adjustments, pin access and a
   full global route (5.4 minutes, no overflow, 1,039,976 um), then detailed
   routing from the new guides (82.5 minutes at 14 threads, 33.7 GB peak):

   ::

      iteration   0      1      2      3     4     5     6    7    8    9    10   11   12   13
      violations  50,392 18,314 16,532 4,031 1,950 1,212 747  582  554  418  344  242  202  196

   The final ``check_placement`` then failed on 25 overlaps, such as
   ``u_ttable.entries[1372]``, sized up from ``SDFHx1`` (L) to ``SDFHx2``
   (R) in place, over its neighbour ``u_ttable.entries[1552]``, and the
   script stopped before it wrote the
   database, so the route was lost. The cause: every cell was locked before
   the repair so that only new cells would move, and a cell that the repair
   sized up stayed locked, so detailed placement left it over its
   neighbours. The script now unlocks resized cells before detailed
   placement, checks the placement right after it, before any routing, and
   writes ``6_0_eco_routed.odb`` as soon as the route ends.

A fourth call with those fixes stopped right after the repair with
``STA-0341`` (incomplete command at end of file): OpenROAD reads the script
as it runs it, and the script's header comment had been edited in the
meantime. A fifth call (``NUM_CORES=11``, the same settings, the script
unchanged from here on) unlocked 214 resized cells, legalized them and
passed the placement check before routing (no failure, no overlap); 809
changed nets and 5,777 neighbouring ones were counted, and the whole block
went to global and detailed routing. That call had not ended when this
record was committed, so the ECO variant has no GDS and no sign-off run.

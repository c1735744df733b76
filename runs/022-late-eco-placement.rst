.. ====================================================================
.. 022-late-eco-placement.rst  Late change ECO placed by the placer
.. ====================================================================

===============================================================
Run 022: the late change ECO, global placement and global route
===============================================================

Run 020 put the late change's new cells at the mean of what they connect
to and legalized them there; setup was -212.2 ps before repair, and the
incremental global route ended congested. This run places the new cells
with the global placer, the base cells fixed, routes the whole block
globally again and repairs on that route. The base is run 019's signed
database ``south_eco_vt``, in the clone that run 019 built; the stages ran
from the scripts of commit ``2b94409`` and the changes after it, copied
into that clone (``make late-place``, ``late-grt``, ``late-repair`` with
``BASE_VARIANT=south_eco_vt BASE_PLACE=south``).

The substitution step gave the same figures as in run 020 on this base:
4,854 of 13,025 end points changed, 3,003 base nets substituted, 688 end
points rebuilt, 15 new flops and 11,058 cells swept (11,051 on run 017's
base).

Placement of the new cells
==========================

``eco/late_eco.tcl`` now ends with ``global_placement -skip_initial_place
-density 0.60`` over the 15,748 new cells (1,638.5 um2), the base cells
LOCKED, which the placer takes as fixed. Three settings were placed side
by side and judged on placement parasitics at the slow corner, before the
repair that follows:

.. list-table:: Placement of the new cells
   :header-rows: 1

   * - Variant
     - Placer mode
     - WNS at the repair's start (flow's scaled estimate)
     - Timing session on the placed database, platform wire estimate
     - Global route, whole block, after sizing
   * - ``south_eco_vt_late`` (the name's first use)
     - routability-driven
     - -
     - -232.1 ps, -315.2 ns
     - not routed
   * - ``south_eco_vt_late_n``
     - wirelength only
     - -361.4 ps at 3,261 endpoints
     - -95.6 ps, -63.1 ns
     - -363.6 ps, 457 slew violations, 1,214,387 um
   * - ``south_eco_vt_late_t``
     - timing-driven
     - -62.3 ps at 210 endpoints
     - +21.3 ps, 0 ns
     - -243.6 ps, 282 slew violations, 1,191,285 um

The routability mode read 45% of the global route's tiles as overflowed,
since its estimate counts every base net as unrouted on a block that
routes, inflated the new cells from 1,671 to 7,137 um2 and spread them far
from their connections; ``eco/late_eco.tcl`` leaves it off. Timing-driven
placement (``LATE_GPL_TIMING=1``, now make's default) is kept. Both global
routes ran without overflow.

.. image:: images/pfa_late_022_placed.png
   :width: 480

The picture shows ``south_eco_vt_late_t`` after placement, with the cells
of the copied cones (``late_*``) in green: they gather in the table's rows
above the directory banks and east of the data-buffer SRAMs, and some go
into the bank channels.

Global route and repair
=======================

``eco/late_grt.tcl`` sizes on placement parasitics with the base cells
that share no net with a new cell held (-7.5 ps to +0.2 ps), removes the
wires of every signal net and routes the whole block globally. The first
version also removed the clock wires and reported -166.7 ps; repair on
that route moved launch clocks about 25 ps later, through a longer global
route of upper tree nets, so the clock nets now keep their routed wires
for detailed routing to start from.

``eco/late_repair.tcl`` repairs on the global route as the flow's own stage
does: design repair, then setup repair in rounds, each round followed by
legalization, an incremental route and a fresh estimate, then hold. The
setup repair's own estimate read far better than the route after it
(+20.1 ps against -99.9 ps on the first version), so each round is judged
on the route. Every round gives threshold swaps of base cells back where
the worst path through the cell keeps the margin and 20 ps more: the first
version resized 398 base cells, over the ECO's limit of 300 moved and
resized cells, and stopped (FLW-0746).

.. list-table:: Repair on the global route of ``south_eco_vt_late_t``
   :header-rows: 1

   * - Setting
     - After design repair
     - Setup rounds
     - After hold repair
     - Base cells moved, resized
   * - margin 10 ps, give-back of every resize
     - -105.0 ps, 0 slew
     - -75.8, -20.0, -20.0 ps; 102 slew violations from given-back drivers
     - not run
     - 29, 57
   * - margin 10 ps, threshold give-back, design repair in each round
     - -105.0 ps
     - -23.4, -16.5, -16.5, -16.5 ps
     - -16.5 ps setup, +9.8 ps hold
     - 39, 119
   * - margin 30 ps
     - -105.0 ps
     - -0.5, -6.4, +3.3 ps
     - +3.3 ps setup, +9.8 ps hold
     - 58, 145
   * - margin 30 ps, base cells of their start width locked
     - -105.0 ps
     - -0.5, -6.4, +3.3 ps
     - +3.3 ps setup, +9.8 ps hold
     - 57, 145
   * - margin 30 ps, buffering before sizing up (``LATE_REPAIR_SEQUENCE``)
     - -105.0 ps
     - -1.6, +3.3 ps
     - +3.3 ps setup, +9.8 ps hold
     - 30, 122

All 57 moved base cells of the fourth row had grown, so each counts twice;
the repair's move order with buffering ahead of sizing up (make's default
now) halved them. The last row, ``south_eco_vt_late_m30c``, is the
database that goes on to detailed routing: 152 of the 300 moved and
resized cells used, its worst setup path a tag compare from
``u_lookup.r_wb_line[0]`` to ``u_lookup.d_tag_equal_q[5]`` at +3.3 ps,
its worst hold path into the new flop ``u_ttable.last_wb_slot_q[0]`` at
+9.8 ps, no overflow.
The -16.5 ps path of the 10 ps setting is the base's own tag compare into
``u_lookup.d_hit_r``, whose routed slack run 019 mended with threshold
swaps after routing. On the base, the flow's global route read +3.5 ps and
the routed database -39.1 ps, so the late revision is expected to need the
same post-route threshold swaps, which count against the same limit.

A fault in the patch
====================

The scan flush and the four-state reset simulation were run on the
netlist of ``south_eco_vt_late_m30c`` before routing
(``scripts/scan_flush.sh``, ``scripts/reset_x.sh`` on its written
Verilog). The flush passed through all 8 chains (1,256 to 1,258 flops, both
ring lags). The reset simulation failed:

::

   req_credit       clk_core      1      175   293.304         0  FAIL unknown in 175 cycles
   rsp_credit_wb    clk_core      1      175   293.304         0  FAIL unknown in 175 cycles
   home_hdr_valid   clk_core      0      432     7.777         0  FAIL unknown in 432 cycles

The ECO's netlist had 221 nets with loads and no driver, and so had run
020's database: inside the cones that build substituted base nets,
``eco/late_diff.py`` wrote a cell that drives a database net under that
net's name, while the cells of the same cone that read it used the cone's
own net number, which nothing drove. The proof of pass two did not see it,
since it proves the substituted netlist that the script builds in memory,
not the patch that it writes. The readers now take the database net's name
(``eco/late_diff.py``), and ``eco/late_eco.tcl`` stops (FLW-0552) when
any net has loads and no driver: on the placed database of
``south_eco_vt_late_t`` it stopped with 221 nets, and on run 019's base it
passes. All figures above come from the faulty patch; with the fix, 15,766
new cells are placed (15,748 before), and no new cell is swept for want of
a load (18 before).

The ECO with the fixed patch
============================

``make late-repair BASE_VARIANT=south_eco_vt BASE_PLACE=south
LATE_CORES=6`` ran every stage again with make's defaults into
``south_eco_vt_late``: timing-driven placement, margin 30 ps, buffering
before sizing up, four rounds.

::

   [INFO FLW-0721] 11058 dead cells swept, and 0 new cells that nothing reads
   [INFO FLW-0724] late-eco: placed: new cells 17723, removed cells 11058,
                   moved cells 9, resized cells 21, moved and resized 30 of 300 allowed
   [INFO FLW-0744] placement, after repair: worst setup slack 0.2 ps, ...
   [INFO FLW-0550] global route: worst setup slack -154.9 ps, total -68.2 ns,
                   worst hold slack 5.2 ps, 232 slew and 0 capacitance violations
   [INFO FLW-0547] global route, after design repair: worst setup slack -143.3 ps,
                   total -108.4 ns, ...
   [INFO FLW-0548] global route, after setup repair round 1: worst setup slack -23.9 ps, total -0.1 ns
   [INFO FLW-0548] global route, after setup repair round 2: worst setup slack -3.9 ps, total -0.0 ns
   [INFO FLW-0548] ... round 3: -3.9 ps; round 4: -3.9 ps
   [INFO FLW-0551] global route, after hold repair: worst setup slack -3.9 ps,
                   total -0.0 ns, worst hold slack 10.0 ps, 0 slew and 0 capacitance violations
   [INFO FLW-0745] late-eco: repaired: moved cells 36, resized cells 127,
                   moved and resized 163 of 300 allowed

The nets that the fault had left undriven carry paths now, so the total
negative slack before repair is three times that of the study (-117.8 ns
against -37.6 ns when the stage starts), and the repair ends 7.2 ps lower.
On this netlist, written from the repaired database, the four-state reset
simulation passes, with every control output known after reset.

Detailed routing
================

``make late-route LATE_FROM_ROUTE=1 BASE_VARIANT=south_eco_vt
BASE_PLACE=south LATE_CORES=7`` started on ``south_eco_vt_late`` while run
021's post-route stages were still running, with the clock nets' routed
wires as its start. Against the whole block's own route (run 019, 8
threads):

.. list-table:: Detailed routing, first iterations
   :header-rows: 1

   * - Iteration
     - Late ECO: violations, time, CPU
     - Base (run 019)
   * - 0
     - 99,450; 29 min; 3 h 16 min
     - 48,806; 17 min; 2 h 08 min
   * - 1
     - 33,792; 32 min; 3 h 35 min
     - 16,447; 20 min; 2 h 30 min

The later iterations did not follow the block's own drop:

::

   iteration       0       1       2       3       4
   late ECO   99,450  33,792  25,261  18,851  17,262
   base       48,806  16,447  14,874   2,759   1,262

After iteration 4 (2 h 22 min, 29.7 GB at its peak) the route was stopped
as not converging, and the ECO has no routed database, GDS or sign-off.
Its violations at iteration 4 lie mostly on M2 (3,894 end-of-line
keep-out, 2,797 shorts, 1,084 end-of-line), then M3 and M4. The repaired
database holds 10,924 um2 of cells and taps against the base's 10,157 um2
(utilization 59.2% of the row area against 55.0%, with a ceiling of 60% in
the final check), and its global route is 10% longer, so the new cells
crowd the rows that the placer gave them at a target density of 0.60.

Open
====

- The detailed route of the late ECO: the next tries are a lower density
  for the new cells, with padding for pin access, judged on the global
  route's congestion map and on the first route iterations, and a leaner
  patch (the cones copy 14,988 cells for 688 rebuilt end points).
- The written patch is not proved by ``eco/late_diff.py``, whose second
  pass proves the netlist it builds in memory; only sign-off's equivalence
  check would prove it, and that has not run on a late database.
- Sign-off, own checks on a routed netlist, views and one ``make signoff``
  building both revisions.

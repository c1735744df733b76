.. ====================================================================
.. 008-routed.rst  pfa routed to GDS and the whole sign-off run
.. ====================================================================

===============================================
Run 008: routed to GDS, whole sign-off
===============================================

Run 007's detailed routing was lost with its session before it ended, so the
flow was run again from its global-route database (``5_1_grt.odb`` of run
007, commit ``a64e6f7``) with ``make final NUM_CORES=14
DETAILED_ROUTE_END_ITERATION=13 SKIP_ANTENNA_REPAIR_POST_DRT=1``; commit
``b41fdb9`` puts both settings into ``flow/config.mk``. Placement, the clock
tree and global routing are those of run 007.

Detailed routing
================

The router is deterministic across thread counts here: with 14 threads the
first three iterations left 52,706, 19,870 and 18,270 violations, exactly as
with 8 threads in run 007, and took 23, 32 and 26 minutes (37, 47 and 41 with
8). Run 007 needed about 4 hours at 8 threads to reach iteration 13 (170
violations) and over 7 hours to reach iteration 37 (4), most of the tail in
one area above the bank row. This run therefore stops after iteration 13 and
leaves the rest, and the antenna rounds that each rerun routing on the whole
block, to the ECO stage (``make eco``).

Routing took 3 hours 3 minutes at 14 threads (27 CPU hours, 32.6 GB peak):

::

   iteration   0      1      2      3     4     5     6     7    8    9    10   11   12   13
   violations  52,706 19,870 18,270 4,209 2,266 1,685 1,227 936  827  752  413  307  236  170
   minutes     23     32     26     18    10    8     6     5    8    10   9    10   9    10

885,375 um of wire and 1,013,628 vias. Fill, the final report (3 minutes,
with extraction) and GDS followed; the whole flow took 3.9 hours from the
global-route database. Of the 170 violations left (``5_route_drc.rpt``), 73
are end-of-line keep-out, 41 shorts, 26 metal spacing, 18 end-of-line
spacing, 11 cut spacing and one cut short; 71 on M2, 39 on M4, 36 on M3.
137 lie in the 20 um tile at x 60 to 80 um, y 80 to 100 um, and 31 more in
its three neighbours. That is the mouth of the bank channel at x 63.7 to
75.1 um, just above the bank row's top edge at 86.2 um. The last four
violations of run 007 (report after iteration 35) were there too, on the
roots of the bank write gates' clock nets
(``clknet_0_u_lookup.g_bank[2].u_bank.u_write_gate.gated_clk``), which
carry the tree's double-spacing rule, against the supply straps. The write
gates stand at about (91, 115) and their 136 registers spread over 107 by
85 um (below), so their clock roots and the far banks' data meet there.

The picture is the flow's routed view; the white crosses are the routing
violations:

.. image:: images/pfa_south_008_routed.png
   :width: 480

Clock gate cloning, a study for the next tree
=============================================

Run 007 found the latest registers behind clock gates whose registers are
spread over the table or the bank row. A report of every clock gate's
registers on the placed database (``3_place.odb``) showed why: each of the
32 table entries' gates drives 76 registers over 115 to 127 um in x, each
bank's write gate 136 registers over about 107 by 85 um, and the forward
data gate 256 registers over 91 um. ``flow/clone_gates.tcl`` splits such a
gate: its registers are halved along the longer side of their box until each
group spans no more than a set half perimeter, and each group beyond the
first gets a copy of the gate on the same clock, enable and test-enable
nets, at the group's centre. The function is unchanged.

Each variant was built on the placed database of run 007 with the flow's
tree settings and globally routed (``scripts/clock_arrivals_grt.tcl``, one
thread, ``GATE_SPAN`` set), against the flow's own tree of run 007. Rising
arrivals at the 9,950 ``clk_core`` register and SRAM clock pins, no derate,
global-route parasitics:

.. list-table:: Clock arrivals with cloned gates, ps
   :header-rows: 1

   * - Tree
     - Copies
     - Slow min / 1% / mean / 99% / max
     - Fast mean / max
   * - flow tree of run 007
     - 0
     - 280.7 / 298.6 / 349.8 / 384.5 / 465.7
     - 226.0 / 335.5
   * - gates split to 30 um
     - 766 (88 gates)
     - 266.5 / 310.4 / 345.8 / 388.8 / 439.3
     - 231.9 / 313.8
   * - gates split to 45 um
     - 396 (78 gates)
     - 285.2 / 325.9 / 356.7 / 377.7 / 386.1
     - 237.2 / 260.6
   * - gates split to 60 um
     - 280 (70 gates)
     - 287.9 / 332.6 / 355.9 / 390.4 / 442.2
     - 236.4 / 312.8
   * - split to 60 um, tree only on the root net (``-clk_nets``)
     - 280 (70 gates)
     - 289.2 / 297.2 / 364.7 / 705.1 / 738.7
     - 218.9 / 424.1

The lowest arrivals in each row are SRAM clock pins, which lead on purpose.
Among register pins alone the slow spread from earliest to latest is 135.6 ps
at 30 um (303.7 to 439.3), 64.9 ps at 45 um (321.2 to 386.1) and 121.1 ps at
60 um (321.1 to 442.2). Split to 45 um, the latest register arrives 80 ps
earlier than with the flow's tree, the register spread is within the 80 ps
limit, and 99% of the pins lie within 52 ps; no register is later
than 400 ps, against 31 at 30 um and 7 at 60 um, where single leaf nets of
the table still reach 175 ps of slew. Building no tree below the gates leaves
the large uncloned gated nets unbuffered. The latest path at 45 um:

::

   clk_core (in)                                       7.2   562.7
   clk_core_entry_buffer/Y        BUFx24_ASAP7_75t_SL  27.6   590.3
   clkbuf_0_clk_core_entry/Y      BUFx12_ASAP7_75t_SL  90.7   681.0
   clkbuf_1_0_0_clk_core_entry/Y                       35.3   716.4
   clkbuf_2_1_0_clk_core_entry/Y                       32.8   749.1
   delaybuf_24_clk_core/Y                              25.7   774.8
   clkbuf_3_3__f_clk_core_entry/Y                      30.3   805.1
   clkbuf_leaf_22_clk_core_entry/Y                     38.7   843.8
   delaybuf_15_clk_core/Y                              34.1   877.9
   u_ttable.g_entry[3].u_place_gate.u_icg_clone6/GCLK  26.0   903.9
   clkbuf_0_u_ttable.g_entry[3].place_clk_clone6/Y     24.1   928.0
   clkbuf_1_0__f_u_ttable.g_entry[3].place_clk_clone6/Y 27.2  955.2
   u_ttable.entries[321]$_DFF_P_/CLK                   19.5   974.7

The wire from the entry buffer at the north-east pin to the tree's root
takes 91 ps, two delay buffers balance the register tree against the gates,
and each small cloned net still gets two buffer levels. Cloning to 45 um
alone does not meet 350 ps and 80 ps; it is not in this run's flow, whose
tree is run 007's.

Whole sign-off run
==================

``signoff run signoff/pfa.toml --out build/signoff/pfa -j 8 --record`` on
the routed database and GDS, both modes, every corner; 19 minutes. Verdict
SIGNOFF FAIL. Figures went to ``runs/signoff.csv``.

Thirteen checks failed only on their rows in ``signoff/pending``, which still
called them open ('nothing fails under the pending row'); every other item of
theirs passed, so the rows were removed: gatesim (24 runs), equiv (6), rtl (7,
5 of 33,024 compare points on 20,000 random cycles, as noted by the check),
structure, crossings, placement, macros, grid, antenna (the kit has no
antenna rules), power (74.1 mW), corners, parasitics and record. Passed
outright: lock, size, design, bench (16), coverage, mutants, constrained,
exceptions, sdc, goals. What misses:

.. list-table:: Misses of the whole run
   :header-rows: 1

   * - Check
     - Finding
   * - routing
     - the 170 violations of detailed routing, in 21 rule and layer groups
   * - drc
     - 19 markers in 5 rules (M4.AUX.3, M4.S.1, M4.S.2, M5.S.2, V4.S.1-2-3)
       in the 73 of 361 windows drawn: 17 at x 66 to 89 um, y 88 to 98 um,
       and two M4 bend markers at (78.0, 166.3) and (78.1, 166.3)
   * - lvs
     - 31 shorts, such as VDD to ``_020657_``, VSS to
       ``clknet_0_u_ttable.g_entry[15].place_clk``
   * - ir
     - static drop 2.66% on VDD, 2.41% on VSS (limit 2%), worst at the
       data-buffer SRAMs ``u_dbuf.g_sram[2]`` and ``[3]`` at y 133 um
   * - slack
     - setup -175.6 ps, func, slow corner, 671 endpoints, -20.3 ns in all;
       hold -7.0 ps, fast corner, 7 endpoints, the write data of
       ``u_dbuf.g_sram[2]``
   * - clocks
     - clock slew up to 232 ps (limit 60) at 106 of 10,042 clock pins,
       typical corner, leaf nets of the table entries
   * - electrical
     - slew over the limit at 499 pins (slow), worst 447 ps against 320 at
       ``_082186_/A``; ``scan_in[3]`` and ``scan_in[7]`` meet logic with no
       input buffer

With global-route parasitics run 007 had setup at +2.5 ps. The worst path
now runs from ``u_lookup.r_line[0]`` to ``u_lookup.d_set_q[126]``, and most
of it is one routed wire: the OR4x1 ``_082158_`` drives 20.8 fF with 188 ps
of slew, 349 ps of the path, and its input, behind a BUFx10 with 26 loads,
is the worst slew pin of the electrical check:

::

   place12177/Y (BUFx10_ASAP7_75t_L)  26  59.6 fF   28.7 ps   57.3 ps  1118.5
   _082158_/Y (OR4x1_ASAP7_75t_SL)     1  20.8 fF  188.1 ps  349.4 ps  1468.0
   _082168_/Y (AND3x1_ASAP7_75t_R)     1   1.2 fF   22.0 ps   80.4 ps  1548.4
   u_lookup.d_set_q[126]$_SDFF_PN0_/D                                   1548.6
   slack (VIOLATED)                                                     -175.6

Own checks on the routed database
=================================

- Clock tree (``make clock-tree SPEF=.../6_final.spef``, extracted, each
  corner in its own session): slow corner insertion 418.3 ps and register
  skew 150.0 ps (268.3 to 418.3, mean 328.0); fast corner 304.7 ps and
  127.7 ps. Limits 350 and 80: missed. SRAM clock pins lead the register
  mean by 14 to 69 ps at the slow corner; at the fast corner the data-buffer
  SRAMs ``u_dbuf.g_sram[2]`` and ``[3]`` arrive 2 to 3 ps after it, a miss.
  The extraction left 916 drivers without parasitics in this check's
  session; they were not examined.
- Final check (``make final-check``): SLVT 13.2% of logic cells (limit
  35%), utilization 54.3% of the row area (10,026 um2 of cells and taps;
  target 52%, ceiling 60%), pins and supply layers pass; two signal wire
  shapes on M1 below the lowest routing layer fail, at the routing
  violations.
- Scan flush (``make scan-flush``, the routed netlist ``6_final.v``): 8
  chains of 1,256 and 1,255 flops, chain 7 with 104 ring flops, at ring lags
  of 0 and 3 ns: pass.
- Four-state reset (``make reset-x-netlist``): no control output unknown
  after reset: pass.

Timing ECO
==========

``make eco NUM_CORES=14 ECO_ROUTE_END_ITERATION=8`` on the routed database.
The first call stopped at once: ``flow/eco_hold.tcl`` named a corner command
that this OpenSTA does not have (``sta::corners``); it now reads the
extraction for each corner that ``CORNERS`` names. It also runs
``repair_design`` before ``repair_timing`` now, for the slew misses above.
Before the edits the script read setup -175.6 ps and hold -7.0 ps with 671
and 7 failing endpoints, the same as sign-off. ``repair_design`` resized 15
cells and added 79 buffers on 127 nets with slew misses (it found 128 by its
own limits, where sign-off counts 499 pins); setup repair resized 314 cells
(229 of them to another Vt), swapped pins on 18 and cloned 10; hold repair
added 20 buffers. The script then estimated setup +0.1 ps and hold +2.3 ps
with no failing endpoint, and 925 nets lost their wires for routing.

Routing then stopped in its first iteration, 13 minutes into the router:
``DRT-1231, pin u_home_out.home_hdr[22]$_SDFF_PP0_/SE does not have access
point``, on a net that the ECO had not touched. The cell next to that pin
had changed, and the pin's old access no longer held. The script now also
takes the wires off the nets of every cell in the same row within 2 um of a
new, moved or resized cell, and should a pin still have no access, takes
that pin's net's wires off and routes again, at most five times. It was
started again with those changes (``make eco NUM_CORES=14
ECO_ROUTE_END_ITERATION=8``). The repair ended as before, and 5,537 more
nets of neighbouring cells lost their wires besides the 925. The router
again stopped on the same pin, so the neighbours' wires were not the cause;
the retry took the wires off that pin's net (``net16511``) and routed again.
This time the first iteration ran through, and left 74,423 violations, more
than the flow's own first iteration on the unrouted block (52,706). An ECO
that routes the whole block again gains nothing, so the run was stopped
there. The ECO variant has no GDS and no sign-off run. The cause was not
found in this run. Two causes are left to check. A routed net may keep
stale access for the SE pin, which abuts a new cell. Or the second
``detailed_route`` in the same session may start from the state that the
failed call left.

Next run
========

What this run and its studies point to, not yet done:

- Clone the clock gates to 45 um before the tree (``flow/clone_gates.tcl``
  from ``flow/pre_cts.tcl``), which also takes the eight wide write-gate
  nets out of the routing hotspot; shorten the 91 ps wire from the
  north-east pin to the tree's root.
- Keep the mouth of the bank channel at x 63.7 to 75.1 um free of clock
  roots and lower its cell density, and judge the congestion there at
  global route: with 45% of M2 and 35% of M3 held back (in place of 20%),
  global routing of run 007's database (one thread) still had overflow
  after 30 congestion iterations and 22 more, when it was stopped after 23
  minutes.
- Static drop under the data-buffer SRAMs: a denser macro grid over them.
- Make ``make eco`` route only what changed: find why the SE pin of
  ``u_home_out.home_hdr[22]`` loses its access, and why the second call
  routed the whole block; then sign off its variant.

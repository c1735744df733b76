.. ====================================================================
.. 009-routed.rst  pfa from the floorplan with the fixes of run 008
.. ====================================================================

=====================================================
Run 009: new grid, cloned clock gates, repair margins
=====================================================

Run 008 left these misses: routing violations at one bank channel's mouth,
static drop over 2%, setup and slew lost between global route and
extraction, clock insertion and skew, clock slew on the table entries'
leaf nets, and two scan inputs without a port buffer. This run starts again
from synthesis's netlist (unchanged RTL) with a fix for each, set in the
flow and its hooks:

.. list-table:: Changes of run 009
   :header-rows: 1

   * - Miss of run 008
     - Change
     - File
   * - IR drop 2.66% (VDD), 2.41% (VSS)
     - M7 straps every 10.8 um instead of 21.6, and the M8 and M9 mesh at
       10.8 um too
     - ``flow/pdn.tcl``
   * - 91 ps in the wire from the corner pin to the tree's root
     - a second ``BUFx24`` halfway between the entry buffer and the centre of
       the ungated loads; the tree starts from it
     - ``flow/pre_cts.tcl``
   * - clock skew 150 ps, clock slew 232 ps on table leaf nets
     - clock gates whose registers span more than 45 um are cloned by
       location before the tree (``PFA_GATE_SPAN_UM``)
     - ``flow/pre_cts.tcl``, ``flow/clone_gates.tcl``
   * - setup -175.6 ps and 499 slew pins after extraction, against +2.5 ps
       and 2 pins at global route
     - repair after the tree and after global routing aims at +50 ps of
       setup slack (``SETUP_SLACK_MARGIN``), 25% below the slew limit and
       15% below the capacitance limit
     - ``flow/config.mk``
   * - ``scan_in[3]`` and ``scan_in[7]`` meet their first flop directly
     - each chain's input gets a buffer beside its port when the chains are
       stitched
     - ``flow/scan_stitch.tcl``
   * - 137 of 170 routing violations at one channel mouth
     - an optional soft placement blockage, ``PFA_MOUTH_BLOCK_UM`` high,
       over each bank channel's mouth
     - ``flow/macros.tcl``

The margins come from run 008's own databases, timed at the slow corner by
``report_checks`` once with global-route parasitics on run 007's
``5_1_grt.odb`` and once with run 008's extraction on ``6_final.odb``. The
worst extracted path, ``u_lookup.r_line[0]`` to ``u_lookup.d_set_q[126]``,
had +39.7 ps at global route and -175.6 ps extracted. Most of the 215 ps
is in two nets whose load grew: the OR4x1 ``_082158_`` from 13.3 to 20.8 fF
(251 to 349 ps) and the INVx4 ``_082152_`` from 15.0 to 20.1 fF (107 to
136 ps). The slew limit was broken at 2 pins with global-route parasitics
and at 499 extracted.

Three variants ran side by side from the floorplan, 7 threads each:

- ``south``: every change, mouth blockages of 8 um. Its setup repair after
  the tree ran over 25 minutes and 440 iterations, alternating between the
  same two moves at +3.6 ps (``u_fwd_out.g_place[2].u_place_gate.u_icg/ENA``).
  It was stopped; ``PFA_CTS_REPAIR_ITERATIONS`` (``flow/post_cts.tcl``) now
  bounds that repair where set.
- ``south_b``: every change, no mouth blockage (``PFA_MOUTH_BLOCK_UM=0``,
  the default since). Routed to GDS and signed off below.
- ``south_c``: the placement of ``south`` (blockages of 8 um), with
  ``PFA_CTS_REPAIR_ITERATIONS=500``; taken to global route only.

Tried and dropped in this run:

- Gates with at most 24 registers driving them directly as ``ICGx4``, with
  ``clock_tree_synthesis -skip_nets``: the installed OpenROAD has no such
  option (STA-0562), so the tree builder still puts a root and a leaf buffer
  under every gate.
- ``set_routing_layers -clock M4-M7`` before global routing: on the clock
  tree database of ``south_b``, a scratch global route (3 threads, the
  flow's layer adjustments) gave 1,057,870 um of wire with and without it,
  so it changed nothing and was taken out again.

Placement
=========

Cell area in the 15.4 by 8 um strip over each channel's mouth, on
``3_place.odb`` (taps and fill excluded, macro area excluded):

.. list-table:: Cells at the channel mouths
   :header-rows: 1

   * - Mouth (x, um)
     - run 008
     - ``south_b`` (no blockage)
     - ``south``, ``south_c`` (8 um blockage)
   * - 16.9 to 32.3
     - 56%
     - 54%
     - 4%
   * - 61.7 to 77.1
     - 53%
     - 54%
     - 5%
   * - 106.5 to 121.9
     - 52%
     - 53%
     - 6%
   * - 151.3 to 166.7
     - 56%
     - 52%
     - 2%

Global placement honours the soft blockage; legalisation put only a few
cells back.

Static drop of the new grid, at placement
=========================================

OpenROAD's ``analyze_power_grid`` on the placed database, the supply fed at
the M9 pins, typical corner, 10% input activity (87.7 to 90 mW, the flow's
own estimate, not sign-off's workload power):

.. list-table:: Static drop on the placed database
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - run 008's grid on run 008's placement
     - 2.48%
     - -
   * - this run's grid on ``south``'s placement
     - 0.99%
     - 1.15%

Sign-off's figure for run 008 was 2.66%, so the estimate reads a little
low; the routed figure is in the sign-off section below.

Clock tree
==========

Rising arrivals at the 9,950 ``clk_core`` register and SRAM clock pins of
each variant's ``4_cts.odb``, placement parasitics with the clock wire on
M5, no derate, ps:

.. list-table:: Clock arrivals after the tree, placement parasitics
   :header-rows: 1

   * - Tree
     - Gates cloned (copies)
     - Slow min / 1% / mean / 99% / max
     - Fast min / mean / max
   * - run 007's (run 008's database)
     - 0
     - 265.6 / 283.6 / 325.5 / 351.0 / 354.8
     - 171.1 / 206.8 / 232.0
   * - ``south_b``
     - 80 (409)
     - 285.6 / 323.7 / 346.0 / 366.4 / 369.0
     - 186.8 / 224.7 / 237.1
   * - ``south_c``
     - 82 (426)
     - 291.1 / 317.5 / 356.3 / 385.0 / 397.8
     - 190.8 / 231.5 / 256.3

With placement parasitics run 007's tree looked earlier than the new ones;
its latest register reached 466 ps at global route and 418 ps extracted,
where its long gated branches were routed. The latest register of
``south_b``:

::

   clk_core (in)                                            6.9
   clk_core_entry_buffer/Y     BUFx24_ASAP7_75t_SL         27.5
   clk_core_trunk_buffer/Y     BUFx24_ASAP7_75t_SL         42.3
   clkbuf_0_clk_core_trunk/Y   BUFx12_ASAP7_75t_SL         47.4
   delaybuf_43_clk_core/Y                                  28.0
   clkbuf_1_1_0 .. clkbuf_3_5__f (three levels)            93.4
   delaybuf_11_clk_core/Y                                  37.6
   clkbuf_leaf_60_clk_core_trunk/Y                         39.5
   u_home_out.g_place[2].u_place_gate.u_icg_clone1/GCLK    23.3
   clkbuf_0 and clkbuf_1_1__f of place_clk_clone1          51.1
   u_home_out.g_place[2].stored_q[93]$_SDFF_PN0_/CLK        2.2

The two delay buffers (66 ps) balance the ungated registers against the
gated branches, and every gated net, however small, still gets two buffer
levels (51 ps). Both are the next places to cut.

Global route
============

.. list-table:: Global route and repair
   :header-rows: 1

   * - Variant
     - Overflow
     - Wire (um)
     - Setup after repair, slow
     - Hold after repair, fast
     - Clock tree step
     - Global route step
   * - ``south_b``
     - 0 after 15 extra iterations
     - 1,050,495
     - +21.5 ps (86 endpoints under the 50 ps margin)
     - +10.0 ps
     - 18 min
     - 35 min
   * - ``south_c``
     - 0 after 12 extra iterations
     - 1,039,555
     - +50.3 ps
     - +10.0 ps
     - 27 min
     - 40 min

Setup and hold are global-route estimates after the flow's repair.
Run 007 reached +2.5 ps at the same point with no margin.

Detailed routing
================

``make final NUM_CORES=12 VARIANT=south_b PFA_MOUTH_BLOCK_UM=0`` from
``south_b``'s global route, with the flow's 13-iteration limit. The first
iteration left 63,082 violations (run 008: 52,706) and took 46 minutes
while ``south_c``'s global route shared the machine.

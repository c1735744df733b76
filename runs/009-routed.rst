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
   * - grids rebuilt on run 008's placement: this run's grid
     - 1.00%
     - 0.98%
   * - the same, M7 pairs at 21.6 um, M8 and M9 at 10.8 um
     - 1.89%
     - 1.75%
   * - the same, M7 pairs at 21.6 um but 1.088 um wide
     - 1.69%
     - 1.53%

The last three rows remove run 008's grid from its placed database and build
another in its place with ``pdngen`` before the analysis. Sign-off's figure
for run 008 was 2.66%, so the estimate reads about 7% low. Denser M8 and M9
alone would leave the drop near the limit; twice the M7 metal in wider
straps gains less than the same metal in twice as many straps, which halve
the current's runs along both M7 and M6. The grid at 10.8 um stays.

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

``south_b`` at global route, placement and estimated congestion (RUDY) by
``scripts/layout_images.tcl``. The wires of the two middle bank pairs leave
their channels (x 63.7 to 75.1 and 108.5 to 119.9 um) and run north past the
data-buffer SRAMs; the red above those mouths is where run 008's routing
violations lay:

.. image:: images/pfa_south_009_grt.png
   :width: 480

.. image:: images/pfa_south_009_grt_rudy.png
   :width: 480

Detailed routing, stopped
=========================

``make final NUM_CORES=12 VARIANT=south_b PFA_MOUTH_BLOCK_UM=0`` from
``south_b``'s global route, with the flow's 13-iteration limit:

::

   iteration           0       1       2
   violations      63,082  26,455  23,436
   minutes             45      68      61
   run 008         52,706  19,870  18,270   (14 threads)
   run 008 minutes     23      32      26

The first iteration shared the machine with ``south_c``'s global route. Each
iteration cost about twice run 008's CPU time (12.8 CPU hours for the second,
against 6.7), and left about 25% more violations. At that pace the remaining
eleven iterations would have ended after the session, so the routing was
stopped after iteration 2 and the block has no new GDS or sign-off; run
008's database stays the signed-off one. Cell area at global route was
10,388 um2 against 10,026 in run 008 (+3.6%, 1,800 more cells, most of them
repair buffers), and M7 now gives twice as many tracks to supply straps;
which of the two slows the router was not measured.

Clock tree study with cloning by count and gates driving their registers
========================================================================

The two delay buffers and the two levels under each gate in the latest path
above were the next targets. ``scripts/clock_arrivals_grt.tcl`` built trees
on ``south_b``'s ``3_place.odb`` (one thread each, no repair), measuring
rising arrivals with placement parasitics and after a global route:

.. list-table:: Clock tree variants on south_b's placement, slow corner, ps
   :header-rows: 1

   * - Variant
     - Placement: mean / max
     - Global route: min / mean / max
     - Registers at global route: earliest / latest / spread
   * - v0: the flow's tree (as ``south_b``)
     - 345.7 / 366.1
     - 292.2 / 359.4 / 390.8
     - 323.4 / 390.8 / 67.4
   * - v1: v0, leaf clusters of 30 within 60 um
     - 345.1 / 373.8
     - 291.4 / 357.9 / 422.2
     - -
   * - v2: v0 with ``-balance_levels``
     - 345.7 / 366.1 (the same tree)
     - -
     - -
   * - v3: v0, then gates of at most 24 registers drive them directly, delay
       buffers removed
     - 305.6 / 366.2
     - 239.9 / 320.8 / 386.6
     - -
   * - v4: as v3, delay buffers kept
     - 330.9 / 364.0
     - 279.4 / 344.8 / 377.1
     - -
   * - v6: gates also cloned to at most 24 registers
     - 326.6 / 345.0
     - 262.6 / 340.8 / 369.3
     - 318.0 / 369.3 / 51.4
   * - v5, v7: as v6, then every gate drives its registers directly, delay
       buffers removed
     - 302.9 / 329.7
     - 242.8 / 316.5 / 344.8
     - 284.2 / 344.8 / 60.6

In v3 the latest register sat under a gate whose 256 registers lie in an 11 by 31 um box
(``u_rsp_in.u_flit_gate``) and so kept three buffer levels; cloning also by
count (``PFA_GATE_MAX_SINKS``) removes such gates. v5 used a scratch
script; v7 is the same variant run with the committed
``flow/flatten_gates.tcl`` (``DIRECT_SINKS=24``) and gave the same placement
figures. The earliest pins overall are SRAM clock pins, which lead on
purpose.

v5/v7 is the first tree of this block whose latest register (344.8 ps) and
register spread (60.6 ps) are within 350 ps and 80 ps at global route, and it
uses 2,044 fewer clock buffers. The flow now does the same:
``PFA_GATE_MAX_SINKS = 24`` in ``flow/pre_cts.tcl`` and
``PFA_GATE_DIRECT_SINKS = 24`` in ``flow/post_cts.tcl``, before the SRAM
clock pins are hung on the tree and before repair. On ``south_b``'s
placement (variant ``south_d``, ``make cts NUM_CORES=2``) the flow cloned 98
gates into 510 copies, and 669 gates then drove their registers directly
(2,007 tree buffers and 37 delay buffers removed); the register leaves'
mean arrival used for the SRAM clocks fell from 361.4 ps (``south_b``) to
312.4 ps. After the flow's repair (setup +50.4 ps, hold +10.0 ps with 2,123
hold buffers, against 1,602 in ``south_b``) the arrivals on ``4_cts.odb``
with placement parasitics were those of v7: 329.7 ps latest, 303.1 ps mean
at the slow corner.

With its gates driving up to 24 registers, ``south_d``'s tree has slower
clock edges. Worst rising slew at a register clock pin, placement
parasitics: 74.3 ps at the slow corner, against 25.4 ps in ``south_b``,
whose tree buffers drive at most a few registers each, and 52.8 ps at the
typical corner, where the limit is 60 ps. With its ``ICGx4`` gates swapped for ``ICGx5`` on the same database
the typical-corner worst was 45.8 ps (``ICGx8DC``: 35.2 ps at twice the
area), so the flow now makes the direct-driving gates ``ICGx5``.

``south_d`` then went through global route and repair (``make grt
NUM_CORES=12 VARIANT=south_d``, 21 minutes, still with ``ICGx4`` gates):
no overflow after 14 extra iterations, 1,043,685 um of wire, setup +46.4 ps
(11 endpoints under the 50 ps margin) and hold +10.0 ps with global-route
parasitics, and 9,998 um2 of cells (``south_b``: 10,388; run 008: 10,026),
since about 2,000 clock buffers are gone. Its global route is the start for
the next routing run.

Clock arrivals on ``south_d``'s ``5_1_grt.odb``, after the flow's repair,
with a fresh global route (``scripts/clock_arrivals_grt.tcl``, 8 threads),
slow corner: registers from 283.6 to 357.0 ps, a spread of 73.4 ps, 99% of
them by 345.0 ps. The spread is within 80 ps; the latest register misses
350 ps by 7 ps, on a table entry's cloned gate behind a leaf buffer whose
wire to the gate takes 67 ps:

::

   clkbuf_3_3__f_clk_core_trunk/Y                      37.2   812.3
   clkbuf_leaf_28_clk_core_trunk/Y      8  27.1 fF     67.0   879.3
   u_ttable.g_entry[0].u_place_gate.u_icg_clone1/GCLK  43.4   922.7
                                       20  22.4 fF  51.9 ps slew
   u_ttable.entries[67]$_DFF_P_/CLK                    10.7   933.4

The timing ECO of run 008, read again
=====================================

The log of the ECO's second call shows that its routing was a whole-block
route from the start, not only on its retry: the router read 866,998 route
guides, assigned tracks to every wire, and had 18,503 violations at 30% of
its first iteration, which it reached after 4.5 minutes (28 GB), before
DRT-1231 stopped it. The ECO as written therefore costs a full detailed
route on this block.

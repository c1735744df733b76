.. ====================================================================
.. 017-routed.rst  South_k routed, signed off, and its hold ECO
.. ====================================================================

=====================================================
Run 017: the bounded tree routed and signed off
=====================================================

Run 016 chose ``south_k`` at global route (328.3 ps insertion and 47.0 ps
skew at the slow corner, setup +10.9 ps). This run takes it through
detailed routing, fill, the final report and GDS, signs it off in both modes
at every corner, and mends its one sign-off miss with a scripted ECO on the
routed database. The flow is that of commit ``a1dbd23``, run from run 013's
placement with ``make do-cts``, ``make do-grt``, ``make do-5_2_route`` and
``make do-finish``.

Detailed routing
================

``make do-5_2_route VARIANT=south_k NUM_CORES=11``: 1 hour 22 minutes (10.0
CPU hours, 29.8 GB peak), ending at zero violations.

::

   iteration   0      1      2      3     4     5    6    7    8    9    10  11  12  13  14  15  16
   violations  48,283 15,851 14,531 2,564 1,173 633  479  371  266  230  74  25  17  16  16  16  0

Run 013 stopped at iteration 13 with 11 violations above bank 3. The limit
is now 24 iterations, and the router cleared the last 16 at iteration 16.
The balancing buffers and their nets had the same names (``clkbal_N``),
which a Verilog netlist cannot hold, so sign-off's gate-level flattening
stopped on the first attempt. ``scripts/rename_balance_nets.tcl`` renamed
the nine nets in ``6_1_fill.odb``, and the final report and GDS were
written again; the flow now names the nets ``clkbal_net_N``.

.. image:: images/pfa_south_017_routed.png
   :width: 480

Sign-off
========

``signoff run signoff/pfa.toml -D variant=south_k --out build/signoff/pfa_k
-j 10 --record``, 18 minutes: SIGNOFF FAIL. ``routing``, ``lvs``, ``clocks``
and ``electrical`` failed only on their pending rows, which still called
them open, and passed otherwise, so the rows were removed. The one real miss
is hold at the fast corner:

::

   fail hold/func/FF: -0.008449 ns (at least 0), snp_credit to
        u_snp_out.credit_in_q$_SDFF_PN0_/D; 1 of 22511 endpoints miss

The path runs from the port through ``input859`` (``BUFx2``) and one
``AND2x2`` into a register whose leaf buffer, ``clkbuf_leaf_173``, takes
57.6 ps. Four more port paths into ``u_req_in`` had 0.4 to 1.8 ps.

.. list-table:: Sign-off of run 017 against run 013
   :header-rows: 1

   * - Check
     - Run 013 (``south_f``)
     - Run 017 (``south_k``)
   * - setup, slow corner
     - +13.6 ps
     - +10.8 ps (``u_lookup.r_wb_line[1]`` to the table)
   * - hold, fast and typical corner
     - +4.4 ps, +11.3 ps
     - -8.4 ps at one port path, +3.1 ps
   * - clock slew (typical)
     - 64.4 ps at 11 pins
     - pass, worst 32.8 ps
   * - slew and capacitance
     - 29 pins over 320 ps, worst 480 ps
     - pass
   * - routing
     - 11 violations
     - pass, 0
   * - LVS
     - 6 shorts
     - pass
   * - DRC
     - pass (73 of 361 windows)
     - pass (73 of 361 windows)
   * - IR drop, worst rail
     - 1.05%
     - 1.05%
   * - power
     - 75.1 mW
     - 75.7 mW
   * - placed cells, wire
     - 67,696; 906,582 um
     - 67,140; 909,639 um

Own checks
==========

- Clock tree (``make clock-tree VARIANT=south_k``, extracted): slow corner
  314.5 ps insertion and 50.7 ps register skew, fast corner 220.6 ps and
  42.0 ps, against 350 ps and 80 ps: pass. The SRAM clock lead check fails
  at one pin: ``u_dbuf.g_sram[3].u_sram.u_macro/rclk`` is 80.7 ps ahead of
  the register mean at the slow corner, against 80 ps (the pair's other pins
  77.2 to 79.8 ps). At global route the pair stood 80.3 to 82.0 ps ahead.
  Run 016's ``south_l`` shows the trade: a later tap passes the lead and
  costs the pair's read path 38 ps of setup.
- Final check: SLVT 14.0% of logic cells, utilization 55.0% (10,152 um2 of
  18,462 um2), pins, routing and supply layers: pass.
- Scan flush of the routed netlist (``south_k``'s chains): 8 chains of 1,255
  and 1,256 flops, pass. Four-state reset of the routed netlist: pass.

Hold ECO
========

Sign-off and the flow time port paths apart (sign-off models each port's
own driver and load), so the endpoints come from sign-off's hold reports:
``scripts/hold_pins.py build/signoff/pfa_k`` lists every path within 2 ps of
hold, the miss at ``u_snp_out.credit_in_q`` and four ``u_req_in`` port paths
at 0.4 to 1.8 ps. ``flow/eco_hold.tcl`` with ``ECO_HOLD_PINS`` set puts two
``BUFx2_ASAP7_75t_R`` in front of each and repairs nothing else:

::

   ECO_HOLD_PINS=... ECO_HOLD_BUFFERS=2 ECO_HOLD_CELL=BUFx2_ASAP7_75t_R
   ECO_ROUTE_END_ITERATION=24 make eco VARIANT=south_k NUM_CORES=12

   [INFO FLW-0515] 10 hold buffers (BUFx2_ASAP7_75t_R) at 5 endpoints
   [INFO FLW-0504] 5 nets lose their wires
   [INFO FLW-0505] 122 more nets of neighbouring cells lose their wires
   detailed routing: 543, 76, 53, 4, 4, 0 violations (16.6 min, 32.9 GB)

``make signoff`` now runs this stage between two sign-off runs.

Sign-off of the ECO
===================

``signoff run signoff/pfa.toml -D variant=south_k_eco --out
build/signoff/pfa_k_eco -j 12 --record``, 20 minutes:

::

   SIGNOFF PASS pfa: 28 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults, record

.. list-table:: Sign-off of the base revision, run 017 with its hold ECO
   :header-rows: 1

   * - Figure
     - Value
   * - setup, slow / typical / fast
     - +10.7 ps / +222.9 ps / +285.6 ps
   * - hold, fast / typical / slow
     - +2.1 ps / +13.9 ps / +25.9 ps
   * - clock latency and skew (sign-off)
     - 285.0 ps, 49.1 ps; clock slew 32.8 ps
   * - routing, DRC, LVS
     - 0 violations; DRC passes in the 73 windows drawn; LVS passes
   * - IR drop, power
     - 1.05%; 75.7 mW
   * - placed cells, cell area, wire
     - 67,150; 9,997.5 um2; 909,647 um

The figures are in ``runs/signoff.csv``. Own checks on ``south_k_eco``:
clock tree 314.6 ps and 50.7 ps at the slow corner, 220.8 ps and 42.3 ps at
the fast corner, pass, with the SRAM clock lead of
``u_dbuf.g_sram[3].u_sram.u_macro/rclk`` at 80.7 ps against 80 ps, a fail;
final check, scan flush through all 8 chains and four-state reset: pass.

SRAM clock lead
===============

``make eco-vt VARIANT=south_k_eco ECO_SRAM_LEAD_PS=75`` swaps an SRAM clock
driver whose pins lead the register mean by more than 75 ps to a slower
flavour, on the routed database. It took ``sram_clkbuf_1``, the driver of
data-buffer pair 1, from SLVT to LVT, which a study session on the same
extraction put 12.7 ps later, with setup at 10.72 ps against 10.74 ps. The
stage then stopped on its own rule that a timing ECO may lose no setup or
hold:

::

   [INFO FLW-0530] sram_clkbuf_1 led by 80.7 ps: now BUFx12_ASAP7_75t_L
   [ERROR FLW-0528] the ECO made timing worse: setup 10.7 to 10.7, hold 4.7 to 4.7

The lead miss therefore stands.

Not checked
===========

``make signoff`` was not run from a clean checkout: this database was built
from run 013's placement by restarting the flow at the tree, and the hold
ECO was run by hand with the settings that ``make signoff`` now uses. The
balancing nets were renamed in place (above). DRC ran on the 73 windows that
sign-off draws, not on the whole die.

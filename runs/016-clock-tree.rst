.. ====================================================================
.. 016-clock-tree.rst  Clock tree bounds and slew repair, judged at global route
.. ====================================================================

==============================================================
Run 016: clock tree bounds and slew repair at global route
==============================================================

Run 013 missed the project's clock tree limits (366.3 ps insertion and
110.8 ps register skew at the slow corner, extracted), broke the 60 ps clock
slew limit at 11 pins and the 320 ps slew limit at 29 pins. This run reads
the causes from run 013's databases, changes the tree and the repair after
global routing, and builds four trees on run 013's placement (variants
``south_g``, ``south_h``, ``south_j`` and ``south_k``, ``make do-cts`` and
``make do-grt``), each judged at global route with ``make
clock-tree-grt``, and a fifth (``south_l``) on an SRAM clock rule.

Causes in run 013
=================

The clock path to the latest register, timed at the slow corner on run 013's
extraction without derates:

::

   clk_core_entry_buffer   BUFx24    28.4 ps
   clk_core_trunk_buffer   BUFx24    64.8
   clkbuf_0 .. clkbuf_2    BUFx12   173.7
   clkbuf_3_3__f           BUFx12   208.0   11 leaf buffers, 47.0 fF
   clkbuf_leaf_27          BUFx12   304.5   96.5 ps for this stage
   u_ttable.g_entry[22].u_place_gate.u_icg   ICGx5   345.3   20 registers
   u_ttable.entries[1865]/CLK                        349.7

The earliest register, ``u_lookup.g_bank[4].u_bank.write_pending_data[52]``,
hangs on a clone of its bank's write gate that the tree builder put straight
on a third-level buffer, without a leaf buffer, and arrives at 246.9 ps.
The leaf stage of the latest register takes 96.5 ps, of which about 60 ps
is the third-level buffer's wire to a leaf 31 um from the next.

Run 013's worst clock slew was 64.4 ps, on a gate of 24 registers over
41.8 um (``u_home_out.g_place[6].u_place_gate.u_icg_clone2``, 14.9 fF of
wire). Gates with 16 to 19 registers over more than 40 um reached 61 ps.

The 29 slew misses were already in run 013's ``5_1_grt.odb``. Timed there
with the scaled wire loads, ``wire19584/A`` read 469.7 ps (extracted:
479.6 ps), ``wire19541/A`` 427.2 ps and 17 more pins over 320 ps. Their nets
are two-pin nets of about 100 um half perimeter whose global route runs
over 250 um around the bank row (``net13515``: 263 um of guides for 103.8 um,
on M4 to M7). They were detoured by the incremental reroutes after the last
repair, which no repair saw.

Changes
=======

- Clock gates are cloned to at most 16 registers within 35 um (was 24 within
  45 um), and a leaf buffer takes at most eight gates within 20 um (was
  40 um). The specification's clocking section derives both bounds.
- The tree builder adds no dummy loads (``-dont_use_dummy_load``). In
  ``south_g`` a dummy inverter beside 16 registers gave 53 gates 17 sinks,
  so ``flow/flatten_gates.tcl`` left their two buffer levels in place, and
  those gates set the latest arrival (357.7 ps).
- ``flow/balance_clock.tcl`` puts a ``BUFx4`` ahead of each gate or leaf
  buffer whose earliest register leads the latest by more than 45 ps on the
  placement, for up to four rounds.
- ``flow/post_grt.tcl`` repairs slew and capacitance on the final global
  route and reroutes what changed, for up to three rounds.

Trees at global route
=====================

Each variant starts from run 013's ``3_place.odb``. Figures at the slow
corner from ``make clock-tree-grt`` (global-route parasitics, nominal
delays), and the flow's last worst slacks with scaled wire loads.

.. list-table:: Trees on run 013's placement at global route
   :header-rows: 1

   * - Variant
     - Gates (direct)
     - Insertion
     - Skew
     - Setup, hold
     - Slew misses after repair
   * - run 013 (``south_f``)
     - 729 (704)
     - 371.2 ps
     - 107.6 ps
     - +26.4 ps, +10.0 ps
     - 19
   * - ``south_g``: 16 in 35 um, leaves 8 in 20 um
     - 1,007 (919)
     - 357.7 ps
     - 103.7 ps
     - +15.8 ps, +8.9 ps
     - 0
   * - ``south_h``: 12 in 30 um, leaves 6 in 20 um
     - 1,233 (1,152)
     - 355.2 ps
     - 79.9 ps
     - +7.6 ps, +10.0 ps
     - 0
   * - ``south_j``: ``south_g`` with balancing
     - 1,007 (919), 581 balancing buffers
     - 355.9 ps
     - 54.0 ps
     - -17.4 ps, +9.9 ps
     - 0
   * - ``south_k``: ``south_j`` without dummy loads
     - 1,007 (972), 9 balancing buffers
     - 328.3 ps
     - 47.0 ps
     - +10.9 ps, +10.0 ps
     - 0
   * - ``south_l``: ``south_k``, SRAM leads of 40 to 70 ps first
     - 1,007 (972), 9 balancing buffers
     - 327.2 ps
     - 46.0 ps
     - -18.6 ps, +10.0 ps
     - 0

Run 013 read 371.2 ps and 107.6 ps at global route and 366.3 ps and 110.8 ps
extracted, so the global-route figures stand within a few ps of sign-off's.
``south_k`` is the first tree inside the aim of about 330 ps and 65 ps; its
fast corner reads 228.4 ps and 36.2 ps. Its data-buffer pair 1 took its
clock 80.3 and 82.0 ps ahead of the register mean, over the 80 ps bound, from
a tap 75.6 ps ahead on the placement. ``south_l`` repeated ``south_k`` with
a tap rule that takes a lead of 40 to 70 ps first: every clock figure passed
at global route (327.2 ps and 46.0 ps slow, 225.4 ps and 33.1 ps fast, SRAM
leads 42.4 to 72.0 ps), but the pair's read path lost 38 ps and setup fell to
-18.6 ps. The rule was taken out again, and ``south_k`` went on to detailed
routing with the pair's lead over the bound by up to 2 ps.
In ``south_j`` the 581 balancing buffers delayed the early lookup registers
that launch the stage D paths, and setup fell by 33 ps.

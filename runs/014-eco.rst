.. ====================================================================
.. 014-eco.rst  Incremental timing ECO on run 013's database: failed
.. ====================================================================

====================================================================
Run 014: the incremental timing ECO on run 013, with four nets open
====================================================================

Run 013 met setup and hold at sign-off and left slew at 29 pins, clock slew
at 11 pins and 11 routing violations. This run is the timing ECO on its
routed database in the incremental mode, which keeps the wires of the nets
it does not touch (commit ``4fbd1ae``), into variant ``south_f_eco``::

   ECO_SETUP_MARGIN=20 ECO_HOLD_MARGIN=8 ECO_GATE_SLEW=60 \
     ECO_GRT_ITERATIONS=5 ECO_ROUTE_END_ITERATION=20 \
     make eco VARIANT=south_f ECO_VARIANT=south_f_eco NUM_CORES=8

The channel-mouth spreading (``ECO_MOUTH_PAD``) was left out, since the
placement now keeps the mouths free.

What the ECO did
================

- Timed on the extraction with both corners loaded: setup +13.6 ps, hold
  -4.6 ps at one endpoint (sign-off, one corner at a time: +4.4 ps).
- 58 clock gates over 60 ps of slew at the slow corner were split in two.
- ``repair_design`` inserted 174 buffers on 158 of 159 slew violations and
  resized 2 cells; setup repair resized 1; hold repair inserted 124 buffers.
  Estimate: setup +20.0 ps, hold +8.0 ps.
- 428 nets and 5,431 nets of neighbouring cells lost their wires; the
  incremental global route, with 5 congestion iterations, ended with a
  congestion warning (GRT-0115).
- Detailed routing, 54.8 minutes at 8 threads (6.2 CPU hours, 31.8 GB peak):

::

   iteration   0      1     2     3     4    5    6    7   8  9  10  11
   violations  48,399 6,374 4,234 1,001 338  198  136  88  9  3  3   0

- No antenna violation; fill, final report and GDS followed.

Sign-off, stopped
=================

``signoff run signoff/pfa.toml -D variant=south_f_eco --out
build/signoff/pfa -j 8 --record`` was stopped after 4.5 minutes, before it
wrote its figures, once these results were in:

- parasitics: 4 nets without parasitics, all four clock nets of split
  gates (``u_home_out.g_place[5].place_clk_clone1_eco1``,
  ``u_lookup.g_bank[5].u_bank.u_write_gate.gated_clk_clone1_eco1``,
  ``u_ttable.g_entry[27].place_clk_clone1_eco1``,
  ``u_home_out.g_place[3].place_clk_eco1``);
- lvs: the same 4 nets open;
- slack: setup -572.3 ps at the slow corner (3,603 endpoints), hold
  -184.1 ps, pulse width -43.7 ps, all behind those nets;
- electrical: slew over the limit at 705 pins at the slow corner, worst
  2.009 ns.

The routed database agrees: the four nets have no wires
(``6_0_eco_routed.odb``).

Cause and fix
=============

``flow/eco_hold.tcl`` split the gates before ``global_route
-start_incremental``, so the incremental global route never saw those nets
as new. These four had no global route, and detailed routing skipped them
without reporting a violation. The 54 other split nets were routed; why they
got a global route and these four did not was not traced. Commit ``fb55e4e`` moves the split after
``-start_incremental`` and makes the ECO stop with an error when a signal net
with two or more connections has no wires after routing. That check reports
the four nets on this run's routed database and none on run 013's.

Run 013 stays the signed-off record (``runs/signoff.csv``).

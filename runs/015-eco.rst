.. ====================================================================
.. 015-eco.rst  Incremental timing ECO on run 013, fixed script: failed
.. ====================================================================

=====================================================================
Run 015: the incremental ECO with the fix, and its detoured new nets
=====================================================================

Run 014's four open nets came from the gate split running before the
incremental route started. This run repeats run 014 with that fixed
(commit ``fb55e4e``), into variant ``south_f_eco2``, at 14 threads::

   ECO_SETUP_MARGIN=20 ECO_HOLD_MARGIN=8 ECO_GATE_SLEW=60 \
     ECO_GRT_ITERATIONS=5 ECO_ROUTE_END_ITERATION=20 \
     make eco VARIANT=south_f ECO_VARIANT=south_f_eco2 NUM_CORES=14

The edits were the same as run 014's (58 gates split, 174 slew buffers, 124
hold buffers; estimate +20.0 ps and +8.0 ps). Detailed routing took 48.3
minutes (6.8 CPU hours, 34.9 GB peak) and ended clean; every net has
wires, antennas pass:

::

   iteration   0      1     2     3     4    5    6   7   8   9   10  11  12  13  14
   violations  47,535 6,623 4,379 1,006 415  178  93  40  30  30  4   4   2   2   0

.. image:: images/pfa_south_015_eco_routed.png
   :width: 480

Sign-off, stopped
=================

``signoff run signoff/pfa.toml -D variant=south_f_eco2 --out
build/signoff/pfa -j 12 --record`` was stopped after 3.5 minutes, before it
wrote its figures, with these results in:

- parasitics: pass (run 014's open nets are gone);
- slack: setup -789.5 ps at the slow corner (4,008 endpoints), worst
  ``u_lookup.g_bank[0].u_bank.write_pending`` to
  ``u_lookup.d_tag_equal_q[2]``; hold -110.1 ps (slow), -141.1 ps (fast);
- electrical: slew over the limit at 532 pins at the slow corner, worst
  2.092 ns at ``_080259_/A``; capacitance over the limit at
  ``wire21257/Y`` (109.1 fF against 92.16).

Own clock tree check (``make clock-tree VARIANT=south_f_eco2``): slow
corner insertion 487.3 ps and register skew 228.3 ps, fast corner 372.3 ps
and 194.2 ps: fail. Final check passes.

Cause, read from the extraction
===============================

Both misses sit on nets that the ECO made and routed in the bank channels:

- ``net21256``, driven by the slew buffer ``wire21257`` (BUFx3) at
  (68, 74) um in the channel of bank pair 1, reaches three XNOR inputs in
  that channel and two at (112, 55) um in the channel of bank pair 2. Its
  half perimeter is about 64 um; its extracted wire is 104.6 fF, several
  times what that length carries, so the route detours far.
- The clock net of the split gate
  ``u_lookup.g_bank[2].u_bank.u_write_gate.u_icg_clone2_eco1`` (17
  registers) carries 63.2 fF and reaches
  ``u_lookup.g_bank[2].u_bank.write_pending_data[88]`` 153.5 ps after the
  gate, with 465 ps of slew.

The incremental global route ran with 5 congestion iterations and congestion
allowed (``ECO_GRT_ITERATIONS``), and on run 012's database that setting had
left an overflow of 291 on the rerouted nets (runs/013). The new nets in the
channels, where the bank pins and the grid leave least room, were routed
through that overflow and detoured in detailed routing. The bound that made
the incremental route fast is the cause named here; a run with more
congestion iterations, or without new buffers on nets between channels, has
not been made. Run 013 stays the signed-off record (``runs/signoff.csv``).

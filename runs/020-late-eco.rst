.. ====================================================================
.. 020-late-eco.rst  Late change ECO with net substitution and repair
.. ====================================================================

=======================================================
Run 020: the late change ECO, substitutions and repair
=======================================================

Run 018 placed the late change on the routed base with 19,322 new and 12,830
removed cells, because the patched synthesis is structured differently and
every changed register's cone was copied whole. This run finds where the two
netlists part, substitutes the base nets there, and repairs the new logic in
a stage of its own. The base is run 017's signed database ``south_k_eco``;
the commits are ``dacc923`` (substitutions), ``58025db`` (stages and
repair).

Changed logic
=============

``eco/late_diff.py`` compares the base synthesis with the patched one, both
cut at registers, clock gates, macros and ports, and sweeps them together
in ABC (``fraig``), so that every net gets the literal of its equivalence
class. Pass one lists the changed end points. From each, the two netlists
are followed back while their cells match (same cell, flavours aside, the
synthesis buffers looked through, since the database has none of them); where
they part, the base net takes the patched net's logic, if the database has
that net and no unchanged end point reads it. Pass two proves the base with
the substitutions made against the patched netlist, and only the end points
that are still changed get their cones copied.

.. list-table:: Changed logic, run 018 against run 020
   :header-rows: 1

   * - Figure
     - Run 018
     - Run 020
   * - end points compared, changed
     - 13,010; 4,854
     - 13,025; 4,854
   * - database nets substituted
     - -
     - 3,003 (51 of them by a buffer from an existing net)
   * - end points rebuilt
     - 4,869
     - 688 (703 with the new flops)
   * - cone cells copied
     - 18,419
     - 14,988
   * - new cells placed, base cells removed
     - 19,322; 12,830
     - 16,836; 11,051

The change stays large: the cone behind one substituted net of the table's
write-back match is about 700 cells of selection logic over the 32 entries,
and about 3,000 substituted nets share it. Whether the patched logic could
be synthesized onto the base's structure was not tried.

Placement and repair
====================

``make late-place BASE_VARIANT=south_k_eco BASE_PLACE=south_k LATE_CORES=6
LATE_GRT_ITERATIONS=5`` (``eco/late_eco.tcl``):

::

   [INFO FLW-0735] 3003 database nets substituted, 51 of them by buffers
   [INFO FLW-0720] 733 end point pins rewired to 703 cone outputs
   [INFO FLW-0721] 11051 dead cells swept, and 18 new cells that nothing reads
   [INFO FLW-0723] chain lengths 1256 1257 1257 1257 1257 1257 1257 1258
   [WARNING FLW-0732] repair_timing stopped: ODB-0372
   [INFO FLW-0724] late-eco: placed: new cells 16836, removed cells 11051,
                   moved cells 30, resized cells 69, moved and resized 99 of 300
   [INFO FLW-0726] 10636 nets lose their wires
   [WARNING GRT-0115] Global routing finished with congestion.

Design repair (slew and capacitance) ran with the nets that reach no new
cell held, and added 1,088 buffers. Setup repair in the same session
stopped on its first move (ODB-0372, a pin of a held net). The incremental
global route of the 10,636 unwired nets ran on one thread for about 90
minutes and ended with congestion.

A timing session on that database (placement parasitics, slow corner)
measured -212.2 ps and -293.2 ns of total negative slack; the base
database read +51.4 ps the same way (sign-off: +10.7 ps). The worst path runs
through 20 new cells from ``u_lookup.d_valid[0]`` to the enable of a
directory bank's write gate, unsized and unbuffered.

Three repair settings were tried in that session, with the base cells that
share no net with a new cell held: all moves (stopped on a pin swap of a
held cell, ODB-0370, at -104.3 ps), without pin swaps and clones (stopped on
a buffer before a held load, RSZ-3006, at -103.0 ps), and without buffering
too (ran to its end: -44.4 ps, 228 base cells resized). The third is
``eco/late_repair.tcl``, a stage of its own (``make late-repair``), which
on the flow's own parasitics gave:

::

   [INFO FLW-0741] 16836 new cells; 44617 base cells held
   [INFO FLW-0742] before repair: worst setup slack -212.2 ps
   [INFO FLW-0744] after repair: worst setup slack -94.6 ps
   [INFO FLW-0745] late-eco: repaired: moved cells 60, resized cells 195,
                   moved and resized 255 of 300 allowed

The stage reads the flow's scaled wire parasitics, the trial session the
platform's unscaled ones, and the two repairs went different ways from the
same -212.2 ps; the stage's -94.6 ps is the figure of record. On the base
database, placement parasitics read +51.4 ps where sign-off reads +10.7 ps.

Detailed routing
================

``make late-route BASE_VARIANT=south_k_eco BASE_PLACE=south_k
LATE_FROM_ROUTE=1 LATE_CORES=12``, started after run 019 had finished:
after 16 minutes its first iteration stood at 40% with 297,582
violations, against 39,899 at the end of the flow's first iteration on the
whole block (run 019). It was stopped as not converging; no routed
database of the late change exists.

Not run
=======

- Fill, GDS and ``signoff run signoff/pfa_eco.toml``: no routed database.
- Hold of the late revision: not repaired anywhere yet.

Open
====

- Setup of the new logic: the new cells were placed at the mean of what
  they connect to and then legalized, not by the placer. Incremental global
  placement of the new cells alone, with the base cells fixed, followed by
  repair with buffering allowed on the new nets, is the next thing to try.
- The incremental global route took 90 minutes on one thread for 10,636
  nets and ended congested, and detailed routing from it counted, 40% into
  its first iteration, over seven times the violations of a whole first
  route; a full global route of
  the block took about 20 minutes in the flow.

.. ====================================================================
.. 024-late-eco-patch.rst  A leaner patch for the late change ECO
.. ====================================================================

===================================================
Run 024: a leaner patch for the late change ECO
===================================================

Run 023 found the late ECO's detailed route failing in the transaction
table's rows, where the copied cones crowd rows that the base already
fills, and pointed to a leaner patch: one that keeps the base's own logic
wherever it is equal. This run measures why the patch is as large as it
is, tries three ways to shrink it, routes the one that touches the table's
registers least, and runs for the first time a detailed route that goes on
from a stopped session's wires. The base is run 019's signed database
``south_eco_vt``, in the clone that run 019 built, with the scripts of this
commit copied into it. ``eco/late_diff.py`` ran by hand on the netlists
that ``make late-diff`` gives it (the base's and the patched synthesis,
the routed base's net names), each in a folder of its own.

Why the patch is large
======================

Run 023's patch (``LATE_SUBSTITUTION=structure``, make's default) copies
14,988 cells. SAT sweeping of both netlists (its first pass) finds that of
the patched synthesis's 57,279 combinational nets, 23,384 equal a net of
the routed base, 7,575 a register, port or constant, and 26,175 none. The
two syntheses part also in logic that the change does not touch: of the
2,354 cells in the cone of ``u_ttable.wb_match_q``, whose function is
unchanged, 69% equal a base net. So a cone copied from the patched
synthesis meets the base's nets later than the change itself would need.

The copied cones read 5,611 pins of the table's entry registers, 3,538 of
them line bits. Of these, 2,214 feed ``u_lookup.install_q``: the patched
synthesis merges each entry's line compare into the ways held by open
forwards, which the change widens to draining ones, so the patch copies
all 32 entries' compares. 1,242 feed the forward unit's places: the drained
entry's view, which the change adds (39 line bits of 32 entries), and which
any patch needs.

Three ways tried
================

.. list-table:: Patches of the late change on run 019's base
   :header-rows: 1

   * - Patch
     - Substituted base nets
     - End points rebuilt
     - Cells copied
     - Entry register pins read
   * - structure (run 023, make's default)
     - 3,003
     - 688
     - 14,988
     - 5,611 (line bits 3,538)
   * - simulation, random vectors only
     - 2,183
     - 2,881
     - 17,671
     - not counted
   * - simulation with counter-examples (``south_eco_vt_late_s3``)
     - 3,517
     - 2,212
     - 14,398
     - 3,332 (line bits 1,271)
   * - simulation, each counter-example spread over four vectors
     - 5,159
     - 1,265
     - 16,052
     - not counted

- *Mapping the patch again*: the copied cells of run 023's patch as one
  module, its inputs the nets that it reads and its outputs the nets that it
  drives, mapped by ABC alone. The flow's area script gave 17,874 cells,
  ``strash; dch; map -a`` 15,526, ``&st; &dch; &nf`` 12,619 with no fanout
  buffers left (which the ECO's repair then adds). The logic itself is as
  large as the copy; the scripts were not kept.
- *Keeping the RTL's nets in the patched synthesis*: ``(* keep *)`` on every
  module-level declaration of the nine units that the change reaches. The
  synthesis grew from 67,519 to 87,675 cells, and the patch to 20,465 cells
  and 98 new registers, since the kept nets held registers that the base's
  synthesis had merged. Not kept.
- *Substitution points by simulation* (``eco/late_match.py``, new,
  ``LATE_SUBSTITUTION=simulation``): both cut views are simulated on 5,120
  vectors (random, with chances of a one from 1/512 to 511/512, so that
  wide compares and one-hot selects come true, and counter-examples of SAT
  for changed end points that the random vectors leave equal: 288 examples
  in six rounds, which let 3,557 of the 4,854 changed end points differ
  where random vectors alone gave 2,934). Base nets are tried in place, from
  the registers towards the end points, with patched nets that reach the
  same end points; a trial that leaves fewer end point values wrong is kept,
  the one with the fewest new cells first. A kept net's new logic is cut at
  every net of equal value ranked before it in the base's order (registers,
  database nets, nets of earlier substitutions), which keeps the patched
  base free of loops. The second SAT pass then proves the result and the
  end points left wrong are rebuilt as before. It takes 13 minutes on one
  thread, 3 more than the structural search.

The simulation patch no longer copies the compares: it reads 3,332 entry
pins, of which 1,271 line bits, nearly all of them the drained view. A
trace of the spread-example variant shows why it is not smaller in all:
4,688 of its 5,159 substitutions take 0 to 4 cells each, one or two for
every bit of the places of the home and forward units, whose select nets
the base's synthesis merged into each bit's gate, so that no single base
net carries them. Its patch sweeps fewer base cells, since it keeps more of
the base's logic behind each substitution.

The simulation patch through the ECO
====================================

``make late-repair BASE_VARIANT=south_eco_vt BASE_PLACE=south
LATE_CORES=8 LATE_VARIANT=south_eco_vt_late_s3`` ran from the simulation
patch, which ``eco/late_diff.py --substitution simulation`` had written by
hand into that variant's folder (the committed script gives the same
patch but for one substitution, whose buffer reads the database net itself
rather than a copied buffer of it), then ``make late-route ... LATE_CORES=14
LATE_ROUTE_END_ITERATION=3``, stopped during iteration 2. Against run 023's
padded variant (same settings, structural patch):

.. list-table:: Structural and simulation patches through the ECO
   :header-rows: 1

   * - Figure
     - ``south_eco_vt_late_p`` (run 023)
     - ``south_eco_vt_late_s3``
   * - New cells placed, base cells swept
     - 17,663; 11,058
     - 18,026; 9,061
   * - New cell area before repair
     - 1,640 um2
     - 1,589 um2
   * - Global route: wirelength, resources used
     - 1,138,829 um; 40.8%
     - 1,184,368 um; 42.3%
   * - Setup on the global route, before and after repair
     - -182.8 ps; +10.9 ps
     - -256.3 ps; +4.0 ps
   * - Base cells moved and resized
     - 171
     - 143
   * - Tile fill, north band (mean, highest)
     - 74.6%, 87.5%
     - 74.3%, 81.7%
   * - Tile fill, middle group; whole block
     - 60.9%; 59.1%
     - 66.7%; 60.6%
   * - Detailed route, violations after iterations 0 and 1
     - 96,565; 30,638
     - 114,715; 42,523
   * - Markers in the report after iteration 1
     - 27,100
     - 32,791

Tile fills are cell area over row area in 10 um tiles
(``scripts/tile_density.tcl`` on the repaired database; the north band is x
30 to 100 um, y 150 to 180 um, the middle group x 80 to 110 um, y 90 to
120 um, as in run 023).

.. image:: images/pfa_late_024_route_markers.png
   :width: 480

The picture shows ``south_eco_vt_late_s3``'s repaired database, its new
cells (``late_*``) in green and the router's markers after iteration 1 as
white crosses. Its new cells spread over the whole east half and the band
above the directory banks, and the markers with them: the north band's
tiles hold about as many markers as before, and the middle group and the
SRAM channels more. Fewer pins on the entry registers did not make the
route easier, more cells and longer wires made it harder, and the
structural patch stays make's default.

Going on from a stopped route
=============================

``make late-route LATE_FROM_ROUTE=1 LATE_ROUTE_CONTINUE=1
BASE_VARIANT=south_eco_vt BASE_PLACE=south LATE_CORES=14
LATE_VARIANT=south_eco_vt_late_p2 LATE_ROUTE_END_ITERATION=3`` started the
router from the wires that run 023's two-site session kept after its
iteration 3 (16,654 violations). In its first iteration the router stopped
on a scan enable pin without an access point (DRT-1231); the stage's retry
took that net's wires away and routed again (FLW-0727), as it was written
to, its first use.

It ran iterations 0 to 3 in 41 minutes (32.9 GB at its peak) and stopped
with FLW-0558, keeping its wires again:

::

   iteration                 0       1       2       3
   first session (run 023) 100,785  31,801  23,348  16,654
   continued session        28,926  28,889  28,887  27,735

The continued session began well above where the first one stopped and
hardly moved. Its log shows the router assigning tracks again before its
first iteration; whatever it made of the kept wires, they gave it no head
start. A long route cannot
be split over sessions this way; ``LATE_ROUTE_CONTINUE`` stays in the
stage, and the README says what it gives.

Open
====

- A routed database of the late ECO, then its GDS, sign-off, own checks
  and views, and one ``make signoff`` building both revisions.
- Neither patch leaves the table's rows and the channels between the
  directory banks room enough: about 14,400 to 15,000 copied cells, 9,000
  to 11,000 base cells swept, and the block's fill going from 55.0% to
  59 to 61%. Where the base's synthesis merged a select into each bit's
  gate, any patch must touch every bit.

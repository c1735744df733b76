.. ====================================================================
.. 023-late-eco-routability.rst  Where the late ECO's route fails
.. ====================================================================

===================================================
Run 023: routability of the late change ECO
===================================================

Run 022's detailed route of the late change ECO stopped after iteration 4
at 17,262 violations, against 1,262 for the whole block's own route at the
same iteration. This run looks for the cause, tries the placement settings
that the cause suggests, and routes the best of them again in a form that
can stop and go on. The base is run 019's signed database
``south_eco_vt``, in the clone that run 019 built; the stages ran from
the scripts of commits ``11b1319`` and ``1f98040``, copied into that clone
(``make late-repair`` and ``late-route`` with ``BASE_VARIANT=south_eco_vt
BASE_PLACE=south`` and the variant and settings named below). Every
variant starts from the same patch: 15,766 new cells before repair,
11,058 swept, 3,003 base nets substituted, 688 end points rebuilt.

Where the violations are
========================

The router now writes a violation report after every iteration
(``-drc_report_iter_step 1`` in ``eco/late_route.tcl``). Its markers were
counted in tiles of 10 um (``scripts/route_marker_tiles.py``) and set
beside each tile's cell area over its row area
(``scripts/tile_density.tcl`` on the repaired database, fill, decap and
tap cells left out). For the padded variant below, after iteration 3:

- 15,831 violations, 7,623 on M2, 4,061 on M3, 2,729 on M4; by type
  6,820 end-of-line keep-out, 4,357 shorts, 2,017 metal spacing, 1,754
  end-of-line spacing.
- 10,967 (69%) lie in the transaction table's rows along the north edge
  (x 30 to 100 um, y 150 to 180 um), and 2,795 (18%) in a second group at
  the middle of the block (x 80 to 110 um, y 90 to 120 um), where the
  channel between the directory banks opens.
- The new cells in the north band connect mostly to the table's entry
  registers (5,322 pins of ``u_ttable.entries``): the change rebuilds the
  next state of every entry. There the tiles stand at 70 to 88% of their
  rows, where the base stood at 60 to 74%.
- The markers are spread over many signal nets, none of them special; a
  supply rail takes part in 1,547 of them (10%).
- The global route of the ECO needs 14 to 16 extra rounds to remove its
  overflow, all of it in the channels between the directory banks (the
  banks' read data and the new nets beside them), while the base's global
  route needs none. It ends without overflow, at 40.8% of the routing
  resources against the base's 37.8%.

Placement settings
==================

The global placer fills a set share of the free room of each of its bins,
counting fixed cells, so that new cells raise the tiles that the base
already fills. Each setting below ran ``make late-repair`` from the patch
(4 to 7 threads, side by side); setup and hold are the flow's global-route
estimate after the stage's repair, at the slow corner.

.. list-table:: Placement settings for the new cells
   :header-rows: 1

   * - Variant
     - Setting
     - New cells
     - Setup, hold after repair
     - Base cells moved and resized
     - Detailed route, violations after iterations 0, 1, 2, 3
   * - ``south_eco_vt_late`` (run 022)
     - density 0.60
     - 17,723
     - -3.9 ps, +10.0 ps
     - 163
     - 99,450; 33,792; 25,261; 18,851 (7 threads)
   * - ``south_eco_vt_late_p``
     - density 0.60, one site of padding each side
     - 17,663
     - +10.9 ps, +10.0 ps
     - 171
     - 96,565; 30,638; 22,367; 15,831 (11 threads)
   * - ``south_eco_vt_late_p2``
     - density 0.60, two sites of padding each side
     - 17,820
     - +0.5 ps, +10.0 ps
     - 143
     - 100,785; 31,801; 23,348; 16,654 (15 threads)
   * - ``south_eco_vt_late_k``
     - density 0.60, the placer's own repair buffers dropped
     - 17,354
     - -76.7 ps after sizing on placement (run 022: +0.2 ps)
     - 56 at placement
     - stopped after placement
   * - ``south_eco_vt_late_dp``
     - density 0.50, padding
     - 17,801
     - -4.0 ps, +10.0 ps
     - 160
     - not routed
   * - ``south_eco_vt_late_d35``
     - density 0.35, padding
     - 18,832
     - -23.5 ps, +10.0 ps
     - 165
     - 115,856; 40,377 (8 threads)
   * - ``south_eco_vt_late_d25``
     - density 0.25, padding
     - 21,962 at placement
     - stopped after placement
     - 48 at placement
     - not routed
   * - ``south_eco_vt_late_b62``
     - density 0.35, padding, 139 of 748 tiles of 5.4 um blocked where
       the base fills 62% of the rows
     - 20,047
     - -175.3 ps after design repair; global route 17 min with 19 extra
       rounds
     - 86 at global route
     - stopped in repair

Dropping the placer's repair buffers (``LATE_GPL_KEEP_RESIZE=0``) saved
only 369 cells, since the repair after placement puts most of them back,
and cost setup. A lower density took the north band's tiles down by 5 to
10 points (``south_eco_vt_late_d35``: the tile at 90, 160 um from 77.1 to
68.1%, the one at 50, 150 um from 75.7 to 69.1%), but spread the new logic
toward the middle of the block. After iteration 1 its report held 13,249
markers in the north band against the padded variant's 15,094, and 8,297
in the middle group against 3,563 (32,108 in all against 27,100): the
longer wires cost more than the room gained. Blocking the crowded tiles
(``LATE_BLOCK_DENSITY``) lengthened the global route further. Padding alone
helped at every iteration and in timing, and is make's default now
(``LATE_PAD_SITES=1``); the other settings stay available, off.

Detailed route of the padded variant
====================================

``make late-route LATE_FROM_ROUTE=1 BASE_VARIANT=south_eco_vt
BASE_PLACE=south LATE_CORES=14 LATE_VARIANT=south_eco_vt_late_p
LATE_ROUTE_END_ITERATION=11`` routed the padded variant again, from its
repaired database, to stop after iteration 11 and keep its wires
(``6_0_late_routed.odb``) for a session with ``LATE_ROUTE_CONTINUE=1``.
Its first iterations repeated the 11-thread session's counts exactly.

::

   iteration      0       1       2       3       4       5       6       7       8      9
   violations 96,565  30,638  22,367  15,831  13,534  12,467  11,566  10,761  10,180  9,540
   minutes       15      16      13      16      12      10      10      11      15     22
   base       48,806  16,447  14,874   2,759   1,262     692     423     270     233    212

From iteration 4 on the count fell by 5 to 8% an iteration, and the
iterations grew longer again, where the block's own route fell by 36 to
45% an iteration from iteration 4 to 7. At that rate the route would need dozens more iterations, so the
session was stopped during iteration 10 (2 h 35 min, 32.3 GB at its
peak), before it wrote a database, to free the machine for the variant
below.

.. image:: images/pfa_late_023_route_markers.png
   :width: 480

The picture (``scripts/route_markers_image.tcl``) shows the repaired
database of ``south_eco_vt_late_p`` with
the copied cones' cells (``late_*``) in green and the router's markers
after iteration 4 as white crosses: the table's rows in the north-west,
where the new cells crowd between the entry registers, and the rows above
the middle channel of the directory banks. The new cells east of the
data-buffer SRAMs, in rows that the base fills less, have few markers.

Two sites of padding
====================

``south_eco_vt_late_p2`` pads each new cell by two sites: 17,820 new
cells, setup +0.5 ps and hold +10.0 ps after repair, 143 base cells moved
and resized, a global route at 41.1% of the resources after 13 extra
rounds. ``make late-route ... LATE_CORES=15
LATE_VARIANT=south_eco_vt_late_p2 LATE_ROUTE_END_ITERATION=3`` routed it to
iteration 3: 100,785, 31,801, 23,348 and 16,654 violations, each a little
above the one-site variant's, so one site stays make's default. The
session then stopped as it should, with its wires kept:

::

   [ERROR FLW-0558] 16654 routing violations left; 6_0_late_routed.odb keeps
                    the wires for LATE_ROUTE_CONTINUE=1

Open
====

- A routed database of the late ECO, then its GDS, sign-off, own checks
  and views, and one ``make signoff`` building both revisions.
- The patch copies whole cones: 14,988 cells for 688 rebuilt end points,
  most of them in the table's next-state logic, into tiles that the base
  already fills. A patch that keeps the base's own logic wherever it is
  equal, cut by cut rather than end point by end point, would add fewer
  cells and wires where the route fails.
- A session with ``LATE_ROUTE_CONTINUE=1``, which starts the router from
  a stopped session's wires, has not been run.

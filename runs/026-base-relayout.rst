.. ====================================================================
.. 026-base-relayout.rst  Detailed route and post-route stages of the
..                        mended base
.. ====================================================================

=========================================================
Run 026: detailed route and sign-off of the mended base
=========================================================

Run 025 built the base RTL of commit ``66633fb`` from an empty ``build/``
up to the global route and was stopped in detailed routing. This run goes
on from that run's databases: synthesis, floorplan, placement, clock tree
and global route of run 025 were kept, as their inputs (RTL, constraints,
flow files) are unchanged since ``f5b5851``, and make found them up to
date.

Detailed route
==============

The clone of run 025 was brought to ``4719de5``, in which the flow's
detailed routing stops after iteration 11 (``DETAILED_ROUTE_END_ITERATION``
of 11; the router runs iterations 0 to that number). In run 025 the 200
violations left after iteration 10 lay within 20 by 80 um at the core's
centre, and each later iteration ran 8 to 18 minutes on about one thread.
The hold ECO's detailed route, which always follows, starts from the routed
wires and repairs what is left, as it did in run 019.

``make signoff LATE_REVISION=0 NUM_CORES=14 SIGNOFF_JOBS=14``, started at
02:35. Make found every stage up to the global route up to date, ran the
floorplan check again (pass) and then:

.. list-table:: Stages of run 026
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - detailed route, 14 threads
     - 3 h 02 min, 31.5 GB
     - 157 violations after iteration 11
   * - fill, final report, GDS
     - 8 min
     - IR drop 1.19% (flow's own analysis)

The violation counts equal run 025's at every iteration, on 14 threads
against 12; the iterations took 22 to 33 minutes for 0 to 2 against 35 to
41 in run 025:

::

   iteration   0      1      2      3     4     5   6   7   8   9   10  11
   violations  50,086 16,708 14,361 2,898 1,252 919 675 594 414 313 200 157

Sign-off of the routed database
===============================

``signoff run signoff/pfa.toml -D variant=south --out
build/signoff/pfa_routed -j 14``, from the target. Its timing, electrical
and LVS groups had ended when it was stopped (below), 26 minutes in:

::

   FAIL  electrical   7 of 13 items passed, 488 s
         fail slew/func/SS: 10 pins over; worst _080681_/A2 0.3338 ns (at most 0.32)
   FAIL  slack        31 of 36 items passed, 496 s
         fail setup/func/SS: -0.021787 ns, u_lookup.d_pipe[0]$_SDFF_PN0_/QN to
              u_snp_out.g_place[6].stored_q[14]$_SDFF_PN0_/D; 20 of 33608 endpoints miss
         fail hold/func/TT: -0.006127 ns, req_hdr[3] to u_req_in.g_place[7].place_q[67]$_DFF_P_/D;
              8 of 33500 endpoints miss
         fail hold/func/FF: -0.017943 ns, req_hdr[3] to u_req_in.g_place[7].place_q[67]$_DFF_P_/D;
              664 of 33500 endpoints miss, by 4.721 ns in all
   PASS  corners      11 of 11 items passed, 498 s
   FAIL  lvs          6 of 7 items passed, 630 s
         fail shorts: 19 shorts: VSS to net12665 to net13867 to net16435, ...

The shift mode gave the same hold figures. ``scan_en``, now timed in the
functional mode, met its budget: its worst paths have setup +18.7 ps at
the slow corner and hold +19.1 ps at the fast (``sta.tsv`` of each
corner). Every hold miss lies behind an
input port: 395 endpoints are ``req_hdr`` into the request places
(``u_req_in.g_place[*].place_q``), 215 ``rsp_data`` into
``u_rsp_in.wr_data`` and 54 ``req_hdr`` into ``u_req_in.head_op``. The
worst path's capture register is clocked 59.5 ps after the register whose
arrival is the port budgets' reference (``u_ttable.entries[171]``, 186.8 ps
against 246.3 ps at the fast corner, early), and its 52 ps of data path
through the input buffer, an ``OR5``, a hold buffer of the flow and an
inverter that drives all 8 places and ``head_op`` do not cover that. The
flow's own session, which drives and loads the ports otherwise, read hold
+4.7 ps on the same database. The setup of those paths has 405 ps or more
to spare at the slow corner.

The target's hold ECO takes its endpoints from the sign-off's hold reports,
which list the ten worst paths, so it would have buffered 5 of the 664.
The target was therefore stopped once the sign-off's timing had ended, and
two changes were made (commit ``2e1b92a``):

- ``scripts/hold_pins.py`` reads each mode and corner's ``sta.tsv`` as
  well, whose hold rows give every endpoint's worst slack: 722 endpoints
  within the 2 ps margin, at any corner. Three new bad inputs are rejected
  (``make hold-pins-cases``, 6 of 6).
- ``flow/eco_hold.tcl`` puts one chain of hold buffers in front of all the
  listed endpoints of one net, at their centre, instead of one chain for
  each endpoint.

Post-route stages
=================

The rest of the target's recipe was then run by hand in the same clone at
``2e1b92a``, with the target's settings and 14 threads:

- ``make eco`` with the hold ECO settings and the 722 endpoints:
  696 ``BUFx2`` hold buffers on 348 nets, 2 nets over the slew limit split
  (19 of 37 loads of ``net15652`` and 21 of 42 of ``net12257`` behind a
  ``BUFx6f``); 350 nets lost their wires, and 3,547 more nets of
  neighbouring cells. Detailed routing from the routed wires stopped once
  at ``DRT-1231`` (a scan input of ``u_ttable.entries[1355]`` without an
  access point), whose net lost its wires, and started again. It did not
  converge and was stopped in iteration 7, 1 h 28 min after the ECO began
  (32.7 GB at most):

  ::

     iteration   0      1     2     3     4     5     6
     violations  10,504 4,961 4,741 4,477 4,455 4,420 4,395

  Run 019's ECO route, of two hold buffers and one slew buffer, went 746,
  116, 73 and reached 0 at iteration 10. No DRC report was written, since
  the router writes it at its end; the threshold swaps, the second sign-off
  and the own checks did not run.

Where the hold ECO lands
========================

The 722 endpoints lie on the west edge, beside the request and response
pins: 313 within x 0 to 20 um and y 140 to 160 um, 171 at y 120 to 140 um,
163 at y 160 to 180 um, and 74 at x 20 to 40 um. The standard cells
(without fill) cover 65.6% and 68.8% of the two busiest 20 um squares. The
696 buffers, their 348 nets and 3,897 ripped nets all crowd that corner of
the block, against run 019's 3 buffers.

Why sign-off and the flow disagree on hold at the ports
=======================================================

Port budgets count from the register whose clock arrival is nearest the
mean (``at_mean_arrival``, sign-off's SDC helper). The flow reads the SDC
again once the tree is built (``flow/post_cts.tcl``) and writes the chosen
register into every later stage's SDC: ``u_ttable.entries[1296]``, on the
tree's estimated wires. Sign-off chooses again on the routed, extracted
database: ``u_ttable.entries[171]``. On that database, at the fast corner,
``entries[1296]`` is clocked at 225.1 ps and ``entries[171]`` at 200.8 ps,
the mean (sign-off's ``sta.tsv``). So every input port's earliest data
arrives 24.3 ps earlier at sign-off than in the flow, and the flow's hold
repair after the tree and after the global route (+9.6 ps in run 025, +4.7
ps on this routed database) left the ingress registers, whose clock leaf
comes 45 ps after the mean, short by up to 17.9 ps.

Not yet made, for the next layout:

- The flow must time the ports against the register that sign-off will
  choose, or leave the margin of that drift. Reading the SDC again in a
  later stage would replace input delays that the stage's SDC set with a
  reference pin, and sign-off's helper notes that OpenSTA crashes some time
  after such a delay is removed; so the flow chooses once, after the tree.
  A hold margin for input ports alone in the flow's repair, of at least the
  24.3 ps seen here, would buffer these paths before detailed routing,
  where placement can still spread the buffers. Either starts again from
  the clock tree.
- The ingress registers' branch (``clkbuf_4_5_0``, 12 loads, 54.8 ps in
  its own stage at the fast corner, then ``clkbuf_leaf_31`` and the place's
  clock gate) is slow; an earlier branch for the west-edge registers would
  shrink the deficit at its source.

.. image:: images/pfa_south_026_routed.png
   :width: 480

The picture shows the routed ``6_final.odb`` of ``south``
(``scripts/layout_images.tcl``) before the ECO.

Not run
=======

- The threshold swaps, the sign-off of the signed variant, the own checks
  on it and ``make views``: the base has no signed layout of the current
  RTL.
- The late change revision (``LATE_REVISION=0``).
- The routing, DRC, IR, power and record groups of the routed sign-off,
  stopped with the target.

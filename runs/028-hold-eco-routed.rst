.. ====================================================================
.. 028-hold-eco-routed.rst  Hold ECO of run 026's routed database
.. ====================================================================

=================================================
Run 028: hold ECO on run 026's routed database
=================================================

Run 026 routed the mended base and its routed sign-off missed hold by up to
17.9 ps at 664 endpoints behind ``req_hdr`` and ``rsp_data`` (fast corner),
setup by 21.8 ps at 20 endpoints (slow corner) and slew at 10 pins; its
hold ECO did not route. Run 027 showed that a port hold margin in the flow
costs setup at the global route. This run repairs run 026's routed
database instead, with a changed hold ECO (commits ``86d9838`` and
``0f1ab24``).

The hold ECO's design
=====================

Each change was judged first in a timing session on sign-off's own
fast-corner inputs of run 026 (the kit's fast Liberty, sign-off's
extraction ``FF.spef`` and the functional SDC with sign-off's helper), with
the ECO's buffers placed by ``insert_buffer`` and their new nets left
without wires. Those sessions are diagnostics, not checks, and are not in
the repository:

.. list-table:: Hold at the fast corner in the timing session
   :header-rows: 1

   * - Buffers
     - Worst listed endpoint
     - Design
   * - none (run 026 as signed)
     - -17.9 ps
     - -17.9 ps, 664 endpoints
   * - one ``BUFx2_R`` before the listed loads of each net (348)
     - -11.0 ps
     - 171 endpoints miss
   * - two before the listed loads (696)
     - +0.3 ps
     - -3.9 ps, 34 endpoints miss: other loads of the same nets, whose
       driver lost the listed loads
   * - two before every load of each listed net (696)
     - -1.4 ps
     - 5 endpoints miss, all on the net of ``req_hdr[3]``
   * - as above, and a third on the 111 nets with an endpoint below -9 ps
       (807)
     - +9.7 ps
     - +2.1 ps, none miss; slow-corner setup unchanged (-21.8 ps, the
       ``u_snp_out`` paths)

So ``flow/eco_hold.tcl`` now gives each listed net's chain every load of
that net (``ECO_HOLD_WHOLE_NET``) and one buffer more to nets with an
endpoint below ``HOLD_ECO_DEEP_NS`` (-9 ps, ``ECO_HOLD_DEEP_PINS``), and
every new cell keeps one free site on each side (``ECO_NEW_CELL_PAD``).

Run 026's ECO had routed again in the same session after the router
stopped on a pin without access (``DRT-1231``). The router kept that
stopped run's state: the new run began at 4,319 violations and stalled
near 4,400 with shorts on M2 to M7. The ECO now writes its global route
(``6_0_eco_grt.odb``) and routes it in ``flow/eco_route.tcl``; a pin
without access lists its net in ``6_0_eco_rip.txt`` and ends the session,
and ``make eco`` routes again in a new session from that database, the
listed nets without wires.

ECO
===

In the clone of run 026 at ``86d9838``, ``make eco VARIANT=south`` with the
target's hold ECO settings, 14 threads, the 722 endpoints within 2 ps of
hold and the 210 below -9 ps from run 026's routed sign-off
(``scripts/hold_pins.py``), started at 15:52:

- 807 ``BUFx2_R`` on 348 nets (797 loads, 111 nets with three buffers), 2
  nets over the slew limit split (``net12257``, ``net15652``); 350 nets
  lost their wires, and 3,958 nets of neighbouring cells.
- The first session's router stopped in iteration 0 on
  ``u_ttable.entries[1355]/SI``, as in run 026; the second session, with
  its net ``_009322_`` unrouted, routed to iteration 24:

  ::

     iteration   0     1   2   3   4   5   6   7   8  9  10 11 12 13 14 15 16 17 18 19 20 21-24
     violations  6,411 689 485 170 158 150 109 99  70 46 23 20 19 18 18 16 16 16 9  8  8  1

  3 h 09 min for the whole target (both sessions, antenna check with no
  violation, fill, final report, GDS), 33.3 GB at most. The one violation
  left is an M2 short between ``net14586`` and ``net13647`` at (83.5,
  94.1) um, in the window at the core's centre where run 026's flow route
  left its 157.

.. image:: images/pfa_south_eco_028_routed.png
   :width: 480

The picture shows the routed ``6_final.odb`` of ``south_eco``
(``scripts/layout_images.tcl``).

Threshold swaps
===============

``make eco-vt VARIANT=south_eco ECO_SETUP_MARGIN=5`` at ``86d9838``: 38
cells to SLVT, and the flow's own timing of the extraction stood at -10.7
ps with no cell left to swap on its worst paths. With the launching
register swapped as well (``ECO_VT_LAUNCH=1``, ``b60e8c2``), the same
stage made 41 swaps and the flow's session still read -10.7 ps; that
session times its two corners together with the flow's SDC, and sign-off
(below) met setup on this database. They took 8 and 11 minutes with the
final report and GDS. The second, ``south_eco_vt``, is the database signed
off below.

Sign-off
========

``signoff run signoff/pfa.toml -D variant=south_eco_vt --out
build/signoff/pfa_028 -j 4``, beside a detailed route, from 20:03:

::

   PASS  design       14 of 14 items passed
   PASS  equiv        6 of 6 items passed
   FAIL  lvs          6 of 7 items passed
         fail shorts: 1 shorts: net13647 to net14586
   PASS  macros       11 of 11 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed

The worst slacks of each mode and corner (``sta.tsv``):

.. list-table:: Slack of south_eco_vt at sign-off
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - func, SS
     - +16.9 ps, ``u_lookup.r_pipe_line[2]`` to ``u_lookup.d_hit_r[9]``
     - +19.2 ps
   * - func, TT
     - +112.6 ps
     - +11.4 ps
   * - func, FF
     - +162.8 ps
     - +0.5 ps, ``req_hdr[26]`` to ``u_req_in.g_place[1].place_q[57]``
   * - shift, SS / TT / FF
     - +751.9 / +830.0 / +871.3 ps
     - as func

``scan_en`` in the functional mode: setup +17.4 ps at the slow corner
(into a bank write gate's test enable), hold +19.4 ps at the fast corner.
All 664 hold misses and the 20 setup misses of run 026 are mended, and no
slew pin is over its limit. The one short is the M2 short that the ECO's
route left.

Groups that ended later in the same run:

::

   PASS  coverage     3 of 3 items passed
   PASS  power        4 of 4 items passed
   FAIL  routing      4 of 6 items passed
         error rules: openroad exited with -9 (tile13)
         fail shorts: 1 shorts: net13647 to net14586 on M2 at 83.529 94.113 um
   PASS  rtl          7 of 7 items passed
   PASS  bench        16 of 16 items passed
   PASS  ir           2 of 2 items passed

The rules item's tile session was ended by the kernel for memory (exit
-9) while a detailed route of 32 GB ran beside the sign-off; the sign-off's
processes had been given the highest out-of-memory score so that they, and
not the route, would be ended. That item has not been run again, so the
routing rules of this database are unjudged. The run ended with:

::

   PASS  clocks       16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed (73 of the die's 361 windows)
   PASS  mutants      2 of 2 items passed
   FAIL  record       17 of 20 items passed
         fail excepted_endpoints: 438, recorded as 230 (within 0.02)
         fail exceptions: 17, recorded as 18 (within 0.02)
         fail timed_endpoints: 57733, recorded as 46616 (within 932)
   SIGNOFF FAIL pfa (not signed off): 25 passed; failed: routing, lvs, record

The record group compares with ``runs/signoff.csv``, which holds run 019's
figures. The functional mode now also times ``scan_en`` into every scan
enable and clock-gate test enable; the eight chains hold 10,041 scan flops
against 11,117 more timed endpoints, which was not traced endpoint by
endpoint. The file is written again (``--record``) only from
a run that passes.

Not yet done
============

- A route without the short. A second ECO route from ``south_eco``'s
  wires, with no edit, stood at 23 violations after iterations 0 to 2 and
  at one from iteration 5 to 11, and was stopped. A third took the wires
  of the 127 nets of every cell within (82.0, 92.6) to (85.1, 95.6) um
  (``ECO_RIP_BOX_UM``, ``fcbc180``); its iteration 0 stood at 3,598
  violations at 80% and it was stopped. A fourth, on ``south_eco_vt``
  with only the two shorted nets unrouted (``ECO_RIP_NETS``, ``45e39f3``,
  variant ``south_eco_vt_r``, 7 threads), ended iteration 0 at 82
  violations and had not finished when this record was written.
- The own checks on ``south_eco_vt``, ``make views`` and the late change
  revision.
- ``flow/eco_route.tcl`` restarts in a new session after ``DRT-1231``;
  ``eco/late_route.tcl`` still routes again within the session that
  stopped.

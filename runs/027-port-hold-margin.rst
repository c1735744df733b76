.. ====================================================================
.. 027-port-hold-margin.rst  Clock tree and global route with the flow's
..                           port hold margin
.. ====================================================================

============================================================
Run 027: clock tree and global route with a port hold margin
============================================================

Run 026 found that the flow times the ports from a register that the
routed database clocks 24.3 ps after the one sign-off counts from, so 664
input paths missed hold at sign-off. Commit ``772460b`` has the flow's own
runs take every ``clk_core`` input's earliest arrival 30 ps earlier
(``PFA_FLOW_PORT_HOLD_PS``). This run judges that change at the global
route.

Flow
====

In the clone of run 026 at ``772460b``, run 025's placed database
(``3_place.odb`` and ``.sdc``, with its synthesis and floorplan files) was
copied into the variant ``south_p``, and then ``make do-cts`` and ``make
do-grt`` with ``VARIANT=south_p ARRANGEMENT=south NUM_CORES=6``
(6 threads, beside a CI run on 8).

.. list-table:: Run 027 against run 025 (same placement)
   :header-rows: 1

   * - Figure
     - Run 025 (``south``)
     - Run 027 (``south_p``)
   * - clock tree and repair
     - 23 min (12 threads)
     - 28 min (6 threads)
   * - hold endpoints and buffers after the tree
     - 1,667 endpoints, 1,651 buffers
     - 1,773 endpoints, 715 buffers
   * - hold after the tree's repair (flow's estimate, worst)
     - -3.1 ps, ``u_rsp_in.hdr_is_wb_q``
     - -33.1 ps, ``u_rsp_in.hdr_is_wb_q``
   * - global route and repair
     - 50 min (12 threads)
     - 68 min (6 threads)
   * - hold endpoints and buffers at the global route
     - 534 endpoints, 457 buffers
     - 605 endpoints (worst -39.5 ps), 1,021 buffers
   * - setup and hold after the global route's repair (flow's estimate)
     - +10.1 ps, +9.6 ps
     - -244.7 ps, +9.7 ps

The first global route had no overflow on any layer (M3 54.5% used). The
hold figures of ``south_p`` include the 30 ps margin at the inputs, so
the flow's hold repair now covers the drift that run 026 measured. Setup,
however, reads -244.7 ps on the flow's scaled global-route estimate, where
run 025 met it with the same placement. The same database read with the
placement estimate (``estimate_parasitics -placement``, the kit's slow
Liberty, the stage's SDC, propagated clocks) meets setup, +22.0 ps, so the
miss belongs to the global route's wires.

The worst path on the global-route estimate, read afterwards in an ORFS
session of its own (``load_design 5_1_grt.odb``, the flow's RC scaling,
``estimate_parasitics -global_routing``; slow corner, setup TNS -474.4
ps), runs from directory bank 0's ``rd_out[51]`` through the tag compare
into ``u_lookup.d_hit_r[5]``: 1,603.0 ps of arrival against 1,358.3 ps
required. It touches no port. Its nets are strung with wire buffers
(``wire19651`` to ``wire21778``), and single stages take 96.8 ps
(``wire21717``, ``BUFx16f``) and 139.9 ps (``wire19563``, ``BUFx12f``)
into 5.8 and 7.0 fF, where the tree's estimate put the same path 22.0 ps
inside its limit. The global route detours these nets, and the hold
buffers that the margin adds (1,736 after the tree and the global route)
are the change from run 025, whose same placement routed them without
that miss. Whether the buffers crowd the bank 0 channel itself was not
measured.

Not run
=======

- A measure of where the new hold buffers lie against the detoured nets.
- Detailed routing, sign-off and the post-route stages of ``south_p``.

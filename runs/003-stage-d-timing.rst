.. ====================================================================
.. 003-stage-d-timing.rst  Stage D restructure for placed timing
.. ====================================================================

========================================
Run 003: stage D restructure
========================================

A probe placement of commit ``85e16d0`` (south row, ideal clocks, slow corner,
5% derates, 33 ps uncertainty) gave a WNS of -211.7 ps and a TNS of -410.8 ns.
The worst path, from the timer's report:

::

   u_ttable.snp_select_q[31]/QN (SDFHx1)                    64.5
   ... 32:1 select of the S-lane entry (OAI22, OR4, OR4)   256.9
   ... target against source compare, S then W then P      653.5
   AND2x4 fanout 14, buffers fanout 18                     768.0
   ... entry next state                                   1253.1
   u_ttable.entries[1061]/D                      required 1078.0
                                                   slack  -211.7 (VIOLATED)

The S lane's entry was selected by its one-hot index at stage D, and the
selected fields then ran through the three lanes' resolution in series. The
same source reached the bank write registers (-174 ps) and the snoop queue
(-188 ps).

The fix, at commit ``f2b7edd``: every lane's entry fields are read at stage R
and corrected at stage D only for the entries written in the previous cycle;
the S, W, P chain works per way on the valid and owner bits with the owner
compares precomputed; egress message fields are steered by operation kind
rather than by outcome; bank write data is chosen from the last lane in the
bank, so the late write flags drive only the load enables; and stage R
compares tags on the raw SRAM word and the write register side by side. The
bench passed after each step.

.. list-table:: Placed timing before and after
   :header-rows: 1

   * - Commit
     - WNS (ps)
     - TNS (ns)
     - Failing endpoints
   * - ``85e16d0``
     - -211.7
     - -410.8
     - over 3,000
   * - first seven steps of the change
     - -25.1
     - -1.9
     - 276
   * - the same and the registered table OR of step 8
     - -37.8
     - -3.1
     - 271

Commit ``f2b7edd`` holds all of these steps and a ninth, the set compare
against the write register moved to stage R. Its placement in CI is recorded
in the run table. The step 8 run came out 13 ps worse although it takes logic
out of the worst path; the cause was not looked into, and placement variation
may explain it.

The remaining worst paths run from the P lane's bank-select bits through the
8:1 set select to the tag compare (stage R, -25 to -38 ps), and into the
table and the egress queues (-10 to -34 ps). The probe placements were made
in a scratch folder with the committed flow settings; the CI placement of the
committed RTL replaces them.

.. ====================================================================
.. 025-mended-base.rst  Rebuild of the base after the RTL mends
.. ====================================================================

=================================================
Run 025: ``make signoff`` of the mended base RTL
=================================================

Commit ``66633fb`` changed the base RTL in two places and the functional
constraints in one. A ``RdShared`` forward whose ``FwdData`` has no sectors
no longer counts a data-buffer slot use, since no flit of it ever lowers the
count. The ring node's core-ready synchronizer is no longer reset with the
ring. The functional mode no longer holds ``scan_en`` low at sign-off, so
its port budget now times it into every scan enable and clock-gate test
enable. The signed layout of runs 019 and 021 is of the RTL before these
changes, so the base has to be laid out again.

Function
========

``signoff run signoff/pfa.toml --only lock,design,bench,coverage,mutants``
from ``make ci`` in a clean clone of ``ca2bc6c`` (4 threads):

::

   PASS  design       14 of 14 items passed, 12 s
   PASS  bench        16 of 16 items passed, 139 s
   PASS  coverage     3 of 3 items passed, 145 s
   PASS  mutants      2 of 2 items passed, 546 s

Coverage is 99.7% of lines (1,274 of 1,278) and 99.1% of branches (428 of
432). Mutants: 29 of 30 caught and 19 of 20 control mutants, the two
survivors of the README (completion-queue place 3, bank 0's
``write_valid_q``). The rest of ``make ci`` (flow to placement, floorplan
check and its bad inputs, ``--early``) passed: ``1 passed, 0 failed``.

The same five groups of ``signoff/pfa_eco.toml`` on the patched sources of
``f5b5851`` (``make late-synth``, then ``--only ... -j 3``): bench 16 of 16,
coverage 99.5% of lines (1,308 of 1,314) and 98.9% of branches (450 of
455), mutants 28 of 30 and control mutants 20 of 20. A new survivor reads
bit 2 of table entry 10's ``txn`` as 1 on the path that stage R reads for a
covering writeback (``wb_txn_r``), which the completion's ``FwdData``
carries; the late bench's completions used low entries only. The late
bench now completes forwards held in all 32 entries, twice, with each
entry's transaction id and its inverse (commit ``29567d6``). The same run
then gave 29 of 30 mutants and 20 of 20 control mutants, the survivor of
entry 10 caught in the ``races`` run (the model expected ``txn 75`` and saw
``txn 79``), and the late bench alone passed, ``races`` in 51,433 cycles.
The completion-queue place 3 reset stays the one survivor. The new step was
not run against the base RTL.

Flow
====

``git clone`` of ``f5b5851`` (flow files as ``66633fb``), ``build`` linked
to an empty folder, then ``make signoff LATE_REVISION=0 NUM_CORES=12``,
started at 18:48. Stage times from the ORFS logs:

.. list-table:: Stages of the rebuild
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 6 min
     - 64,225 cells (run 019: 64,121)
   * - floorplan and placement
     - 14 min
     - -
   * - clock tree and repair
     - 23 min
     - SRAM clock pins 47.2 to 66.7 ps ahead of the register mean on 6
       drivers; 1,651 hold buffers
   * - global route and repair
     - 50 min
     - setup +10.1 ps, hold +9.6 ps (flow's estimate); 191 setup and 457
       hold buffers
   * - detailed route
     - 4 h 50 min, 30.1 GB, stopped
     - 41 violations after iteration 16, stopped in iteration 17

Detailed routing ran on 12 threads at up to 30.1 GB. Its first three
iterations took 35 to 40 minutes each, and it had run 4 h 50 min by
iteration 17, where run 021's took 2 h 14 min for all 24 iterations on
another machine:

::

   iteration   0      1      2      3     4     5   6   7   8   9   10  11  12  13 14 15 16
   violations  50,086 16,708 14,361 2,898 1,252 919 675 594 414 313 200 157 126 89 55 41 41

The run was stopped in detailed routing, since the stages after it (the
routed sign-off, the hold and slew ECO with its route, the threshold swaps,
the second sign-off and the own checks, about 1.5 hours on this machine)
could not finish in the machine time left. It left no routed database, GDS
or sign-off.

.. image:: images/pfa_south_025_grt_placement.png
   :width: 480

The picture shows ``5_1_grt.odb`` after the global route's repair
(``scripts/layout_images.tcl``): the eight directory banks in one row on
the south edge, the four data-buffer SRAMs in the logic band above them,
and logic in the channels between the bank pairs, as in run 019.

Freeze check of the late change
===============================

``make frozen-cases FROZEN_BASE=`` the floorplan database of this run
(``2_floorplan.odb``): the base passes against itself and against a copy
written back, and all 13 bad inputs are rejected, 1.5 min:

::

   ok   base database passes against itself and its copy
   ok   macro_moved_one_site.tcl rejected (exit 1)
   ok   rail_shortened.tcl rejected (exit 1)
   ok   base base.odb against truncated.odb rejected (crash, exit 139)
   13 passed, 0 failed

On that database the check compares 12 macros and the supply shapes and
vias of M1, M2, M3, M5, M6 and M7 and of V1 to V6 (2,141 M1 rails, 68 M6
and 33 M7 straps). It has not yet run on a late change database.

Not run
=======

- The post-route stages, the sign-off and the own checks of the base
  (above), and ``make views``.
- The late change revision (``LATE_REVISION=0``). Its ECO has not been run
  on this base.
- The late bench's new step against the base RTL.

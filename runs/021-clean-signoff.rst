.. ====================================================================
.. 021-clean-signoff.rst  One uninterrupted make signoff of the base
.. ====================================================================

======================================================
Run 021: one ``make signoff`` from an empty ``build/``
======================================================

Run 019 rebuilt the base from a clean clone, but in two steps: the flow of
commit ``f96786e`` up to GDS, then the post-route stages of ``d8150a0``
on the same routed database. This run is the whole target in one go, from
an empty ``build/``, at commit ``f65d420``, whose flow and post-route
stages are those of ``d8150a0``.

Flow
====

``git clone`` of ``f65d420`` into a new folder, ``build`` linked to an
empty folder, then ``make signoff LATE_REVISION=0`` (8 threads, make's
default; the late revision is left out, see run 022). Stage times from the
ORFS logs:

.. list-table:: Stages of the rebuild
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 2 min
     - as run 019
   * - floorplan and placement
     - 7 min
     - ``3_place.odb`` equal, byte for byte, to run 019's
   * - clock tree and repair
     - 13 min
     - as run 019
   * - global route and repair
     - 26 min
     - as run 019
   * - detailed route
     - 2 h 14 min, 29.6 GB
     - ``5_2_route.odb`` equal, byte for byte, to run 019's: 1 violation
       left after iteration 24, as there
   * - fill, final report, GDS
     - 4 min
     - ``6_final.odb`` equal, byte for byte, to run 019's; IR drop 1.39%
       (flow's own analysis)

Sign-off of the routed database
===============================

``signoff run signoff/pfa.toml -D variant=south --out
build/signoff/pfa_routed``, from the target: SIGNOFF FAIL with the lines
of run 019, since the database is the same:

::

   SIGNOFF FAIL pfa (not signed off): 24 passed; failed: routing, slack,
   electrical, record
   fail setup/func/SS: -0.03914 ns ... 100 of 22514 endpoints miss
   fail hold/func/FF: -0.004326 ns, snp_credit to u_snp_out.credit_in_q$_SDFF_PN0_/D
   fail slew/func/SS: 19 pins over; worst place14856/A 0.3341 ns (at most 0.32)
   fail rules/Metal_Spacing/M3: 1 ...: VDD and _020449_ at 83.698 107.190 um

Post-route stages
=================

``make eco`` (``flow/eco_hold.tcl``): two hold buffers at
``u_snp_out.credit_in_q``, 18 of the 35 loads of ``net14856`` behind
``eco_slew_buf_0``, 2 nets and 35 nets of neighbouring cells without wires,
then a detailed route from the routed wires, on 8 threads here against 10 in
run 019, at 746, 116, 73, 25, 21, 21, 1, 1, 1, 1 and 0 violations.
``make eco-vt``: 80 and 69 cells to SLVT in two rounds, setup -41.1 to
+6.5 ps, hold +4.2 ps on the flow's extraction. The databases of both
stages are equal, byte for byte, to run 019's; the GDS files differ only
in their header's date.

``signoff run signoff/pfa.toml -D variant=south_eco_vt --out
build/signoff/pfa``:

::

   SIGNOFF PASS pfa: 28 passed; not applicable: lock, frozen, antenna,
   rebuilt, levels, faults

.. list-table:: Figures of run 021's sign-off (``build/signoff/pfa/report.json``)
   :header-rows: 1

   * - Figure
     - Value
   * - setup, slow, typical and fast corner (func)
     - +6.5, +214.9, +295.6 ps
   * - hold, fast, typical and slow corner
     - +4.2, +14.7, +28.1 ps
   * - clock skew, clock slew, port skew
     - 47.8 ps, 34.0 ps, 24.1 ps
   * - routing violations, DRC violations
     - 0, 0
   * - IR drop
     - 7.37 mV, 1.05%
   * - power at the workload
     - 75.7 mW (61.1 mW of it in the SRAMs)
   * - die, side difference
     - 33,708.96 um2, 0 um
   * - placed cells, logic cells, registers
     - 67,189; 55,142; 10,041
   * - wire
     - 910,675 um
   * - line and branch coverage, mutants caught, control mutants
     - 99.7%, 99.1%, 96.7%, 95.0%
   * - forward bound
     - 96.0%

These are run 019's figures, as the database is the same;
``runs/signoff.csv`` (``--record`` on run 019's database) holds for run
021 too and was not written again.

Own checks
==========

The target then ran, on ``south_eco_vt``:

- ``make check`` on the placed database: square core of 179.28 um,
  utilization 50.9% of the free area, halos, bank and data-buffer
  arrangement, pins, 8 chains of 1,255 and 1,256 flops, ``scan_en`` on
  every SE pin, supplies and constraints: pass.
- ``make clock-tree``, extracted: slow corner 314.9 ps insertion and
  49.5 ps register skew, fast corner 218.2 ps and 38.1 ps, against 350 ps
  and 80 ps; SRAM clock pins 50.3 to 68.4 ps ahead of the register mean at
  the slow corner and 32.9 to 52.2 ps at the fast, within 0 to 80 ps: pass.
- ``make final-check``: SLVT 9,331 of 67,189 logic cells (13.9%),
  utilization 55.0% of the row area, pins, routing and supply layers: pass.
- ``make scan-flush``: all 8 chains of the routed netlist flushed at ring
  lags of 0 and 3 ns, length and polarity as reported: pass.
- ``make reset-x`` and ``make reset-x-netlist``: no control output unknown
  after reset in the RTL or the routed netlist: pass.

The target exited with status 0 after 4 h 55 min (``/usr/bin/time``).

Not run
=======

- The late change revision (``LATE_REVISION=0``): run 022.
- ``signoff run --release``: the pending list still holds the late
  change's row.

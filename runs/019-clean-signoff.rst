.. ====================================================================
.. 019-clean-signoff.rst  The base rebuilt from a clean checkout
.. ====================================================================

====================================================
Run 019: ``make signoff`` from a clean checkout
====================================================

Run 017 signed off a database that the flow had not built in one go: run
013's placement, run 016's tree and a hold ECO by hand. This run rebuilds
the base revision with ``make signoff`` from a clean clone of the
repository, with ``build/`` an empty folder, and takes it to sign-off. The
flow first ran at commit ``f96786e``, which also trims the SRAM clock
drivers (design review C6); its routed database missed sign-off, and the
post-route stages of ``make signoff`` were rewritten and run again on that
database at commit ``d8150a0`` (design review C8).

Flow
====

``git clone`` of ``f96786e``, ``build`` linked to an empty folder, then
``make signoff NUM_CORES=8 SIGNOFF_JOBS=8`` (stage times from the ORFS
logs):

.. list-table:: Stages of the rebuild
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 2 min
     - 64,121 cells
   * - floorplan and placement
     - 7 min
     - ``3_place.odb`` equal, byte for byte, to run 013's
   * - clock tree and repair
     - 12 min
     - SRAM clock pins 51.2 to 67.4 ps ahead of the register mean; data-buffer
       pair 1 on an LVT driver, 2.7 ps off the aim
   * - global route and repair
     - 19 min
     - setup +3.5 ps, hold +10.0 ps (flow's estimate)
   * - detailed route
     - 1 h 58 min, 28.9 GB
     - 1 violation left after iteration 24
   * - fill, final report, GDS
     - 4 min
     - IR drop 1.39% (flow's own analysis)

Detailed routing never reached zero:

::

   iteration   0      1      2      3     4     5   6   7   8   9   10  11 12 13
   violations  39,899 15,995 14,552 2,697 1,255 689 423 270 233 212 116 66 41 22
   iteration   14 15 16 17 18 19 20 21 22 23 24
   violations  11 10 10 10 8  5  4  4  1  1  1

   violation type: Metal Spacing, srcs: net:_020449_ net:VDD,
   bbox (83.697, 107.173) - (83.700, 107.207) on M3

The same placement with run 017's tree (``south_k``) had reached zero at
iteration 16. The only input that changed is the one LVT driver of
data-buffer pair 1, and with it the repairs after the tree and the route.

The clock study variant ``south_m`` (run 013's placement, the same tree
commit) gave the same global route and, with ``make clock-tree-grt``:
insertion 324.8 ps and skew 43.5 ps at the slow corner, 227.1 ps and 34.9
ps at the fast, SRAM pins 36.2 to 70.1 ps ahead of the register mean at
either corner: pass.

Sign-off of the routed database
===============================

``signoff run signoff/pfa.toml -D variant=south --out
build/signoff/pfa_routed -j 8``, 17 minutes: SIGNOFF FAIL, 24 passed;
failed: routing, slack, electrical, record.

::

   fail rules/Metal_Spacing/M3: 1 ...: VDD and _020449_ at 83.698 107.190 um
   fail setup/func/SS: -0.03914 ns, u_lookup.r_line[0]$_SDFF_PN0_/QN to
        u_lookup.d_hit_r[2]$_SDFF_PN0_/D; 100 of 22514 endpoints miss, by 1.075 ns in all
   fail hold/func/FF: -0.004326 ns, snp_credit to u_snp_out.credit_in_q$_SDFF_PN0_/D
   fail slew/func/SS: 19 pins over; worst place14856/A 0.3341 ns (at most 0.32)
   fail setup_slack_ns: -0.03914, recorded as 0.010736 (within 0.0222)

The worst setup path leaves ``u_lookup.r_line[0]`` through an ``AND3x4``
and a buffer tree of 9, 27 and 18 loads (``place14438``, ``place14434``,
``place14433``), 139 ps in its last stage, into the tag compare of
``d_hit_r``. The 19 slew pins are all loads of one net, ``net14856``, 35
loads behind a ``BUFx6f`` in LVT. The flow's own extraction read the same
setup, -39.14 ps.

Post-route stages
=================

``make signoff`` at ``d8150a0`` in the same clone: the stages up to GDS were
found up to date and not run again, and sign-off of the routed database
gave the same verdict. Then:

- ``make eco`` (``flow/eco_hold.tcl``, now run always): two hold buffers at
  ``u_snp_out.credit_in_q``, and ``ECO_SLEW_SPLIT`` put 18 of the 35 loads
  of ``net14856`` behind ``eco_slew_buf_0`` (``BUFx6f``, SLVT) at (61.1,
  117.0) um. Two nets with changed pins and 35 nets of neighbouring cells
  lost their wires. Detailed routing from the routed wires: 655, 116, 73,
  25, 21, 21, 1, 1, 1, 1, 0 violations. Extracted: setup -41.1 ps, hold
  +4.2 ps.
- ``make eco-vt VARIANT=south_eco ECO_SETUP_MARGIN=5``: 80 and 69 cells to
  SLVT in two rounds, no net over the slew limit left; setup +6.5 ps, hold
  +4.2 ps on the same extraction.

``signoff run signoff/pfa.toml -D variant=south_eco_vt --out
build/signoff/pfa -j 10``, 17 minutes:

::

   SIGNOFF PASS pfa: 28 passed; not applicable: lock, frozen, antenna,
   rebuilt, levels, faults

.. image:: images/pfa_south_019_routed.png
   :width: 480

.. list-table:: Sign-off of run 019 against run 017
   :header-rows: 1

   * - Figure
     - Run 017 (``south_k_eco``)
     - Run 019 (``south_eco_vt``)
   * - setup, slow corner
     - +10.7 ps
     - +6.5 ps
   * - hold, fast, typical and slow corner
     - +2.1, +13.9, +25.9 ps
     - +4.2, +14.7, +28.1 ps
   * - clock skew, clock slew (sign-off)
     - 49.1 ps, 32.8 ps
     - 47.8 ps, 34.0 ps
   * - routing, DRC, LVS
     - pass
     - pass; DRC on 73 of 361 windows
   * - IR drop, worst rail
     - 1.05%
     - 1.05%
   * - power at the workload
     - 75.7 mW
     - 75.7 mW
   * - placed cells, wire
     - 67,150; 909,647 um
     - 67,189; 910,675 um

The sign-off of the lock item is not applicable in the clone, which has no
copy of the locked limits beside it; the configuration reads them from
``signoff/`` all the same. ``runs/signoff.csv`` comes from
``signoff run signoff/pfa.toml -D variant=south_eco_vt --out
build/signoff/pfa_record -j 10 --record`` on the same database.

Own checks
==========

All own checks that ``make signoff`` runs passed on ``south_eco_vt``, and
the target ended with status 0 after 93 minutes:

- Floorplan check on the placed database: pass, 8 chains of 1,255 and
  1,256 flops.
- Clock tree, extracted: slow corner 314.9 ps insertion and 49.5 ps register
  skew, fast corner 218.2 ps and 38.1 ps, against 350 ps and 80 ps. The SRAM
  clock pins lead the register mean by 50.3 to 68.4 ps at the slow corner
  and 32.9 to 52.2 ps at the fast, within 0 to 80 ps: the miss of run 017
  (80.7 ps) is closed.
- Final check: SLVT 13.9% of logic cells, utilization 55.0%, pins, layers
  and supplies: pass.
- Scan flush of the routed netlist through all 8 chains, four-state reset of
  the RTL and of the routed netlist: pass.

Not run
=======

- The late change revision (``LATE_REVISION=0``): run 020 records its ECO.
- A second rebuild from a clean checkout at ``d8150a0``.

.. ====================================================================
.. 029-short-repair-signoff.rst  The short of run 028 removed, sign-off
.. ====================================================================

=====================================================
Run 029: the short of run 028 removed, and sign-off
=====================================================

Run 028's hold ECO and threshold swaps on run 026's routed database
(``south_eco_vt``) met setup, hold and every electrical limit at sign-off,
but its detailed route had left one M2 short between ``net14586`` and
``net13647`` at (83.529, 94.113) um, so LVS and routing failed. This run
removes that short and signs the result off. All steps ran in a clone of
the repository with ``build/`` on the run 026 to 028 build folder.

The short
=========

``write_def`` of ``south_eco_vt`` shows both nets jogging on the same M2
track, y = 94.113 um: ``net13647`` from x = 83.421 to 83.673 um,
``net14586`` from 83.529 to 83.601 um. The window lies between a ``VSS``
via stack at (83.460, 93.960) um and a ``VDD`` stack at (83.652, 94.230)
um (``VIA23`` to ``VIA45`` from the M2 rails to the M5 straps), and every
other M2 track across it is taken by other nets. Two earlier ECO routes
from these wires kept the short from iteration 5 on (runs/028).

First attempt: a wire edit
==========================

``net14586`` leaves its M4 track y = 93.948 um at x = 83.277 um, climbs
to y = 94.236 um and comes back down through the M2 jog to x = 83.601 um.
The edit removed that detour and ran the net straight along its M4 track
(``flow/eco_wire.tcl``, ``make eco-wire``, commit ``5fe7719``: 11 elements
removed and one added; 7 min 25 s with the final report and GDS). The
search of the window that found the track free read only the signal nets'
wires and the special nets' paths, not their via stacks.

Sign-off of that variant (``south_eco_vt_w``, ``signoff run
signoff/pfa.toml -D variant=south_eco_vt_w --out build/signoff/pfa_029 -j
14``) failed LVS on one short, ``VSS`` to ``net14586``; the routing check's
tile report placed it on M4 at (83.408 to 83.512, 93.948 to 93.960) um:
the new wire ran into the M4 landing of the ``VSS`` via stack at (83.460,
93.960) um. The M4 track was not free, and the router's detour had its
reason. The run was stopped after that result (design, equivalence,
electrical, slack 36 of 36, power and IR had passed). The edit was
withdrawn; ``flow/eco_wire.tcl`` stays, with its five bad edit files
(``make eco-wire-cases``: each rejected with its own error, run on
``south_eco_vt``), and its header now says that it checks the edits only
against the net's own routing.

The other routes through the window are as tight: the ``VDD`` stack's M3
and M4 landings close the track above, and the M4 end-of-line rule (40 nm
end to end) and the ``VIA34`` landings close the M4 track y = 93.996 um
between the two M3 columns.

Second attempt: one net routed again
====================================

``net13647`` is the two-pin write-data net from ``place13648`` to bank 5's
``wd_in[103]``. ``make eco`` on ``south_eco_vt`` with the hold ECO's
settings, no hold pins and ``ECO_RIP_NETS=net13647`` (variant
``south_eco_vt_n``, 14 threads, from 01:02): no cell added, moved or
resized, no net over the slew limit, one net without wires; the global
route was incremental and the detailed route started from every other
wire:

::

   iteration    0   1   2   3   4   5
   violations  33  24  23  10  10   0

1 h 11 min 44 s with the antenna check (no violation), fill, final report
and GDS, 34.3 GB at most. The netlist (``6_final.v``) is byte for byte
that of ``south_eco_vt``; the total wire length went from 914,784 um to
914,779 um. The step is now ``make eco-rip`` with the net listed in
``flow/rip_nets/south_eco_vt.txt``, and ``make signoff`` runs it after the
threshold swaps where such a file names the swapped variant (``a02a080``).

.. image:: images/pfa_south_eco_vt_029_short_window.png
   :width: 600

The picture shows the window (82.9, 93.6) to (84.1, 94.6) um on M2 to M4,
``net14586`` and ``net13647`` highlighted, in ``south_eco_vt`` (left) and
``south_eco_vt_n`` (right) (``scripts/layout_images.tcl`` with
``PFA_WINDOW`` and ``PFA_WINDOW_NETS``).

Sign-off of ``south_eco_vt_n``
==============================

``signoff run signoff/pfa.toml -D variant=south_eco_vt_n --out
build/signoff/pfa -j 14`` from 02:18 ended SIGNOFF FAIL with 26 passed and
one failed: slack. LVS (7 of 7), routing (6 of 6, its rules item judged
this time), DRC (3 of 3), gate-level simulation, clocks, mutants and every
other group passed. Hold at the fast corner missed by 0.1 ps at one
endpoint, in both modes:

::

   FAIL  slack        34 of 36 items passed
         fail hold/func/FF: -0.000104 ns (at least 0), req_hdr[26] to
           u_req_in.g_place[1].place_q[57]$_DFF_P_/D; 1 of 33500 endpoints miss
         fail hold/shift/FF: -0.000104 ns (at least 0), the same path

Run 028 read +0.5 ps on that path; the new wires of ``net13647`` moved it
by 0.6 ps. Four more endpoints were within 2 ps (+0.9 to +1.8 ps), all
behind ``req_hdr[26]`` and ``req_hdr[46]``. The path from ``req_hdr[26]``
runs through two RVT hold buffers, the LVT input buffer ``input423``, one
more RVT hold buffer and an ``AND2x2`` RVT.

Hold by threshold swaps
=======================

A timing session on sign-off's own fast-corner inputs of this run (the
kit's fast Liberty as sign-off lists it, sign-off's ``FF.spef`` and the
functional SDC) read the endpoint at -0.10 ps, and +2.37 ps with
``input423`` as ``BUFx2_ASAP7_75t_R``; at the slow corner the setup slack
through that buffer went from 375.7 to 366.6 ps. That session is a
diagnostic and is not in the repository.

``flow/eco_vt.tcl`` now takes ``ECO_VT_HOLD_PINS``: each cell on the worst
hold path to a listed endpoint goes one flavour slower where the setup
slack through it stays above 50 ps, and no cell moves (``make
eco-vt-hold``, ``6501d84``). With the five endpoints within 2 ps of hold
(``scripts/hold_pins.py build/signoff/pfa --margin-ns 0.002``) it swapped
two cells, ``input423`` and ``input441`` (``req_hdr[46]``), from
``BUFx2_ASAP7_75t_L`` to ``BUFx2_ASAP7_75t_R``, with 347.8 and 344.5 ps of
setup through them in the flow's timing; 8 min 44 s with the final report
and GDS (variant ``south_eco_vt_n_h``). ``make signoff`` signs a variant
whose wires the rip step changed off once more and runs this step on its
endpoints within the hold margin.

Sign-off of ``south_eco_vt_n_h``
================================

``signoff run signoff/pfa.toml -D variant=south_eco_vt_n_h --out
build/signoff/pfa -j 12 --record`` from 02:57, 37 minutes, beside the late
change's ECO placement on 4 threads:

::

   PASS  design       14 of 14 items passed
   PASS  equiv        6 of 6 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  lvs          7 of 7 items passed
   PASS  power        4 of 4 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed (73 of the die's 361 windows)
   PASS  routing      6 of 6 items passed
   PASS  mutants      2 of 2 items passed
   PASS  clocks       16 of 16 items passed
   SIGNOFF PASS pfa: 27 passed; not applicable: lock, frozen, antenna,
     rebuilt, levels, faults, record

``lock`` has nothing to compare in the clone; ``signoff run
signoff/pfa.toml --only lock --out build/signoff/lock_029`` from the
repository passed (2 of 2 items). ``record`` is not applicable in a run
with ``--record``, which wrote ``runs/signoff.csv`` from this run.

.. list-table:: Slack of south_eco_vt_n_h at sign-off
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - func, SS
     - +17.0 ps, ``u_rsp_in.cpl_read_ptr_q[1]`` to ``u_lookup.install_q[18]``
     - +20.6 ps
   * - func, TT
     - +113.2 ps
     - +13.4 ps
   * - func, FF
     - +162.3 ps
     - +2.1 ps, ``req_hdr[10]`` to ``u_req_in.g_place[0].place_q[59]``
   * - shift, SS / TT / FF
     - +751.6 / +830.5 / +870.8 ps
     - as func

``scan_en`` in the functional mode: setup +17.2 ps at the slow corner (into
bank 1's write gate), hold +18.7 ps at the fast corner. Other figures
(``report.json``): 68,127 placed cells, 10,077.7 um2 of cells, 914,780 um
of wire, 1,021,767 vias, clock skew 65.5 ps and worst clock slew 35.8 ps,
75.8 mW at the workload (SRAMs 61.1 mW), static IR drop 6.0 mV on ``VDD``
(0.86%) and 6.9 mV on ``VSS`` (0.99%).

.. image:: images/pfa_south_eco_vt_n_029_routed.png
   :width: 480

The picture shows the routed ``6_final.odb`` of ``south_eco_vt_n``, whose
wires ``south_eco_vt_n_h`` keeps (``scripts/layout_images.tcl``).

Own checks
==========

In the same clone, on ``south_eco_vt_n_h`` with the scan chains of
``south`` (``CHAINS=build/flow/reports/asap7/pfa/south/scan_chains.rpt``),
and ``make check`` on the placed ``south``:

- ``make final-check``: passed; SLVT 8,878 of 68,127 logic cells (13.0%),
  utilization 55.4% of 18,462 um2 of rows (10,233 um2 of cells and taps).
- ``make clock-tree``: passed at both corners; insertion delay 334.0 ps
  (slow) and 238.4 ps (fast), register skew 68.7 and 59.8 ps, register
  mean 297.7 and 204.5 ps, SRAM clock pins 61.7 to 79.0 ps (slow) and
  43.2 to 54.6 ps (fast) ahead of the register mean.
- ``make scan-flush``: passed; 8 chains of 1,255 and 1,256 flops flushed
  in simulation of the routed netlist.
- ``make reset-x`` and ``make reset-x-netlist``: passed.
- ``make check``: passed.

``make views`` with ``build/signoff/pfa.variant`` naming
``south_eco_vt_n_h`` and sign-off's record in ``build/signoff/pfa``: 27 min
42 s on 3 threads; its read-back and the six SDC comparisons passed (36
items within 0.01 ps). The latest rising ``clk_core`` arc of the slow view
is 323.2 ps, the stand-alone slow SDC gives the ``req_*`` inputs 763.1 ps
(450 ps plus a late arrival of 313.1 ps).

The late change on this base
============================

``make late-repair BASE_VARIANT=south_eco_vt_n BASE_PLACE=south
LATE_CORES=4`` at ``a02a080``, from 02:25, beside the sign-offs and the
views: the late change's ECO on ``south_eco_vt_n``, which differs from
the signed ``south_eco_vt_n_h`` only in the flavour of the two input
buffers above. 1 h 29 min for synthesis of the patched RTL, the netlist
comparison, placement, global route and repair:

- placement: 14,253 new cells (30 new flops, 12,068 cone cells) and 9,780
  removed; setup +0.6 ps and hold -39.8 ps on the placement estimate after
  repair.
- global route: no overflow, 1,130,791 um; setup -403.2 ps (-106.9 ns
  total) and hold +0.5 ps, 238 slew pins over the limit; after design
  repair setup -264.5 ps.
- repair on the global route: setup +0.8 ps, hold +9.9 ps, no slew or
  capacitance violation; 41 base cells moved and 151 resized, 192 of the
  300 allowed.

``make late-frozen VARIANT=south_eco_vt_n_late`` with that repaired
database (``6_0_late_rep.odb``) against ``south_eco_vt_n``: FROZEN CHECK
PASSED; the 12 macros with their masters, locations, orientations and
status, and every supply shape and via from M1 to M7, as in the base. It
is the first run of that check on an ECO database; the database is not
yet routed in detail.

``make late-route LATE_FROM_ROUTE=1 BASE_VARIANT=south_eco_vt_n
LATE_CORES=10 LATE_ROUTE_END_ITERATION=8`` started at 03:53 from that
database, beside the continuous integration run: iteration 0 took 58 min
54 s (27.7 GB at its peak) and ended at 85,524 violations (11,583 M2 and
6,051 M3 shorts, 20,901 M2 end-of-line keep-out markers among them),
iteration 1 at 22,515, against 96,565 and 30,638 on the base of run 019
(runs/022). The session was stopped at 06:00 for time, so the route's
later iterations on this base are not known.

Not done
========

- ``make signoff`` from an empty ``build/`` at this commit. This database
  was made stage by stage: run 025's rebuild to the global route, run
  026's detailed route, run 028's hold ECO and threshold swaps, and this
  run's route of one net and two hold swaps. Whether ``make signoff``
  rebuilds it, and so meets the same short, has not been tried.
- The late change revision: its detailed route, sign-off and views
  (``signoff/pending``). Its ECO ran on ``south_eco_vt_n``, not on the
  signed ``south_eco_vt_n_h``.

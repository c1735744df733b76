.. ====================================================================
.. index.rst  Run table of the pfa block
.. ====================================================================

==================
Alcovet-PFA runs
==================

Every run that decided something is listed in the following table, failed ones
too, with its record. Timing is at the slow corner with 5% derates and 33 ps
uncertainty, with ideal clocks before the clock tree. A dash means the stage
did not produce the figure.

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - 001
     - ``6a5779b``
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 7,690 (32 entries), 8,235 (40)
     - 001-synthesis-sizing
   * - 002 south
     - ``85e16d0``
     - placement
     - -230.1
     - -438.1
     - -
     - -
     - -
     - 9,268
     - 002-floorplan-compare
   * - 002 east
     - ``85e16d0``
     - placement
     - -294.5
     - -646.9
     - -
     - -
     - -
     - -
     - 002-floorplan-compare
   * - 003 probe
     - ``85e16d0``
     - placement
     - -211.7
     - -410.8
     - -
     - -
     - -
     - -
     - 003-stage-d-timing
   * - 003 fix
     - steps 1 to 7 of ``f2b7edd``
     - placement
     - -25.1
     - -1.9
     - -
     - -
     - -
     - -
     - 003-stage-d-timing
   * - 004 CI
     - ``f2b7edd``
     - placement
     - -30.8
     - -0.71
     - -
     - -
     - -
     - 9,364
     - 004-ci-placement
   * - 005
     - ``5ca55cb``
     - clock tree
     - +1.3 (placement parasitics, propagated clock)
     - -
     - +10.0 (after repair)
     - 485 gcells (quick route of the placement)
     - -
     - 9,371 at placement
     - 005-clock-tree
   * - 006
     - ``5ca55cb`` with ``pre_grt.tcl``
     - global route
     - +0.02 (global-route parasitics)
     - -
     - -46.4 (10 ps margin, fast corner, after hold repair)
     - 0 after 14 iterations (not converged with the platform's 25%)
     - -
     - -
     - 006-global-route
   * - 007
     - ``a64e6f7``
     - detailed route, iteration 37 (4 violations), not finished
     - +2.5 (global-route parasitics, after repair)
     - -
     - +10.0 (10 ps margin, fast corner, after repair)
     - 0 after 15 iterations
     - 4 after 37 iterations
     - -
     - 007-routed
   * - 008
     - ``b41fdb9``
     - GDS and whole sign-off (SIGNOFF FAIL), from run 007's global route
     - -175.6 (sign-off, extracted)
     - -20.3
     - -7.0 (sign-off, fast corner)
     - 0 (run 007)
     - 170 after 13 iterations
     - 10,026 routed, with taps
     - 008-routed
   * - 009 south_b
     - ``506e28b``
     - detailed route, stopped after iteration 2 of 13
     - +21.5 (global-route parasitics, after repair with a 50 ps margin)
     - -
     - +10.0 (10 ps margin, fast corner, after repair)
     - 0 after 15 iterations
     - 23,436 after iteration 2
     - -
     - 009-routed
   * - 009 south_c
     - ``506e28b``
     - global route (mouth blockages of 8 um)
     - +50.3 (global-route parasitics, after repair with a 50 ps margin)
     - -
     - +10.0 (10 ps margin, fast corner, after repair)
     - 0 after 12 iterations
     - -
     - -
     - 009-routed
   * - 009 south_d
     - ``a331d82``
     - global route (gates cloned to 24 registers and driving them directly)
     - +46.4 (global-route parasitics, after repair with a 50 ps margin)
     - -
     - +10.0 (10 ps margin, fast corner, after repair)
     - 0 after 14 iterations
     - -
     - 9,998 at global route
     - 009-routed
   * - 010 south_e
     - ``121be93``
     - GDS and whole sign-off (SIGNOFF FAIL), from run 009's placement
     - -95.1 (sign-off, extracted)
     - -13.78
     - +4.1 (sign-off, fast corner)
     - 0
     - 128 after 13 iterations
     - 9,982 routed, with taps
     - 010-routed
   * - 011 south_e_eco
     - ``533394f``
     - timing ECO on run 010's database, GDS and whole sign-off (SIGNOFF OPEN)
     - -339.7 (sign-off, extracted)
     - -84.52
     - -9.0 (sign-off, fast corner)
     - 0
     - 24 after 16 iterations
     - 10,024 routed, with taps
     - 011-eco
   * - 012 south_e_eco2
     - ``c0e91ba``
     - timing ECO on run 010's database with the fixed script, GDS and whole sign-off (SIGNOFF FAIL: the clocks row, since removed; the rest open)
     - -136.5 (sign-off, extracted)
     - -7.35
     - -7.4 (sign-off, fast corner)
     - 0
     - 111 after 16 iterations
     - 10,039 routed, with taps
     - 012-eco
   * - 013 south_f
     - ``a60ae07``
     - new placement (data-buffer pairs between the bank channel mouths, mouths blocked, repair on scaled wire loads) to GDS and whole sign-off (SIGNOFF FAIL: the slack and drc rows, since removed; routing, LVS, slew and clock slew open)
     - +13.6 (sign-off, extracted)
     - 0
     - +4.4 (sign-off, fast corner)
     - 0
     - 11 after 13 iterations
     - 10,096 routed, with taps
     - 013-routed
   * - 014 south_f_eco
     - ``4fbd1ae``
     - incremental timing ECO on run 013's database, GDS; sign-off stopped: four split clock nets left unrouted
     - -572.3 (sign-off, extracted, behind the open nets)
     - -
     - -184.1 (sign-off, slow corner)
     - congestion warning, incremental
     - 0 after 11 iterations, 4 nets open
     - -
     - 014-eco
   * - 015 south_f_eco2
     - ``fb55e4e``
     - incremental timing ECO on run 013's database with the split fixed, GDS; sign-off stopped: new nets in the bank channels detoured
     - -789.5 (sign-off, extracted)
     - -
     - -141.1 (sign-off, fast corner)
     - congestion allowed, incremental
     - 0 after 14 iterations
     - -
     - 015-eco
   * - 016 south_g to south_l
     - ``a1dbd23``
     - five trees on run 013's placement to global route, judged by ``make clock-tree-grt``; south_k chosen (328.3 ps, 47.0 ps)
     - +10.9 (south_k, scaled global-route estimate)
     - -
     - +10.0 (south_k)
     - 0
     - -
     - -
     - 016-clock-tree
   * - 017 south_k
     - ``a1dbd23``
     - south_k routed, fill, GDS and whole sign-off (SIGNOFF FAIL: hold at one port path, and four pending rows since removed)
     - +10.8 (sign-off, extracted)
     - 0
     - -8.4 (sign-off, fast corner)
     - 0
     - 0 after 16 iterations
     - 9,997 (sign-off)
     - 017-routed
   * - 017 south_k_eco
     - ``f300268``
     - hold ECO on south_k: 10 buffers at the 5 endpoints within 2 ps of hold, incremental route, GDS, whole sign-off
     - see record
     - -
     - see record
     - 0, incremental
     - 0 after 4 iterations
     - -
     - 017-routed
   * - 018 south_k_late
     - ``f300268``
     - late change ECO on south_k placed (19,322 new, 12,830 removed, 0 moved or resized); not routed
     - -
     - -
     - -
     - -
     - -
     - -
     - 018-late-change
   * - 019 south
     - ``f96786e``
     - ``make signoff`` from a clean clone: synthesis to GDS and sign-off (SIGNOFF FAIL: one routing marker, setup, slew of one net)
     - -39.1 (sign-off, extracted)
     - -1.075
     - -4.3 (sign-off, fast corner)
     - 0
     - 1 after 24 iterations
     - 10,002 (sign-off)
     - 019-clean-signoff
   * - 019 south_eco_vt
     - ``d8150a0``
     - ``make signoff`` post-route stages on the same database: hold and slew ECO, threshold swaps, whole sign-off (SIGNOFF PASS)
     - +6.5 (sign-off, extracted)
     - 0
     - +4.2 (sign-off, fast corner)
     - 0, incremental
     - 0 after 10 iterations
     - 10,002 (sign-off)
     - 019-clean-signoff
   * - 020 south_k_eco_late
     - ``58025db``
     - late change ECO on south_k_eco with substitutions: placed, repaired by sizing; not routed
     - -94.6 (flow's estimate)
     - -
     - -
     - congested (incremental)
     - -
     - -
     - 020-late-eco
   * - 021 south_eco_vt
     - ``f65d420``
     - one ``make signoff LATE_REVISION=0`` from an empty ``build/``: synthesis to GDS, routed sign-off, hold and slew ECO, threshold swaps, whole sign-off and own checks
     - +6.5 (sign-off, extracted)
     - 0
     - +4.2 (sign-off, fast corner)
     - 0
     - 0 after 10 iterations (hold ECO)
     - 10,002 (sign-off)
     - 021-clean-signoff
   * - 022 south_eco_vt_late
     - ``fc5050a``
     - late change ECO on run 019's base: new cells placed by the global placer, whole block routed globally, repaired on that route; detailed route stopped as not converging
     - -3.9 (scaled global-route estimate)
     - -0.0
     - +10.0 (global-route estimate)
     - 0
     - 17,262 after 5 iterations, stopped
     - -
     - 022-late-eco-placement
   * - 023 south_eco_vt_late_p
     - ``1f98040``
     - late change ECO: cause of the route's failure, placement settings for the new cells (padding, densities, blockages), padded variant routed to iteration 9 and stopped as not converging
     - +10.9 (scaled global-route estimate)
     - 0.0
     - +10.0 (global-route estimate)
     - 0
     - 9,540 after 10 iterations, stopped
     - -
     - 023-late-eco-routability
   * - 024 south_eco_vt_late_s3
     - ``88a9f24``
     - late change ECO with substitution points found by simulation: fewer entry register pins read, more cells; repaired, detailed route stopped during iteration 2 as worse than run 023's; run 023's two-site route continued from its kept wires
     - +4.0 (scaled global-route estimate)
     - 0.0
     - +10.0 (global-route estimate)
     - 0
     - 42,523 after 2 iterations, stopped
     - -
     - 024-late-eco-patch
   * - 025 south
     - ``f5b5851``
     - one ``make signoff LATE_REVISION=0`` of the mended base RTL from an empty ``build/``: synthesis to detailed routing, stopped there
     - +10.1 (global-route estimate)
     - 0
     - +9.6 (global-route estimate)
     - 0
     - 41 after iteration 16, stopped
     - -
     - 025-mended-base
   * - 026 south
     - ``4719de5``
     - run 025's global route, detailed route to iteration 11, routed sign-off (SIGNOFF FAIL: setup, hold at 664 input-port endpoints, slew, shorts)
     - -21.8 (sign-off, extracted)
     - -0.198
     - -17.9 (sign-off, fast corner)
     - 0
     - 157 after iteration 11
     - -
     - 026-base-relayout
   * - 026 south_eco
     - ``2e1b92a``
     - hold ECO on all 722 endpoints within 2 ps (696 buffers on 348 nets) and 2 slew splits; its detailed route did not converge and was stopped
     - -21.8 (flow's extraction, before the ECO)
     - -
     - -
     - 0, incremental
     - 4,395 after iteration 6, stopped
     - -
     - 026-base-relayout
   * - 027 south_p
     - ``772460b``
     - run 025's placement, clock tree and global route with the flow's 30 ps port hold margin; not routed
     - -244.7 (global-route estimate)
     - -
     - +9.7 (global-route estimate, with the margin)
     - 0
     - -
     - -
     - 027-port-hold-margin
   * - 028 south_eco
     - ``86d9838``
     - hold ECO on run 026's routed database: 807 buffers before every load of the 348 nets with an endpoint within 2 ps of hold, 2 slew splits; detailed route in a new session after ``DRT-1231``
     - -21.2 (flow's extraction)
     - -
     - +4.7 (flow's extraction)
     - 0, incremental
     - 1 after iteration 24 (M2 short)
     - -
     - 028-hold-eco-routed
   * - 028 south_eco_vt
     - ``b60e8c2``
     - threshold swaps (41, launching registers too); sign-off: timing, electrical, equivalence pass, LVS fails on 1 short
     - +16.9 (sign-off, slow)
     - 0
     - +0.5 (sign-off, fast)
     - -
     - 1 short
     - -
     - 028-hold-eco-routed
   * - 029 south_eco_vt_w
     - ``5fe7719``
     - wire edit of ``net14586`` on ``south_eco_vt`` (withdrawn): LVS finds ``VSS`` to ``net14586`` on M4
     - +16.9 (sign-off, slow)
     - 0
     - +0.5 (sign-off, fast)
     - -
     - 1 short (``VSS``)
     - -
     - 029-short-repair-signoff
   * - 029 south_eco_vt_n
     - ``a02a080``
     - ``net13647`` of ``south_eco_vt`` routed again (``make eco-rip``): 0 violations at iteration 5; sign-off fails hold by 0.1 ps
     - +17.0 (sign-off, slow)
     - 0
     - -0.1 (sign-off, fast)
     - 0, incremental
     - 0
     - -
     - 029-short-repair-signoff
   * - 029 south_eco_vt_n_h
     - ``6501d84``
     - two input buffers LVT to RVT on the hold paths (``make eco-vt-hold``); SIGNOFF PASS, 27 checks
     - +17.0 (sign-off, slow)
     - 0
     - +2.1 (sign-off, fast)
     - -
     - 0
     - 10,077.7
     - 029-short-repair-signoff

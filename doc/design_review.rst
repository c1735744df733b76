.. ====================================================================
.. design_review.rst  Review findings, fixes and the runs that cover them
.. ====================================================================

==============================
Alcovet-PFA design review
==============================

1 Method
========

The plan was read before design work by reviewers who had no part in it and
had only the requirements and the plan. Each worked concrete cases through it
step by step and reported only faults that they could show with a failing case.
A second reading of the plan found cases P1 to P6, and the design work itself
found cases D1 to D6. The plan was fixed as stated, and the Alcovet-PFA
specification and interface specification hold the result.

Testbench runs are named by their ``+test`` argument. *Message model* and
*pipeline model* are the two Murphi models of the specification, section 12.

2 Findings
==========

The findings are listed in the following table. Severity is high where data,
ownership or liveness is lost, and medium where a budget or a claim is wrong.

.. list-table:: Findings
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - O1
     - A forwarded ``RdShared`` leaves the requester with a copy that home
       never saw. A third peer's ``RdUnique`` then goes home, nobody is
       invalidated, and the requester reads stale data after the new owner
       writes.
     - high
     - Every ``RdShared`` forward sends home a ``FwdNotice`` that names the
       requester as a sharer and carries the owner's dirty sectors.
     - message model; ``races``
   * - O2
     - A completion installs into a set whose four lines all have open
       entries and cannot be held, and two read-modify-writes of one set
       undo each other while lookups keep the bank busy.
     - high
     - Installs enter the lookup pipeline. Every directory change is a
       read-modify-write of the whole set, written in the next cycle ahead of
       every read, and stages R and D correct the set for writes they could
       not see.
     - pipeline model; ``sets``, ``hammer``
   * - O3
     - An owner's partial data completes a full-line read, and the requester
       never gets the missing sectors.
     - high
     - Data that does not cover the request goes home as a writeback, and the
       request continues home.
     - message model; ``races``
   * - O4
     - Data flits limit full-line forwards to one in four cycles, below the
       one-in-three claim.
     - medium
     - The throughput derivation counts data flits and home headers, and the
       workload uses one- and two-sector reads.
     - ``workload`` (``forward_bound_pct``)
   * - O5
     - The lookup took a cycle more than planned, because the SRAM registers
       its own address.
     - medium
     - The stage I head registers drive the SRAM pins directly, and a request
       or response passes its queue when the queue is empty.
     - ``burst`` (7-cycle bound); placed timing of the stage I to SRAM path
       (run 004)
   * - L1
     - Stage D waits for egress credit, and a home completion, which has no
       flow control, arrives meanwhile and is lost.
     - high
     - Stage D never waits. Every operation reserves its egress queue places
       in stage I, only requests depend on receiver credits, and the
       completion queue has a place for every entry.
     - ``starve``
   * - L2
     - After reset the banks hold scan data or power-up contents, so one set
       can hold one tag twice with two owners.
     - high
     - A sweep writes every set invalid before the first credit.
     - ``core_reset``, ``reset_min``; gate-level runs from random starts (not
       run yet: no final netlist)
   * - L3
     - A core reset alone in mid-traffic loses ownership and doubles credits
       at both ends.
     - high
     - A core reset is a port reset. The neighbours' credit state is reset
       with it, egress credits restart from zero, and the bridge flushes the
       peers' copies.
     - ``core_reset``, ``ring_reset``
   * - L4
     - An install into a set whose four lines have open entries has no legal
       outcome.
     - high
     - The entry waits in INSTWAIT and tries again when an entry of the set
       closes.
     - message model (one-way set); ``sets``
   * - L5
     - A peer's writeback and its own snoop response reach stage D together or
       in either order. Both complete the forward, a legal race is taken as
       an error, or the late change's drain waits forever.
     - high
     - The snoop response resolves first, a later writeback from a non-owner
       is stale and acknowledged, and a peer sends no request while its
       writeback is unanswered.
     - pipeline model (same cycle and both orders); ``races`` (both orders,
       and the step ``snoop_meets_writeback``, in which both resolve in one
       cycle for a RdShared and a RdUnique forward)
   * - B1
     - The one-in-three forward rate was claimed for full lines, and the home
       header lane was already full at one lookup a cycle.
     - high
     - As O4, and the one-request-a-cycle acceptance has its own run.
     - ``workload``, ``burst``
   * - B2
     - A separate clock trunk leaves gated branches unbalanced (84 ps of skew
       with 72 gates) and 14 ps of insertion margin.
     - high
     - The tree builder starts at an entry buffer beside the corner pin, with
       M5 clock wire and SLVT buffers (LVT ones measured 426 ps), and gates
       clustered eight to a leaf within 40 um.
     - run 005 (tree-builder comparison); clock insertion and skew script
       (``make clock-tree``) on the routed database of run 008: 418.3 ps and
       150.0 ps between registers at the slow corner, against 350 and 80, a
       listed miss; run 008's gate cloning study (64.9 ps at global route);
       run 009's current flow (gates cloned by location and count, driving
       their registers directly): 357.0 ps and 73.4 ps at global route after
       repair; routed in run 010: 334.8 ps and 71.0 ps at the slow corner,
       230.0 ps and 51.5 ps at the fast corner, extracted: pass; after the
       timing ECO of run 012, which splits 57 slow clock gates: 342.1 ps
       and 77.5 ps at the slow corner, and clock slew passes sign-off; run
       013's new placement, routed without the ECO: 366.3 ps and 110.8 ps at
       the slow corner, a listed miss, set by one leaf buffer's 107 ps wire
       to its gates, and clock slew 64.4 ps at 11 pins
   * - B3
     - The cell estimate left out about 8,000 hold buffers on the SRAM inputs.
     - medium
     - Superseded by P3: the SRAM clocks run early, so their inputs need no
       hold buffers, and the estimate counts tree, repair and hold buffers.
     - run 005: no SRAM input needed a hold buffer after the tree; 1,144 hold
       buffers in all. Sign-off of run 008: fast-corner hold -7.0 ps at 7
       write-data pins of one data-buffer SRAM before the timing ECO, a
       listed miss; sign-off of run 010: hold +4.1 ps at the fast corner,
       pass; run 013: +4.4 ps, pass
   * - B4
     - The stage budget of 0.95 ns ignored the scan flop's 131 ps
       clock-to-output and the skew.
     - medium
     - 0.78 ns of logic and wire a stage.
     - placed timing at the slow corner with scan flops (runs 003, 004);
       sign-off of run 013, routed and extracted: setup +13.6 ps at the slow
       corner, pass
   * - B5
     - With its halos the bank row was wider than the core.
     - medium
     - No halo on back-to-back sides or at the row ends. The east-edge
       fallback is placed and compared.
     - floorplan check script; run 002
   * - P1
     - A new owner's writeback that arrives before its install is dropped as
       stale, and the only current copy is lost.
     - high
     - A writeback from the requester of a WAITCPL entry goes home and
       cancels the install, and one from the requester of an INSTWAIT entry
       goes home and closes it.
     - message model; ``races``
   * - P2
     - A core reset after only draining the neighbours leaves the egress
       counters at zero with no credit to come back, and gives the link
       adapter 16 request credits for 8 places.
     - high
     - The neighbours' credit state is reset with every core reset. Draining
       may come first but does not replace the reset.
     - ``core_reset``
   * - P3
     - SRAM clocks delayed by 60 ps raise their inputs' hold requirement to
       118 ps after launch instead of covering the 50 ps.
     - high
     - The SRAM clock pins are hung about 60 ps ahead of the register leaves,
       within the skew limit, and the SRAM input setup is budgeted to that
       earlier edge.
     - run 005 (16 SRAM clock pins 45 to 62 ps ahead of the register mean,
       no hold buffer on an SRAM input); the clock script on run 008's routed
       database: the bank SRAMs lead by 60 to 69 ps at the slow corner, but
       at the fast corner two data-buffer SRAMs arrive 2 to 3 ps after the
       register mean, a listed miss
   * - P4
     - A snoop overtakes home's exclusive data. The new owner answers without
       data, the directory clears, and a second peer reads a stale copy.
     - high
     - A peer whose read of a line is outstanding answers a snoop of that line
       only after the read ends (interface obligation 5). The message model
       carries home's data on its own path.
     - message model; ``races``
   * - P5
     - Writebacks and snoop responses have no directory read slot, and stage
       D has no stall for them.
     - high
     - Snoop responses and writebacks have lanes of their own that read their
       set in stage I, with bank arbitration there. Stages R and D never
       stall.
     - pipeline model; ``hammer``
   * - P6
     - Every forward clears its directory entry, so a sustained forward rate
       needs a home round trip per forward and reaches about 78% of the bound.
     - high
     - A ``RdUnique`` to an owned line is forwarded and moves ownership in
       the same update. The workload measures beyond the preloaded lines.
     - ``workload``
   * - D1
     - With the deferral of P4, a snoop to the requester itself, for its own
       read, waits for that read forever.
     - high
     - A request from the directory's owner clears the entry without a snoop,
       because such a peer has dropped the line clean.
     - message model; ``races``
   * - D2
     - A forward held its entry 126 to 127 cycles, because a response header
       waited for its last flit and then for its queue, which leaves the
       forward bound near 95%.
     - medium
     - Response headers enter stage I the cycle after they arrive, while their
       flits are still being written.
     - ``workload``
   * - D3
     - A peer holds a snoop behind its outstanding read, then takes a later
       ``WbRetry`` for the line, releases its writeback and answers the held
       snoop without data. Home serves stale data (message model).
     - high
     - A held snoop keeps its place ahead of later snoop channel messages of
       its line (interface obligation 5).
     - message model and its failing variant; ``races``
   * - D4
     - A peer that still owns a line asks for it, the owner-requester rule
       clears the directory, and home serves stale data (message model).
     - high
     - A peer sends no request for a line that it owns (interface
       obligation 8).
     - message model and its failing variant
   * - D5
     - Under the late change a partial writeback completes a ``RdShared``
       forward for sectors it does not carry (message model).
     - high
     - The late change applies only to a writeback that covers the request;
       otherwise ``WbRetry``.
     - two-sector message model (ran 240 s without error, not finished); the
       late change is not built yet
   * - D6
     - A woken install meets a writeback that closed its entry on the way
       (pipeline model).
     - medium
     - Stage D drops an install whose entry no longer waits.
     - pipeline model and its failing variant; ``installs``

3 Closure findings
==================

Closure of the routed block found the causes listed in the following table.
Each changed the clock structure or the flow, and each names the run that
measured it.

.. list-table:: Closure findings
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C1
     - A leaf buffer 31 um from the next hangs on a third-level buffer that
       drives eleven leaves over 47 fF; its stage takes 96.5 ps and sets the
       latest register (run 013: 366.3 ps).
     - high
     - At most eight gates to a leaf buffer within 20 um, and gates cloned to
       16 registers within 35 um.
     - ``make clock-tree-grt`` on ``south_g`` to ``south_k`` (run 016)
   * - C2
     - The tree builder's dummy loads give 53 gates of 16 registers a
       seventeenth sink, so they keep two buffer levels and set the latest
       register (``south_g``: 357.7 ps).
     - high
     - The tree is built with ``-dont_use_dummy_load``.
     - ``make clock-tree-grt`` on ``south_k``: 328.3 ps (run 016)
   * - C3
     - Gates that drive their registers directly lose the builder's
       balancing, and a gate on a third-level buffer leads the latest
       register by over 100 ps (run 013: 110.8 ps of skew).
     - high
     - Register groups that lead the latest by more than 45 ps get a buffer
       ahead of their gate or leaf buffer (``flow/balance_clock.tcl``).
     - ``south_j`` and ``south_k`` at global route: 54.0 and 47.0 ps of skew
       (run 016)
   * - C4
     - Gates of 20 to 24 registers over about 42 um reach 64.4 ps of clock
       slew against 60 ps (run 013).
     - medium
     - The 16-register, 35 um bound, derived from the gate's tables in the
       specification's clocking section.
     - sign-off ``clocks`` of the routed ``south_k``
   * - C5
     - Incremental reroutes after the last repair detour two-pin nets of
       100 um to over 250 um around the bank row, and their slew reaches
       480 ps at sign-off with no repair seeing it (run 013).
     - high
     - Slew and capacitance are repaired again on the final global route
       (``flow/post_grt.tcl``).
     - ``south_g`` to ``south_k``: no slew miss after the repair at global
       route (run 016); sign-off ``electrical`` of the routed ``south_k``
   * - C6
     - The nearest tree tap puts a data-buffer pair's clock 75.6 ps ahead on
       the placement and 80.3 ps ahead at global route, over the 80 ps bound
       (``south_k``). Taking a tap 40 to 70 ps ahead instead
       (``south_l``) costs the pair's read path 38 ps, and setup at global
       route falls from +10.9 to -18.6 ps.
     - medium
     - A group that misses its aim by 10 ps or more on every tap takes the
       LVT or RVT flavour of its ``BUFx12`` driver, whichever comes nearer
       (``flow/sram_clocks.tcl``): the pair took LVT, 2.7 ps off the aim.
     - ``make clock-tree-grt`` on ``south_m`` (run 019); ``make clock-tree``
       on run 019's signed database: 50.3 to 68.4 ps ahead at the slow
       corner, 32.9 to 52.2 ps at the fast
   * - C7
     - The timing ECO's buffers in the bank channels are detoured by the
       bounded incremental route, and setup falls from +13.6 to -789.5 ps
       (run 015).
     - high
     - ``make signoff`` signs off the flow's own database; setup is mended
       on the routed database by threshold swaps only (``make eco-vt``),
       which move no cell and change no wire, and which stop if setup or hold
       gets worse.
     - ``make eco-vt`` on run 013's database: 50 cells to SLVT, setup +13.6
       to +26.0 ps on the flow's extraction, hold unchanged
   * - C8
     - The rebuilt base, with only the SRAM driver changed, routes
       differently: detailed routing ends at iteration 24 with one M3
       spacing marker, setup at -39.1 ps over 100 endpoints behind a
       buffer tree of 27 and 18 loads, and one net of 35 loads at 334 ps
       of slew against 320 (run 019).
     - high
     - ``make signoff`` always runs the routed-database ECO, whose
       detailed route starts from the wires and clears markers; a net over
       the slew limit gets a buffer for its farther half of loads
       (``ECO_SLEW_SPLIT``); then threshold swaps to 5 ps of setup
       (``make eco-vt``, which also swaps drivers of slow nets).
     - ``make signoff`` on run 019's routed database: the ECO's route
       reached 0 violations at its iteration 10, the split net passed, and
       149 swaps took setup from -41.1 to +6.5 ps; sign-off passed (run 019)
   * - C9
     - The hold ECO's detailed route on the routed base keeps one M2 short
       where two nets jog on one track between a ``VDD`` and a ``VSS`` via
       stack, with every other M2 track there taken; two more routes from
       those wires keep it from iteration 5 on (run 028).
     - high
     - ``make eco-rip`` routes the listed nets again from the other wires
       (``flow/rip_nets``); the variant is signed off once more and the
       cells on the hold paths within 2 ps go one threshold flavour slower
       where setup allows (``make eco-vt-hold``). A hand edit of the wires
       (``make eco-wire``) checks only the net's own routing.
     - run 029: ``net13647`` routed again, 0 violations at iteration 5;
       hold at -0.1 ps, then +2.1 ps after two swaps; SIGNOFF PASS. The
       hand edit tried first ran into a ``VSS`` via stack's M4 landing and
       failed LVS

4 Late change review
====================

The late change's rule, outcomes, RTL change and ECO plan (specification,
section 11) were read before the patch was written by a reviewer who had no
part in them and had only the specification and the interface
specification. Each finding is listed in the following table with its fix
and the run that covers it. The bench steps are those of the late change
revision, which runs them inside ``races`` and alone under ``+test=late``.

.. list-table:: Late change findings
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - An owner with two dirty sectors writes them back in two writebacks.
       The second covers the request and completes the forward, the first
       got ``WbRetry``, and the dropped ``SnpRsp`` was the only message left
       with its sector.
     - high
     - Interface obligation 9: at most one writeback of a line outstanding,
       carrying every dirty sector, with no copy kept. Home's data no longer
       rests on the drained ``SnpRsp``: a ``RdShared`` completion sends the
       owner's writeback home at once.
     - ``late_complete`` (8 rounds); message model, late change
   * - E2
     - A writeback completes the forward and the owner's ``SnpRsp`` resolves
       in the next cycle. If the snoop response lane does not see DRAIN, the
       requester gets a second ``FwdData``.
     - high
     - The move to DRAIN corrects the entry state that all three lanes see
       in the next cycle (``last_wb_drain_q``).
     - ``late_crossing`` (22 rounds); pipeline model, late change
   * - E3
     - The late change model runs predated the rule.
     - medium
     - Both models were run again with the current rule; the two-sector run
       is cut to one line and one entry to finish.
     - ``make -C model model``, section 3.3
   * - E4
     - A request with no sectors is covered by every writeback, and its
       data buffer slot count never reaches zero.
     - medium
     - An empty mask is never covered, and a ``FwdData`` without sectors
       holds no slot (specification, section 5).
     - ``late_partial``; ``starve`` (``empty_mask_forwards``)
   * - E5
     - A ``SnpRsp`` held across a core reset meets a reopened entry with the
       same target.
     - medium
     - Listed weakness: the snoop response lane does not compare the line in
       either revision.
     - ``late_reset`` (24 resets)
   * - E6
     - Every writeback now reserves a forward queue place and can wait on
       forward credits.
     - medium
     - The forward receivers must return credits without waiting on the
       snoop channel (interface, section 4.2); the added latency is listed.
     - ``starve`` (no completion in it, a listed gap)
   * - E7
     - DRAIN had no transition for a ``SnpRsp`` from another peer or a home
       completion naming the entry.
     - medium
     - Both are counted in ``ERRORS`` and the entry stays (section 11.2,
       case 12).
     - ``late_complete`` (stray rounds), ``late_other_writer``
   * - E8
     - Software cannot tell the revisions apart.
     - low
     - Listed weakness: ``ID`` reads revision 1 in both, to keep the register
       ring out of the ECO.
     - none
   * - E9
     - Whether a draining entry counts as open, and which counter a
       completion moves, was unstated.
     - low
     - A draining entry counts in ``STATUS``; a ``RdShared`` completion
       counts in ``WBHOME``; no counter counts completions (listed).
     - ``late_complete``
   * - E10
     - A reset between the ``FwdData`` and the ``FwdNotice`` leaves a shared
       copy that home does not know of.
     - medium
     - As in the base revision, stretched to the drain time; the reset
       wording of section 11.2 states it.
     - ``late_reset``
   * - E11
     - The ECO would add clock pins to a tree that already missed its check.
     - medium
     - New flops join the nearest leaf of their own clock and never
       ``clkbuf_leaf_27``; clock cells are neither moved nor resized. The
       base of run 017 passes insertion and skew.
     - ``make late-eco`` on ``south_k`` (runs/018): 15 flops on existing
       leaves
   * - E12
     - The edit reaches far beyond the new flops, with no estimate against
       the 300-cell limit.
     - high
     - New and removed cells do not count against the limit; the ECO stops
       at 300 moved or resized cells. The cone copies about 18,000 cells for
       4,869 changed outputs, far from a minimal patch.
     - ``make late-eco`` on ``south_k``: 0 moved or resized (runs/018)
   * - E13
     - Two stage D paths grow on a block with little setup slack.
     - medium
     - The writeback lane writes no directory set, and the ``FwdData`` of a
       completion leaves from registers a cycle later. The timing of the
       routed ECO is not known yet.
     - not routed yet (runs/018)
   * - E14
     - The scan stitching report, the chains' balance and the sign-off list
       of the ECO were unstated.
     - low
     - New flops join the shortest chains (1,256 to 1,258 flops), the
       stitching report is written again, and section 11.5 lists the checks.
     - ``make late-eco`` on ``south_k`` (runs/018); scan flush of the placed
       ECO netlist of ``south_f``
   * - E15
     - The new cells, put at the mean of their connections and legalized
       there, crowd their rows: setup -212.2 ps before repair, and the
       incremental global route of the 10,636 touched nets ends congested
       after 90 minutes (run 020).
     - high
     - The global placer places the new cells with the base cells fixed,
       timing-driven and without its routability mode, whose estimate
       counts every base net as unrouted; the whole block is then routed
       globally again, the clock nets keeping their wires
       (``eco/late_eco.tcl``, ``eco/late_grt.tcl``).
     - run 022 on run 019's base: -62.3 ps before repair against -361.4 ps
       placed for wirelength alone; global routes without overflow
   * - E16
     - Repair on the new global route resizes 398 base cells, over the
       limit of 300 moved and resized, and a base cell that grows also
       moves (run 022).
     - high
     - Threshold swaps of base cells go back after each round where the
       path keeps its margin and 20 ps more, and the repair buffers before
       it sizes up (``eco/late_repair.tcl``).
     - run 022: 30 moved and 122 resized base cells at +3.3 ps setup and
       +9.8 ps hold on the global route

.. ====================================================================
.. 018-late-change.rst  The late change: patch, bench, models, placed ECO
.. ====================================================================

=====================================================
Run 018: the late change up to its placed ECO
=====================================================

The late change completes an open forward with a covering writeback from its
owner (specification, section 11). This run records its design review, the
RTL patch, the bench and the models of the late change revision, and the
ECO's first pass on the routed base, which was placed but not routed.

Design and review
=================

The rule, outcomes, entry states, RTL change and ECO plan were written into
section 11 first, and read by a reviewer who had only the specification and
the interface specification. The 14 findings (E1 to E14 of the design
review) changed the rule: a covering writeback of a ``RdShared`` forward now
goes home at once, the drained ``SnpRsp`` makes the directory change, and
interface obligation 9 keeps a peer to one writeback of a line, with every
dirty sector. Section 11.7 lists what stays open.

RTL patch
=========

``eco/rtl.patch`` changes ``pfa.sv``, ``pfa_lookup.sv``, ``pfa_ttable.sv``
and ``pfa_fwd_out.sv``; the frozen RTL stays as it is, and ``make late-rtl``
applies the patch to a copy in ``build/late/src``. It adds 15 flops in
``u_ttable`` on the ungated core clock and no clock gate. Verilator's lint
gives the base's warnings less one. A quick Yosys synthesis (``synth
-flatten``, RVT slow-corner cells) gave 51,098 cells against the base's
49,345 (+1,753) and 10,056 flops against 10,041.

Bench and models
================

``eco/tb.patch`` adds the late change to the reference model and the late
steps to the bench (the step names are in the design review's section 4).
Verilator, seed 1, 1.111 ns period:

.. list-table:: Bench runs of both revisions
   :header-rows: 1

   * - Run
     - Base RTL, ``+revision=base``
     - Patched RTL
   * - ``workload``, ``burst``, ``sets``, ``hammer``, ``random``,
       ``core_reset``, ``ring_reset``, ``reset_min``, ``registers``
     - pass
     - pass, same cycle counts
   * - ``races`` (late steps included)
     - pass, 50,201 cycles
     - pass, 50,641 cycles
   * - ``starve``, ``installs``
     - pass
     - pass
   * - ``late``
     - pass, 47,935 cycles
     - pass, 48,366 cycles: 26 ``RdShared`` and 27 ``RdUnique``
       completions, 53 drain closes

The late predictions fail on the base RTL (cycle 421: ``WbAck`` expected,
``WbRetry`` seen), and the base predictions fail on the patched RTL, so the
steps see the change. The unpatched bench still passes all 12 runs on the
base RTL.

``signoff run signoff/pfa_eco.toml --only lock,design,bench,coverage,mutants
--out build/signoff/pfa_eco_function -j 4`` on the patched sources: SIGNOFF
PARTIAL, all five groups pass. Bench 16 of 16 items, coverage 99.5% of lines
and 98.9% of branches, mutants 28 of 30 caught (93.3%) and control mutants 20
of 20. Two mutants survive, and both are listed misses without a better test
yet: the reset value of completion-queue place 3 in ``pfa_rsp_in``, which
survives in the base revision too, and ``u_dbuf.fwd_release`` stuck at 1 in
the release count of data-buffer slot 16. Gate-level runs of the late change
revision were not run, since it has no netlist.

Both Murphi models run in the late change revision (``make -C model
model``, 4 threads): message model 4,024,468 states in 193 s, the
two-sector message model cut to one line and one entry 1,216,884 states in
49 s, pipeline model 4,959,937 states in 148 s, each without error. The
failing variants, two of them new (the drain rule of race 10 and the way
mark of a draining entry), fail as required.

A later bench step, ``upper_slot_reuse`` at the end of the ``starve`` run
(commit ``7144552``), fills the data buffer twice so that a forward's data
job ends in slot 16 while ingress responses retake freed slots; the
``fwd_release`` mutant frees slot 16 while its data waits, and the bench
reads a corrupt home data flit (cycle 16,572 in the late revision, 16,733 in
the base), with the unmutated RTL passing in both. ``signoff run
signoff/pfa_eco.toml --only lock,design,bench,coverage,mutants`` then gave
29 of 30 mutants and 20 of 20 control mutants, and the same five groups of
``signoff/pfa.toml`` 29 of 30 and 19 of 20; the coverage figures did not
change. The place 3 reset mutant stays listed: a k-induction proof of
``pfa_rsp_in`` against its mutant, with the head's consumer modelled as in
``pfa_lookup``, found the outputs equal while the head is valid, but it
rests on a hand-written invariant, was run outside the repository, and the
consumer side was read, not proved.

ECO on the routed base
======================

``make late-eco BASE_VARIANT=south_k LATE_CORES=10 LATE_GRT_ITERATIONS=5``
on run 017's routed database before its hold ECO:

::

   late-eco: placed: new cells 19322, removed cells 12830, moved cells 0,
             resized cells 0, moved and resized 0 of 300 allowed
   5627 end point pins rewired to 4869 cone outputs
   chain lengths 1256 1256 1257 1257 1257 1257 1258 1258
   7718 nets lose their wires
   [ERROR RSZ-3006] Failed to insert buffer before loads for net late_11803

The patched synthesis is structured differently from the base's, so the
equivalence sweep proves few of the changed registers' cones equal and the
ECO copies about 18,000 cells where the RTL change adds about 1,750. The 15
new flops joined existing clock leaves of their own clock and the shortest
scan chains. Repair of the new logic stops on the locked, ``dont_touch``
start cells (RSZ-3006), so the placed cones are not timed to 1.111 ns. The
incremental global route of the 7,718 unwired nets was still running when
this record was written, and no detailed route, GDS or sign-off of
``pfa_eco`` exists.

On run 013's database the same stage, with the same patch and without the
repair step, placed the cones and passed ``lock``, ``design``, ``size``, ``structure``,
``crossings``, ``equiv``, ``rtl`` and ``frozen`` (0 moved, 0 resized) in
``signoff run signoff/pfa_eco.toml --only lock,design,logic,goals``, and the
scan flush passed on all eight chains of the placed netlist.

Open
====

- A smaller cone: synthesize the patched modules with the base's structure
  kept (only the changed modules, or the base netlist as a starting point),
  so that the sweep finds the unchanged logic.
- Repair of the new cells only, with the start cells locked in place but not
  ``dont_touch``.
- Routing, the final report, GDS and ``signoff run signoff/pfa_eco.toml``.

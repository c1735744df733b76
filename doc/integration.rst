.. ====================================================================
.. integration.rst  The pfa block as the chip sees it
.. ====================================================================

================================
Alcovet-PFA integration notes
================================

The peer forwarding agent (level ``pfa``) is delivered as a hard block in
ASAP7, 183.60 um square, with its signal pins on the four edges and its
supply pins on M9. It runs from two clocks, ``clk_core`` at 900 MHz and
``clk_ring`` at 100 MHz, and holds 8 directory SRAMs
(``fakeram_256x128``) and 4 data-buffer SRAMs (``fakeregfile_128x64``).
Its ports and protocol are defined in the interface specification. This
note gives what the chip needs to place, clock, reset, test, power and time
the block.

Every figure names the run that made it. *Run 029* is the routed base
revision of the current RTL (variant ``south_eco_vt_n_h``, runs/029): the
routed ``south`` of runs 025 and 026, a routed-database ECO of 807 hold
buffers and threshold swaps (run 028), one net routed again to remove an
M2 short and two input buffers made RVT for hold (run 029). *Sign-off of
run 029* is ``signoff run signoff/pfa.toml -D variant=south_eco_vt_n_h
--out build/signoff/pfa``, which ended SIGNOFF PASS. *The views run* is
``make views`` on that database (views ``pfa``, section 10). ``make
signoff`` runs each of these steps, but it has not been run from an empty
``build/`` at the current commit. The items still open are listed in
section 11.

1 Block
=======

The block's physical figures are listed in the following table (sign-off of
run 029 unless stated).

.. list-table:: Block
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - outline
     - 183.60 x 183.60 um (33,709 um2); core 179.28 um square, 2.16 um pin
       margin on every side
   * - macros
     - 8 x ``fakeram_256x128`` in one row on the south edge, 4 x
       ``fakeregfile_128x64`` in the logic band above it; 12,359 um2
   * - standard cells
     - 68,127 placed, 10,078 um2; 10,041 registers
   * - signal routing
     - M2 to M7, 914,780 um of wire
   * - supply grid
     - M1 and M2 rails, M5 to M7 straps, an M8 and M9 mesh at 10.8 um
   * - supply pins
     - ``VDD`` and ``VSS``, 1.6 um M9 straps across the block (the abstract
       from the views run)
   * - blockage for the top
     - M1 to M9 over the whole outline (abstract from the views run), so
       the top routes nothing over the block and connects to its pins only

2 Pins
======

Signal pins lie on the die edge as the interface specification, section 2,
assigns them by side. West and east pins are on M4 and M6, north and south
pins on M5 and M7, alternating within a bus. The pin order below is taken
from ``pfa_pins.csv`` of the views run. Positions are the pin centres along
the edge, from the west end of the north and south edges and from the south
end of the west and east edges, in um.

.. list-table:: Pins by edge and interface
   :header-rows: 1
   :widths: 8 26 34 8 12 12

   * - Edge
     - Interface
     - Ports
     - Bits
     - Layers
     - Span (um)
   * - W
     - response ingress
     - ``rsp_credit_wb``, ``rsp_credit_snp``, ``rsp_hdr``,
       ``rsp_hdr_valid``, ``rsp_data``, ``rsp_data_valid``
     - 388
     - M4, M6
     - 87.3 to 158.6
   * - W
     - request ingress
     - ``req_credit``, ``req_hdr``, ``req_valid``
     - 130
     - M4, M6
     - 158.7 to 182.5
   * - S
     - forward egress
     - ``fwd_data_valid``, ``fwd_data``, ``fwd_credit_data``,
       ``fwd_hdr_valid``, ``fwd_hdr``, ``fwd_credit_hdr``
     - 388
     - M5, M7
     - 1.2 to 145.8
   * - S
     - snoop egress
     - ``snp_valid``, ``snp_msg``, ``snp_credit``
     - 98
     - M5, M7
     - 146.2 to 182.4
   * - N
     - home channel
     - ``home_data_valid``, ``home_data``, ``home_credit_data``,
       ``home_hdr_valid``, ``home_hdr``, ``home_credit_hdr``,
       ``home_cpl_valid``, ``home_cpl``
     - 405
     - M5, M7
     - 1.2 to 145.3
   * - N
     - register ring
     - ``ring_node_id``, ``ring_in_valid``, ``ring_in_flit``,
       ``ring_out_valid``, ``ring_out_flit``, ``rst_ring_n``, ``clk_ring``
     - 103
     - M5, M7
     - 145.7 to 182.1
   * - N
     - core clock
     - ``clk_core``
     - 1
     - M7
     - 182.4
   * - E
     - scan and core reset
     - ``scan_out``, ``scan_in`` (in pairs by chain), ``scan_en``,
       ``rst_core_n``
     - 18
     - M4, M6
     - 89.9 to 180.0

The 1,531 signal pins split into 518 west, 486 south, 509 north and 18 east.
Bus bits run in ascending order in the direction of the positions, each bus
in the order of the SRAM slices that it feeds. Every pin has the same edge,
layer and position as in the views of run 013.

3 Clocks
========

``clk_core`` enters on the north edge 1.2 um from the north-east corner,
where the bridge's clock spine ends. A ``BUFx24`` beside the pin takes the
whole port net, so the top's driver sees the pin stub only. ``clk_ring``
enters 0.3 um to its west. The block's tree is built and routed, and the top
balances its own tree against the block's insertion delay.

The measured insertion delay of ``clk_core`` is listed in the following
table. The register figures are from the clock-tree report of run 029
(``make clock-tree VARIANT=south_eco_vt_n_h``, extracted, nominal delays). The mean
arrival is the sign-off figure against which every port budget is taken
(section 6), with the 5% derates of the sign-off constraints.

.. list-table:: clk_core insertion delay and skew, run 029
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Slow
     - Typical
     - Fast
   * - earliest register (clock-tree report)
     - 265.3 ps
     - not measured
     - 178.5 ps
   * - mean register (clock-tree report)
     - 297.7 ps
     - not measured
     - 204.5 ps
   * - latest register, the insertion delay (clock-tree report)
     - 334.0 ps
     - not measured
     - 238.4 ps
   * - skew between registers (clock-tree report)
     - 68.7 ps
     - not measured
     - 59.8 ps
   * - mean arrival, both modes (sign-off of run 029)
     - 291.8 ps
     - 232.4 ps
     - 200.9 ps
   * - SRAM clock pins ahead of the register mean (clock-tree report)
     - 61.7 to 79.0 ps
     - not measured
     - 43.2 to 54.6 ps

The specification's limits are 350 ps of insertion delay and 80 ps of skew
at every corner, and run 029 meets both at both corners. The clock-tree
report also requires every SRAM clock pin to lie 0 to 80 ps ahead of the
register mean, and every pin does at both corners; data-buffer pair 1 has an
LVT driver for that (specification, section 7.1). Sign-off of run 029 reads
65.5 ps of skew and a worst clock slew of 35.8 ps, against 60 ps.

The mean ``clk_ring`` arrival is 59.6 ps (slow), 44.9 ps (typical) and
37.0 ps (fast) in the sign-off of run 029.

The timing views carry the insertion delay at the clock pins as
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, so that the top
can balance its leaves to them. Their values from the views run are listed in
the following table (rise, fall). The late values include the 5% derate of
section 6. At the slow corner the latest rising arc is 323.2 ps, where the
clock-tree report reads 334.0 ps nominal for the latest register and 297.7
ps for the register mean; how the timing model derives the arc from the
tree has not been traced.

.. list-table:: Clock tree arcs of the timing views, views run
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Corner
     - ``clk_core`` min
     - ``clk_core`` max
     - ``clk_ring`` min
     - ``clk_ring`` max
   * - slow
     - 203.7, 217.0 ps
     - 323.2, 350.6 ps
     - 45.8, 50.3 ps
     - 52.1, 56.5 ps
   * - typical
     - 163.9, 172.4 ps
     - 264.5, 284.4 ps
     - 35.9, 37.5 ps
     - 40.8, 42.5 ps
   * - fast
     - 142.2, 147.8 ps
     - 233.6, 249.4 ps
     - 30.6, 30.9 ps
     - 34.8, 35.2 ps

4 Resets
========

Both resets are asynchronous, active low, and synchronized inside the
block by two flops in their own clock domain. Each must stay low for at
least 4 cycles of its clock while that clock runs, because every register
then resets synchronously. The input of each reset is bounded to one core
period (1,111 ps) from the pin to its synchronizer and has no hold check.

A core reset must follow this sequence (interface specification, sections
4, 5.7 and 6).

.. list-table:: Core reset sequence
   :header-rows: 1
   :widths: 8 92

   * - Step
     - Action
   * - 1
     - The bridge lowers ``rst_core_n`` for at least 4 ``clk_core`` cycles.
       In the same reset it resets the credit state of every neighbour: the
       link adapter's request and response credits and the snoop, forward
       and home receivers' credit state. The neighbours may be drained
       first, but draining never replaces this reset.
   * - 2
     - After ``rst_core_n`` rises, the block sweeps every directory set
       invalid in 256 cycles. Its outputs stay low in reset and through the
       sweep, and a register access from the ring is answered with status 1
       until the sweep ends and for up to 3 ``clk_ring`` cycles after it.
   * - 3
     - After the sweep the block returns 8 credits on ``req_credit`` and 4
       each on ``rsp_credit_snp`` and ``rsp_credit_wb``, one a cycle on each
       port. The link adapter sends no flit before it holds a credit for it.
   * - 4
     - Every egress credit counter starts at zero. The snoop, forward and
       home receivers return one credit for each place that they offer, and
       the block sends nothing on a channel before that.
   * - 5
     - The bridge flushes the peers' copies of the lines that the directory
       held, since a core reset alone drops the directory and every open
       transaction.

The neighbours' reset in step 1 is the rule of design review finding P2. A
core reset after draining alone leaves the block's egress counters at zero
with no credit to come back, and gives the link adapter 16 request credits
for 8 places. The testbench run ``core_reset`` covers it.

``rst_ring_n`` needs at least 4 ``clk_ring`` cycles. A ring reset alone
leaves traffic running and the core registers unchanged. A ring flit in the
node when it starts is lost. The node stays in reset for 2 ``clk_ring`` cycles
after ``rst_ring_n`` rises, and the ring master sends nothing through it until
then.

5 Scan and test mode
====================

Every flop is a scan flop, stitched by location into 8 chains of 1,255 and
1,256 flops (scan flush of the routed netlist, run 029). The scan ports are
listed in the following table.

.. list-table:: Scan ports
   :header-rows: 1
   :widths: 20 10 70

   * - Port
     - Dir
     - Use
   * - ``scan_en``
     - in
     - shift enable; high opens every clock gate and selects the scan path
   * - ``scan_in[7:0]``
     - in
     - chain inputs, one per chain, clocked by ``clk_core``
   * - ``scan_out[6:0]``
     - out
     - chain outputs of chains 0 to 6, launched by ``clk_core``
   * - ``scan_out[7]``
     - out
     - output of chain 7, whose last part is the ring domain behind a lockup
       latch, launched by ``clk_ring``

In shift mode ``scan_en`` is held high and both clocks run at 10 ns from one
tester source, so they are timed as related clocks. The functional mode
leaves ``scan_en`` free and times it against its budget of section 6. No
chain ends on a synchronizer's first stage.

6 Port budgets
==============

Every port budget is taken against the block's own clock at its mean
register arrival (section 3), not against the clock pin. The budgets are
set in the functional SDC and checked by sign-off against the limits in
``signoff/pfa.toml`` and ``signoff/pfa.limits.toml``. The functional-mode
budgets are listed in the following table. Inputs are driven by a
``BUFx4_ASAP7_75t_R`` and outputs see the load given.

.. list-table:: Port budgets, functional mode
   :header-rows: 1
   :widths: 30 12 18 18 10

   * - Ports
     - Clock
     - Input delay (min, max)
     - Output delay (min, max)
     - Load
   * - ``req_*``, ``rsp_*``
     - ``clk_core``
     - 0, 450 ps
     - 0, 450 ps
     - 5 fF
   * - ``snp_*``, ``fwd_*``
     - ``clk_core``
     - 0, 500 ps
     - 0, 500 ps
     - 5 fF
   * - ``home_*``
     - ``clk_core``
     - 0, 600 ps
     - 0, 600 ps
     - 10 fF
   * - ``scan_en``, ``scan_in``, ``scan_out[6:0]``
     - ``clk_core``
     - 0, 333 ps
     - 0, 333 ps
     - 5 fF
   * - ``ring_*``
     - ``clk_ring``
     - 0, 4,000 ps (40%)
     - 0, 4,000 ps (40%)
     - 5 fF
   * - ``scan_out[7]``
     - ``clk_ring``
     - 
     - 0, 3,000 ps
     - 5 fF
   * - ``rst_core_n``, ``rst_ring_n``
     - own clock
     - 0; 1,111 ps maximum delay, no hold check
     - 
     - 

In shift mode the scan inputs and outputs have 3,000 ps (30% of the period),
the ring ports keep 4,000 ps and every other port 600 ps. The budget of
``scan_en`` is checked in the functional mode only, into every scan flop's
scan enable and every clock gate's test enable, because shift mode holds it
high. The clock
uncertainties are 33 ps (setup) and 8 ps (hold) on ``clk_core`` and 300 ps
and 8 ps on ``clk_ring``. Cells and nets are derated by 5% each way, and the
SRAMs by 10%. Paths between the two clocks are bounded to one core period,
ignoring clock latency, and have no hold check.

The stand-alone SDCs of the views hold the same budgets as plain numbers
against the clock pin: the arrival at the register that sign-off takes as
the mean is added to every input delay and taken from every output delay.
In the views run at the slow corner, for example, the ``req_*`` inputs have
763.1 ps (450 ps plus the 313.1 ps late arrival) and their hold side
270.4 ps (the early arrival).

7 Timing at sign-off
====================

The worst slacks of sign-off of run 029 are listed in the following table.
The views run reproduced every one of them, and the worst slacks at the
inputs and the outputs, within 0.01 ps from the stand-alone SDCs of section
10 with the kit's Liberty and the views' netlist and SPEF (``make
views-check``).

.. list-table:: Worst slack, sign-off of run 029
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Mode, check
     - Slow
     - Typical
     - Fast
     - Limit
   * - functional, setup
     - +17.0 ps
     - +113.2 ps
     - +162.3 ps
     - 0
   * - functional, hold
     - +20.6 ps
     - +13.4 ps
     - +2.1 ps
     - 0
   * - shift, setup
     - +751.6 ps
     - +830.5 ps
     - +870.8 ps
     - 0
   * - shift, hold
     - +20.6 ps
     - +13.4 ps
     - +2.1 ps
     - 0

In the functional mode ``scan_en`` meets its budget of section 6 into
every scan enable and clock-gate test enable with +17.2 ps of setup (slow)
and +18.7 ps of hold (fast). The worst functional setup path runs from
``u_rsp_in.cpl_read_ptr_q[1]`` to ``u_lookup.install_q[18]``, the worst
hold path from ``req_hdr[10]`` into the request ingress.

8 Power and IR drop
===================

The block's power and static IR drop in sign-off of run 029 are listed in
the following table. Power is taken at the typical corner with the activity
of the testbench workload run. The drop is static, with ideal supplies on
the M9 pin straps (16 shapes of ``VDD``, 17 of ``VSS``), so it is the
block's own share and comes on top of the chip grid's drop at those straps.

.. list-table:: Power and static IR drop, sign-off of run 029
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - total power
     - 75.8 mW
   * - SRAMs (Liberty power plus 2.0 mW a bank and 1.2 mW a buffer SRAM)
     - 61.1 mW
   * - clock network
     - 6.8 mW
   * - registers
     - 3.4 mW
   * - combinational cells
     - 4.5 mW
   * - of the total, leakage of all cells
     - 1.8 mW
   * - static IR drop, ``VDD``
     - 6.0 mV, 0.86% of 0.70 V
   * - static IR drop, ``VSS``
     - 6.9 mV, 0.99% of 0.70 V
   * - limit, each rail
     - 2%

The SRAMs carry about 81% of the block's power.

9 Revisions
===========

Two revisions of the block exist, and the chip uses one of them. The late
change is an ECO on the routed base (specification, section 11) that adds
cells and moves none, so it keeps the base's outline and is meant to keep
its pins. The revisions are listed in the following table.

.. list-table:: Revisions
   :header-rows: 1
   :widths: 16 12 14 28 30

   * - Revision
     - Level
     - Variant
     - Built by
     - Views
   * - base
     - ``pfa``
     - ``south_eco_vt_n_h``
     - the flow to 6_final (``south``, runs 025 and 026), the
       routed-database hold ECO (``south_eco``) and threshold swaps
       (``south_eco_vt``, run 028), one net routed again
       (``south_eco_vt_n``) and two hold swaps (run 029); ``make signoff``
       runs each step
     - ``make views``, into ``build/views/pfa``
   * - late change
     - ``pfa_eco``
     - ``south_eco_vt_n_h_late_eco_vt`` from ``make signoff``; run 029
       built ``south_eco_vt_n_late`` up to its repaired global route
     - ``make late-eco BASE_VARIANT=V``, on a routed base
     - none yet (``make views VARIANT=V_late VIEWS=pfa_eco``, into
       ``build/views/pfa_eco``, once it is routed and signed off)

The chip selects a revision by the views folder that its macro entry names
(LEF, GDS and Liberty). The views of a revision are made only from a
database that its own sign-off run has judged: the base's from
``build/signoff/pfa``, which ``make signoff`` writes, any other from
``build/signoff/VIEWS`` (or the folder given as ``VIEWS_SIGNOFF``). ``make
views`` stops before writing anything when that record is missing or was
made on another database.

The late change is specified, and the whole testbench passes on the patched
RTL (runs/025). Its ECO database on the current base is placed, routed
globally and repaired, but not routed in detail; its detailed route did not
converge on the earlier base (runs 022 to 024). On the current base (run
029, on ``south_eco_vt_n``), 14,253 cells are added and 9,780 removed, 41
base cells moved and 151 resized, and setup stands at +0.8 ps and hold at
+9.9 ps on the flow's global-route estimate; its macros and supply grid
from M1 to M7 are as in the base (``make late-frozen``). It has no sign-off
record, so it has no views yet, and that its pins match the base's has not
been checked. Until then the chip can use the base revision only.

10 Views
========

``make views`` writes the views of one revision into ``build/views/VIEWS/``,
which is never committed. Each timing session loads one corner's libraries
only, so that no view takes another corner's timing. The views are listed
in the following table.

.. list-table:: Views
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``pfa.odb``, ``pfa.gds``
     - copies of the routed database and its GDS
   * - ``pfa.lef``
     - abstract (``write_abstract_lef -bloat_occupied_layers``)
   * - ``pfa_slow.lib``, ``pfa_typical.lib``, ``pfa_fast.lib``
     - timing models (``write_timing_model``), one session a corner, from the
       functional SDC without driving cells, in which ``scan_en`` is free, so
       that the shift-mode arcs stay in, with the supplies as ``pg_pin``
       groups
   * - ``pfa.v``
     - netlist without physical-only cells (fill, taps, decaps)
   * - ``pfa_pg.v``
     - netlist with supply connections and every cell, for LVS and power
       checks at the top
   * - ``pfa_slow.spef``, ``pfa_typical.spef``, ``pfa_fast.spef``
     - copies of sign-off's parasitics, which are identical, because
       sign-off extracts once with the platform's single RC rule file and
       times every corner on that extraction
   * - ``pfa_func_CORNER.sdc``, ``pfa_shift_CORNER.sdc``
     - stand-alone constraints of each mode at each corner, with every
       delay, arrival and uncertainty as a number (section 6)
   * - ``pfa_pins.csv``
     - pin, direction, edge, layer and position of every signal pin
   * - ``reports/``
     - sign-off's ``report.json``, its timing reports of both modes at
       every corner and its IR-drop reports
   * - ``SHA256SUMS``
     - checksums of every file above

The corners are slow (the kit's SS libraries, 0.63 V), typical (TT,
0.70 V) and fast (FF, 0.77 V). The SDCs are written for each corner because
the mean clock arrival in every port delay differs by corner.

``make views-check``, which ``make views`` runs last, reads the abstract and
the three timing views back into a fresh OpenROAD session and compares their
pins with the pin order. It then loads each SDC in a fresh ``sta`` session
with the kit's Liberty and the views' netlist and SPEF alone, and fails
unless the worst setup and hold slack, overall and at the inputs and the
outputs, equal those of the project SDC on the database within 0.01 ps.
``make views-cases`` runs the bad inputs in ``tests/views`` (a variant with
no database, a missing sign-off record, a record of another database), each
of which must stop the views before anything is written.

The kit's clock gates pass the clock only under the Liberty condition
``(ENA) + (!ENA * SE)``, which OpenSTA reads as closed once ``scan_en`` is
held high, so that every register behind a gate goes unclocked in shift mode.
The views run times its sessions with run-time copies of the kit's
sequential libraries without that condition, as sign-off does. A chip team
that times the block stand-alone in shift mode needs the same copies.

The views run on run 029's database took 27 min 42 s with 3 threads and
one session at a time, beside the late change's ECO and other runs. The
views take 837 MB with their work folder, most of it the database, the GDS
and the three SPEF copies of 176 MB each.

11 Estimates and open items
===========================

The SRAM macros have a typical Liberty view only. Every figure that rests on
it is an estimate: SRAM paths in the slow and fast timing (derated by 10%
against 5% for the rest), the arcs of the timing views that pass through an
SRAM, the slow and fast slacks of section 7 wherever an SRAM lies on the
path, the SRAMs' 61.1 mW, and the total power and IR drop built on it.

Sign-off of run 029 passed all 27 checks that apply in the clone it ran in,
in both modes at every corner (SIGNOFF PASS), and its ``lock`` check, which
needs the repository's own root, passed there on its own. Antenna rules are
not checked, because the kit has none. The items still open are listed in
the following table (``signoff/pending`` and runs/022 to runs/029).

.. list-table:: Open items
   :header-rows: 1
   :widths: 30 70

   * - Item
     - State
   * - late change
     - ECO placed, routed globally and repaired on the current base, not
       routed in detail; no routed database, sign-off or views (section 9)
   * - ``make signoff`` from an empty ``build/``
     - not run at the current commit; the base database was built in the
       steps of runs 025, 026, 028 and 029

The timing views hold one table per arc. In the views of run 017's
database, at the fast corner the view gives
``snp_valid`` a rising edge 303.9 to 307.5 ps after the clock edge at 2.9 to
5.8 fF, where stand-alone timing of the block with its derates reads
288.0 ps early and 327.4 ps late at the 5 fF load, at the output buffer
(views run, then ``sta`` on its fast-corner netlist, SPEF and functional
SDC). A top that reads hold against the view without derating the block's
arcs therefore sees that output about 16 ps later than the block's own
early timing; this comparison was not made again on later views. The
timing views were not compared with flat timing of the block in a top.

.. ====================================================================
.. specification.rst  Design, protocol, pipeline, floorplan and budgets
.. ====================================================================

============================
Alcovet-PFA specification
============================

1 Design
========

The peer forwarding agent (PFA) is the coherence agent of one GPU port of a
multi-GPU bridge. It keeps a directory of the lines that a peer holds
exclusively and orders every transaction on such a line. A read that finds an
exclusive owner is forwarded to that owner as a snoop, and the owner's data
goes on to the requester. A request that finds no owner goes to the home agent.
Writebacks from owners also go home through the agent, so that a writeback and
a forward of one line always meet in one place.

The agent is one flat level, ``pfa``, in ASAP7 at 900 MHz with 8 directory
SRAMs and 4 data-buffer SRAMs. Its ports, messages and protocol are defined in
the Alcovet-PFA interface specification, which this document does not repeat.

The units are listed in the following table.

.. table:: Units

   ==================  =============================================  ====================================
   Module              Function                                       Storage
   ==================  =============================================  ====================================
   ``pfa_req_in``      request input register, queue, credit return   8 request places in flops
   ``pfa_rsp_in``      response input, header queues by class, data   4 + 4 header places in flops
                       slot allocation, completion queue              ``TABLE_ENTRIES`` completion places
   ``pfa_lookup``      stage I arbitration, bank slices, stage R      8 x ``pfa_dir_bank``
   ``pfa_dir_bank``    one directory bank, its write register, sweep  1 x ``pfa_sram_256x128``
   ``pfa_ttable``      table entries, address match, stage D          ``TABLE_ENTRIES`` entries in flops
   ``pfa_dbuf``        32 line slots, slot list, one read per cycle   4 x ``pfa_sram_128x64_2p``
   ``pfa_snp_out``     snoop channel queue, credit counter            8 message places
   ``pfa_fwd_out``     forward queue, data streaming, credits         8 header places
   ``pfa_home_out``    home queue, data streaming, credits            8 header places
   ``pfa_ring``        ring node, register handshake, registers       event counters in flops
   ``pfa_sync``        two-flop synchronizer (kit flops)
   ``pfa_clock_gate``  clock gate on the kit's ICG
   ==================  =============================================  ====================================

The RTL is frozen at the revision of commit ``f2b7edd`` (``TABLE_ENTRIES`` =
32). A later RTL change needs a reason from a report, a review finding or a
failing test, and its run record names it.

2 Addresses
===========

The 39-bit line address splits into the bank (bits 2 to 0), the set (bits 10
to 3) and the 28-bit tag (bits 38 to 11). A directory entry is 32 bits, with
the tag in bits 27 to 0, the owner in bits 30 to 28 and the valid bit in bit
31. A bank word holds the four ways of one set, way w in bits 32w+31 to 32w.
The 8 banks of 256 sets hold 8,192 lines.

3 Protocol
==========

3.1 Normal operation
--------------------

The directory tracks exclusive owners only, and the home agent tracks sharers.
Every transaction that must be ordered holds one table entry, found by its
full line address. The outcomes for each message are tabled in the Alcovet-PFA
interface specification, section 5. This section gives the reasons.

A ``RdShared`` that finds an owner O takes the line from O (``SnpInv``). The
requester gets the requested sectors as a clean shared copy, and home gets a
``FwdNotice`` that names the requester as a sharer and carries O's dirty
sectors, so that home's copy is current and home can invalidate the sharer
later. A ``RdUnique`` that finds an owner moves ownership: O's sectors, dirty
ones included, go to the requester, and the directory names the requester in
the same update. The line stays tracked, so a stream of ``RdUnique`` requests
can be forwarded without going home. When O's data does not cover the request,
O's dirty sectors go home as a writeback ahead of the request, and the request
then goes home as if the line had no owner.

A request from the peer that the directory names as owner means that the peer
dropped the line clean, because a peer sends no request for a line that it
owns, and one with dirty data must write it back first and sends no request
while that writeback is unanswered (interface obligations 4 and 8). The directory entry is
then cleared without a snoop. Snooping the requester itself would deadlock
against obligation 5 of the interface specification, section 5.6.

3.2 Races and their outcomes
----------------------------

The following table lists every meeting of two messages on one line that the
message model reached, with its outcome in the base revision and in the late
change (section 11). It names each case's testbench run.

.. table:: Races on one line

   ==  =====================================  ====================================  ====================================
   #   Meeting                                Base revision                         Late change
   ==  =====================================  ====================================  ====================================
   1   request to a line with an open entry   ``Retry``                             same
   2   O's ``Wb`` meets an open forward to O  ``WbRetry``; O's ``SnpRsp`` carries   ``Wb`` completes a ``RdShared``
                                              the data                              forward; entry drains the ``SnpRsp``
   3   O's ``SnpRsp`` and O's ``Wb`` resolve  ``SnpRsp`` first, ``Wb`` is stale     same
       in one cycle
   4   O's ``Wb`` resolves after O's          ``Wb`` is stale (``WbAck``, dropped)  same
       ``SnpRsp``
   5   requester's ``Wb`` before its          ``Wb`` home, ``WbAck``, no install    same
       completion or install
   6   completion into a set whose four       install-pending until an entry of     same
       lines have open entries                the set closes
   7   snoop reaches a peer before its read   peer answers after the read ends      same
       data (from home or a forward)          (interface obligation 5)
   8   back-invalidate victim's owner         ``WbRetry``; data comes with the      same
       writes back                            ``SnpRsp`` and goes home
   9   partial data meets a full-line read    dirty sectors home, read goes home    same
   ==  =====================================  ====================================  ====================================

3.3 Model results
-----------------

The message model covers two peers, two lines and two entries with a one-way
set, in both revisions. It checks single writer, that every cached and
returned copy is current, that home is never written with older data, that no
state meets a message it does not expect, and that every entry closes and
every read and writeback ends. The pipeline model runs stages I, R and D cycle
by cycle for one bank and one set, with two lines and two entries, and checks
that the directory, the table match and the way marks seen at stage D equal a
model updated in resolution order. Their runs are listed in the following
table (``make model``, 4 threads).

.. list-table:: Model runs
   :header-rows: 1

   * - Model
     - Revision
     - States
     - Time (s)
     - Result
   * - message
     - base
     - 2,997,511
     - 216
     - no error
   * - message
     - late change
     - 3,532,263
     - 264
     - no error
   * - pipeline
     - base
     - 3,947,505
     - 166
     - no error
   * - pipeline
     - late change
     - 5,456,073
     - 231
     - no error

The models found four faults in the first text, and each rule was changed:

- A snoop held behind an outstanding read lost dirty data when the peer took a
  later ``WbRetry`` for the line first and released its writeback. A held snoop
  now keeps its place ahead of later snoop channel messages of the line
  (interface obligation 5).
- A peer that asked for a line it still owned was taken as having dropped it,
  and home served stale data. A peer now sends no request for a line that it
  owns (interface obligation 8).
- Under the late change a partial writeback completed a ``RdShared`` forward
  for sectors it did not carry. The late change now applies only when the
  writeback carries every requested sector (section 11).
- A woken install met a writeback that had closed its entry. Stage D drops such
  an install (section 4.4).

Each fault is kept as a model variant that must fail (``make -C model
findings``). The message model leaves out a second sector, more than one write
per line and sector, credits, the pipeline, the data buffer and reset, and its
home queue has 2 places. The pipeline model leaves out a second way and a
second set, more than three operations in flight, reservation stalls, and the
protocol's ownership and data, which the message model checks. The two-sector
message model of the late change ran 240 s (11.7 million states) without an
error but did not finish, so that rule rests on the testbench.

4 Lookup pipeline
=================

4.1 Lanes and stages
--------------------

Three lanes share the pipeline. The *S lane* carries snoop responses, the *W
lane* carries writebacks, and the *P lane* carries new requests and installs.
Each lane has one operation in each of the stages listed in the following
table, where cycle 0 is the cycle in which a request's ``req_valid`` is high
at the port.

.. table:: Stages

   =====  =====  ==================================================================================
   Cycle  Stage  Work
   =====  =====  ==================================================================================
   1      I      lane head registers; bank arbitration; egress reservation; SRAM address and chip
                 enable driven from the head registers through the bank select
   2      R      SRAM read (218 ps), correction by the bank's write register, four-way compare,
                 table address match
   3      D      match corrected for last cycle's table writes, set data corrected for last cycle's
                 bank writes, resolution in lane order S, W, P, entry and directory writes, egress
                 queue writes
   4      E      egress queue head into the output register (or straight in from stage D when the
                 queue is empty and a credit is held)
   4-5           message on the port
   =====  =====  ==================================================================================

Stages R and D never stall. An operation waits only in stage I, in its lane's
head register.

4.2 Stage I
-----------

The S and W lanes take the head of their header queue in ``pfa_rsp_in``. The P
lane takes, in priority order, an install-pending entry that has been woken, the
head of the completion queue, and the head of the request queue. The request
head register is loaded straight from the port when the queue is empty, so a
request can be in stage I in cycle 1.

An operation leaves stage I when both of these hold:

- Its bank is granted. A bank write from stage D of the previous cycle takes
  its bank first. Among lanes that want a bank for the same set, one read serves
  all. Among lanes that want it for different sets, S goes before W before P.
- Its egress places are reserved. Each egress queue counts its free places
  less those reserved by operations in stages R and D. A lane reserves its worst
  case, as in the following table, and stage D gives back what it did not use.

.. table:: Egress reservation by lane

   =======================  =====  =====  =====
   Operation                Snoop  Fwd    Home
   =======================  =====  =====  =====
   snoop response (S)       0      1      1
   writeback (W)            1      0      1
   request (P)              1      1      1
   install (P)              1      0      0
   =======================  =====  =====  =====

A snoop response that needs a writeback and a read home takes one home queue
place, which ``pfa_home_out`` sends as two headers. Ingress credits are
returned when the operation leaves stage I. During the sweep no lane leaves
stage I.

Only requests depend on the receivers' credits: a snoop response, writeback or
install waits only for queue places, which drain whenever the receivers return
credits. The completion queue has ``TABLE_ENTRIES`` places, one for each entry
that can wait for a completion, so a completion is never refused (review
finding L1).

4.3 Stage R
-----------

Each bank slice registers its SRAM's read data with the set address. If the
bank's write register holds a write to the same set in this cycle, the write
data replaces the read data. The compare finds, for each lane that read the
bank, the way whose valid tag equals the lane's tag (hit), the owner in that
way, and the invalid ways. The full set goes on to stage D, because every
directory change is a read-modify-write of a whole set (the SRAM has no write
mask).

The table compares each line address in the P and W lanes with every entry's
address. S-lane operations index their entry directly by the snoop's entry
field. Each forward entry also keeps its bank, set and way, so that stage R can
mark the ways of the set whose lines have open entries, for victim choice.

4.4 Stage D
-----------

Stage D first corrects each lane's results for what stage D wrote in the
previous cycle, which stage R could not see: the table entry whose address or
way was written, and the bank's write register, whose set data replaces the
lane's when the set is the same. Entry states are read directly.

The lanes then resolve in order S, W, P. Each lane sees the entry and directory
changes of the lanes before it in the same cycle, so that a snoop response and
a writeback of the same line, or a writeback and an install of the same entry,
meet as the interface specification section 5.5 says. An install of a woken
INSTWAIT entry whose entry a writeback closed on its way through the pipeline
finds the entry no longer waiting and is dropped, and no request can take that
entry before the install reaches stage D, because both use the P lane. Lanes at
stage D in the
same cycle left stage I together, so any two of them in one bank read the same
set, and stage D writes at most one set to each bank. A request takes a free
entry from those free at the start of the cycle.

Stage D then writes entries, the bank write registers, the egress queues in
lane order, the data buffer's slot use counts, and the event counts.

4.5 Entry states
----------------

An entry is in one of the states listed in the following table. The encoding
keeps a code for the late change's drain state in the base revision.

.. table:: Entry states

   ===========  ====  ============================================================
   State        Code  Meaning
   ===========  ====  ============================================================
   FREE         0     no transaction
   FORWARD      1     ``SnpInv`` sent to the owner for a request; waits for
                      ``SnpRsp``
   BACKINV      2     ``SnpInv`` sent to a victim's owner; waits for ``SnpRsp``
   WAITCPL      3     ``RdUnique`` sent home; waits for the completion
   INSTWAIT     4     completion received; waits for a way of the set
   DRAIN        5     late change only: waits for an owner's ``SnpRsp``, which is
                      dropped
   ===========  ====  ============================================================

Every entry also holds the line address, requester, requester's tag, request
kind, requested sectors, attributes, target peer, bank way, a no-install flag,
and a wake flag for INSTWAIT.

4.6 Directory updates
---------------------

A bank write from stage D is registered in the bank slice and done in the next
cycle, when it takes the bank ahead of every read. At most one write waits in
each bank, so directory updates never starve and two read-modify-writes of one
set cannot undo each other (review finding O2). The corrections of sections 4.3
and 4.4 cover the two cycles between a read and the write it must see.

After a core reset each bank slice writes all 256 sets invalid, one a cycle, in
parallel in all banks, before any ingress credit is returned (review finding
L2).

5 Data buffer
=============

The buffer holds 32 line slots in four ``fakeregfile_128x64`` SRAMs side by
side, each holding 64 bits of every 256-bit row. Slot s holds sector k in row
4s+k. ``pfa_rsp_in`` takes a free slot for every response header with data and
writes its flits as they arrive. Stage D sets the slot's use count to the
number of egress messages that carry its data (0, 1 or 2), and a count of 0
frees it at once. Each egress unit streams a message's sectors from the slot by
row and lowers the count after the last flit.

The buffer has one read port. A forward and a home message that need the same
row take it in one read, and otherwise the two channels alternate. A row is
written one cycle after its flit arrives, and no egress reads it earlier than
three cycles after its header arrives, so a read never overtakes the write.

At most 8 response headers wait in ingress, 4 operations of the S and W lanes
are in stages R and D, and 16 messages wait in the forward and home queues, so
at most 28 slots are in use and a free slot always exists.

6 Egress
========

Each egress unit has a queue of 8 places written by stage D, up to one write
per lane a cycle in lane order, and an output register. A header leaves when the
channel holds a header credit, and its data flits leave against data credits.
The credit counters are zero after reset. A message built in stage D goes into
the output register at the end of stage D when its queue is empty and a credit
is held, so a snoop reaches the port in cycle 4.

7 Clocks, resets and test
=========================

7.1 Clocks
----------

The clocks and their modes are listed in the following table.

.. table:: Clocks

   ============  =========================  ==================  ==============================
   Clock         Functional mode            Shift mode          Uncertainty (setup, hold)
   ============  =========================  ==================  ==============================
   ``clk_core``  1.111 ns (900 MHz)         10 ns               33 ps, 8 ps
   ``clk_ring``  10 ns, asynchronous        10 ns               300 ps (3%), 0 ps
   ============  =========================  ==================  ==============================

The core clock enters at the north-east corner, where the bridge's clock spine
ends, and it must reach every register within 350 ps of insertion delay and
80 ps of skew at every corner. Insertion delay is the latest arrival at a
register clock pin, with nominal delays, and skew is the spread of those
arrivals. The tree is built as follows.

* A ``BUFx24`` SLVT buffer beside the pin takes the whole port net, so that the
  port's driver sees only the pin stub.
* A second ``BUFx24`` halfway between the first and the centre of the
  ungated loads splits the wire of about 150 um from the corner, which took
  91 ps of the insertion delay as one wire (run 008).
* The clock gates are swapped from the ``ICGx1`` RVT cell of the RTL to
  ``ICGx2`` SLVT before the tree is built, because the gated branches set the
  insertion delay.
* A clock gate whose registers span more than 45 um (half perimeter of their
  box) is cloned: its registers are split into groups that each fit in
  45 um, and each group gets its own copy of the gate on the same clock,
  enable and test-enable nets. The table entries' gates span about 120 um
  and the banks' write gates about 190 um, so that their gated branches,
  and not the tree's levels, set the latest arrival (run 008). A gate with
  more than 24 registers is also cloned, into groups of at most 24.
* The tree builder runs with the clock wire modelled on M5 (19 ohm/um against
  the platform's 51) and ``BUFx12`` SLVT buffers, with at most eight clock
  gates to a leaf buffer within 40 um.
* After the tree, each clock gate of at most 24 registers drives them
  directly as an ``ICGx5`` SLVT cell: the tree builder's two buffer levels
  under it and its delay buffers are removed. On run 009's placement this
  took the latest register from 390.8 to 344.8 ps at global route (clock
  study of run 009).
* The tree builder gives each clock net's root double spacing. The nets
  from those gates to their registers route with the default rule, so that
  the router need not keep double spacing at 8,135 register clock pins;
  nets above the gates keep it (runs/010).

The plan named LVT clock buffers. With them the slow-corner insertion delay
was about 415 ps at placement, against about 366 ps with SLVT buffers, and the
1,600 SLVT clock buffers are under 3% of the cells, against the 35% that SLVT
may take (runs/005).

The SRAM clock pins are not balanced with the registers. They are taken off the
clock net before the tree is built, so that the tree builder does not give
them a macro tree of their own. Afterwards each face-to-face pair gets one
``BUFx12`` driver beside its clock pins, hung on the tree buffer whose arrival
puts the pins about 60 ps ahead of the mean register arrival, and never more
than 80 ps. An SRAM input then changes about 100 ps
after the SRAM's clock edge (launch at the register leaf plus clock-to-output),
which covers the SRAM's 50 ps hold requirement and the 8 ps hold uncertainty
without hold buffers. Delaying the SRAM clocks instead would add the delay to
the hold requirement. The early clock costs the stage I to SRAM path 60 ps of
setup, which that short path has to spare, and gives the SRAM read in stage R
60 ps more.

The only paths between the clocks are the ring handshake's request, payload,
acknowledge, read data and core-ready signals, each behind a two-flop
synchronizer or held stable while a synchronized qualifier is high. They are
bounded by a maximum delay of one core period, ignoring clock latency, and have
no hold check.

7.2 Resets
----------

Each reset is synchronized in its own domain by a ``pfa_sync`` and then acts
synchronously on every register of the domain. The minimum low time of four
cycles of the reset's clock covers the two synchronizer stages and leaves
margin for a pulse that arrives just after an edge. Every pipeline register,
queue and handshake flop is cleared in the first cycle in which the
synchronized reset is high, so no longer reset is needed. The sweep that
follows a core reset is 256 cycles, and the port credits start after it.

The ring handshake crosses both resets. A core reset drops the core side's
acknowledge and core-ready, so the ring side answers status 1 and waits for the
acknowledge to fall before its next request. A ring reset drops the request,
and the core side then lowers its acknowledge. Because core-ready stays low for
the whole sweep, the ring side sees it even when the core reset is four core
cycles long.

7.3 Scan and clock gating
-------------------------

Every flop is a scan flop after the swap. Eight chains are stitched by
location, balanced within one flop. The ring-domain registers are at the end of
chain 7, behind a lockup latch, and no chain ends on a synchronizer's first
stage. ``scan_en`` is wired to the test enable of every ``pfa_clock_gate``,
so shift reaches every register. Clock gates cover table entries, queue
places, bank slice registers and the event counters.

8 Register ring
===============

The ring node runs on ``clk_ring``. It reaches the core registers through a
four-phase request and acknowledge handshake, with two-flop synchronizers on
the request, the acknowledge and the core-ready level. The request's address,
data and write bit are held while the request is high, and the read data while
the acknowledge is high. The core acts on a request only when it is out of reset
and the sweep is done, and the ring side answers status 1 when the synchronized
core-ready level is low.

9 Floorplan
===========

9.1 Outline
-----------

The core is square, with its side s taken from the area that the cells need
at 52% utilization plus the area of the macros and of their halos, as in the
following table. The side is rounded up to 2.16 um (eight rows and 45 M4
pitches), so that a macro flush with a core edge keeps its pins on track, and
the die adds 2.16 um on every side for the pins.

.. list-table:: Outline derivation
   :header-rows: 1
   :widths: 40 30 30

   * - Term
     - Value
     - Area (um2)
   * - directory banks
     - 8 x 16.72 x 84.0 um
     - 11,236
   * - data-buffer SRAMs
     - 4 x 8.36 x 33.6 um
     - 1,124
   * - halos (1.08 um where a macro faces logic)
     - bank tops, bank pin edges, buffer SRAMs all round
     - about 1,300
   * - standard cells at 52%
     - placed cell area of 9,364 um2, taps included (runs/004)
     - 18,008
   * - core side s, rounded up
     - 179.28 um
     - 32,141
   * - die, 2.16 um margin on every side
     - 183.60 um
     - 33,709

The outline is fixed at RTL freeze from the placed cell area of the frozen RTL,
so the die area is 33,709 um2. Rounding the side up to the 2.16 um grid leaves
the placed design at 50.8% of the 18,460 um2 that macros and halos leave free
(runs/005).

9.2 Macros
----------

The eight banks stand in one row along the south edge as four face-to-face
pairs. The pins of both SRAM masters lie on one long edge, so each pair turns
its pin edges toward a shared channel of 11.38 um, which holds both bank
slices (the write register, the correction and the compare). Banks of
neighbouring pairs stand back to back with no halo, and the row ends sit on
the core edge. The snoop and forward outputs reach the south pins over the
banks on M5 and M7.

The data-buffer SRAMs form two face-to-face pairs in the logic band above the
row, west of the centre, next to the response ingress that writes them and
between it and the forward and home egress that read them. Each pair stands
centred between two bank channel mouths (pair 0 at x 35.64 um, pair 1 at
x 80.46 um), since every wire of a bank pair leaves its channel northward
through the mouth above it: with pair 1 straight above the mouth of bank
pair 1, that mouth held 106 of the 111 routing violations of run 012, and
with the pairs between the mouths the flow's route ended with 11 (runs/013).
A soft placement blockage 8 um high keeps global placement off each mouth.
The table sits in the middle of the band, above the bank channels that it
exchanges set data with, and the ring node at the north edge.

The fallback, two rows of four banks along the east edge, was placed with the
same netlist and compared in the first placement (runs/002).

9.3 Pins and power
------------------

Pins are placed by side as the interface specification section 2 lists them,
with bit order along each edge following the SRAM slice that the bit feeds.
West and east pins use M4 and M6, north and south pins M5 and M7. Signals route
on M2 to M7. Global routing keeps 20% of M2 and M3 for pin access and 10% of
M4 to M7, because the data of all eight banks crosses the row on M5 to M7,
with M6 the only horizontal layer above the SRAMs. The power grid has M1 and M2 rails, M5 and M6 straps every 5.4 um,
M7 straps every 10.8 um that join M6 to the M8 and M9 mesh, and that mesh, also
at 10.8 um, whose M9 straps are the block's supply pins. At 21.6 um on M7 to M9
the static drop was 2.66% (run 008).

10 Budgets
==========

10.1 Timing
-----------

The timing budgets are listed in the following table. Slow-corner figures
include the 5% derate on cells and nets, 10% on the SRAMs, and the
uncertainty.

.. list-table:: Timing budgets
   :header-rows: 1
   :widths: 30 70

   * - Path
     - Budget
   * - register to register
     - 1,111 ps period, less 33 ps uncertainty, about 131 ps scan-flop
       clock-to-output, about 25 ps setup and up to 80 ps skew, leaves about
       780 ps of logic and wire
   * - stage I to SRAM pins
     - the SRAM clock about 60 ps early, 50 ps SRAM setup: about 800 ps
   * - SRAM read to stage R flop
     - 218 ps access, 240 ps derated, from a clock about 60 ps early, then
       correction, four-way compare and table match within the same cycle
   * - request and response inputs
     - 450 ps input delay, so about 500 ps to the input registers, which lie
       within about 30 um of the west pins
   * - snoop and forward outputs
     - 500 ps output delay, so about 450 ps from the output registers, at most
       100 um of wire from the south pins
   * - home inputs and outputs
     - 600 ps each way, across the die to the north pins
   * - ring ports
     - 40% of 10 ns each way
   * - clock
     - insertion delay within 350 ps, skew within 80 ps, at every corner

10.2 Latency
------------

A request is in stage I in cycle 1, R in cycle 2 and D in cycle 3. Its
``SnpInv``, home request or ``Retry`` goes into the output register at the end
of cycle 3 when its queue is empty and a credit is held, and is on the port in
cycle 4, against the 7-cycle limit. A response header on the port in cycle t is
in stage I in cycle t+1 and resolves in cycle t+3.

10.3 Throughput
---------------

A forward holds its entry from its stage D in cycle d. The ``SnpInv`` is on
the port in cycle d+1, the peer's response arrives 120 cycles later in cycle
d+121, resolves in cycle d+124, and the entry can be taken again in cycle d+125.
The table therefore allows ``TABLE_ENTRIES``/125 forwards a cycle, 0.256 at 32
entries, which is 96% of entries over the peer round trip (the locked goal
``forward_bound_pct`` is at least 95%). A ``RdUnique`` forward leaves the line
tracked under its new owner, so the rate holds for as long as requests come.

Each forward also moves one data flit per sector on the response channel,
through the buffer and on the forward channel, each of which carries one flit
a cycle. At 0.256 forwards a cycle with at most two sectors each, the data
channels are at most half loaded. A ``RdShared`` forward sends one
``FwdNotice`` home and a ``RdUnique`` forward sends nothing home, so home
headers stay below one a cycle. The buffer's single read port serves at most
0.77 flits a cycle in this mix.

10.4 Cells and area
-------------------

The first synthesis gave 59,453 cells with 32 entries and 62,544 with 40
(run 001), about 386 cells an entry. ``TABLE_ENTRIES`` is 32, the size
nearest the 49,000 placed cells of the estimate. The synthesized logic area
at 32 entries is 7,690 um2, and the 12 macros take 12,360 um2.

10.5 Static IR drop
-------------------

The limit is 2% of the supply on each rail, with 2.0 mW added for each
directory bank and 1.2 mW for each buffer SRAM (20.8 mW in all). The supply
enters on the M9 straps of the mesh, and the drop is taken from the workload's
power at the typical corner.

11 Late change
==============

The late change replaces the ``WbRetry`` for a writeback from the owner that
matches an open ``RdShared`` forward to that owner and carries every sector
that the forward's request asked for. The writeback then completes the
forward. A writeback that does not cover the request is answered with
``WbRetry`` as in the base revision, because its data alone cannot complete
the read (review finding O3). Its data goes to the requester as ``FwdData`` and home
as a ``FwdNotice``, the directory entry clears in the same update, the writer
gets ``WbAck``, and the entry moves to DRAIN, where the owner's later
``SnpRsp`` is dropped and closes it. Forwards of ``RdUnique``, recalls and
back-invalidates keep ``WbRetry``. The base revision already holds the DRAIN
code and reads its data buffer by slot for both egress channels.

Spare gates for the change are placed after global placement, before detailed
placement legalizes them, in four groups 12 um to the north-east, north-west,
south-east and south-west of the centre of the table's cells. The spare set is
listed in the following table. Every input of a group is tied to its own
``TIELOx1``, outputs are left open, and every spare and tie cell is
``dont_touch``, so that repair never resizes or removes them.

.. table:: Spare gates in each group

   ============  ======  ============  ======
   Cell          Count   Cell          Count
   ============  ======  ============  ======
   ``NAND2x1``   2       ``OAI22x1``   1
   ``NOR2x1``    2       ``AO22x1``    1
   ``INVx2``     2       ``XOR2x1``    1
   ``AOI22x1``   1       ``BUFx2``     1
   ============  ======  ============  ======

The 44 spares are LVT cells. No spare flop is placed, because a new flop of
the change joins an existing clock leaf and scan chain.

12 Verification
===============

12.1 Models
-----------

Two Murphi models check the protocol before the table RTL, and a
transaction-level reference model in SystemVerilog follows this specification
and serves as the testbench's scoreboard. The models' results are in section
3.2.

12.2 Testbench
--------------

The self-checking testbench drives eight peer models, the home agent and the
ring master from the interface specification alone. It checks data values
against a golden memory, single ownership, that every request ends exactly
once, credits, message formats and register contents. Its runs are listed in
the design review table with the findings they cover.

12.3 Sign-off
-------------

The ``signoff`` command checks the bench on the RTL and the netlists,
coverage, mutants, equivalence, crossings, timing in both modes at every
corner, the layout, power, IR drop, DRC and LVS. The project's own scripts
check the floorplan and scan targets, flush the scan chains, simulate the reset
in four states, and report clock insertion and skew, SLVT share, utilization,
pin sides and routing layers on the final database. The block has one level,
so no flat timing across levels is needed. Each own check is run once on
damaged copies of its input, which it must reject.

12.4 Scan flush and reset simulation
------------------------------------

The scan flush simulates a netlist with its scan chains in Icarus, with the
kit's cell models and the SRAM views. Both clocks run at the 10 ns shift
period with ``scan_en`` high, and a random pattern enters every ``scan_in``
for twice the longest chain and 100 cycles more, so that each chain is filled
and then flushed. The length of a chain is taken from the stitching report and
its polarity from the netlist, by a walk back from ``scan_out`` to ``scan_in``
that counts the scan flops and inverters. Every bit that leaves a chain after
the fill must equal the bit shifted in one chain length earlier, inverted when
the polarity is odd, and must be known. The walk must find the report's flops
in the report's order, and a lockup latch on ``clk_core`` where chain 7 enters
``clk_ring``. The shift is simulated with the ring clock in phase and again
3 ns late, because a chain without its lockup latch loses a cycle only when the
ring clock is late.

The reset simulation runs the RTL and the netlists in four states, so that
every register without a reset starts unknown. Both resets are held low for
the minimum low time of section 7.2 with every other input idle, and the agent
then runs 400 core cycles, past the sweep and the return of the ingress
credits. The control outputs in the following table are sampled by their
receivers in every cycle, so each must be known at every sample after release.
A data bus must be known whenever its valid is high. ``scan_out`` is left out
because it is read only in shift mode.

.. table:: Control outputs of the reset simulation

   ==========================================  ============  ==================================
   Output                                      Clock         Taken by the receiver as
   ==========================================  ============  ==================================
   ``req_credit``                              ``clk_core``  a request place, 8 after reset
   ``rsp_credit_snp``, ``rsp_credit_wb``       ``clk_core``  a response place, 4 each after reset
   ``snp_valid``                               ``clk_core``  a snoop channel message
   ``fwd_hdr_valid``, ``fwd_data_valid``       ``clk_core``  a forward header or data flit
   ``home_hdr_valid``, ``home_data_valid``     ``clk_core``  a home header or data flit
   ``ring_out_valid``                          ``clk_ring``  a ring flit
   ==========================================  ============  ==================================

12.5 Final layout checks
------------------------

The clock tree is measured on the routed database at each corner in turn, with
nominal delays and no derate. The registers behind the clock gates count as
leaves, and the SRAM clock pins are left out of the skew. Each SRAM clock pin
must arrive ahead of the mean register arrival by no more than 80 ps. At most
35% of the logic cells may be SLVT cells, and fill, decap and tap cells are not
counted. Utilization is the area of the cells and taps over the row area, as
in section 9.1. Clock tree synthesis and repair may raise it from 52% up to the
placement density of 60%. Signals are routed on M2 to M7 and reach M1 only
through the vias down to the cell pins, and supply straps and rails lie only on
the grid layers of section 9.3. Wires above M7 are judged by the sign-off's
routing check.

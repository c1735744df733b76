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
   2   O's ``Wb`` meets an open forward to O  ``WbRetry``; O's ``SnpRsp`` carries   a covering ``Wb`` completes the
                                              the data                              forward, and O's ``SnpRsp`` then
                                                                                    updates the directory; a partial
                                                                                    ``Wb`` gets ``WbRetry``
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
   10  requester's ``Wb`` while its           does not occur                        ``Wb`` home, ``WbAck``, entry still
       ``RdUnique`` entry drains                                                    drains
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
table (``make -C model model``, 4 threads). A run that does not finish within
300 s fails.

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
     - 145
     - no error
   * - message
     - late change
     - 4,024,468
     - 193
     - no error
   * - message, two sectors
     - late change
     - 1,216,884
     - 49
     - no error
   * - pipeline
     - base
     - 3,947,505
     - 116
     - no error
   * - pipeline
     - late change
     - 4,959,937
     - 148
     - no error

The late change runs model the rule of section 11, with ``RdUnique``
completions, race 10 and the way mark of a draining entry. The two-sector
message run has three peers, one line, one entry and two writes per sector. It
reaches every case of the covering rule, a request of either kind for sector 0
or for the whole line met by a writeback of sector 0, sector 1 or both. It
leaves out the second line and entry, and with them back-invalidates,
install-pending entries, victim choice and transactions on two lines at once.
With two lines and two entries the two-sector model ran 300 s (24.2 million
states, 4 threads) without an error and did not finish. The late change pipeline run
offers only writebacks that cover their forward, because a partial one changes
neither the table nor the directory, as every writeback to a forward does in
the base pipeline run.

The models found four faults in the first text, and each rule was changed:

- A snoop held behind an outstanding read lost dirty data when the peer took a
  later ``WbRetry`` for the line first and released its writeback. A held snoop
  now keeps its place ahead of later snoop channel messages of the line
  (interface obligation 5).
- A peer that asked for a line it still owned was taken as having dropped it,
  and home served stale data. A peer now sends no request for a line that it
  owns (interface obligation 8).
- Under the late change a partial writeback completed a ``RdShared`` forward
  for sectors it did not carry. The late change now completes a forward, of
  ``RdShared`` or ``RdUnique``, only with a writeback that carries every
  requested sector (section 11).
- A woken install met a writeback that had closed its entry. Stage D drops such
  an install (section 4.4).

Two more variants each leave out one rule of the late change. Without race 10
the requester's writeback to a draining ``RdUnique`` entry is taken as stale,
its data is lost, and home later serves stale data. Without the way mark of a
draining entry, the P lane that follows a completion in the same stage D cycle
sees the draining line's way unmarked, and the marks differ from the
sequential model.

Each fault and each left-out rule is kept as a model variant that must fail
(``make -C model findings``), and the partial writeback variant runs on the
two-sector cut. Apart from its two-sector run, the message model leaves out a
second sector and more than one write per line and sector. It also leaves out
credits, the pipeline, the data buffer and reset, and its home queue has 2
places. The pipeline model leaves out a second way and a second set, more than
three operations in flight, reservation stalls, and the protocol's ownership
and data, which the message model checks.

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
   DRAIN        5     late change only: forward completed by its owner's ``Wb``;
                      waits for that owner's ``SnpRsp``, which updates the
                      directory
   ===========  ====  ============================================================

Every entry also holds the line address, requester, requester's tag, request
kind, requested sectors, attributes, target peer, bank way, a no-install flag,
and a wake flag for INSTWAIT. A DRAIN entry keeps the line, target and way of
its forward and holds the way for victim choice as a FORWARD entry does
(section 11.3).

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
frees it at once. A ``FwdData`` without sectors carries none. Each egress unit
streams a message's sectors from the slot by row and lowers the count after the
last flit.

The buffer has one read port. A forward and a home message that need the same
row take it in one read, and otherwise the two channels alternate. A row is
written one cycle after its flit arrives, and a header with data enters its
queue only when at most one of its flits is left to write, so no egress reads a
slot before its last flit is written.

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
* A clock gate whose registers span more than 35 um (half perimeter of their
  box), or number more than 16, is cloned: its registers are split into
  groups that each fit both bounds, and each group gets its own copy of the
  gate on the same clock, enable and test-enable nets. The table entries'
  gates span about 120 um and the banks' write gates about 190 um, so that
  their gated branches, and not the tree's levels, set the latest arrival
  (run 008).
* The tree builder runs with the clock wire modelled on M5 (19 ohm/um against
  the platform's 51), ``BUFx12`` SLVT buffers and no dummy loads, with at
  most eight clock gates to a leaf buffer within 20 um.
* After the tree, each clock gate drives its registers directly as an
  ``ICGx5`` SLVT cell: the tree builder's two buffer levels under it and its
  delay buffers are removed. On run 009's placement this took the latest
  register from 390.8 to 344.8 ps at global route (clock study of run 009).
* Removing those levels also removes the builder's balancing. Every group of
  registers on one gate or leaf buffer whose earliest register leads the
  latest register by more than 45 ps, timed on the placement, then gets a
  ``BUFx4`` SLVT buffer ahead of its gate or leaf buffer, for up to four
  rounds.
* The tree builder gives each clock net's root double spacing. The nets
  from those gates to their registers route with the default rule, so that
  the router need not keep double spacing at 8,135 register clock pins;
  nets above the gates keep it (runs/010).

The gate and leaf bounds follow from the cell tables and run 013's
extraction. A register's clock pin loads 0.49 fF and a gate's 2.35 fF.
``ICGx5`` reaches the 60 ps clock slew limit at about 41 fF at the typical
corner (output slew 36 ps at 23 fF and 67 ps at 46 fF for a 40 ps input), and
the slew at the far register comes out up to 14 ps above the gate's own. In
run 013 gates of 20 to 24 registers over about 35 to 42 um carried 12 to 15 fF
of wire and reached 59 to 64.4 ps, and gates of 16 to 19 registers over more
than 40 um carried up to 23 fF and 61 ps. Sixteen registers within 35 um load
a gate with about 8 fF of pins and at most about 17 fF of wire, for about
40 ps at the gate and 55 ps at the far register. Eight gates load a leaf
buffer with 18.8 fF of pins; within 20 um their wire stays near 5 fF, where
run 013's leaves over 30 to 60 um carried 8 to 12 fF.

The plan named LVT clock buffers. With them the slow-corner insertion delay
was about 415 ps at placement, against about 366 ps with SLVT buffers, and the
1,600 SLVT clock buffers are under 3% of the cells, against the 35% that SLVT
may take (runs/005).

The SRAM clock pins are not balanced with the registers. They are taken off the
clock net before the tree is built, so that the tree builder does not give
them a macro tree of their own. Afterwards each face-to-face pair gets one
``BUFx12`` driver beside its clock pins, hung on the tree buffer whose arrival
puts the pins about 60 ps ahead of the mean register arrival, and never more
than 80 ps. The tree buffers lie 15 to 35 ps apart in arrival, so a pair can
miss the aim by more than 10 ps on every tap; its driver then takes the LVT
or RVT flavour of the same size, whichever comes nearer the aim, since those
arrive 10 to 25 ps later than the SLVT one (``flow/sram_clocks.tcl``). An SRAM input then changes about 100 ps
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
and the core side then lowers its acknowledge. The ring side's core-ready
synchronizer is left out of the ring reset, so that it follows the core through
a ring reset and an access is served from the node's first cycle out of reset.
Because core-ready stays low for the whole sweep, the ring side sees it even
when the core reset is four core cycles long.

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
(runs/005). Closure must not grow the die or change its shape: sign-off holds
the die area between 33,700 and 33,710 um2 and the difference of its sides
within 0.01 um.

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
cycle 4, against the 7-cycle limit. A response header on the port in cycle t
with at most two data flits is in stage I in cycle t+1 and resolves in
cycle t+3. With three or four flits it resolves in cycle t+4 or t+5.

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

The late change revision completes a forward with its owner's writeback. A
``Wb`` from the owner O that meets an open forward to O, and carries every
sector that the forward's request asked for, sends its data on and moves the
entry to DRAIN, and O gets ``WbAck``. O's ``SnpRsp`` is then still on its way.
When it arrives it closes the entry and makes the directory change that a
covering ``SnpRsp`` makes in the base revision, without a ``FwdData``. The base
revision is the frozen RTL of section 1, which answers the same writeback with
``WbRetry`` and completes the forward with the ``SnpRsp``. The late change
revision is that RTL with the change of section 11.4 applied.

11.1 Rule
---------

A ``Wb`` from peer O with sectors W covers an open FORWARD entry whose target is
O when the requested sectors M are not empty and lie within W. A covering
writeback completes the forward, of ``RdShared`` or ``RdUnique``, in one stage
D update. The entry moves to DRAIN, O gets ``WbAck``, the directory is not
written, and the messages listed in the following table are sent.

.. table:: Completion of a forward by its owner's writeback

   ============  ====================================  ====================
   Request       To the requester                      To home
   ============  ====================================  ====================
   ``RdShared``  ``FwdData``, sectors M, no dirty      ``Wb`` of W from O
                 sectors
   ``RdUnique``  ``FwdData``, sectors W, dirty W       nothing
   ============  ====================================  ====================

The ``FwdData`` is written to the forward queue in the completion's own cycle,
from the entry fields that stage R read for the writeback and from the
writeback's source, line, slot and sectors. It follows the S lane's message of
that cycle in the queue and goes ahead of the P lane's, in the order of the
interface specification, section 5.5. A ``RdUnique``
requester takes all of W as dirty data, because it becomes the line's only
holder and home has never seen W. After a ``RdShared`` the writeback goes home
at once, so that home's copy is current whatever O's ``SnpRsp`` carries. O may
take the ``WbAck`` before it answers the ``SnpInv``, and it then answers with
no data, because interface obligation 3 ends with the ``WbAck``.

O's ``SnpRsp`` for the draining entry closes it and writes the directory as a
covering ``SnpRsp`` does. After a ``RdShared`` the line's way is cleared and
home gets a ``FwdNotice`` naming the requester as a sharer, carrying the
``SnpRsp``'s dirty sectors D. D is W or empty, home already holds W, and no
peer can write the line while the entry drains, so the second write is
harmless. After a ``RdUnique`` the way names the requester and the data is
dropped. The directory change waits for the ``SnpRsp`` so that the W lane writes
no set. The P lane's merged set and its stage D path then stay as in the base
revision. While the entry drains, the directory still names O, which holds
nothing, but no outcome reads that owner. Requests meet the open entry and get
``Retry``, the way is held for victim choice, and a writeback that meets the
entry is resolved by the entry.

A writeback that does not cover M is answered with ``WbRetry`` as in the base
revision, because the sectors of M outside W are current only at home (review
finding D5). Completing the read would need the entry to send the read home and
wait for O's response at once. O's ``SnpRsp`` then carries W as dirty data and
resolves as in the base revision. No writeback covers an empty M, so a forward
that asked for no sector is always completed by its ``SnpRsp``, and a ``Wb``
without sectors never completes one. A writeback that meets a back-invalidate
also keeps ``WbRetry``.

The rule rests on peer obligation 9 of the interface specification, section
5.6. A peer has at most one writeback of a line outstanding, the writeback
carries every dirty sector of the line, and the peer keeps no copy once it is
sent. The completing writeback therefore holds all of O's dirty data, and
nothing is left for the dropped ``SnpRsp`` data of a ``RdUnique``. The base
revision needs the same obligation, because the second part of a split
writeback meets a directory entry that the first part cleared, and is dropped
as stale.

11.2 Outcomes
-------------

The outcomes of the late change revision are listed in the following table
with what each port shows. M is the requested mask, W the writeback's sectors,
D the dirty sectors of a ``SnpRsp`` and R the requester. Cases 5 to 8 and 13
are the same in the base revision.

.. list-table:: Outcomes at the ports
   :header-rows: 1
   :widths: 4 22 16 22 18 18

   * - #
     - Case
     - Snoop channel
     - Forward channel
     - Home channel
     - Directory and entry
   * - 1
     - O's ``Wb`` covers M of an open ``RdShared`` forward
     - ``WbAck`` to O
     - ``FwdData`` from O to R, sectors M, dirty 0, the flits of M from the
       ``Wb``
     - ``Wb`` from O, sectors W, the flits of W
     - unchanged, entry FORWARD to DRAIN
   * - 2
     - O's ``Wb`` covers M of an open ``RdUnique`` forward
     - ``WbAck`` to O
     - ``FwdData`` from O to R, sectors and dirty W, the flits of W
     - nothing
     - unchanged, entry FORWARD to DRAIN
   * - 3
     - O's ``SnpRsp`` for a draining ``RdShared`` entry
     - nothing
     - nothing
     - ``FwdNotice`` from O naming R, sectors and dirty D, the flits of D
     - way cleared, entry closed
   * - 4
     - O's ``SnpRsp`` for a draining ``RdUnique`` entry
     - nothing
     - nothing
     - nothing
     - way names R, entry closed, data dropped
   * - 5
     - O's ``Wb`` does not cover M
     - ``WbRetry`` to O
     - nothing until O's ``SnpRsp``, which resolves as in the interface
       specification, section 5.2
     - as for that ``SnpRsp``
     - entry stays FORWARD
   * - 6
     - O's ``SnpRsp`` and ``Wb`` resolve in one cycle
     - ``WbAck`` to O, the ``Wb`` stale
     - as for the ``SnpRsp``, which resolves first
     - as for the ``SnpRsp``
     - as the ``SnpRsp`` leaves them
   * - 7
     - O's ``Wb`` resolves after its ``SnpRsp``
     - ``WbAck`` to O, the ``Wb`` stale
     - nothing
     - nothing
     - unchanged
   * - 8
     - ``Wb`` to an open forward from a peer that is not its target
     - ``WbAck`` to the writer, the ``Wb`` stale
     - nothing
     - nothing
     - unchanged
   * - 9
     - ``Wb`` to a draining entry from O, or from any peer but the requester
       of a ``RdUnique``
     - ``WbAck`` to the writer, the ``Wb`` stale
     - nothing
     - nothing
     - unchanged
   * - 10
     - R's ``Wb`` while its ``RdUnique`` entry drains
     - ``WbAck`` to R
     - nothing
     - ``Wb`` from R with its sectors
     - unchanged, entry stays DRAIN
   * - 11
     - request to a draining line
     - nothing
     - ``Retry`` to the requester
     - nothing
     - unchanged
   * - 12
     - ``SnpRsp`` naming a draining entry from a peer other than O, or a home
       completion naming it
     - nothing
     - nothing
     - nothing
     - counted in ``ERRORS``, entry unchanged
   * - 13
     - core reset during a change
     - nothing until the sweep ends
     - queued messages lost
     - queued messages lost
     - every entry FREE, every set swept invalid

After case 10 the drained ``SnpRsp`` names R as owner although R holds nothing.
A later request then finds an owner that dropped the line clean. R answers the
snoop without data, and the read goes home, which holds R's writeback.

Cases 1 and 10 are counted by ``WBHOME``, case 5 by ``WBRETRIES``, cases 6 to
9 by ``WBSTALE``, case 11 by ``RETRIES`` and case 12 by ``ERRORS``. A draining
entry counts as open in ``STATUS``. No counter counts completions as such,
because the late change keeps the register map (section 11.7).

A completion writes only its entry. A drained ``SnpRsp`` loads the bank write
register in stage D, and the SRAM is written a cycle later, so a core reset can
fall between the two. The sweep after the reset writes every set invalid
anyway. The messages of one outcome, and those of a completion and its drained
``SnpRsp``, travel on different channels with no order between them, so a core
reset can fall after a ``FwdData`` has left and before its ``FwdNotice`` has.
The requester then holds a shared copy that home does not list. The base
revision has the same exposure between a covering ``SnpRsp``'s ``FwdData`` and
``FwdNotice``, and the late change stretches it to the time that the entry
drains.

11.3 Entry states and directory update
--------------------------------------

The transitions that the change adds are listed in the following table.

.. table:: Transitions of the late change

   ========  ================================================  ========  ==============================
   From      Event                                             To        Directory write
   ========  ================================================  ========  ==============================
   FORWARD   target's covering ``Wb``                          DRAIN     none
   FORWARD   target's ``Wb`` that does not cover M             FORWARD   none
   DRAIN     target's ``SnpRsp``, ``RdShared``                 FREE      way cleared
   DRAIN     target's ``SnpRsp``, ``RdUnique``                 FREE      way's owner set to requester
   DRAIN     requester's ``Wb``, ``RdUnique``                  DRAIN     none, the ``Wb`` goes home
   DRAIN     any other ``Wb``, ``SnpRsp``, completion or       DRAIN     none
             request
   ========  ================================================  ========  ==============================

A DRAIN entry keeps every field of its forward. It matches requests and
writebacks as an open entry, and its close wakes install-pending entries of
its set like any other close. Its way counts as held for victim choice, as that
of a FORWARD entry does. The directory still names O there, and a
back-invalidate of the line would open a second entry for it while the first
drains.

Stage D reads each lane's entry state with the writes of the previous cycle
applied (section 4.4). The W lane's move to DRAIN is kept for one cycle, like
its other entry writes, and corrects the state that all three lanes read. A
``SnpRsp`` that resolves one cycle after the completing ``Wb`` therefore sees
DRAIN, and one that resolves in the same cycle goes first and leaves the
``Wb`` stale (case 6). The forward is completed exactly once in both orders.

11.4 RTL change
---------------

The change lies in ``pfa_ttable``, ``pfa_fwd_out``, ``pfa_lookup`` and the top
level, as listed in the following table. ``pfa_pkg`` already holds ``ST_DRAIN``
and ``HOME_NOTICE``, ``pfa_home_out`` takes a writeback or a notice from any
lane, ``pfa_dbuf`` takes use counts of 0 to 2 on both ports, and ``pfa_rsp_in``
already passes the writeback's slot, so these modules do not change.

.. list-table:: RTL changes
   :header-rows: 1
   :widths: 22 78

   * - Module, part
     - Change
   * - ``pfa``
     - ``fwd_wr_valid`` and ``fwd_wr_msg`` are widened to three lanes.
   * - ``pfa_lookup``
     - ``lane_need[LANE_W]`` is ``3'b111``. A writeback reserves a forward
       place as well, so the W row of the reservation table of section 4.2
       reads 1, 1, 1 in the late change revision.
   * - ``pfa_ttable``, stage R
     - The writeback's entry read adds ``rd_unique``, ``sectors``, ``txn`` and
       ``attr``, held in ``wb_rd_unique_q``, ``wb_sectors_q``, ``wb_txn_q`` and
       ``wb_attr_q``. ``last_place_q`` supplies them when ``wb_placed_match`` is
       set.
   * - ``pfa_ttable``, W lane
     - ``wb_covers`` is set when the entry's sectors are not empty and lie
       within ``d_wb.sectors``. ``wb_complete`` (found, FORWARD,
       ``wb_target_match`` and ``wb_covers``) excludes ``wb_retry`` and
       ``wb_stale``, and ``wb_complete_shared`` joins ``wb_home``. The new
       ``wb_drain_home`` (found, DRAIN, ``rd_unique`` and
       ``wb_requester_match``) joins ``wb_home`` too. No W lane directory
       write is added.
   * - ``pfa_ttable``, S lane
     - ``snp_legit`` accepts DRAIN. ``snp_completes`` (FORWARD and covered, or
       DRAIN) drives ``snp_fwd_shared`` and ``snp_fwd_unique``, so a drained
       ``SnpRsp`` takes their directory write and notice. Its ``FwdData`` is
       suppressed, and ``snp_go_home`` requires FORWARD.
   * - ``pfa_ttable``, entries
     - ``wb_write`` adds ``wb_complete``, which writes ``ST_DRAIN``.
       ``last_wb_write_q`` adds it, and the new ``last_wb_drain_q`` makes
       ``lane_state`` DRAIN for an entry that the W lane completed in the
       previous cycle. ``entry_holds_way`` (FORWARD or DRAIN) replaces
       ``entry_forward`` in the way marks.
   * - ``pfa_ttable``, egress
     - ``fwd_wr_msg[1]`` is the completion's ``FwdData``, valid with
       ``wb_complete`` and built from the writeback and the W lane's entry
       fields. The P lane's
       ``Retry`` moves to index 2. ``fwd_give_wb`` gives back the W lane's
       forward place unless it completes. ``use_count[1]`` is 2 on
       ``wb_complete_shared`` and 1 on any other completion or ``Wb`` home.
       The drained ``SnpRsp``'s use count counts only its notice.
   * - ``pfa_ttable``, checks
     - ``a_wb_read`` covers the new fields and ``a_use_count_bound`` allows 2
       on port 1. ``a_complete_owner`` requires a completion to find the
       writer as the owner of the line's way, and ``a_drain_owner`` requires
       a drained ``SnpRsp`` to find the line's way.
   * - ``pfa_fwd_out``
     - Three write lanes, written in this order: the S lane, the W lane's
       completion and the P lane. The completion is never sent straight from
       stage D, and a P lane message behind it is queued as well. The place
       mux takes a third input and ``write_count`` reaches 3.

The change adds the 30 flops listed in the following table, all in
``u_ttable``, reset synchronously and clocked by the ungated core clock, like
their neighbours ``wb_requester_q`` and ``last_wb_close_q``. No entry, queue
place or clock gate is added.

.. table:: Added flops

   =====================  ====  ===========================================
   Register               Bits  Register group
   =====================  ====  ===========================================
   ``wb_rd_unique_q``     1     stage R to D registers of the W lane
   ``wb_sectors_q``       4     stage R to D registers of the W lane
   ``wb_txn_q``           8     stage R to D registers of the W lane
   ``wb_attr_q``          16    stage R to D registers of the W lane
   ``last_wb_drain_q``    1     entry writes kept for the next cycle
   =====================  ====  ===========================================

The flow's synthesis of both revisions (``1_2_yosys.v`` of the base in run
025, ``make late-synth`` on the same sources) gave the counts in the following
table.

.. table:: Synthesized cells

   ================  ==========  ===========  ======
   Count             Base        Late change  Change
   ================  ==========  ===========  ======
   cells             64,225      65,772       +1,547
   flops             10,041      10,071       +30
   clock gates       172         172          0
   ================  ==========  ===========  ======

A quick synthesis of single units (Yosys ``read_slang``, ``synth -flatten``,
logic mapped by ABC to the RVT slow-corner libraries) took ``pfa_fwd_out``
from 4,226 to 5,107 cells, most of it the third input of the place mux.
``pfa_lookup``, whose change is one constant, went from 17,878 to 17,304
cells, so differences of a few hundred cells are within the spread of the
logic mapping. The flop counts are exact.

The stage D paths that the change touches are the entry state correction,
where the new term comes from flops, the S lane's state decode, which accepts
one more code, ``wb_complete`` beside ``wb_retry`` into the entry writes, the
W lane's home valid, which takes one more term, and the forward unit's
straight path and place indexes, which take ``wb_complete`` as they take the S
lane's forward valid. The W lane writes no directory set. The added depth was
not estimated in picoseconds. The routed ECO's timing decides.

11.5 ECO
--------

The ECO turns the signed routed database of the base revision
(``south_eco_vt``, which ``make signoff`` writes) into the late change
revision. Macros, the power grid and the clock tree stay as they are, new
cells are allowed, and at most 300 existing cells may be moved or resized.
New cells and removed cells do not count. Its steps are as follows.

1. The patched RTL is synthesized by the flow's synthesis step with the same
   clock gate, scan flop and naming settings. The changed registers are those
   that are new in its netlist and those whose next state or clock gate enable
   differs from the base netlist's. They lie in ``u_ttable`` (entry states and
   their gate enables, stage D registers, event adds), ``u_lookup`` (the
   forward reservation of the W lane), ``u_fwd_out`` (places, pointers,
   reservation counter and output header), ``u_home_out`` (places and
   reservation counter) and ``u_dbuf`` (use counts). The register ring is not
   changed.
2. The fan-in cone of each changed register is copied into the database, cut
   at nets whose function is unchanged so that their drivers are reused, and
   the new flops are added. Gates that lose every load are removed, except
   spare, tie and other ``dont_touch`` cells. The cell counts of the synthesis
   above are the estimate of the cone size. Where a base net can take the
   patched logic so that the gates behind it stay, that net is substituted
   instead: found by following both netlists while their cells match (the
   default), or by simulating both (``LATE_SUBSTITUTION=simulation``), which
   reads fewer of the table's entry registers but adds more cells and routed
   worse (runs/024). A second SAT pass proves what the substitutions give.
3. Each new flop's clock pin joins the ungated leaf net of its neighbours of
   section 11.4, or of another leaf nearby, and never that of the leaf buffer
   whose long wire fails the clock tree check of run 013. Its scan enable
   joins ``scan_en``. Each chain takes three or four of the 30 flops, placed
   next to that chain's nearest flop, so that the chains stay balanced within
   one flop, and the stitching report is written again for the scan flush of
   section 12.4.
4. New cells are placed by the global placer, timing-driven, with every
   base cell fixed, on the free sites and those of the removed cells, and
   then legalized with one free site on each side of each new cell; the
   spare gates of section 11.6 stay where they are. The padding lowers the
   pin density where the new cells gather; a lower target density or
   blockages over crowded rows spread them farther and lengthen the route
   (runs/023).
   Existing cells move only to legalize, when they grow. Every moved or
   resized cell counts. The ECO stops when the count would pass 300, and its
   database is then not signed off.
5. Every signal net is routed again, global route first, while the clock
   nets keep their routed wires; the detailed route starts from them and
   runs under the routing lock. Before it, timing is repaired on the global
   route with new buffers first, then threshold swaps and resizing within
   the same count; swaps of base cells that their paths do not need go back
   after each round. Clock buffers and clock gates are never resized or
   moved. After it, the routed-database ECO and the threshold swaps of the
   base revision's flow run within the same count.
6. The result is extracted and signed off against the targets of sections
   12.3 and 12.5, with equivalence of its netlist to the patched RTL, timing
   in both modes at every corner, DRC, LVS, the scan flush, the reset
   simulation, IR drop, power, the clock tree check, SLVT share,
   utilization, pin sides and routing layers.

Run 029's base passes its own clock tree check, with a slow corner insertion
delay of 334.0 ps and a register skew of 68.7 ps against 350 ps and 80 ps
(runs/029). The clock pins of step 3 add load only to leaves with margin,
which step 6 measures.

11.6 Spare gates
----------------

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

The 44 spares are LVT cells, and the flow places them in every run, run 013
included. No spare flop is placed, because a new flop of the change joins an
existing clock leaf and scan chain.

11.7 Weaknesses
---------------

The late change keeps the following known weaknesses.

- The two-sector message model is cut to one line and one entry to finish
  within five minutes, so the covering rule is model-checked without
  back-invalidates, install-pending entries and victim choice (section 3.3).
- The agent cannot detect a peer that breaks obligation 9. W is not kept in
  the entry, so a drained ``SnpRsp`` with dirty sectors outside W is not
  counted as an error. After a ``RdUnique`` completion such sectors are lost.
- The S lane finds its entry by the ``SnpRsp``'s entry field and does not
  compare the line, in both revisions. A ``SnpRsp`` held in the link adapter
  across a core reset can resolve against a reopened entry with the same
  target. The agent relies on the adapter dropping such responses, which the
  interface specification, section 5.7, implies by resetting its credit state
  but does not state.
- ``ID[15:8]`` reads 1 in both revisions, so software cannot tell from the
  registers which rule set applies. The register ring is left as it is, which
  keeps it out of the ECO.
- No event counter counts completions (cases 2 to 4 of section 11.2).
- A writeback now waits for a forward queue place. Its added latency when the
  forward receivers withhold credits was not measured.
- The change to the reservation table of section 4.2 and the state correction
  of section 4.4 are given in sections 11.3 and 11.4 and not in those
  sections, whose text is that of the base revision.
- The added stage D depth was not estimated, and the routed base has 10.8 ps
  of setup slack (runs/017).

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

The bench's reset tasks hold a reset low across n rising edges of its clock,
which for n = 4 is 3.74 periods, a little under the minimum low time of section
7.2. Random traffic never asks for an empty sector mask, so empty masks are
sent only by the ``starve`` run's last step.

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
routing check. The late change's database keeps the signed base's macros,
each with its master, location, orientation and placement status, and every
supply shape and via from M1 to M7; the sign-off configuration keeps the
layers from V7 up.

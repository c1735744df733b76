.. ====================================================================
.. interface.rst  Ports, messages and rules at the agent's edge
.. ====================================================================

=====================================
Alcovet-PFA interface specification
=====================================

The peer forwarding agent (level ``pfa``) connects to the link adapter of its
GPU port on the west edge, to the peers' snoop and forward network on the south
edge, to the home agent and the register ring on the north edge, and to the
bridge's clock, reset and test controls on the east edge. Every rule that a
testbench needs to check the agent from its ports is in this document. The
protocol's reasons and the pipeline behind the ports are in the Alcovet-PFA
specification.

1 Conventions
=============

A *line* is 128 bytes in four 32-byte *sectors*. A line address is 39 bits
(physical address bits 45 to 7). Peers are numbered 0 to 7. A *flit* is one
transfer on one port in one cycle of that port's clock. Every port except the
ring ports is clocked by ``clk_core`` and sampled on its rising edge.

A *credit* is one pulse (one cycle high) on a credit port, and it gives the
sender one more place at the receiver. Every credit counter in the agent is 4
bits wide, so a receiver may hold at most 15 places of one kind open to the
agent.

2 Ports
=======

The ports are listed in the following table. Direction is seen from the agent.

.. list-table:: Ports
   :header-rows: 1
   :widths: 22 6 6 6 60

   * - Port
     - Dir
     - Width
     - Side
     - Function
   * - ``clk_core``
     - in
     - 1
     - NE
     - core clock, 900 MHz
   * - ``rst_core_n``
     - in
     - 1
     - E
     - core reset, asynchronous, active low
   * - ``clk_ring``
     - in
     - 1
     - N
     - ring clock, 100 MHz, asynchronous to the core
   * - ``rst_ring_n``
     - in
     - 1
     - N
     - ring reset, asynchronous, active low
   * - ``scan_en``
     - in
     - 1
     - E
     - scan shift enable, opens every clock gate
   * - ``scan_in``
     - in
     - 8
     - E
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - E
     - scan chain outputs
   * - ``req_valid``
     - in
     - 1
     - W
     - request header valid
   * - ``req_hdr``
     - in
     - 128
     - W
     - request header
   * - ``req_credit``
     - out
     - 1
     - W
     - one request place freed
   * - ``rsp_hdr_valid``
     - in
     - 1
     - W
     - response header valid
   * - ``rsp_hdr``
     - in
     - 128
     - W
     - response header
   * - ``rsp_data_valid``
     - in
     - 1
     - W
     - response data flit valid
   * - ``rsp_data``
     - in
     - 256
     - W
     - response data flit, one sector
   * - ``rsp_credit_snp``
     - out
     - 1
     - W
     - one snoop-response place freed
   * - ``rsp_credit_wb``
     - out
     - 1
     - W
     - one writeback place freed
   * - ``snp_valid``
     - out
     - 1
     - S
     - snoop channel message valid
   * - ``snp_msg``
     - out
     - 96
     - S
     - snoop channel message
   * - ``snp_credit``
     - in
     - 1
     - S
     - one snoop channel place granted
   * - ``fwd_hdr_valid``
     - out
     - 1
     - S
     - forward header valid
   * - ``fwd_hdr``
     - out
     - 128
     - S
     - forward header
   * - ``fwd_data_valid``
     - out
     - 1
     - S
     - forward data flit valid
   * - ``fwd_data``
     - out
     - 256
     - S
     - forward data flit
   * - ``fwd_credit_hdr``
     - in
     - 1
     - S
     - one forward header place granted
   * - ``fwd_credit_data``
     - in
     - 1
     - S
     - one forward data place granted
   * - ``home_hdr_valid``
     - out
     - 1
     - N
     - home header valid
   * - ``home_hdr``
     - out
     - 128
     - N
     - home header
   * - ``home_data_valid``
     - out
     - 1
     - N
     - home data flit valid
   * - ``home_data``
     - out
     - 256
     - N
     - home data flit
   * - ``home_credit_hdr``
     - in
     - 1
     - N
     - one home header place granted
   * - ``home_credit_data``
     - in
     - 1
     - N
     - one home data place granted
   * - ``home_cpl_valid``
     - in
     - 1
     - N
     - home completion valid
   * - ``home_cpl``
     - in
     - 16
     - N
     - home completion
   * - ``ring_node_id``
     - in
     - 3
     - N
     - this node's address on the ring, static
   * - ``ring_in_valid``
     - in
     - 1
     - N
     - ring flit valid, ``clk_ring``
   * - ``ring_in_flit``
     - in
     - 48
     - N
     - ring flit, ``clk_ring``
   * - ``ring_out_valid``
     - out
     - 1
     - N
     - ring flit valid, ``clk_ring``
   * - ``ring_out_flit``
     - out
     - 48
     - N
     - ring flit, ``clk_ring``

Scan chains are stitched after synthesis. In the RTL, ``scan_out`` is driven low
and ``scan_in`` is unread.

3 Message formats
=================

3.1 Header
----------

Request, response, forward and home headers share one 128-bit layout, given in
the following table. A field that a message does not use is sent as zero and
ignored on receipt.

.. table:: Header fields

   =======  ===========  ============================================================
   Bits     Field        Meaning
   =======  ===========  ============================================================
   3:0      ``opcode``   message kind (table 3.2)
   6:4      ``src``      peer that sent the message, or for which it acts
   9:7      ``dst``      peer to which the message goes, or which it names
   17:10    ``txn``      requester's transaction tag
   23:18    ``entry``    agent's table entry index
   27:24    ``sectors``  sector mask of the data carried or asked for
   31:28    ``dirty``    dirty sectors among ``sectors``
   47:32    ``attr``     request attributes, carried unchanged
   86:48    ``line``     line address
   127:87   reserved     zero
   =======  ===========  ============================================================

3.2 Opcodes
-----------

The opcodes and the fields that each message uses are listed in the following
table.

.. list-table:: Opcodes
   :header-rows: 1
   :widths: 8 16 12 64

   * - Code
     - Message
     - Channel
     - Fields used
   * - 0x1
     - ``RdShared``
     - req, home
     - src, txn, sectors, attr, line (entry is 0 on the home channel)
   * - 0x2
     - ``RdUnique``
     - req, home
     - src, txn, sectors, attr, line (entry on the home channel)
   * - 0x3
     - ``Wb``
     - rsp, home
     - src, sectors, dirty (equal to sectors), line
   * - 0x4
     - ``SnpRsp``
     - rsp
     - src, entry, sectors (held), dirty, line
   * - 0x5
     - ``FwdData``
     - fwd
     - src (previous owner), dst, txn, sectors, dirty, attr, line
   * - 0x6
     - ``Retry``
     - fwd
     - dst, txn, sectors (as requested), attr, line
   * - 0x7
     - ``FwdNotice``
     - home
     - src (previous owner), dst (new sharer), txn, sectors, dirty (equal to sectors), attr, line

A message whose ``sectors`` field is not zero, on a channel with a data port, is
followed by one data flit for each set bit, in ascending sector order (section
4.2). Requests, ``Retry`` and home read requests carry no data.

3.3 Snoop channel message
-------------------------

The snoop channel carries a 96-bit message, laid out as in the following table.

.. table:: Snoop channel message

   =======  ==========  ====================================================
   Bits     Field       Meaning
   =======  ==========  ====================================================
   3:0      ``opcode``  0x8 ``SnpInv``, 0x9 ``WbAck``, 0xA ``WbRetry``
   6:4      ``dst``     peer to which the message goes
   12:7     ``entry``   table entry index (``SnpInv``), else zero
   51:13    ``line``    line address
   95:52    reserved    zero
   =======  ==========  ====================================================

3.4 Home completion
-------------------

``home_cpl[5:0]`` is the table entry index that the home agent received in the
``RdUnique`` header, and ``home_cpl[15:6]`` is zero.

3.5 Ring flit
-------------

Ring flits are 48 bits, laid out as in the following table.

.. table:: Ring flit

   =======  ============  ==================================================
   Bits     Field         Meaning
   =======  ============  ==================================================
   31:0     ``data``      write data, or read data in a response
   39:32    ``address``   register address (section 7)
   42:40    ``node``      ring node addressed, or answering
   43       ``write``     1 for a write
   44       ``response``  1 for a response flit
   46:45    ``status``    response status: 0 done, 1 core in reset, 2 no register
   47       reserved      zero
   =======  ============  ==================================================

4 Flow control
==============

4.1 Ingress
-----------

The request channel has 8 places. After each reset of the core (section 6) the
agent returns 8 credits on ``req_credit``, one a cycle, and afterwards one
credit for each request that leaves its queue. The link adapter sends a request
only against a credit it holds.

The response channel has 4 places for snoop responses and 4 for writebacks.
Their credits return on ``rsp_credit_snp`` and ``rsp_credit_wb`` in the same
way, 4 of each after reset. A place covers a header and all of its data flits.

A response header with k data flits is sent in the same cycle as its first data
flit, and its other k-1 flits follow in the next cycles without a gap. A header
without data may be sent in any cycle, also while another header's flits are
being sent. Two headers with data never overlap.

4.2 Egress
----------

Each egress channel has a credit counter that is zero after reset. The snoop
channel's receiver returns one credit on ``snp_credit`` for each message place,
and the forward and home receivers return header and data places on their
``_credit_hdr`` and ``_credit_data`` ports. The agent sends a header or a data
flit only against a credit for it, and it may send at most one header and one
data flit a cycle on each channel.

The data flits of a message follow its header in sector order. The first flit
is sent no earlier than the header, and the flits of a channel belong to its
headers in header order. The agent may leave gaps between flits.

In the late change revision a writeback waits in the agent for a forward queue
place as well, because it may complete a forward (section 5.4). The forward
receivers must therefore return their credits without waiting for any snoop
channel message, or a ``WbAck`` could wait for itself.

The home completion port has no flow control. The home agent sends at most one
completion for each ``RdUnique`` that it receives, and the agent has a place for
every completion that can be outstanding.

5 Protocol
==========

5.1 Requests
------------

The agent keeps a directory of the lines that a peer holds exclusively, and a
table of open transactions, one entry for each line that needs ordering. The
outcome of a request depends on both, as in the following table. *Owner* is the
peer that the directory names, *open* means that the table has an entry for the
line, and *free* means that the table has an entry to give. An entry closed in
the request's own resolution cycle is not free to it. The first row that
applies is taken.

.. list-table:: Request outcomes
   :header-rows: 1
   :widths: 22 24 54

   * - Request
     - Line state
     - Outcome
   * - either
     - open
     - ``Retry`` to the requester
   * - either
     - owned by the requester
     - directory entry cleared, then as for an untracked line
   * - ``RdShared``
     - untracked
     - ``RdShared`` to home, no entry taken
   * - ``RdUnique``
     - untracked, entry free
     - entry opened, ``RdUnique`` to home with the entry index
   * - either
     - owned by O, entry free
     - entry opened, ``SnpInv`` to O with the entry index
   * - ``RdUnique``, or either to an owned line
     - no entry free
     - ``Retry`` to the requester

5.2 Snoop responses
-------------------

An entry opened by a request to an owned line is a *forward*. When O's
``SnpRsp`` for it arrives, with held sectors H and dirty sectors D, the
outcome is as in the following table, where M is the requested mask.

.. list-table:: Forward outcomes
   :header-rows: 1
   :widths: 16 18 66

   * - Request
     - Data
     - Outcome
   * - ``RdShared``
     - M within H
     - ``FwdData`` with sectors M and no dirty sectors to the requester, ``FwdNotice`` to home carrying D, directory entry cleared, entry closed
   * - ``RdUnique``
     - M within H
     - ``FwdData`` with sectors H and dirty D to the requester, directory names the requester as owner, entry closed
   * - ``RdShared``
     - M not within H
     - ``Wb`` of D to home if D is not empty, then ``RdShared`` to home, directory entry cleared, entry closed
   * - ``RdUnique``
     - M not within H
     - ``Wb`` of D to home if D is not empty, then ``RdUnique`` to home, directory entry cleared, entry waits for the completion

A response without data (H empty) means that O dropped a clean line, and takes
the last two rows, also when M is empty. In the late change revision a forward
can also be completed
by O's writeback (section 5.4), and its entry then drains. O's ``SnpRsp`` for
a draining entry closes it and makes the directory change of the first two
rows, whatever sectors it holds, but sends no ``FwdData``, because the
writeback has sent it. After a ``RdShared`` home gets the ``FwdNotice`` naming
the requester, carrying D, and after a ``RdUnique`` the data is dropped. Any
other ``SnpRsp`` whose entry is not a forward or back-invalidate to its sender
is a protocol error. It is counted (register ``ERRORS``), its data is dropped,
and nothing else changes.

5.3 Completions and installs
----------------------------

A home completion for an entry that waits for one installs the requester as the
line's owner and closes the entry, in the following order of cases.

1. The requester wrote the line back before the completion (section 5.4): the
   entry closes and nothing is installed.
2. The line's set has an invalid way: the requester is written there.
3. The set has a way whose line has no open entry: that line is the victim. The
   requester is written in its way, the entry is reused as a *back-invalidate*
   of the victim line, and ``SnpInv`` goes to the victim's owner. Its
   ``SnpRsp`` sends D home as a ``Wb`` when D is not empty, and closes the entry.
4. Every way's line has an open entry: the entry waits (install-pending) and
   tries again after an entry of the same set closes, in no fixed order with
   requests and completions that reach the agent meanwhile.

A completion for an entry that waits for none is a protocol error and is
counted.

5.4 Writebacks
--------------

The agent ships in two revisions, the base revision and the late change
revision. They differ only where a writeback from P meets an open forward to P
and covers it, and in what follows from that for the forward's entry. A
writeback covers a forward when the forward's requested sectors M are not
empty and are all among the writeback's sectors W. A ``Wb`` from peer P for
line X is answered on the snoop channel in every case, as in the following
table. The first row that applies is taken.

.. list-table:: Writeback outcomes
   :header-rows: 1
   :widths: 26 30 44

   * - Line state
     - Base revision
     - Late change revision
   * - open ``RdShared`` forward to P, covered
     - ``WbRetry`` to P, data dropped
     - ``FwdData`` with sectors M and no dirty sectors to the requester,
       ``Wb`` of W to home, ``WbAck`` to P, entry drains
   * - open ``RdUnique`` forward to P, covered
     - ``WbRetry`` to P, data dropped
     - ``FwdData`` with sectors W and dirty W to the requester, ``WbAck`` to
       P, entry drains
   * - open forward to P, not covered, or open back-invalidate to P
     - ``WbRetry`` to P, data dropped
     - same
   * - open, waiting for P's completion
     - ``Wb`` to home, ``WbAck`` to P, no install at the completion
     - same
   * - open, install-pending for P
     - ``Wb`` to home, ``WbAck`` to P, entry closed
     - same
   * - open, draining after P's ``RdUnique``
     - does not occur
     - ``Wb`` to home, ``WbAck`` to P, entry still drains
   * - open, any other case
     - ``WbAck`` to P, data dropped (stale)
     - same
   * - owned by P
     - ``Wb`` to home, ``WbAck`` to P, directory entry cleared
     - same
   * - otherwise
     - ``WbAck`` to P, data dropped (stale)
     - same

A draining entry holds the line open until the ``SnpRsp`` of the forward's
target arrives, so requests for the line get ``Retry`` meanwhile. The directory
names the target until then, and the ``SnpRsp`` makes the directory change
(section 5.2). The requester of a ``RdUnique`` may write the line back while
the entry drains. The directory then names as owner a requester that holds
nothing, and a later request finds the line as one dropped clean.

Both revisions rely on a peer with dirty data of a line writing all of it back
in one writeback and keeping no copy (obligation 9). The ``FwdData`` of a
completion may reach the requester before or after the ``WbAck`` reaches the
writer, since the two travel on different channels.

5.5 Same-cycle and same-line order
----------------------------------

A snoop response, a writeback and a request or install may reach the agent's
resolution stage in the same cycle. They take effect in that order, and each
sees the outcome of the ones before it. Messages to one line on one channel
leave in the order of the outcomes that caused them. A peer's ``SnpRsp`` and
its own ``Wb`` of the same line travel in separate queues, so they can be
resolved in either order or together. Either way the data reaches exactly one
destination. When the snoop response is first, or both resolve together, the
writeback is stale. When the writeback is first, the base revision answers it
with ``WbRetry`` and the snoop response carries the data. In the late change
revision a writeback that covers the forward completes it instead, and the
snoop response then only updates the directory and, after a ``RdShared``, sends
the ``FwdNotice``.

Requests to different lines, and outcomes on different channels, have no
defined order between them.

5.6 Peer obligations
--------------------

The testbench's peer models keep these rules, and the agent's correctness rests
on them.

1. A peer answers every ``SnpInv`` exactly once with ``SnpRsp``, with the entry
   index of the snoop.
2. A peer that holds the line answers with every sector it holds (H) and its
   dirty sectors (D), and drops its copy.
3. A peer with an unanswered writeback of the line answers with that writeback's
   data, all marked dirty, and releases the writeback on ``WbAck`` or
   ``WbRetry``. A ``WbRetry`` is never followed by a new writeback of that data.
4. A peer sends no request for a line while its writeback of that line is
   unanswered.
5. A peer whose read of a line is outstanding answers a snoop of that line only
   after the read ends, with data or with ``Retry``, and then as rules 2 and 3
   say. A snoop held so keeps its place: the peer takes no later snoop channel
   message of that line (``WbAck``, ``WbRetry`` or another snoop) before it
   has answered the held snoop.
6. A peer writes back only dirty sectors of a line that it owns, and drops clean
   lines without a message.
7. A requester that gets ``Retry`` may send the request again at any time.
8. A peer sends no request for a line that it owns. It first drops the line
   clean or writes it back and waits for the answer.
9. A peer has at most one writeback of a line outstanding. The writeback
   carries every dirty sector of the line, and the peer keeps no copy of the
   line once it has sent it. Both revisions lose the second part of a split
   writeback when no forward is open, because the first part clears the
   directory entry and the second is then dropped as stale.

The home agent sends the data of every read it serves straight to the requester,
and answers every ``RdUnique`` with one completion, in any order with that data.
It processes home channel messages in their order of arrival.

5.7 Reset of the neighbours
---------------------------

The link adapter's request and response credit state, and the credit state of
the snoop, forward and home receivers, are reset with every core reset of the
agent. Draining them first is allowed, but it does not replace that reset,
because the agent's egress counters restart at zero and its ingress credits are
issued afresh.

6 Clocks, resets and scan
=========================

Both resets are asynchronous inputs. Each is synchronized in its own clock
domain, and every register of the domain then resets synchronously. The minimum
lengths are listed in the following table.

.. list-table:: Reset lengths
   :header-rows: 1
   :widths: 16 22 62

   * - Reset
     - Minimum low time
     - What it clears
   * - ``rst_core_n``
     - 4 ``clk_core`` cycles
     - every core register, the directory (by the sweep), every open transaction, the credit counters
   * - ``rst_ring_n``
     - 4 ``clk_ring`` cycles
     - the ring node and its half of the register handshake

After ``rst_core_n`` rises, the agent writes every directory set invalid. This
*sweep* takes 256 cycles, in parallel in all eight banks. Ingress credits are
returned only after it, and no input flit may be sent before a credit for it.
Egress channels send nothing until their receivers return credits. Outputs are
driven low while the core is in reset or sweeping.

A core reset alone drops every open transaction and the directory. The bridge
flushes the peers' copies of lines that the directory held, and resets the
neighbours' credit state (section 5.7). The ring keeps running, and a register
access that reaches the node while the core is in reset or sweeping, or up to 3
``clk_ring`` cycles after the sweep ends, is answered with status 1. An access
cut by a core reset is answered with status 1, or completes before the reset.

A ring reset alone leaves traffic running and the core registers unchanged. A
ring flit in the node when the reset starts is lost. The node stays in reset for
2 ``clk_ring`` cycles after ``rst_ring_n`` rises, and the ring master sends
nothing through it until then. A register write cut by the
reset is either done or not done, and no response for it leaves the node.

``scan_en`` high opens every clock gate. In shift mode both clocks run at 100
MHz and only the scan chains are used.

7 Register ring
===============

The node passes every flit that is not a request for it to ``ring_out`` one ring
cycle later. A request whose ``node`` equals ``ring_node_id`` is taken off the
ring, and its response goes out in the first cycle with no flit to pass on. The
ring master has at most one request outstanding for each node. A response
carries the request's address and node, and read data or zero.

The registers are listed in the following table. The event counters are 32
bits wide. Each counts its events while ``CTRL.count`` is set, holds at its
maximum, and is cleared by a write of 1 to its bit in ``CLEAR``. Every register resets with
the core.

.. list-table:: Registers
   :header-rows: 1
   :widths: 10 16 8 66

   * - Address
     - Name
     - Kind
     - Contents
   * - 0x00
     - ``ID``
     - RO
     - [7:0] table entries, [15:8] revision (1), [31:16] 0xA7F0
   * - 0x01
     - ``CTRL``
     - RW
     - [0] ``count``, 1 after reset
   * - 0x02
     - ``CLEAR``
     - WO
     - [n] clears counter n; reads as zero
   * - 0x03
     - ``STATUS``
     - RO
     - [5:0] open entries, [8] sweep done
   * - 0x10
     - ``REQUESTS``
     - RO
     - counter 0: requests resolved
   * - 0x11
     - ``FORWARDS``
     - RO
     - counter 1: forwards opened
   * - 0x12
     - ``HOMEREADS``
     - RO
     - counter 2: read requests sent home
   * - 0x13
     - ``RETRIES``
     - RO
     - counter 3: ``Retry`` messages
   * - 0x14
     - ``WBHOME``
     - RO
     - counter 4: ``Wb`` messages sent home
   * - 0x15
     - ``WBSTALE``
     - RO
     - counter 5: writebacks dropped as stale
   * - 0x16
     - ``WBRETRIES``
     - RO
     - counter 6: ``WbRetry`` messages
   * - 0x17
     - ``BACKINVS``
     - RO
     - counter 7: back-invalidates opened
   * - 0x18
     - ``COMPLETES``
     - RO
     - counter 8: completions received
   * - 0x19
     - ``ERRORS``
     - RO
     - counter 9: protocol errors

An address that names no register is answered with status 2. A write to a
read-only register is ignored and answered with status 0.

8 Latency and throughput
========================

With no contention, a request's ``SnpInv``, home request or ``Retry`` leaves
within 7 cycles of the cycle in which ``req_valid`` is high. The lookup accepts
one request a cycle while no response or completion competes for it. A forward
holds its entry from its resolution until its snoop response is resolved.

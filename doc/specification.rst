Perlis-CT specification
=======================

Perlis-CT tracks TCP connections for a firewall's packet path. It takes two descriptor
streams from the packet parser, finds each packet's session in one of eight lanes, checks
the segment against the session's window and state, and returns one 24-bit verdict per
descriptor in the order in which the descriptors were accepted. Packets of unknown sessions
are reported to the flow-setup engine on the miss port, and the engine installs their records
on the install port.

The block is built in ASAP7 on a reduced cell list. Each level has one layout, which is closed
at 1 GHz and signed off at two speed grades, 850 MHz and 1 GHz (see `Speed grades`_). The block
is the top level ``perlis_ct``, which holds the dispatcher, the verdict path, the miss and install
heads and the register ring, and eight placements of one hardened lane partition, ``ct_lane``
(``u_lane0`` to ``u_lane7``). Ports and registers are listed in the Perlis-CT interface
document. This document gives the rules behind them.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Core clock ``clk``
     - 1.176 ns (850 MHz) or 1.000 ns (1 GHz), by speed grade
   * - Ring clock ``ring_clk``
     - 10 ns (100 MHz), asynchronous to ``clk``
   * - Core reset ``rst_n``
     - active low, asynchronous input, at least 4 ``clk`` cycles long
   * - Ring reset ``ring_rst_n``
     - active low, asynchronous input, at least 3 ``ring_clk`` cycles long
   * - Modes
     - ``func``, and ``shift`` (``scan_en`` = 1, both clocks at 10 ns)

Every flop has a synchronous reset or none, because no ASAP7 scan flop has an asynchronous
reset. Each level brings each raw reset through its own two-flop reset synchronizer for each
clock that uses it, so a lane can leave reset one cycle before or after the top. The logic
takes its reset from a register behind the synchronizer's second flop. The readies and valids
of the ports are gated by two flops alone: the ring ports by the second flop of the ring's
synchronizer, and the top's core ports by a two-flop synchronizer of their own beside the pins
of each edge (west, east and north). Each port therefore closes at least one edge before the
logic behind it resets, even where a first flop goes metastable. Every clock gate's enable
includes its domain's synchronized reset, so gated registers reset too.

The clock gates of the session cache SRAMs are the exception. Their enable is the macro's chip
enable alone (see `SRAM clock gates`_). A macro holds no state that a reset sets, and the sweep
after a reset writes it through the same enable, so a reset term would only clock the macros in
every reset cycle.

Core reset alone
~~~~~~~~~~~~~~~~

A core reset returns all core-domain state to its reset value, configuration registers and
counters included. ``rst_n`` reaches the logic through a two-flop synchronizer and one more
register, so the block goes into reset on the fourth ``clk`` edge after ``rst_n`` falls (the
fifth if the first flop goes metastable). The ports close earlier. ``desc0_ready``,
``desc1_ready``, ``install_ready``, ``verdict_valid`` and ``miss_valid`` fall just after the
second edge (the third if the first flop of their synchronizer goes metastable), so none of
them is high at the edge at which the block goes into reset or at any later edge while it is in
reset. On the edges before they fall the ports work as usual. Every descriptor, verdict, miss
and install that is inside the block when it goes into reset is lost, and you must treat them
as lost.

After the reset each lane runs an initialization sweep of 256 cycles that writes an invalid
record (the all-zero codeword, whose check bits are zero) into every set of both ways,
because the SRAMs have no reset. A lane returns no queue credits and no install credits
until its sweep has ended, so no descriptor or install reaches logic that is still in reset or
sweeping. The top accepts descriptors into its skid buffers as soon as it leaves reset, and
they wait there for credits. The first verdict therefore comes about 270 cycles after the
reset ends.

A ring access that reaches a node while that node's core domain is in reset is answered at
once with the error flag set and changes nothing (see `Register ring`_).

Ring reset alone
~~~~~~~~~~~~~~~~

A ring reset clears the ring nodes, their frames and their handshake state on both sides of
the crossing. Configuration registers and counters, which live in the core domain, keep their
values, and descriptor traffic goes on undisturbed. ``ring_rst_n`` reaches the ring nodes
through a two-flop synchronizer and one more register, so the ring goes into reset on the
fourth ``ring_clk`` edge after ``ring_rst_n`` falls (the fifth if the first flop goes
metastable). ``ring_out_valid`` and ``ring_in_ready`` fall just after the second edge (the
third if the first flop goes metastable), one edge before the ring goes into reset, and stay low
while it is in reset. On the edges before they fall the ring ports work as usual. ``ring_in_ready`` rises four ring cycles after
the top's ring node leaves reset. Every node uses the same synchronizer on the same raw reset,
so every lane's node has left reset by then. Every frame in the ring when it goes into reset is
lost, and so is an access whose handshake is in progress. A write that the core
domain had already carried out stays carried out.

Data flow
---------

Descriptors
~~~~~~~~~~~

A descriptor has 224 bits, from bit 0 up:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Use
   * - 31:0
     - source address
     - hash, canonical order, signature, miss message
   * - 63:32
     - destination address
     - hash, canonical order, signature, miss message
   * - 79:64
     - source port
     - hash, canonical order, signature, miss message
   * - 95:80
     - destination port
     - hash, canonical order, signature, miss message
   * - 103:96
     - protocol
     - signature and miss message
   * - 135:104
     - sequence number
     - window check, state update, miss message
   * - 167:136
     - acknowledgment number
     - window check
   * - 183:168
     - window
     - not read; carried for the policy block
   * - 191:184
     - flags (bit 0 FIN, 1 SYN, 2 RST, 3 PSH, 4 ACK, 5 URG, 6 ECE, 7 CWR)
     - state machine, window check, miss message
   * - 207:192
     - length (payload bytes)
     - state update
   * - 223:208
     - handle
     - returned in the verdict

The parser sends only TCP segments. The protocol is part of the session key but selects no
other rule.

Hash, lane and set
~~~~~~~~~~~~~~~~~~

The lane and the set index come from a hash that is the same for both directions of a
session. Take the 48-bit endpoint difference

``x[31:0] = source address XOR destination address``,
``x[47:32] = source port XOR destination port``,

and fold it to 16 bits, with ``rotl16(v, n)`` a left rotation of a 16-bit value:

``h = x[15:0] XOR rotl16(x[31:16], 5) XOR rotl16(x[47:32], 11)``.

The lane is ``h[2:0]`` and the set index is ``h[10:3]``. Because ``x`` does not change when
source and destination swap, both directions of a session reach the same lane and set, and
no comparator lies ahead of the lane select.

Canonical order, direction and signature
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An endpoint's key is its address and port as one 48-bit number, address in the upper
bits. The direction bit is 1 when the source key is greater than the destination key, and 0
otherwise (also when they are equal). The canonical tuple puts the lower endpoint first:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - lower endpoint's address
   * - 63:32
     - higher endpoint's address
   * - 79:64
     - lower endpoint's port
   * - 95:80
     - higher endpoint's port
   * - 103:96
     - protocol

The 34-bit signature ``sig`` of a canonical tuple ``c`` is

``sig = c[33:0] XOR rotl34(c[67:34], 7) XOR rotl34(c[101:68], 19) XOR {32'b0, c[103:102]}``.

The flow-setup engine computes the same signature for the records it installs. Two sessions
with the same lane, set and signature are indistinguishable to the tracker. With random
traffic this happens once in 2\ :sup:`34` pairs of sessions in a set.

Direction ``d`` of a packet is its direction bit. The session record keeps one next
expected sequence number and one window scale for each direction, and the flag ``orig``
names the direction of the packet that opened the session. A packet is from the originator
when ``d = orig`` and from the responder otherwise.

Dispatcher
~~~~~~~~~~

Each stream enters a two-entry skid buffer, so ``desc0_ready`` and ``desc1_ready`` come from
flops, gated only by the reset synchronizer. A stream's ready is high when its skid buffer has
a free entry and the dispatcher counts at least two free reorder-buffer slots (see `Verdict
path`_). On the edge that accepts a descriptor it gets its 6-bit arrival tag, which is its
reorder-buffer slot. Tags count up by one per accepted descriptor and wrap. When both streams
are accepted on one edge, stream 0 gets the lower tag and is the older.

The dispatcher computes the lane of both skid heads and sends each head to its lane when

- the lane has a queue credit,
- the other stream's head does not go to the same lane with an older tag in this cycle, and
- no entry of the other stream's skid buffer is older and bound for the same lane.

Ages compare tags relative to the reorder buffer's head, because tags wrap. The rule keeps
every lane's descriptors in tag order, so the packets of one session are processed in
arrival order whichever stream carries them. Two descriptors for one lane in a cycle, or a
lane without credit, stall one stream, and the younger stream waits.

The dispatcher holds a credit counter for each lane. It is zero after reset. Each lane
returns one credit for each queue entry once its sweep has ended, and one more each time
a descriptor leaves its queue. A descriptor is sent only when its lane has a credit, so no
combinational ready crosses the die. Every other link between the top and a lane is also
registered at both ends and flow-controlled by credits.

Stream 0's broadcast register drives a bus along the centre channel. Stream 1 has two
broadcast registers, one for the top row (lanes 4 to 7), whose bus runs along the north
channel, and one for the bottom row (lanes 0 to 3) along the south channel. Each bus carries the
224 data bits and the 6 tag bits, with a take signal for each lane. A broadcast register loads
only on an edge that sends a descriptor on its bus: stream 0's when stream 0 sends, and a
stream 1 row register when stream 1 sends to a lane of its row. Between descriptors a bus holds
the last descriptor sent on it. A lane reads a bus only in a cycle in which its take signal for
that stream is set, and it keeps at most one descriptor a cycle.

Lane pipeline
~~~~~~~~~~~~~

Inside a lane, descriptors wait in a flop queue of ``LANE_QUEUE_DEPTH`` entries (8), which is
bypassed when it is empty. The issue stage owns the port of the session cache, four
256 x 64 SRAMs that are read together at one set index. Way 0 is in SRAMs A (codeword bits
63:0) and B (127:64), way 1 in C and D. In each cycle the issue stage grants, in this order:

#. the write of an operation issued five cycles earlier that writes (a hit's write-back, an
   install, a delete or a raw write),
#. the operation at the head of the install buffer,
#. the initialization sweep (after reset only),
#. a lookup of the queue head.

A lane issues one lookup a cycle while its queue holds descriptors of different sessions,
its FIFOs have room and no write or install takes the port, so a burst of misses to one idle
lane leaves on consecutive cycles. The write distance of five cycles is odd on purpose. One session at full rate then alternates
reads and writes, which gives exactly one descriptor every two cycles.

A lookup of the queue head is issued only when all of these hold:

- the verdict FIFO and the miss FIFO have room for this lookup and every lookup in flight,
  so a lane never has to drop a result;
- the lookup issued in the previous cycle does not have the same set index and signature
  (this keeps the packets of one session at least two cycles apart);
- no install for the same set is waiting at the head of the install buffer or in flight.

An install is issued when no operation issued in the last five cycles has its set. A waiting
install blocks new lookups of its set, so the operations in flight drain within five cycles
and the install issues within ten cycles of reaching the head of the lane's install buffer.
The write-backs of lookups to other sets, issued before the install arrived, can hold the port
for four of those cycles, so the bound is six cycles only when no such lookups are in flight. Write-backs, installs and the sweep never wait on the output FIFOs, so
a flow-setup engine that holds ``miss_ready`` low until its install is taken cannot deadlock a
lane.

Uncontended latency is counted in clock edges from the edge that accepts a descriptor to
the edge that presents its verdict on ``verdict_valid``. It must be at most 13, and the
pipeline gives 12:

.. list-table::
   :header-rows: 1

   * - Edge
     - Level
     - Stage
   * - 1
     - top
     - input skid register, tag and reorder-buffer slot
   * - 2
     - top
     - hash, lane select, oldest-first and credit check, broadcast register
   * - 3
     - lane
     - input register (samples both streams)
   * - 4
     - lane
     - queue bypass, set index, SRAM address (the SRAM captures it)
   * - 5
     - lane
     - SRAM read, ECC syndrome register
   * - 6
     - lane
     - correction, signature compare, hit way, in-flight compare
   * - 7
     - lane
     - window check (first cycle of the loop)
   * - 8
     - lane
     - state update, new record, verdict code (second cycle)
   * - 9
     - lane
     - verdict FIFO head, write-back encode (the SRAM captures the write)
   * - 10
     - top
     - verdict link register (head of the lane's skid)
   * - 11
     - top
     - arbitration, reorder-buffer write
   * - 12
     - top
     - reorder-buffer head selection, verdict output register

Forwarding
~~~~~~~~~~

An operation issued at edge t reads the SRAMs at t and, if it writes, the SRAMs capture its
write at edge t + 5. A read at edge t + 6 or later sees the new record. A read at t + 1 to
t + 4 sees the old one, so its record must come from the writer instead. The in-flight
compare matches the consumer's set index and hit way against every operation whose write
happens after the consumer's own read, and the youngest match wins. The consumer then uses
that operation's new record in place of the one it read. An entry therefore stays in the
in-flight table until its write is visible to a read. The window check, the state update and
the forwarding of the new record form the two-cycle loop: a consumer issued two cycles after
its producer takes the producer's new record into its window check on the cycle after the
producer computed it.

Session record
~~~~~~~~~~~~~~

A record has 120 data bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - valid
   * - 4:1
     - connection state
   * - 5
     - ``orig``, the originator's direction
   * - 13:6
     - age stamp
   * - 45:14
     - next expected sequence, direction 0
   * - 77:46
     - next expected sequence, direction 1
   * - 81:78
     - window scale, direction 0
   * - 85:82
     - window scale, direction 1
   * - 119:86
     - signature

The window scale of direction ``d`` is the scale that the receiver of direction ``d``'s
segments announced, so it bounds the sequence numbers that direction may send.

Error correction
~~~~~~~~~~~~~~~~

A record is stored as a 128-bit codeword of an extended Hamming SEC-DED code: the data in
bits 119:0, seven check bits in 126:120 and the overall parity in bit 127. Data bit ``i`` has
the Hamming position ``pos(i)``, the ``i``-th integer from 3 upward that is not a power of
two (``pos(0) = 3``, ``pos(1) = 5``, ``pos(2) = 6``, ``pos(3) = 7``, ``pos(4) = 9``, up to
``pos(119) = 127``). Check bit ``j`` is the XOR of every data bit whose position has bit ``j``
set. The overall parity makes the XOR of all 128 bits zero.

On a read, the syndrome is the recomputed check bits XOR the stored ones, and the parity
error is the XOR of all 128 bits.

.. list-table::
   :header-rows: 1

   * - Parity error
     - Syndrome
     - Meaning
     - Action
   * - 0
     - 0
     - no error
     - use the data
   * - 1
     - any
     - single-bit error
     - flip the data bit whose position equals the syndrome (none if the error is in a check
       bit or the parity bit), count it as corrected
   * - 0
     - not 0
     - double-bit error
     - treat the way as invalid, count it as uncorrectable

Every lookup and every install message (install, delete or raw write) counts the errors of
both ways that it reads, so one read can add to a counter twice. A corrected single-bit error in the hit way is repaired by that
lookup's own write-back. An error in the other way is counted but not written, so a stale
copy can never overwrite a newer record. A way with a double-bit error never hits and is
the first victim of an install. The ``ECC_INJECT`` register flips chosen codeword bits in the
next write of the lane, so you can inject both kinds of error.

Lookup
~~~~~~

A lookup hits the way whose corrected record is valid, has no double-bit error and holds
the packet's signature. If both ways match, which only raw writes can cause, way 0 wins.
If an operation in flight matches the set and the hit way, its new record replaces the one
read.

A miss gives the verdict code ``0x02`` (state 0, result MISS) at once, sends a miss message,
and writes nothing.

A hit runs the state machine and the window check below and writes the record back to the
hit way in every case. The write-back refreshes the age stamp and repairs a corrected error.
It changes the state and the sequence numbers only when the packet is accepted.

State machine
~~~~~~~~~~~~~

The flags give the packet one class, the first that applies: RST (RST set), SYN-ACK (SYN and
ACK set), SYN (SYN set), FIN (FIN set), ACK (ACK set), NONE. The table lists every accepted
transition. Any other combination of state, class and sender is dropped with result
DROP_STATE, and so is every packet in state NONE or in a state code from 9 to 15. From release
2.1 a packet of class SYN or SYN-ACK that is dropped in ESTABLISHED, FIN_WAIT_O, FIN_WAIT_R or
LAST_ACK gets result CHALLENGE instead (see `Challenge rule`_).

.. list-table::
   :header-rows: 1

   * - State
     - Class
     - Sender
     - Next state
   * - SYN_SENT (1)
     - SYN
     - originator
     - SYN_SENT
   * - SYN_SENT
     - SYN-ACK
     - responder
     - SYN_RECV
   * - SYN_RECV (2)
     - SYN-ACK
     - responder
     - SYN_RECV
   * - SYN_RECV
     - ACK
     - originator
     - ESTABLISHED
   * - SYN_RECV
     - FIN
     - originator
     - FIN_WAIT_O
   * - ESTABLISHED (3)
     - ACK
     - either
     - ESTABLISHED
   * - ESTABLISHED
     - FIN
     - originator
     - FIN_WAIT_O
   * - ESTABLISHED
     - FIN
     - responder
     - FIN_WAIT_R
   * - FIN_WAIT_O (4)
     - ACK
     - either
     - FIN_WAIT_O
   * - FIN_WAIT_O
     - FIN
     - originator
     - FIN_WAIT_O
   * - FIN_WAIT_O
     - FIN
     - responder
     - LAST_ACK
   * - FIN_WAIT_R (5)
     - ACK
     - either
     - FIN_WAIT_R
   * - FIN_WAIT_R
     - FIN
     - responder
     - FIN_WAIT_R
   * - FIN_WAIT_R
     - FIN
     - originator
     - LAST_ACK
   * - LAST_ACK (6)
     - ACK
     - either
     - TIME_WAIT
   * - LAST_ACK
     - FIN
     - either
     - LAST_ACK
   * - TIME_WAIT (7)
     - ACK or FIN
     - either
     - TIME_WAIT
   * - TIME_WAIT
     - SYN
     - either
     - SYN_SENT, reopened
   * - CLOSED (8)
     - RST
     - either
     - CLOSED
   * - CLOSED
     - SYN
     - either
     - SYN_SENT, reopened
   * - 1 to 7
     - RST
     - either
     - CLOSED

A reopening SYN makes its sender the originator (``orig = d``).

Window check
~~~~~~~~~~~~

A packet whose class and sender the table accepts is then checked against the window. The
sequence of direction ``d`` is unknown in state SYN_SENT when ``d`` is the responder's
direction, and known otherwise. All arithmetic is modulo 2\ :sup:`32`, and a difference is read
as a signed 32-bit number.

- Sequence rule: with ``W = 65535 << min(wscale[d], 14)``, the difference
  ``seq - next_seq[d]`` must lie in ``[-W, W]``. The rule is skipped when direction ``d``'s
  sequence is unknown and for a reopening SYN.
- Acknowledgment rule: when the ACK flag is set and the other direction's sequence is known,
  ``ack - next_seq[1-d]`` must not be above 0, because an acknowledgment may not pass data
  that was never seen.

A packet that breaks either rule is dropped with result DROP_WINDOW, and the record keeps
its state and sequence numbers.

Reset rule
~~~~~~~~~~

From release 1.2 an RST must also hit the sender's sequence exactly, as RFC 5961 ("Improving
TCP's Robustness to Blind In-Window Attacks", section 3.2) asks. Release 1.1 accepted any RST
in ``[-W, W]``, so an off-path sender that guessed any sequence in the window could close a
session. Release 1.2 made the rule as a patch to a copy of the 1.1 RTL, and release 2.0 folded
it into ``rtl/`` (see `Implementation`_).

- Where the sender's sequence is known, an RST is accepted only when
  ``seq - next_seq[d] = 0``.
- In SYN_SENT the responder's sequence is unknown. Its RST is accepted only with ACK set and
  ``ack - next_seq[1-d] = 0``, which acknowledges the originator's SYN and nothing else. An
  RST from the responder with ACK clear, or with any other acknowledgment, is dropped.
- The acknowledgment rule above still applies to an RST with ACK set.
- The rule holds in every state that takes an RST, CLOSED included. An exact RST in CLOSED
  keeps the state CLOSED, and dropping an inexact one keeps a blind RST from reaching the host.
  An accepted RST still moves ``next_seq[d]`` to its end by the state update rule, so after an
  exact RST that carries FIN, SYN or data the next exact RST is the one at that end.
- An RST that also carries SYN or FIN is in class RST, so the same rule applies.

An RST that fails the rule is dropped with result DROP_WINDOW and code state equal to the
record's state. The record keeps its state and sequence numbers, the write-back still
refreshes the age stamp, and the lane's window-drop counter counts it, as for any window drop.

``next_seq[d]`` is the one that the window check reads, so the forwarded record counts where a
producer is in flight (see `Forwarding`_). An RST issued two cycles after an accepted segment
of its session is exact only at that segment's end, which is held in the forwarded record
alone. An RST that is exact against the stale SRAM record but not against the forwarded one
is dropped, and one that is exact against the forwarded record only is accepted.

``next_seq[d]`` is the end of the highest segment that the lane accepted from direction
``d``, not the peer's receive point. If such a segment is lost beyond the lane, the sender
resets the session at the peer's acknowledgment, which is below ``next_seq[d]``, and the lane
drops that RST on every retry. The record holds no acknowledgment from the peer, so the lane
cannot tell this RST from a blind one. The session then ends by its age.

Challenge rule
~~~~~~~~~~~~~~

From release 2.1 a SYN or SYN-ACK that hits a session in a synchronized state gets result
CHALLENGE (5), so that the policy block can answer it with a challenge ACK, as RFC 5961
("Improving TCP's Robustness to Blind In-Window Attacks", section 4) asks. Release 2.0 dropped
it with DROP_STATE. The rule takes every packet of class SYN or SYN-ACK (RST clear, SYN set)
whose record is in ESTABLISHED, FIN_WAIT_O, FIN_WAIT_R or LAST_ACK (codes 3 to 6), from either
side and with any sequence and acknowledgment. The verdict code holds the record's state in
bits 7:4 and 5 in bits 3:0, so it lies between 0x35 and 0x65.

In every other respect a challenge is a state drop. The record keeps its state and sequence
numbers, the write-back refreshes the age stamp, and the lane's ``STATE_DROPS`` counter counts
it. The window check plays no part, because the state table has already refused the packet.

The class order is unchanged. An RST that also carries SYN is in class RST and follows the
reset rule. A SYN that also carries FIN is in class SYN, or SYN-ACK when ACK is set, and is
challenged in these four states.

The state that decides is the one that the state machine reads, so the forwarded record counts
where a producer is in flight (see `Forwarding`_). A SYN issued two cycles after the ACK that
ends LAST_ACK finds TIME_WAIT and reopens the session, and a SYN-ACK issued two cycles after the
ACK that ends the handshake finds ESTABLISHED and is challenged.

The other states keep the verdicts of release 2.0 for a SYN and a SYN-ACK:

.. list-table::
   :header-rows: 1

   * - State
     - SYN
     - SYN-ACK
     - Reason
   * - SYN_SENT (1)
     - accepted from the originator, DROP_STATE from the responder
     - accepted from the responder, DROP_STATE from the originator
     - not synchronized, since the handshake is still under way
   * - SYN_RECV (2)
     - DROP_STATE
     - accepted from the responder, DROP_STATE from the originator
     - not synchronized
   * - TIME_WAIT (7)
     - accepted, reopens the session
     - DROP_STATE
     - the state in which the tracker lets a new connection reuse the tuple
   * - CLOSED (8)
     - accepted, reopens the session
     - DROP_STATE
     - the session is closed, and a SYN opens a new one
   * - NONE (0), 9 to 15
     - DROP_STATE
     - DROP_STATE
     - no connection state

In SYN_SENT and SYN_RECV an accepted SYN or SYN-ACK still passes the window check and can be
dropped there with DROP_WINDOW. The reopening SYN in TIME_WAIT and CLOSED takes any sequence.

RFC 5961 also asks for a challenge ACK in answer to an RST that lies in the window but is not
exact (section 3.2). That needs the sequence rule's window test on its own, and the flattened
netlist of the 2.0 lane holds no net for it, so it cannot be made from spare cells. Release 3.0,
the next base layout, changes no verdict and leaves it for a later change of the function. Until
then such an RST is dropped with DROP_WINDOW as the reset rule says, and the limit that the reset
rule states for an RST after a segment lost beyond the lane is unchanged.

State update
~~~~~~~~~~~~

An accepted packet ends at ``end = seq + length + SYN + FIN`` (flags as 0 or 1). The next
expected sequence of its direction becomes ``end`` when that sequence was unknown, for a
reopening SYN, or when ``end - next_seq[d]`` is above 0. Otherwise it stays. The state takes
the table's next state, and ``orig`` changes only on a reopening SYN. The age stamp of every
write is the lane's current epoch.

Verdicts
~~~~~~~~

A verdict is the 16-bit handle (bits 15:0) and an 8-bit code (bits 23:16). The code's bits
3:0 are the result and bits 7:4 are the state after the packet: the next state on ACCEPT,
the unchanged state on a drop or a challenge, and 0 on a miss.

.. list-table::
   :header-rows: 1

   * - Result
     - Name
     - Meaning
   * - 1
     - ACCEPT
     - hit, state and window rules met
   * - 2
     - MISS
     - no record; a miss message was sent
   * - 3
     - DROP_WINDOW
     - hit, sequence or acknowledgment outside the window
   * - 4
     - DROP_STATE
     - hit, the flags are not allowed in the state
   * - 5
     - CHALLENGE
     - hit, a SYN or SYN-ACK in ESTABLISHED, FIN_WAIT_O, FIN_WAIT_R or LAST_ACK, dropped as
       DROP_STATE is (from release 2.1, see `Challenge rule`_)

No other result occurs.

Miss and install messages
~~~~~~~~~~~~~~~~~~~~~~~~~

A miss message has 160 bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 103:0
     - the descriptor's five-tuple as received (bits 103:0)
   * - 135:104
     - sequence number
   * - 143:136
     - flags
   * - 144
     - direction bit
   * - 147:145
     - lane
   * - 155:148
     - set index
   * - 159:156
     - zero

Each miss produces one message. Messages of one lane leave in the order of their lookups;
the order between lanes is free.

A miss message holds neither the acknowledgment nor the length, so the record of a session met
in mid-stream cannot be built from it alone. For a session that was evicted, or lost with a core
reset, the flow-setup engine knows neither the end of the missed segment nor the other
direction's sequence, and the sequence and acknowledgment rules drop the session's packets until
its record is right.

An install message has 160 bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 1:0
     - opcode: 0 install, 1 delete, 2 raw write, 3 ignored
   * - 4:2
     - lane
   * - 12:5
     - set index
   * - 13
     - way, for a raw write
   * - 15:14
     - zero
   * - 135:16
     - record (install), or a record whose signature field names the session (delete)
   * - 143:136
     - ignored by install and delete
   * - 143:16
     - codeword (raw write)
   * - 159:144
     - zero

The install head forwards each message to the lane that it names. Messages to one lane take
effect in the order in which ``install_ready`` accepted them. An install is a read, compare
and write through the lookup pipeline and costs two SRAM cycles. It reads both ways and
compares the signature with every valid way that has no double-bit error.

.. list-table::
   :header-rows: 1

   * - Opcode
     - Found in the set
     - Outcome
   * - install
     - a valid way with the signature
     - no write; the newer record in the cache is kept
   * - install
     - no such way, an invalid or double-error way
     - write the first such way (way 0 before way 1)
   * - install
     - no such way, both ways valid
     - write the older way; the older way is the one whose age is further behind the current
       epoch (modulo 256), way 0 on a tie
   * - delete
     - a valid way with the signature
     - write the all-zero codeword to it
   * - delete
     - no such way
     - no write
   * - raw write
     - anything
     - write the given codeword to the given way, unchanged
   * - 3
     - anything
     - nothing

An installed record is written with its valid bit set and the current epoch as its age,
whatever the message held in those fields. To replace a live record on purpose, send a
delete followed by an install, or a raw write. Because a waiting install blocks lookups of
its set and issues only when nothing is in flight for that set, an install never meets a
write-back in flight and never takes a way that has a write in flight.

Every executed message (opcodes 0 to 2) counts in the lane's ``INSTALLS`` counter.

An install takes effect when it issues in its lane. The order between an install and the
lookups of its set that are already queued or in flight in that lane is free: each of them
sees either the old or the new content of the set. Once one lookup has seen the install,
every later lookup of that lane sees it too, because lookups issue in tag order and a waiting
install blocks its set. Each lookup issued after the install reaches the head of the
lane's install buffer sees it. A descriptor accepted two or more cycles after an install is
accepted sees it when no earlier install message waits in the install head and all four of
that lane's install credits have returned.

Verdict path
~~~~~~~~~~~~

Each lane has a verdict FIFO and a miss FIFO at its outputs. Verdicts leave the lane with their
tag on a valid-and-credit link. The top holds a four-entry skid for each lane, and the lane's
four credits cover the whole loop, so one lane can send one verdict a cycle. The arbiter has
four reorder-buffer write ports, and lanes ``u_lane(2k)`` and ``u_lane(2k+1)`` share port k
in round-robin order.

The reorder buffer has 64 flop entries written by tag. It releases the head entry when that
entry is valid, and the next entry only together with the head. Slot 0 of the verdict port
(bits 23:0 of ``verdict_data``) is the older, and ``verdict_valid[1]`` is high only with
``verdict_valid[0]``. A released pair goes into the verdict output register when that register
is free, that is empty or transferring at this edge. The output register holds its verdicts
until ``verdict_ready`` is high at an edge, and both slots transfer on that edge.

While the output register is held, the buffer releases one more pair, as it stands in that
cycle, into an output skid of two verdicts, and then waits. On the next edge at which the output
register is free it takes the skid's pair, and on the edge after that the buffer's head again.
The release therefore depends on registered state alone, and ``verdict_ready`` reaches only the
output register, the skid, the count of returned slots and the event register of
``VERDICT_BACKPRESSURE``. No verdict is lost or repeated when ``verdict_ready`` falls, which a
plain register on ``verdict_ready`` could not ensure. A verdict's slot returns to the dispatcher
on the second edge after the verdict enters the output register, so the verdicts in the skid
still hold their slots. At most 66 descriptors are then outstanding: the 64 slots and the two
verdicts of the output register. Without backpressure a released pair goes straight to the
output register, as before release 3.0, so the latency is unchanged.

Misses of all lanes merge through a chain of registered round-robin stages that keep each
message's two 80-bit beats together, and leave on the miss port. The first stage of each column
merges lane i and lane i + 4, which face each other across the centre channel, and the columns
join one 80-bit beat bus from west to east. Each column's receivers and stages sit in the gap
east of the column, so the chain runs along the north channel to the heads. The port therefore
carries at most one message every two cycles on average, although two can leave on consecutive
edges after ``miss_ready`` has been low. Under a sustained stream of misses the eastern columns
get a larger share than the western ones. Every message still leaves within a bounded time.
``miss_ready`` ends at a register. The install head holds a two-entry skid, so ``install_ready``
comes from a flop gated only by the reset synchronizer, and it forwards each install in two
beats to the named lane using that lane's install credits. The skid's two data registers are not
clock gated. Each takes the port's data on every cycle in which it could accept a message, a
condition of registered state alone, and an entry written while ``install_valid`` is low stays
invalid. ``install_valid`` therefore reaches
only the valid bits and the ready flop, and no enable or clock gate.

Register ring
-------------

The ring is a daisy chain on ``ring_clk``: ``ring_in``, the top's node (node 0), ``u_lane0`` to
``u_lane7`` (nodes 1 to 8), then ``ring_out``. A frame moves one node a ring cycle and never
stalls inside the ring, so accesses are posted. The top takes a frame when ``ring_in_valid``
and ``ring_in_ready`` are both high at a ``ring_clk`` edge. A frame has 47 bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 1:0
     - operation: 0 no-op, 1 read, 2 write, 3 no-op
   * - 5:2
     - node
   * - 11:6
     - register address
   * - 43:12
     - data
   * - 44
     - answered
   * - 45
     - busy
   * - 46
     - error

You send a frame with bits 46:44 at zero. A frame for a node number that no node has
leaves ``ring_out`` unchanged. The addressed node sets ``answered``. If it is idle and the
operation is a read or a write, it takes the request. If it is still working on an earlier
request, it sets ``busy`` and ignores this one. In both cases it replaces the data field with
its result register and sets ``error`` from the last completed access. The result register
holds the data of the last completed read, and zero after a write or an access that ended in
error. The result register takes an access's result a few ring cycles before the node is idle
again, so a busy answer can already carry it. The result of a read therefore comes back in the
next frame that you send to that node, for example a no-op. A no-op never starts an access.

A node that takes a request holds the operation, address and data stable and runs a
four-phase request and acknowledge handshake through two-flop synchronizers to its core
domain. The access is done, and the node idle, within 8 ring cycles when ``clk`` runs.
The core-side handshake flops are reset only by the ring reset. While the core domain is in
reset they acknowledge at once with the error flag and change nothing, so no request runs
twice after a core reset.

Writing a counter clears it, whatever the data, and an event in the same cycle is lost. Counters count up by one per event and wrap
at 2\ :sup:`32`. Reads of an unmapped address return zero, and writes to read-only or unmapped
addresses are ignored. The registers are listed in the Perlis-CT interface document.

Age and error injection
~~~~~~~~~~~~~~~~~~~~~~~

Each lane keeps an 8-bit age epoch that counts up by one every 2\ :sup:`AGE_SHIFT` core
cycles (``CONFIG.AGE_SHIFT``, 10 after reset). It starts at zero when the core reset ends and
counts through the sweep. A new ``AGE_SHIFT`` takes effect at once, so the first period after
the change can be shorter. ``ECC_INJECT`` holds two bit indexes of a
codeword and an arm bit for each. The next write of the lane (a write-back, an install, a
delete or a raw write, not the sweep) flips each armed bit of the codeword it writes, and
the arm bits then clear, while the indexes stay. Arm one bit for a single-bit error and both,
at different indexes, for a double-bit error. Two armed bits with the same index flip that bit
once.

Floorplan
---------

The die is a 2:1 rectangle. The eight lanes stand in two rows of four: ``u_lane0`` to
``u_lane3`` in the bottom row, placed R0, and ``u_lane4`` to ``u_lane7`` in the top row,
placed MX, so that every lane's inner edge faces the centre channel between the rows. Lane i
and lane i + 4 are vertical neighbours across that channel. The dispatcher fills a west
region and the verdict arbiter and reorder buffer an east region, with the install and miss
heads at the north end of the east region. Every channel, between two lanes or between a
lane and the north or south die edge, is at most 12 um wide.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - west
     - ``desc0_*``, ``desc1_*``
   * - east
     - ``verdict_*``
   * - north
     - ``install_*``, ``miss_*``
   * - south
     - ``clk`` (below the middle of the lane array), ``rst_n``, ``ring_*``, ``scan_*``

In its own frame a lane has an inner edge (north), which faces the centre channel, and an
outer edge (south). The inner edge carries stream 0, the queue credit, the install link and
the ``clk`` pin in its middle. The outer edge carries stream 1, the verdict link, the ring and
the scan pins. The miss link stands on the east edge, over its last 10 um toward the inner
edge, and faces the gap where the top receives the misses of the column. On the inner edge
its 83 wires had to turn along the centre channel into the gap, where stream 0 and the
install beats cross the same cut, and two of them were routed around lane 4 at the top. The four SRAMs of a lane form one stack on the same side of
every lane, flush with the lane boundary and with their pin edges toward the lookup logic.
The stacks of neighbouring lanes are therefore never back to back, since 12 mW of macros
in one column is the hot spot of the IR budget.

The macro's pins all lie on one edge, and four macros in one column would be taller than the
lane. The stack is therefore two columns of two against the lane's west edge, every macro
placed MY so that its pins face east. The inner column faces the lookup logic directly. The
outer column faces a 4.32 um gap behind the inner one, which holds no rows: the outer
column's pins route through the gap and over the inner column on M5 and M6. A keep-out east
of the stack leaves room for the hold buffers of the SRAM inputs.

Reorder buffer region
~~~~~~~~~~~~~~~~~~~~~

The reorder buffer has a region of its own across the east region, centred on the height of the
centre channel, where the verdict pins stand (30 um of the east edge around the channel's
middle). Its height follows from its logic at the regions' utilization of 55%, and the east
region keeps the rest of the east edge above and below it. The head pointers, the output skid
and the verdict output registers therefore stand beside ``verdict_ready`` and the verdict pins, as
in release 1.0. In releases 1.1 and 1.2 the reorder buffer shared the east region's fence with
the verdict arbiter, and the placer put it 52.6 um south of the pins, which took the top's setup
margin from +114.7 to +28.5 ps (run record "Worst paths of the release builds").

From release 3.0 ``verdict_ready`` reaches only the verdict output registers, the output skid,
the count of returned slots and the backpressure event (see `Verdict path`_), and the hold repair
treats it as any other input. Until release 2.1 it also reached the head pointers. The loads whose
fanout ended only at ``u_rob.verdict_data`` then got a hold branch of their own, and the rest of
its net was held while hold was repaired, which kept hold buffers off the path to the head
pointers.

The cells that synthesis leaves without a unit's name take a region in two rounds: first that
of most of the cells that they drive, then, for a cell whose loads have none, that of most of its
neighbours. The first round keeps the logic of a path with the registers that it feeds, so that
a path between regions crosses once. With the reorder buffer's region and the earlier rule,
which took the region of all neighbours alike, a counter gate's enable and the install head's
second valid bit were each split between the west and the east, and the placed top missed setup
by 290.5 ps.

Spare cells
~~~~~~~~~~~

Both levels carry spare clusters, so that a later change can be made in the metal layers alone.
The changes that a block of this kind usually needs after tape-out are a gate added to a
condition or a decode (a missed case in a state rule, an enable), a polarity or a select fixed,
a bit added to a compare, a signal retimed or held by one register, and a net rebuffered or
delayed. A full cluster holds one of each of these cells, RVT, 17 cells in all:

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Serves
   * - ``INVx1``, ``INVx4``
     - 1 each
     - polarity, a weak and a strong inverter
   * - ``BUFx2``, ``BUFx4``
     - 1 each
     - a repeater or a hold delay, a strong buffer for a long net
   * - ``NAND2x1``, ``NOR2x1``, ``AND2x2``, ``OR2x2``
     - 1 each
     - a term added to a condition or an enable
   * - ``XOR2x1``, ``XNOR2x1``
     - 1 each
     - a bit of a compare or a parity, a selectable polarity
   * - ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1``
     - 1 each
     - an AND-OR term, a 2:1 multiplexer (``AOI22`` and an inverter)
   * - ``SDFHx1``
     - 1
     - a register bit, with scan
   * - ``TIELOx1``
     - 2
     - holding the cluster's inputs

A reduced cluster, along the top's channels, holds ``INVx1``, ``BUFx2``, ``NAND2x1``, ``NOR2x1``
and one ``TIELOx1``: the repeater, polarity and gating fixes that a bus in a channel needs.

Each cluster's gate inputs and its flop's D are tied to the cluster's own tie cells, at most 16
pins a tie cell, so that a metal-only change cuts one short wire beside the cluster. Outputs are
left open. Gates and ties are ``dont_touch``, so that no repair removes, resizes or buffers them.
The spare flop's clock is the clock root ``clk``, so the tree builder gives it a leaf without a
clock gate, and a change that uses it needs no new clock wiring. Its SE is on ``scan_en``, and the
spare stage stitches it into the chain of its clock that holds the nearest flop, right after that
flop, so that a change that uses it keeps full scan without touching the chain.

Every logic cell stands within 20 um (x plus y) of a cluster. The spare stage places the
clusters on a lattice whose rows stand a reach apart, with points two reaches apart and every
other row shifted by one reach, which brings every place within one reach of a point. The reach
is 18 um, 2 um inside the rule for the moves of legalization and repair. A strip narrower than
two reaches can take a line of points along its middle instead: a point at the middle of a strip
of width w reaches along it 18 - w / 2 um, so the points stand 2 (18 - w / 2) um apart, and the
strip takes the line where it needs fewer points than the lattice.

In the lane, the lattice covers the core, and points over the SRAM stack move beside it. The
stage tries four offsets of the lattice, and drops every point whose logic cells and ports
(where the port buffers will stand) other points reach within 17 um. The best offset keeps 20
clusters: 340 spare cells, 2.0% of the routed lane's 17,435 logic cells, and the lane's
utilization at placement, spares counted, is 52.7% (52.3% in releases 1.1 and 1.2).

At the top, whose logic lies in the regions, the fences and the 12 um channels, the regions and
fences take full clusters, and the channels reduced clusters on a line. The regions fill with
repeaters and hold buffers after the spare stage, so every point is kept: when points were
dropped where others reached the placed cells, 167 later buffers stood beyond 20 um of a
cluster. The west region, 23.3 um wide, takes a line with a point every 12.7 um or less, the
east regions and the reorder buffer's region the lattice, and each miss fence a line. A
horizontal channel is 10.26 um wide between the lanes' halos and takes a point every 25.7 um or
less, and a vertical channel, 9.50 um wide, one every 26.5 um or less. The mouths of the horizontal channels,
where the top row's verdict links, the ring and the miss chain turn into the east region, hold no
cluster: the first 2.0 layout put two full clusters into the north channel's mouth, and the
router was left with 28 violations there after 20 minutes, so clusters keep 6 um from a
channel's mouth, and 8 um from every port, where the port buffers and the logic that must stand
at the pins are placed. The top holds 87 full and 80 reduced clusters: 1,879 spare cells, 4.2%
of its 45,190 logic cells.

The spares count in the cells as placed, in utilization, in power and in the excluded-cell
count, and ``make check-spares`` holds both routed levels to the spare stage's plan. The
integration notes list the clusters and describe a metal-only change.

Lane size
~~~~~~~~~

A lane of 22,000 cells has about 3,400 um\ :sup:`2` of cells, and its four macros
(16.72 x 42.0 um each) have 2,809 um\ :sup:`2`. At 52% utilization the lane core needs
about 6,200 / 0.52 = 11,900 um\ :sup:`2`. The die's height is two lanes and three channels,
and its width four lanes, three channels and the two regions. For a width of twice the
height, the regions together get ``4 (H - W) + 36`` um, where W and H are the lane's width
and height. A lane about 16 um taller than it is wide (about 102 x 118 um) therefore leaves
about 100 um for the west and east regions, which hold the top's 18,000 cells at about 60%
utilization. Trial synthesis replaces these figures (see `Implementation`_).

Until release 2.1 the floorplan stage sized the lane's core from the synthesized area, flops
counted as their scan twins, at 52% utilization and an aspect ratio of 1.10, on whole sites and
an even number of rows. That gave 101.088 x 112.32 um in releases 1.1 to 2.1, and the top's
channels, tracks and pins are laid out around it. From release 3.0 the outline is fixed at that
size, 1,872 sites by 412 rows with 0.54 um of margin at the north and south edges. The 1 GHz
netlist is larger, and the sizing rule grew the lane by two rows, which broke the alignment of the
top's tracks. The floorplan stage now reports the utilization that the fixed outline gives, and
the floorplan check holds it to the window that `Implementation`_ states.

Channel tracks
~~~~~~~~~~~~~~

A 12 um channel holds about 330 M2, 250 M4 and 190 M6 horizontal tracks before power,
repeaters and pin access, about 770 in all, or about 515 after the router's derating and
the power straps. Each channel carries about half of that:

.. list-table::
   :header-rows: 1

   * - Route
     - Channel
     - Wires
   * - stream 0 bus, its take signals, queue credits
     - centre
     - about 250
   * - install bus from the north-east head
     - centre
     - about 90
   * - miss chain, from the gaps east of each column to the north-east head
     - north
     - about 85
   * - stream 1 bus and take signals of the row
     - north (top row), south (bottom row)
     - about 235 each
   * - verdict links and credits of the row
     - north, south
     - about 130 each
   * - ring hops between lanes
     - north, south
     - about 48 a hop

The lanes route on M1 to M6 only, so the top crosses them on M7, which runs north and
south, and no top signal runs east and west over a lane. The scan chains of the top row
reach their lanes' outer edges on M7 over the lanes from the south edge, so scan uses no
channel. The flow checks each channel's use at global route.

Clocking
--------

``clk`` enters at the south edge below the middle of the lane array. A top-level trunk
brings it to the eight lane ``clk`` pins in the centre channel with equal branch lengths, and
the trees of the top's own registers are padded to the lanes' latency less about 15 ps. That
small lead of the top's registers keeps the links from the lanes, which start late in the lane
and end early at the top, free of hold buffers.

The insertion cap of 595 ps from the ``clk`` port to every flop and macro clock pin holds
with the 5% late derate and the port's driving cell (about 25 ps). The nominal budget is
therefore about (595 - 25) / 1.05 = 543 ps, which the plan splits into at most 230 ps of top
trunk and 290 ps inside a lane, with SLVT clock buffers where they help. The lane tree hangs
the SRAM clock gates on the register tree (see `SRAM clock gates`_). Skew must stay within
100 ps overall and 80 ps inside a lane. Insertion and skew are measured on the flat routed top.

``ring_clk`` reaches only the ring nodes: the top's node near the south edge and each lane's
node at its outer edge. It has no insertion cap. The two clocks are asynchronous. Every
path between them passes a two-flop synchronizer or is held stable by the ring handshake. Each
is bounded by a maximum delay of one period of the receiving clock rather than cut, because
the core domain uses held ring data about two core cycles after the request is synchronized.

SRAM clock gates
~~~~~~~~~~~~~~~~

The SRAM's timing view charges the same internal energy on every clock edge, whatever its chip
enable and write enable hold. Each of a lane's four SRAMs is therefore clocked through a clock
gate of its own inside the wrapper ``ct_sram_256x64``. The gate's enable is the macro's chip
enable, and its test enable is ``scan_en``. A macro is clocked only in the cycles in which the
issue stage grants it a read or a write:

.. list-table::
   :header-rows: 1

   * - Operation
     - SRAMs clocked
   * - lookup
     - all four, for the read
   * - write-back of a hit
     - the two SRAMs of the hit way
   * - install, delete or raw write
     - all four for the read, then the two SRAMs of the written way when it writes
   * - initialization sweep
     - all four, in each of its 256 cycles

The enable is the issue arbiter's combinational grant, which also drives the chip enable. The
gate's latch checks it about one gate delay earlier than the macro does, so the gate is placed
beside its macro's clock pin.

The lane's clock tree stage takes the four gates off the clock net before it builds the register
tree, and places each gate beside its macro's clock pin. The gate's enable is checked about one
gate delay before the macro's clock edge, so the gate and the macro stay close.

SRAM clock pins
~~~~~~~~~~~~~~~

Where each SRAM clock pin stands against the registers decides three groups of paths. The write
into the SRAMs (the write-back record through the ECC encoder) gains from a later SRAM clock,
and the read into the syndrome registers loses as much. The gates' enables are checked at the
gate's clock pin, one level of the tree or more above the registers. The SRAM pins also count in
the lane's own skew: a pin later than the latest register widens it by the difference.

The offset is set from the slack of the write and the read, which one picosecond of the SRAM
clock moves in opposite directions, and it must keep the SRAM pins inside the registers' spread.
In releases 1.1 and 1.2 each gate hung on the net that drives the leaf buffer nearest its macro,
and the SRAM pins arrived 40.1 ps after the registers' mean at SS, which made the lane's skew
67.2 ps. At 850 MHz the write had about 94 ps above the project's aim of +50 ps, so release 2.0
set the offset at 8 ps, on the late side of the registers' spread, where the pins widened no skew
and kept some of the write's gain. Its pins landed 8.5 ps after the registers' mean, and the
lane's skew fell to 22.9 ps (``make sram-gates-lane`` and ``make check-clock`` on the layouts of
``c8b4681``).

At 1 GHz every path of one cycle loses 176 ps, and the offset is derived again from the slack at
1.000 ns. On the first 3.0 lane the routed SRAM pins stood 14.4 ps before the registers' mean at
SS (9.8 ps before it with placement wires). There the worst path into an SRAM (control into SRAM
B) had +57.6 ps of setup, and the worst read (SRAM B into the syndrome registers) +81.4 ps. The
two balance 11.9 ps later, about 2.5 ps before the mean routed, or about 2 ps after it with
placement wires, where the offset is set. ``SRAM_CLOCK_OFFSET`` is therefore 2 ps from release 3.0. The pins then
stand near the middle of the registers' spread. On that netlist the tree lands the same nets and
drives at 2 ps as at 8 ps, and the rebuilt levels are the same to the picosecond.

The tree lands the offset by its structure. For each gate the clock tree stage tries the two
nets above the nearest leaf buffer (the leaf's parent and its grandparent) and three drives of
the gate (LVT ICGx3, ICGx4 and ICGx5), times the macro's clock pin with placement wires at SS,
and keeps the net and drive whose arrival comes nearest ``SRAM_CLOCK_OFFSET``. A level of the
tree moves the pin by about 30 ps and a step of drive by about 10 ps.

``make sram-gates-lane`` reports the gates on the placed and on the routed lane. Clock arrivals
are late arrivals with the derates, and every figure that ends at an SRAM rests on the SRAM's
typical-only view, so it is an estimate. On the routed lane it gave these figures at SS:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0, ``c8b4681``, 850 MHz (ps)
     - Lane rebuilt at ``6cf1d70``, 1 GHz (ps)
   * - Clock arrival at the SRAMs, mean, against the registers' mean
     - 196.4 against 187.9 (+8.5)
     - 186.9 against 184.5 (+2.4)
   * - Clock arrival at the SRAMs, earliest and latest
     - 190.0 and 203.5
     - 182.2 and 190.4
   * - Clock arrival at the registers, earliest and latest
     - 180.5 and 199.6
     - 176.3 and 193.4
   * - Setup slack of the gates' enables
     - +149.4 or more
     - +85.4 or more

The gates of ``u_sram_a`` to ``u_sram_d`` are ICGx3, ICGx4, ICGx5 and ICGx5 on the lane rebuilt at
``6cf1d70``, against ICGx3, ICGx4, ICGx3 and ICGx5 in release 2.0.

Register clock gating
~~~~~~~~~~~~~~~~~~~~~

A register bank of at least 8 bits that loads in only some cycles is clocked through a clock
gate. A gate costs about as much clock power as one flop clocked in every cycle, besides its
enable logic and its area, so a narrower bank that loads often saves little. A gate's enable is
the bank's load condition OR the synchronized reset of its domain, and its test enable is
``scan_en``. Registers on ``ring_clk`` and the synchronizers stay ungated. So does a bank whose
load condition would include a top input port, because the port would then reach a gate enable
early in the tree. The two data registers of the install head are ungated for this reason from
release 3.0 (see `Speed grades`_).

Release 1.1 added the gates below. In the final netlists of release 1.1, 5,373 of a lane's 5,642
flops and 7,676 of the top's 8,173 are behind a clock gate, against 4,833 and 5,754 in release 1.0
(``make power-report``).

.. list-table::
   :header-rows: 1

   * - Level
     - Unit
     - Register bank
     - Load condition
   * - lane, top
     - ``ct_ring_regs``
     - each event counter
     - an event, a pending carry, or a clear by a ring write
   * - lane, top
     - ``ct_ring_node``
     - core-side result register
     - an access served
   * - lane
     - ``ct_lane``
     - event register
     - an event in this cycle, or one held
   * - lane
     - ``ct_lane_registers``
     - ``CONFIG`` and ``ECC_INJECT``
     - a ring write to the lane, or a lane write while an injection bit is armed
   * - lane
     - ``ct_lane_registers``
     - age epoch, and prescaler bits 14:4
     - the epoch tick, and the carry out of prescaler bits 3:0
   * - lane
     - ``ct_lane_verdict``, ``ct_lane_miss``
     - link data
     - a beat sent
   * - lane
     - ``ct_lane_queue``
     - key of the last descriptor pushed
     - a descriptor leaving the input register
   * - top
     - ``ct_dispatch``
     - the three broadcast registers
     - a descriptor sent on the bus (see `Dispatcher`_)
   * - top
     - ``ct_link_receiver``, in the miss and verdict paths
     - arrival data
     - a valid beat in a cycle in which the arrival register loads
   * - top
     - ``ct_install_fanout``
     - beat register
     - a beat sent
   * - top
     - ``perlis_ct``
     - ``SCRATCH``
     - a ring write to it

The install beat register keeps its send condition behind the gate. Its gate is also open in
reset, and without the condition the register would load in reset cycles and could bring an
unknown value to the lanes' install inputs.

Speed grades
------------

From release 3.0 each level has one layout, which is signed off at two speed grades. Both levels
are synthesized and laid out with ``clk`` at 1.000 ns, and the same databases are judged at each
grade with that grade's core period. ``ring_clk`` and the shift clocks stay at 10 ns at both
grades.

.. list-table::
   :header-rows: 1

   * - Grade
     - ``clk``
     - Sign-off configurations
     - Design files
   * - 850 MHz
     - 1.176 ns
     - ``ct_lane``, ``perlis_ct``
     - ``designs/ct_lane.json``, ``designs/perlis_ct.json``
   * - 1 GHz
     - 1.000 ns
     - ``ct_lane_1ghz``, ``perlis_ct_1ghz``
     - ``designs/ct_lane_1ghz.json``, ``designs/perlis_ct_1ghz.json``

Both grades include the same locked limits and name their modes ``func`` and ``shift``, so that the
locked clock and port entries bind in both. The 1 GHz configurations add a goal on ``period_ns``
of at most 1.0. Each top's lane macro names the sign-off run of its own grade's lane, and the
top's levels check and its power read that run. Every other target of this specification holds
at both grades in its own unit: uncertainty, insertion, skew and port budgets in ps, the SLVT
share, excluded cells, static drop, utilization, channel width, chain length, throughput and
latency in cycles, and the power goals of 19.5 mW a lane and 170 mW for the block, each measured
at its grade's period.

Core period
~~~~~~~~~~~

The core period is one variable, ``CORE_PERIOD_PS``, in ps and without a default. The constraints
of both levels read it and stop when it is missing or is neither 1176 nor 1000, so that no step
can be timed at a grade that it did not name. In ``shift`` the constraints set ``clk`` to 10 ns
whatever the variable holds.

.. list-table::
   :header-rows: 1

   * - Step
     - Period
     - Given by
   * - synthesis, every layout stage and its reports, the lane's setup check, the abstracts and
       timing views
     - 1000 ps
     - the flow's grade in the Makefile (``FLOW_GRADE``)
   * - sign-off timing sessions
     - the configuration's grade
     - the mode file of the grade (``signoff/ct_lane.modes_850mhz.toml``,
       ``signoff/ct_lane.modes_1ghz.toml`` and the same for ``perlis_ct``), which sets
       ``CORE_PERIOD_PS`` as a mode variable
   * - testbench and power check
     - the configuration's grade
     - ``period_ns`` and ``target_ns`` of the grade's design file
   * - the project's checks of the flat routed top and of the sign-off runs
     - each grade in turn
     - make, which runs each such check once for each grade
   * - hand-off constraints
     - each grade
     - make, which writes one SDC for each grade and mode

Port budgets
~~~~~~~~~~~~

The top's port budgets are absolute and stay the same at both grades, because the parser, policy
and flow-setup blocks do not get faster with this one. Each counts from the mean clock arrival at
the block's registers. A port's path inside the block keeps the period less the setup uncertainty
of 35 ps and the budget:

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget
     - Inside the block at 850 MHz
     - Inside the block at 1 GHz
   * - descriptors, readies included
     - 470 ps
     - 671 ps
     - 495 ps
   * - verdicts
     - 590 ps
     - 551 ps
     - 375 ps
   * - install
     - 640 ps
     - 501 ps
     - 325 ps
   * - miss
     - 640 ps
     - 501 ps
     - 325 ps
   * - register ring, on ``ring_clk``
     - 4.5 ns
     - 5.465 ns
     - 5.465 ns

Sign-off's ``clocks`` check holds every register on a port's path within 5% of the period of the
mean clock arrival at every corner on ASAP7, which is 58.8 ps at 850 MHz and 50 ps at 1 GHz, so
the 1 GHz grade binds.

Lane link budgets
~~~~~~~~~~~~~~~~~

Every link between the top and a lane is registered at both ends (see `Dispatcher`_), and the
lane's constraints give its ports a budget on ``clk`` from the lane's mean clock arrival: one
figure for every link input and one for every link output. The budget is the top's share of the
link. For an input that is the skew between the lane's mean and the top's launching register,
that register's delay and the wire, and for an output the same skew, the wire and the setup of
the top's capturing register. The lane keeps the rest of the period, less the uncertainty.

The top's share is a figure in ps that does not depend on the period, and one top layout gives
one share for each link, so one pair of budgets serves both grades. ``scripts/link_budgets.tcl``
(``make link-budgets``) measures the shares on the routed top read flat with the lanes' netlists,
each from that lane's own mean clock arrival at its flops. For an input the share is the latest
arrival at the lane's first cell inside the pin, and for an output the period less the
uncertainty less the required time at the lane's driver of the pin. The worst share over the
eight lanes is the top's figure, and the check fails where it exceeds the pair.

.. list-table::
   :header-rows: 1

   * - Link ports
     - Pair until release 2.1
     - First 3.0 top
     - Pair from release 3.0
     - Top of ``6cf1d70``
     - Left to the lane at 1 GHz
     - Left to the lane at 850 MHz
   * - inputs
     - 560 ps
     - 568.5 ps (``u_lane0``)
     - 580 ps
     - 550.2 ps (``u_lane4``)
     - 385 ps
     - 561 ps
   * - outputs
     - 700 ps
     - 621.8 ps (``u_lane4``)
     - 640 ps
     - 585.8 ps (``u_lane4``)
     - 325 ps
     - 501 ps

The shares were measured at SS, and each was the same at 1,176 and 1,000 ps. On the first routed
top of 3.0, laid out from the sources of ``0e4ecdf`` with the earlier pair, the top needed 8.5 ps
more than the input budget of 560 ps, and at 1 GHz an output budget of 700 ps would have left the
lane 265 ps. The pair of 3.0 is those shares rounded up to the next 20 ps, 580 ps in and 640 ps
out. It is written once in the lane's constraints (``link_input_budget`` and
``link_output_budget``) and once in the lane's port settings (``signoff/ct_lane.ports.toml``),
which both lane configurations include, so the lane is judged against the same pair at both
grades. The top laid out against it at ``6cf1d70`` takes 550.2 and 585.8 ps, 29.8 and 54.2 ps
inside the pair.

RTL changes
~~~~~~~~~~~

Both levels were first laid out at 1 GHz from the sources of release 2.1 with the challenge rule
folded in (run record "Trial at 1 GHz"). The lane closed without a change, with +39.3 ps of setup
in the trial's sign-off timing at 1.000 ns. Read flat, the top missed by 19.5 ps in ``func`` at
SS, and every failing path started at an input port of the top. Two causes added up on those
paths. The port budgets count from the mean clock arrival, which read flat includes the lanes'
registers that the top's tree leads by design. And the hold repair of the top alone had put up
to five buffers in series behind ``install_data``, because the install head's registers hung
behind clock gates and were clocked later than the top's mean at FF. The RTL changes of 3.0 are
the two that the flat report calls for, both at the top:

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
     - Flat report of the trial (``func``, SS)
   * - The install head's two data registers are ungated. Each takes ``install_data`` on every
       cycle in which its entry could accept a message, a condition of registered state alone
       (see `Verdict path`_).
     - ``install_valid`` was part of both entries' gate enables, and ``install_data`` reached
       registers behind those gates and their hold buffers.
     - ``install_data`` to the head entry's data -19.5 ps and to the second entry's data
       -18.9 ps, ``install_valid`` to the second entry's gate enable -8.2 ps
   * - The reorder buffer releases into an output skid of two verdicts, and a verdict's slot
       returns to the dispatcher on the second edge after the verdict enters the output register
       (see `Verdict path`_).
     - ``verdict_ready`` decided the release, and so reached the head pointers.
     - ``verdict_ready`` to the head pointers -4.0 ps

With both changes the trial's top passed flat timing at 1.000 ns in every session, with +8.3 ps
of setup in ``func`` at SS and +0.2 ps of hold at FF, and the hold buffers in series at the top's
inputs fell from 860 to 564. On the layouts of ``6cf1d70`` the flat check at 1.000 ns gives
+18.4 ps of setup (``func``, SS, at ``u_install_fanout.head_data[11]``) and +3.0 ps of hold (FF).
Flop sizing and SLVT were not needed on these paths. The lane changes that had been foreseen for
1 GHz, a replicated ``match_near`` and larger launch flops, were not made, because no 1 GHz report
calls for them.

The locked testbench passed all 12 runs on the changed RTL, with a throughput of 1.8665
descriptors a cycle, 0.5 for one session and an uncontended latency of 12 cycles. The latency
stays 12 edges at both grades, because a released pair goes straight to the output register when
the verdict port is free. The two-cycle loop of the window check and the state update stays two
cycles, because the lane's RTL does not change.

Power
-----

Each lane has its own grid up to M6, with its supply pins on M6. The top adds a mesh on M8
and M9 and joins the lanes through M7, with extra M7 straps over the SRAM columns. IR analysis
uses 3 mW for each SRAM macro. The 2% static drop limit is shared between the levels because
their drops add: 0.3% inside a lane and 1.7% at the top. At the typical corner's 0.7 V that is
2.1 mV and 11.9 mV. The top's supplies are fed at the chip's bump positions, which the
integration notes state. M8 and M9 carry power alone, a ``VSS`` and ``VDD`` strap pair every
5.4 um on each, laid out from the bump plan so that every pad covers three straps of its own
net on both layers.

Power goals
~~~~~~~~~~~

Release 1.1 lowers the block's power at the clock, function, outline and targets of release 1.0.
Power is counted as in release 1.0: the sign-off power figure ``power_mw``, with the activity of
the testbench's ``workload`` run and 3 mW for each SRAM macro, and at the top with each lane
counted at the lane's figure.

.. list-table::
   :header-rows: 1

   * - Level
     - Release 1.0
     - Goal of release 1.1
   * - ``ct_lane``
     - 24.68 mW
     - at most 19.5 mW
   * - ``perlis_ct``
     - 210.5 mW
     - at most 170 mW

The release 1.0 figures come from its sign-off runs, as ``make power-report`` divides them by
class of cell. Of the lane's 12.68 mW of cells, its four SRAMs drew 9.72 mW, because their
timing view charges the clock energy on every edge. The SRAM clock gates (see `SRAM clock
gates`_) therefore give most of the saving, and register clock gating (see `Register clock
gating`_) adds to it. With the SRAM clock gates alone, the sign-off power check gave 17.83 mW on the
first routed lane with ICGx4 gates. The release build of 1.1 gave 17.07 mW a lane and 145.92 mW
for the block (run record *Release 1.1 sign-off and hand-off*).

Cell list
---------

The fab's yield review approved a reduced library. A script derives the excluded cells from
the installed Liberty files at build time and only removes cells:

- Every cell with a fractional drive strength, that is a drive suffix with a ``p``
  (``xp33``, ``xp5``, ``xp67``, ``x1p5``, ``x2p67``, ``x5p33`` and so on), is excluded. The
  fillers stay. The HB hold buffers and the fractional ``CKINVDC`` and ``ICG...DC`` cells
  fall under this rule.
- Every AND-OR or OR-AND gate with three legs of three inputs (``AO333``, ``AOI333``,
  ``OA333``, ``OAI333``) is excluded.
- Every SLVT flop, latch and clock gate is excluded. SLVT combinational cells and clock
  buffers stay.

Synthesis, every repair step, hold buffering and every ECO use the list, and a project script
counts excluded cells in every netlist and routed database. SLVT cells may be at most 35% of
the instances at the routed top.

Scan
----

The modes are ``func`` and ``shift``. Every flop becomes an SDFH scan flop, whose QN output
inverts the chain. Chains hold at most 400 flops, stay in one partition and one clock
domain, and never end on a synchronizer's first stage. Each lane has 20 chains: 0 to 18 on
``clk`` and 19 on ``ring_clk``. The top has 32 of its own, 0 to 30 on ``clk`` and 31 on
``ring_clk``, and passes each lane's chains to its own ports. Trial synthesis gave 5,642
flops a lane and 8,088 at the top, so the chains hold about 300 and 270 flops and leave room
below the limit of 400. Clock gates are ICG cells with their test enable on
``scan_en``. In shift mode both clocks run at 10 ns and every port has 4.5 ns.

Protocol models
---------------

The lane protocol is model-checked. Four Murphi models in ``model/`` describe it at the
smallest size at which requests collide, and the rumur model checker explores every state
that they can reach. The message model follows one set of the session cache with two
sessions, at the level of lookups, verdicts, misses, installs, deletes and write-backs.
The pipeline model follows the lane cycle by cycle from the queue head to the output FIFOs.
Two small models cover the links on either side of the lane, the dispatcher's collision and
credit rule and the ring node's handshake with the core domain.

.. list-table::
   :header-rows: 1

   * - Model
     - What it follows
     - Size
   * - ``set_messages.m``
     - lookups with their verdicts and misses, installs and duplicate installs, deletes,
       write-backs, ECC repair and forwarding from the in-flight table, on one set
     - 2 sessions, 2 ways, queue of 2, 3 operations in flight, 2 install messages,
       FIFOs of 2
   * - ``lane_pipeline.m``
     - the input register and queue head, the issue arbiter, the hold of the same set and
       signature, the install set lock, the in-flight table with youngest-match forwarding,
       the SRAM port with writes five cycles after issue, the verdict and miss FIFOs with
       their room rule, stalling outputs and the flow-setup engine, cycle by cycle
     - 2 sessions in one set and lookups of other sets, 2 ways, queue of 2, FIFOs of 4,
       install buffer of 1
   * - ``dispatch_order.m``
     - both skid buffers, arrival order, and the oldest-first collision and credit rule
     - 2 streams of 2 entries, 2 lanes
   * - ``ring_handshake.m``
     - one ring node, its four-phase handshake through two-flop synchronizers, the busy
       status, core reset and ring reset
     - 1 node, 2 requests

Run ``make model`` to check them. The target installs nothing and stops at once when
``rumur`` is missing (install the Debian package ``rumur``). Each model is translated by
rumur, compiled with ``cc -O2 -mcx16`` and run with a limit of five minutes. The correct
models run on two threads and must report no error. Every model also carries the faults
that it must find, selected by its ``FAULT`` constant. ``make model`` runs each of them on
one thread, so that its counterexample repeats exactly, and expects it to break one named
property. Any other error, a missing error and a time-out all fail the run. The run ends
with a count of passed and failed variants and is not part of CI.

Properties
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Class
     - Property
     - Checked in
   * - Ownership
     - A session is in at most one way.
     - message, pipeline
   * - Ownership
     - An install or delete never takes a way that has a write in flight.
     - message, pipeline
   * - Data
     - A lookup hits exactly when its session has a record, and it sees the newest record
       of its session, by forwarding where that record is still in flight.
     - message, pipeline
   * - Data
     - No write-back and no ECC repair rolls a record back.
     - message, pipeline
   * - Data
     - An install that finds its session's valid record leaves it unchanged, and an install
       never evicts a live record while a way is invalid or holds a double-bit error.
     - message, pipeline
   * - Data
     - A write-back or delete reaches only a way that holds its session. Any other write
       that a way receives is an error.
     - message, pipeline
   * - Data
     - When nothing is in flight, the set holds the newest record of every session that has
       one, and no other.
     - message, pipeline
   * - Order
     - One session's packets get their verdicts in arrival order.
     - message
   * - Order
     - Each lane receives its descriptors in arrival order, and two descriptors never reach
       one lane in one cycle.
     - dispatcher
   * - Loss
     - No verdict, miss message or queue entry is lost.
     - pipeline
   * - Rate
     - A session whose last two lookups issued two cycles apart issues its next lookup two
       cycles after the last, while the outputs keep up (at most one verdict and no miss
       waiting).
     - pipeline
   * - Progress
     - An install issues within ten cycles of reaching the head of the install buffer, and
       within six when the lane has no traffic to other sets.
     - pipeline
   * - Progress
     - The set can always drain, and no state is without a way out. In the pipeline model
       the lane also moves at least once in seven cycles while its outputs are taken.
     - message, pipeline
   * - Progress
     - The oldest waiting descriptor goes when its lane has credit.
     - dispatcher
   * - Ring
     - No ring access runs twice, an access answered without error ran exactly once, and a
       node is idle again within eight ring cycles of taking a request.
     - ring

Data is abstract. A record is named by its session and by how many writes of that session
were ordered after it, so the newest record of a session has lag 0. The reference that
the models check against orders every operation at its issue, which is the order that the
lane must keep.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

- The window check and the TCP state machine. Every hit writes a new record, as every
  write-back does because it refreshes the age.
- Signatures, set indexes and hashing. Two sessions share one set, and the lookups of other
  sets in the pipeline model never repeat a signature and always hit.
- Raw writes, which may put one session in both ways on purpose, and eviction of a live
  record by age, which needs a third session in the set.
- The initialization sweep. The models start after it with both ways invalid.
- ECC in the pipeline model, and storage errors while operations are in flight in the
  message model. The message model injects single-bit and double-bit errors only while the
  set is idle.
- Deletes together with lookups of other sets. With both, the pipeline model ran past five
  minutes (12.4 million states after 300 s and still growing), so ``make model`` checks it
  twice, once with lookups of other sets and no deletes and once with one set and deletes.
- Tag wrap-around in the dispatcher, the reorder buffer, the verdict arbiter, the miss merge
  and the install beats. A lane's queue depth is 2, not 8, and its credit returns in the
  cycle in which the entry leaves.
- Counters, the age epoch and the error injection register.

What the models had to decide
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- An operation that issues at edge t reads the SRAMs at t, compares at t + 2, runs its
  window check in the cycle before t + 3, registers its new record at t + 4 and writes at
  t + 5, when its verdict also enters the verdict FIFO. Its in-flight entry stays until
  edge t + 6.
- A consumer issued two cycles after its producer takes the producer's record in its
  window check. A consumer three or four cycles behind takes it at its compare, because
  the entry leaves at t + 6.
- The room rule counts the registered FIFO occupancy and every lookup issued in the last
  five cycles, the one that writes in this cycle included.
- The install lock counts every operation of the set issued in the last five cycles. A
  waiting install blocks lookups of its set only, so lookups of other sets keep issuing.
- The flow-setup engine holds one message, takes a miss only when it holds none, and may
  install or delete either session at any time. The lane's install buffer holds one
  message.
- The message model resolves and writes operations in issue order, and an operation's
  producers are the older operations whose write had not happened at its read.
- The ring model lets the core clock run at least twice as fast as the ring clock, holds
  each reset for its minimum pulse, and does not judge the status of an access that a ring
  reset interrupts, because such an access is lost.
- rumur's own liveness check did not finish on the pipeline model within five minutes, so
  the pipeline model counts cycles without progress instead, besides rumur's check for a
  state without a way out.

Results
~~~~~~~

``make model`` passed all 32 variants in 15 min 50 s.

.. list-table::
   :header-rows: 1

   * - Model
     - Configuration
     - States
     - Time (s)
     - Result
   * - ``set_messages.m``
     - as given
     - 5,836,712
     - 160
     - no error
   * - ``lane_pipeline.m``
     - lookups of other sets, no deletes
     - 6,825,671
     - 138
     - no error
   * - ``lane_pipeline.m``
     - one set with deletes
     - 5,759,693
     - 121
     - no error
   * - ``dispatch_order.m``
     - as given
     - 165
     - 0
     - no error
   * - ``ring_handshake.m``
     - as given
     - 5,738
     - 0
     - no error

Three figures came out of the runs, and the variants ``install_bound_of_8``,
``one_set_install_bound_of_4`` and ``fifo_depth_of_3`` show that each is the tightest that
passes. The install bound of six cycles that the lane pipeline section states holds only
when the lane has no traffic to other sets.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Reason
   * - Cycles from an install reaching the head of the install buffer to its issue
     - at most 10
     - The operations of its set drain in five cycles, but the write-backs of other sets'
       lookups that issued meanwhile can hold the SRAM port for four more. The model's
       ``INSTALL_BOUND`` counts the nine cycles of waiting.
   * - Same, when the lane has no traffic to other sets
     - at most 6
     - Nothing of its set issues after the install arrives, and nothing else writes.
   * - Entries in the verdict FIFO and in the miss FIFO
     - at least 4
     - One session at full rate has two lookups in flight and one verdict waiting when its
       next lookup needs room. With three entries it loses its slot even when a verdict is
       taken every cycle.

Counterexamples
~~~~~~~~~~~~~~~

Each seeded fault gives the counterexample below, which is the shortest that the checker
finds. Sessions are A and B, and cycles count from the first issue of the sequence. Each
sequence is a testbench test.

.. list-table::
   :header-rows: 1

   * - Fault
     - Property broken
     - Sequence
   * - In-flight entry leaves at its write (message model, DR-2)
     - a lookup sees a stale record
     - A is cached in way 0. Lookups P1 and P2 of A issue one after the other. P1 writes
       before P2 compares, and its entry leaves the table at that write. P2 uses the record
       it read before P1's write.
   * - Install without the set lock (message model, DR-5)
     - a lookup misses the newest record of its session
     - A misses and the engine installs it. The next packet of A issues while the install
       is in flight, reads the set before the install's write and misses.
   * - Install ignores the signature (DR-5)
     - a session is in at most one way
     - Two packets of A miss, so the engine sends two installs of A. The first writes way 0.
       The second takes the invalid way 1, and A is in both ways.
   * - Install rewrites the record it finds (DR-5)
     - an install that finds its session's record changes it
     - As above, but the second install finds A in way 0 and writes its own record over it,
       which would discard every update that A received between the two installs.
   * - ECC repair of the other way (DR-6)
     - an ECC repair rolls a record back
     - A is in way 0 with a single-bit error, B in way 1. Lookups of A and of B issue back to
       back. A's write-back stores A's new record, and then B's write-back repairs way 0
       with the old copy of A that it read.
   * - Double-error way kept as valid with its garbage age (DR-6)
     - an install evicts a live record while a way is free
     - Way 0 has a double-bit error and A is installed in way 1. B misses, and its install
       takes way 1 because the garbage age of way 0 looks newer, which evicts A.
   * - Deletes do not lock the set (DR-5)
     - an install or delete takes a way that has a write in flight
     - A misses and its install is in flight to way 0. A delete of A issues before the
       install's write and takes way 0 as well.
   * - Installs wait for room in the miss FIFO (DR-4)
     - deadlock
     - Two packets of A miss and fill the miss FIFO. The engine fills the install buffer
       with two deletes. The deletes wait for miss FIFO room, the engine cannot take a miss
       while the install buffer is full, and lookups wait behind the deletes.
   * - In-flight entry leaves at its write (pipeline model, DR-2)
     - a lookup sees a stale record
     - A is installed. P1 of A issues at cycle 0 and hits. P2 of A issues at cycle 4 and
       reads the old record. P1 writes at cycle 5 and leaves the table, so P2's compare at
       cycle 6 finds no producer.
   * - Write distance of six (DR-3)
     - a session at full rate loses its issue slot
     - A lookup of another set issues at cycle 0 and lookups of A at cycles 2 and 4. At
       cycle 6 the other set's write takes the port, and A's next lookup waits. A session
       alone loses the same cycle to its own write-back and settles at three packets in
       seven cycles.
   * - No hold of the same set and signature
     - a forwarded record is not ready for the window check
     - A is installed, and two packets of A reach the issue stage in consecutive cycles.
       The second issues at cycle 1, and its window check in cycle 3 needs the first
       packet's new record, which is registered only at cycle 4.
   * - Install without the set lock (pipeline model, DR-5)
     - a lookup misses the newest record of its session
     - A misses and its install issues at cycle 0. A packet of A issues at cycle 1, reads
       the set before the install's write at cycle 5 and misses.
   * - A waiting install does not block lookups of its set
     - an install waits longer than its bound
     - A delete of A waits at the head of the install buffer while packets of A arrive
       every five cycles. Each lookup restarts the delete's five-cycle window, so it never
       issues.
   * - Room for one lookup instead of all in flight (DR-4)
     - a verdict is lost
     - The verdict output stalls. Lookups of A and B issue in five consecutive cycles, each
       with room for itself, and the fifth verdict finds the four-entry FIFO full.
   * - Installs wait for room in the output FIFOs (DR-4)
     - an install waits longer than its bound
     - The verdict output stalls. Lookups of A and B issue in four consecutive cycles, and
       a delete that arrives meanwhile waits for FIFO room past its bound. A flow-setup
       engine that holds ``miss_ready`` low until its install is taken then stops the lane
       for good.
   * - The hold compares with the last lookup, not the previous cycle's
     - the lane stops although its outputs drain
     - A misses and is installed. The next packet of A reaches the head and is held for
       good, because the last lookup was of A, many cycles earlier.
   * - The queue credit ignores the input register
     - the lane queue overflows
     - A delete holds the set while packets of A arrive in three consecutive cycles. The
       dispatcher sends the third while the queue holds one packet and the input register
       another, and the third then finds the queue full.
   * - Room checked in the verdict FIFO only (DR-4)
     - a miss message is lost
     - The engine stops taking misses while verdicts are taken. Lookups of A and B, which
       all miss, issue in consecutive cycles after an earlier miss, and the fifth miss
       finds the four-entry miss FIFO full.
   * - The install always takes way 0 when it does not find its session (DR-5)
     - an install evicts a live record while a way is free
     - A is installed in way 0. B misses, and its install writes way 0 although way 1 is
       invalid.
   * - Round-robin collision rule (DR-1)
     - a lane receives its descriptors out of arrival order
     - Stream 1 accepts A0, and a cycle later stream 0 accepts A1 for the same lane. When
       the lane has credit, the pointer favours stream 0 and A1 reaches the lane first.
   * - Heads compared, waiting entries not (DR-1)
     - a lane receives its descriptors out of arrival order
     - Stream 0 holds B0 for a lane without credit and then A0. Stream 1 accepts A1. When
       lane A has credit, A1 goes ahead of A0.
   * - Both heads wait for both credits
     - the oldest descriptor waits although its lane has credit
     - Stream 0 holds A0 and stream 1 the younger B0. Lane A has credit and lane B has
       none, and A0 waits.
   * - Core reset clears the handshake flops (DR-7)
     - a ring access runs twice
     - A write is taken, runs in the core domain and is acknowledged. A core reset clears
       the acknowledge while the request is still high, and after the reset the core side
       runs the write again.
   * - Node takes a frame while busy (DR-7)
     - a taken access is lost without an error
     - A frame is taken, and a second frame reaches the node before the core domain has
       seen the first request. It replaces the held request, and the first access is lost.

Checks that no seeded fault breaks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The checks below guard against faults that none of the variants contains, so no run has
seen them fail yet. Each needs a variant of its own before the models are taken as
complete.

.. list-table::
   :header-rows: 1

   * - Model
     - Checks
   * - message, pipeline
     - a write-back rolls a record back, a write-back or delete reaches a way without its
       session, a lookup hits a session that has no record, a lookup takes or forwards
       another session's record, an install or delete takes a way that a lookup in flight
       will write, and the invariant on an idle set
   * - message
     - a session's packets are processed out of arrival order, an ECC repair reaches a way
       that no longer holds the record, an install rolls its session's record back
   * - pipeline
     - a session is in at most one way, an install overwrites its own session's record, an
       install or delete takes a way that has a write in flight, an install finds no free
       way
   * - dispatcher
     - two descriptors for one lane in one cycle
   * - ring
     - an access runs after its request ended, an access that ran is answered with an
       error, an access answered without error did not run once, a node stays busy longer
       than its bound

The liveness property of the message model was seen to fail once, on the
``install_needs_room`` variant with rumur's own check for a state without a way out
switched off. ``make model`` keeps that check on, and the variant fails on it instead.

Implementation
--------------

Trial synthesis at the slow corner with the cell list gave these sizes:

.. list-table::
   :header-rows: 1

   * - Level
     - Planned cells
     - Synthesized cells
     - Flops
   * - ``ct_lane``, queue depth 8
     - 22,000
     - 14,689 with 4 macros
     - 5,633
   * - ``ct_lane``, queue depth 4
     - 22,000
     - 13,219 with 4 macros
     - 4,597
   * - ``perlis_ct``, own logic
     - 18,000
     - 26,324
     - 9,402

``LANE_QUEUE_DEPTH`` is therefore 8: a shallower queue takes the lane further from its planned
size, and the throughput figure holds only at depth 8. Two credits instead of four on each
lane's miss link then took 1,296 flops from the top. In release 2.0 synthesis gives the lane
14,876 cells and the top 23,682, and the routed top holds 189,269 logic cells with every lane
counted and the spare cells included, against the planned 194,000 (sign-off ``size`` and ``make
check-vt`` on the layouts of ``c8b4681``).

The lane's utilization is counted on the placed scan netlist: the area of every standard
cell that synthesis and scan insertion produced, the tap cells and the four SRAMs, over the
core area, after global placement and before timing repair. It must lie within one point of 52%.
Until release 2.1 the core was sized to it. From release 3.0 the outline is fixed (see
`Lane size`_), and ``make check-floorplan-lane`` holds the figure to the window: 52.7% with the
spare cells on the lane rebuilt at ``6cf1d70``. Port buffers and placement repair add about one
point, and the clock tree and hold repair another, so the routed lane (fill and decap left out)
stands near 55%.

The RTL is frozen at commit ``3e18a7e``. A later change to the RTL needs a reason from a
report, a review or a failing test, and its commit names it. The RTL changes of release 1.1,
the clock gates and the loading of the broadcast registers, follow from the power report of
release 1.0 (see `Power goals`_). Those of release 3.0, at the install head and the reorder
buffer, follow from the flat timing of the trial at 1 GHz (see `RTL changes`_).

Release 1.2 change
~~~~~~~~~~~~~~~~~~

The reset rule of release 1.2 was a change to the signed-off 1.1 layout. ``rtl/`` and ``tb/``
stayed those of release 1.1, the RTL and testbench changes were patches that the build applied
to a copy, and a scripted ECO edited the routed 1.1 lane. Release 1.2 builds from its release
commit ``c54b8a2``.

Release 2.0
~~~~~~~~~~~

Release 2.0 is the next base layout of both levels. The two 1.2 patches are folded into ``rtl/``
and ``tb/``, and the folded files equal, byte for byte, the copies that the 1.2 release build
patched (``runs/fold_2_0.txt``). ``tb/`` equals the locked testbench, which is the 1.2 bench. The
RTL is otherwise that of release 1.2. The layout adds the spare clusters (see `Spare cells`_),
places the lane's SRAM clock pins inside the registers' spread (see `SRAM clock pins`_), and
gives the reorder buffer a region at the verdict pins (see `Reorder buffer region`_). Levels,
clocks, modes, ports, partitions, budgets and the outline rule are those of release 1.x.

Release 2.1 change
~~~~~~~~~~~~~~~~~~

Release 2.1 adds the challenge verdict (see `Challenge rule`_) as a change in the metal layers
alone on the routed 2.0 lane, made with the spare cells of its clusters (see `Spare cells`_).
``rtl/`` and ``tb/`` stay those of release 2.0, so that make still rebuilds the 2.0 layouts. The
RTL and testbench changes are patches in ``eco/``, which the build applies to copies of ``rtl/``
and ``tb/`` under ``build/eco/``. The RTL patch adds the result code and the challenge term of
the state update. The testbench patch brings the reference model to the rule and adds the
challenge cases and the state-drop counter's carry to the ``rules`` run. The top keeps the
layout of 2.0 and is signed off again with the changed lane's views.

Release 3.0 change
~~~~~~~~~~~~~~~~~~

Release 3.0 is a faster speed grade and the next base layout of both levels (see
`Speed grades`_). The two 2.1 patches are folded into ``rtl/`` and ``tb/``, and the folded files
equal, byte for byte, the copies that the 2.1 release build patched (``runs/fold_2_1.txt``).
``tb/`` equals the locked testbench, which is the 2.1 bench, and the ECO stage, its configurations
and its checks have left the tree. The RTL changes are those of the install head and the reorder
buffer (see `RTL changes`_), and no verdict changes. The layout keeps the spare clusters, the
structure of the SRAM clock gates and the reorder buffer's region of release 2.0. Its settings
change in four places. The lane's outline is fixed (see `Lane size`_), and the SRAM clock offset
is 2 ps (see `SRAM clock pins`_). The top's timing repair aims at 20 ps of setup in place of
110 ps, at which the repair of a 1 GHz top stopped with the miss over 4% of the period, and the
hold branch of ``verdict_ready`` is gone (see `Reorder buffer region`_). The lane's link budgets
are 580 and 640 ps in place of 560 and 700 ps (see `Lane link budgets`_). The challenge for an
in-window RST that is not exact is left for a later change of the function. Releases 2.1, 2.0,
1.2 and 1.1 build from their release commits.

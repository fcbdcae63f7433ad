Perlis-CT interface
===================

This document lists what you see at the ports and registers of ``perlis_ct`` and of its lane
partition ``ct_lane``. The rules behind them are in the Perlis-CT specification. Release 2.0
is a new layout of release 1.2's function, and nothing at the ports or in the registers differs
from 1.2 in functional operation. The spare cells of 2.0 are tied off, and only their flops show,
in scan shift, as extra bits of some chains (integration notes, "Scan"). Release 2.1 changes one
group of verdicts: a SYN or SYN-ACK that hits a session in ESTABLISHED, FIN_WAIT_O, FIN_WAIT_R or
LAST_ACK gets result CHALLENGE (5) where 2.0 gave DROP_STATE (4) (see `SYN verdicts`_). Every
other verdict, port and register behaves as in 2.0. Release 3.0 is a new layout of the 2.1
function, signed off at two speed grades (see `Clocks and budgets`_). Its verdicts, ports and
registers are those of 2.1. While ``verdict_ready`` is low its reorder buffer fills an output skid,
so after a stall the verdicts can be paired into the two slots otherwise than in 2.1, and never
in another order (see `Verdict port`_).

Every valid and ready pair transfers on a rising edge of its clock at which both are high.
Once valid is high it stays high, with its data unchanged, until the transfer or a reset.
Ready may change at any time. The block's own ready outputs come from flops, gated only by a
reset synchronizer's second flop, so they change only at clock edges.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     -
     - south
     - core clock, 850 MHz or 1 GHz by speed grade
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - south
     - core reset, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - south
     - ring clock, 100 MHz
   * - ``ring_rst_n``
     - in
     - 1
     - asynchronous
     - south
     - ring reset, active low
   * - ``desc0_valid``, ``desc1_valid``
     - in
     - 1
     - ``clk``
     - west
     - descriptor valid, streams 0 and 1
   * - ``desc0_ready``, ``desc1_ready``
     - out
     - 1
     - ``clk``
     - west
     - descriptor ready
   * - ``desc0_data``, ``desc1_data``
     - in
     - 224
     - ``clk``
     - west
     - descriptor
   * - ``verdict_valid``
     - out
     - 2
     - ``clk``
     - east
     - bit 0: slot 0 (older) valid; bit 1: slot 1 valid, only with bit 0
   * - ``verdict_ready``
     - in
     - 1
     - ``clk``
     - east
     - both slots are taken when high
   * - ``verdict_data``
     - out
     - 48
     - ``clk``
     - east
     - slot 0 in bits 23:0, slot 1 in bits 47:24
   * - ``install_valid``
     - in
     - 1
     - ``clk``
     - north
     - install message valid
   * - ``install_ready``
     - out
     - 1
     - ``clk``
     - north
     - install ready
   * - ``install_data``
     - in
     - 160
     - ``clk``
     - north
     - install message
   * - ``miss_valid``
     - out
     - 1
     - ``clk``
     - north
     - miss message valid
   * - ``miss_ready``
     - in
     - 1
     - ``clk``
     - north
     - miss ready
   * - ``miss_data``
     - out
     - 160
     - ``clk``
     - north
     - miss message
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - south
     - ring frame valid
   * - ``ring_in_ready``
     - out
     - 1
     - ``ring_clk``
     - south
     - ring frame taken when high with valid
   * - ``ring_in_data``
     - in
     - 47
     - ``ring_clk``
     - south
     - ring frame
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - south
     - ring frame valid, never held off
   * - ``ring_out_data``
     - out
     - 47
     - ``ring_clk``
     - south
     - ring frame
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 192
     -
     - south
     - chain inputs: 31:0 the top's own (0 to 30 on ``clk``, 31 on ``ring_clk``), 32 + 20i to
       51 + 20i lane i's
   * - ``scan_out``
     - out
     - 192
     -
     - south
     - chain outputs, numbered as ``scan_in``

``ring_out_valid`` has no ready. You must take every frame that leaves the ring.

Clocks and budgets
------------------

The block is signed off at two speed grades from one layout, and only the core clock's period in
``func`` differs between them.

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode
     - 850 MHz grade
     - 1 GHz grade
   * - ``clk``
     - ``func``
     - 1.176 ns
     - 1.000 ns
   * - ``ring_clk``
     - ``func``
     - 10 ns
     - 10 ns
   * - ``clk`` and ``ring_clk``
     - ``shift``
     - 10 ns
     - 10 ns

A port's budget is its delay outside the block, counted from the mean arrival of its clock at the
block's registers, and it is the same at both grades. For an input it is the latest arrival of the
signal at the pin, and for an output the time that the signal may take from the pin to your
register. The minimum delay is 0 for every port. Every input is driven by ``BUFx4_ASAP7_75t_R``
and every output drives 4 fF.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - ``func``
     - ``shift``
   * - descriptors
     - ``desc0_*``, ``desc1_*``, readies included
     - ``clk``
     - 470 ps
     - 4.5 ns
   * - install
     - ``install_*``
     - ``clk``
     - 640 ps
     - 4.5 ns
   * - verdicts
     - ``verdict_*``
     - ``clk``
     - 590 ps
     - 4.5 ns
   * - miss
     - ``miss_*``
     - ``clk``
     - 640 ps
     - 4.5 ns
   * - register ring
     - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 4.5 ns
     - 4.5 ns
   * - scan chains
     - ``scan_in``, ``scan_out``
     - ``clk``, or ``ring_clk`` for the ring chains
     - not timed
     - 4.5 ns

Verdict port
------------

``verdict_valid`` and ``verdict_data`` change only at an edge at which the port is free, that is
where ``verdict_valid[0]`` is low or ``verdict_ready`` is high. Both slots transfer together, slot
0 is the older, and slot 1 is valid only with slot 0. Verdicts leave in the order in which the
descriptors were accepted over both streams, stream 0 first when both are accepted on one edge.

While the port is held, the block keeps one more pair in an output skid. It takes that pair in
the first held cycle in which a verdict is waiting: the oldest waiting verdict, and the next one
only if it is ready in that cycle too. On the first free edge after the stall the port presents
the skid's pair, and on the free edges after that the verdicts that follow it. No verdict is lost
or repeated, however ``verdict_ready`` changes. A pair from the skid can hold one verdict although
the next one has become ready by the time the pair is presented.

A descriptor is outstanding from the edge that accepts it to the edge at which its verdict
transfers. At most 66 descriptors are outstanding: the reorder buffer's 64 slots, which the
verdicts in the skid still hold, and the two verdicts at the port. A verdict's slot returns to
the dispatcher on the second edge after the verdict enters the port register. ``desc0_ready``
and ``desc1_ready`` are low while the dispatcher counts fewer than two free slots, and
``ROB_STALLS`` counts those cycles.

Lane ports
----------

The lane's links to the top are registered at both ends. Credits are one-cycle pulses, each
worth one transfer.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``
     - in
     - 1
     - clocks and raw resets, synchronized inside the lane
   * - ``lane_id``
     - in
     - 3
     - lane number, tied at the top
   * - ``dsp0_data``, ``dsp1_data``
     - in
     - 230
     - stream buses: descriptor in 223:0, tag in 229:224
   * - ``dsp_take0``, ``dsp_take1``
     - in
     - 1
     - take the stream's bus this cycle; never both in one cycle
   * - ``dsp_credit``
     - out
     - 1
     - one queue entry freed
   * - ``vrd_valid``
     - out
     - 1
     - verdict valid
   * - ``vrd_data``
     - out
     - 30
     - verdict in 23:0, tag in 29:24
   * - ``vrd_credit``
     - in
     - 1
     - one verdict skid entry freed; the lane starts with 4 credits
   * - ``miss_valid``, ``miss_last``
     - out
     - 1
     - miss beat valid; last beat of the message
   * - ``miss_data``
     - out
     - 80
     - miss beat: message bits 79:0, then 159:80
   * - ``miss_credit``
     - in
     - 1
     - one miss beat buffer freed; the lane starts with 2 credits
   * - ``install_valid``, ``install_last``
     - in
     - 1
     - install beat valid; last beat of the message
   * - ``install_data``
     - in
     - 80
     - install beat: message bits 79:0, then 159:80
   * - ``install_credit``
     - out
     - 1
     - one install beat buffer freed; 4 after the sweep, then one per beat taken
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 47
     - ring frame from the previous node
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 47
     - ring frame to the next node
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 20, 20
     - scan; chains 0 to 18 on ``clk``, chain 19 on ``ring_clk``

The lane's link ports are budgeted on ``clk`` in ``func`` from the lane's mean clock arrival,
with one pair at both grades: 580 ps on every link input (``dsp0_data``, ``dsp1_data``,
``dsp_take0``, ``dsp_take1``, ``vrd_credit``, ``miss_credit`` and the ``install_*`` inputs) and
640 ps on every link output (``dsp_credit``, ``vrd_valid``, ``vrd_data``, ``miss_valid``,
``miss_last``, ``miss_data`` and ``install_credit``). The budget is the top's share of the link,
and the lane's own path keeps the period less 35 ps of uncertainty and the budget, 385 ps on an
input and 325 ps on an output at 1 GHz. The specification derives the pair (section "Lane link
budgets"). The ring hops have 4.5 ns on ``ring_clk``, every port has 4.5 ns in ``shift``, and
drivers and loads are those of the top's ports.

The data inputs and outputs of the links change only with a transfer. ``dsp0_data`` holds the
last descriptor that stream 0 sent, and ``dsp1_data`` holds the last descriptor that stream 1
sent to a lane of the receiving lane's row, which can be another lane's. A lane reads a stream
bus only in a cycle in which that stream's take signal is set. ``vrd_data``, ``miss_data`` with
``miss_last``, and ``install_data`` with ``install_last`` hold their last beat while their valid
is low, as in release 1.0.

The lane's four SRAMs are clocked only in the cycles in which the issue stage grants them a read
or a write: a lookup, the read and the write of an install message, a write-back, or the sweep.
Between accesses each SRAM's read data holds the last word read, as in release 1.0, so no
register of the lane takes a value that differs from release 1.0. The SRAM clock gates and the
held stream buses of release 1.1 change nothing at the block's ports.

Registers
---------

Each node has 64 register addresses of 32 bits. The top is node 0 and lane i is node i + 1.

Top node
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - ``ID``
     - read
     - 0x50435400
     - block identifier
   * - 0x01
     - ``SCRATCH``
     - read, write
     - 0
     - no function; for ring tests
   * - 0x10
     - ``ACCEPTED0``
     - read, write clears
     - 0
     - descriptors accepted on stream 0
   * - 0x11
     - ``ACCEPTED1``
     - read, write clears
     - 0
     - descriptors accepted on stream 1
   * - 0x12
     - ``COLLISION_STALLS``
     - read, write clears
     - 0
     - cycles in which a skid head waits for an older descriptor of the other stream bound
       for the same lane
   * - 0x13
     - ``CREDIT_STALLS``
     - read, write clears
     - 0
     - cycles in which a skid head waits for its lane's credit
   * - 0x14
     - ``ROB_STALLS``
     - read, write clears
     - 0
     - cycles in which the dispatcher counts fewer than two free reorder-buffer slots
   * - 0x15
     - ``VERDICT_BACKPRESSURE``
     - read, write clears
     - 0
     - cycles with ``verdict_valid[0]`` high and ``verdict_ready`` low

A cycle in which both heads stall for one reason counts once.

Lane nodes
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - ``CONFIG``
     - read, write
     - 0x0000000A
     - bits 3:0 ``AGE_SHIFT``: the age epoch counts every 2\ :sup:`AGE_SHIFT` cycles
   * - 0x01
     - ``ECC_INJECT``
     - read, write
     - 0
     - bits 6:0 first bit index, 7 arm it, 14:8 second bit index, 15 arm it; arm bits clear
       after the next write of the lane
   * - 0x02
     - ``EPOCH``
     - read
     - 0
     - bits 7:0 the current age epoch
   * - 0x03
     - ``LANE``
     - read
     -
     - bits 2:0 the lane number
   * - 0x10
     - ``LOOKUPS``
     - read, write clears
     - 0
     - lookups issued
   * - 0x11
     - ``HITS``
     - read, write clears
     - 0
     - lookups that hit
   * - 0x12
     - ``MISSES``
     - read, write clears
     - 0
     - lookups that missed
   * - 0x13
     - ``WINDOW_DROPS``
     - read, write clears
     - 0
     - verdicts with result DROP_WINDOW
   * - 0x14
     - ``STATE_DROPS``
     - read, write clears
     - 0
     - verdicts with result DROP_STATE or CHALLENGE
   * - 0x15
     - ``ECC_CORRECTED``
     - read, write clears
     - 0
     - single-bit errors seen in either way by a lookup or install
   * - 0x16
     - ``ECC_UNCORRECTABLE``
     - read, write clears
     - 0
     - double-bit errors seen in either way by a lookup or install
   * - 0x17
     - ``INSTALLS``
     - read, write clears
     - 0
     - install, delete and raw-write messages executed
   * - 0x18
     - ``STALLS``
     - read, write clears
     - 0
     - cycles in which a descriptor waits at the issue stage and no lookup issues

Bits that a register does not define read as zero and ignore writes.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two descriptors of one session, one on each stream, on one edge
     - Stream 0 is older; its verdict and its state change come first.
   * - A younger descriptor for lane A while an older one for A waits in the other stream
     - The younger one waits; each lane receives its descriptors in tag order.
   * - Two packets of one session in consecutive cycles at the issue stage
     - The second is held one cycle and reads the first's new record by forwarding.
   * - A packet of a session whose write-back is in flight (2 to 4 cycles after)
     - It uses the in-flight record, never the stale SRAM copy.
   * - An install and a lookup on one set
     - The waiting install blocks new lookups of the set; lookups issued before it finish
       first, and later lookups see the install's result.
   * - An install that finds its session's valid record
     - Nothing is written; the cached record is kept.
   * - Two installs of one new session
     - The first writes a way, the second finds the signature and writes nothing.
   * - Delete of a session that is not cached
     - Nothing is written.
   * - Delete of a session whose signature both ways hold (only raw writes can cause this)
     - Way 0 is cleared.
   * - A ring write to ``ECC_INJECT`` in the cycle of a lane write
     - The ring write wins and its arm bits stay set; that lane write uses the old value.
   * - A ring write to a counter in the cycle of a counted event
     - The counter is cleared and the event is not counted.
   * - A single-bit error in the hit way
     - Corrected, counted, and repaired by the hit's write-back.
   * - A single-bit error in the other way
     - Corrected for the compare and counted, never written.
   * - A double-bit error in a way
     - The way never hits, is counted, and is the first victim of an install.
   * - ``verdict_ready`` low while verdicts wait
     - The port holds its pair and the block one more pair in its skid; no verdict is lost or
       repeated, and the order is kept (see `Verdict port`_).
   * - A ring frame to a busy node
     - ``busy`` is set and the request is ignored; send it again later.
   * - A ring access while the core domain is in reset
     - Answered with ``error``; nothing changes, and nothing runs after the reset.
   * - A core reset in mid-traffic
     - The block goes into reset on the fourth ``clk`` edge after ``rst_n`` falls (the fifth if
       the first synchronizer flop goes metastable). The descriptor, verdict, install and miss
       ports work as usual on the first two edges, their readies and valids are low from the
       third edge (the fourth if their synchronizer's first flop goes metastable) and while the
       block is in reset, and everything inside the block when it goes into reset is lost. Ring
       and ring-domain state stay.
   * - A ring reset in mid-traffic
     - The ring goes into reset on the fourth ``ring_clk`` edge after ``ring_rst_n`` falls (the
       fifth if the first synchronizer flop goes metastable). The ring ports work as usual on
       the first two edges, ``ring_in_ready`` and ``ring_out_valid`` are low from the third edge
       (the fourth if the first flop goes metastable) and while the ring is in reset, and every
       frame and access in progress when the ring goes into reset is lost. Registers and traffic
       stay.
   * - The first cycle after a core reset ends
     - ``desc*_ready`` may be high and descriptors are taken into the skid buffers; they
       wait for lane credits, which come after the sweep.
   * - The first ring cycle after a ring reset ends
     - ``ring_in_ready`` is low; it rises four ring cycles after the top's node leaves
       reset.

Verdict codes
-------------

Each verdict slot of ``verdict_data`` holds the descriptor's handle in bits 15:0 and its code in
bits 23:16. The code's bits 3:0 are the result and bits 7:4 are a connection state: the state
after the packet on ACCEPT, the record's unchanged state on a drop or a challenge, and 0 on a
miss.

.. list-table::
   :header-rows: 1

   * - Result
     - Name
     - Meaning
     - Record
     - Counted in
   * - 1
     - ACCEPT
     - hit, state and window rules met
     - updated, age stamp refreshed
     - ``HITS``
   * - 2
     - MISS
     - no record, a miss message is sent
     - none
     - ``MISSES``
   * - 3
     - DROP_WINDOW
     - hit, sequence or acknowledgment outside the window, or an inexact RST
     - kept, age stamp refreshed
     - ``HITS``, ``WINDOW_DROPS``
   * - 4
     - DROP_STATE
     - hit, the state machine takes no packet of this class and sender in this state
     - kept, age stamp refreshed
     - ``HITS``, ``STATE_DROPS``
   * - 5
     - CHALLENGE
     - hit, a SYN or SYN-ACK in ESTABLISHED, FIN_WAIT_O, FIN_WAIT_R or LAST_ACK (from release
       2.1); answer it with a challenge ACK
     - kept, age stamp refreshed
     - ``HITS``, ``STATE_DROPS``

Every lookup also counts in ``LOOKUPS``. The results 0 and 6 to 15 never occur.

SYN verdicts
------------

The table gives the verdict code of a SYN or SYN-ACK that hits a record (flags with SYN set and
RST clear, FIN and data allowed), by the record's state and the sender, with the code of release
2.0 beside it. The state is the one that the state machine reads, from the forwarded record when
a write-back of the session is in flight. In SYN_SENT and SYN_RECV an accepted packet still
passes the window check, so its code becomes the record's state and 0x3 (DROP_WINDOW) when the
sequence or the acknowledgment breaks it. The reopening SYN in TIME_WAIT and CLOSED is accepted
with any sequence.

.. list-table::
   :header-rows: 1

   * - State
     - Packet
     - Code (2.1)
     - Code (2.0)
   * - ESTABLISHED (3), FIN_WAIT_O (4), FIN_WAIT_R (5), LAST_ACK (6)
     - SYN or SYN-ACK from either side, any sequence and acknowledgment
     - state and 0x5, CHALLENGE (0x35, 0x45, 0x55, 0x65)
     - state and 0x4, DROP_STATE
   * - SYN_SENT (1)
     - SYN from the originator
     - 0x11, SYN_SENT and ACCEPT
     - the same
   * - SYN_SENT
     - SYN-ACK from the responder
     - 0x21, SYN_RECV and ACCEPT
     - the same
   * - SYN_SENT
     - SYN from the responder, SYN-ACK from the originator
     - 0x14, SYN_SENT and DROP_STATE
     - the same
   * - SYN_RECV (2)
     - SYN-ACK from the responder
     - 0x21, SYN_RECV and ACCEPT
     - the same
   * - SYN_RECV
     - SYN from either side, SYN-ACK from the originator
     - 0x24, SYN_RECV and DROP_STATE
     - the same
   * - TIME_WAIT (7), CLOSED (8)
     - SYN from either side
     - 0x11, reopened in SYN_SENT with the sender as originator
     - the same
   * - TIME_WAIT, CLOSED
     - SYN-ACK from either side
     - 0x74 or 0x84, state and DROP_STATE
     - the same
   * - NONE (0), a state code from 9 to 15
     - SYN or SYN-ACK
     - state and 0x4, DROP_STATE
     - the same

A CHALLENGE leaves the record as DROP_STATE does: state and sequences kept, the age stamp
refreshed, and ``STATE_DROPS`` counts one. An RST that also carries SYN is in class RST and gets
the verdicts of `RST verdicts`_ in every state.

RST verdicts
------------

From release 1.2 an RST is accepted only at its sender's exact next expected sequence
(specification, "Reset rule"). The table gives the verdict code that ``verdict_data[23:16]``
carries for an RST that hits a record, as state in bits 7:4 and result in bits 3:0, and what
happens to the record and to ``WINDOW_DROPS``. ``next_seq[d]`` is the sender's next expected
sequence as the window check reads it, from the forwarded record when a write-back of the
session is in flight.

.. list-table::
   :header-rows: 1

   * - RST
     - Code (1.2)
     - Record
     - ``WINDOW_DROPS``
     - Code (1.1)
   * - ``seq = next_seq[d]``, in a state from SYN_SENT (1) to TIME_WAIT (7), acknowledgment
       rule met
     - 0x81, CLOSED and ACCEPT
     - state CLOSED
     - unchanged
     - 0x81
   * - ``seq`` in ``[-W, W]`` but not ``next_seq[d]``
     - state and 0x3, DROP_WINDOW
     - state and sequences kept, age stamp refreshed
     - counts one
     - 0x81
   * - From the responder in SYN_SENT, ACK clear
     - 0x13, SYN_SENT and DROP_WINDOW
     - kept, age refreshed
     - counts one
     - 0x81
   * - From the responder in SYN_SENT, ACK set, ``ack`` not the originator's ``next_seq``
     - 0x13
     - kept, age refreshed
     - counts one
     - 0x13 when ``ack`` is above it, else 0x81
   * - From the responder in SYN_SENT, ACK set, ``ack`` equal to the originator's
       ``next_seq``
     - 0x81
     - state CLOSED
     - unchanged
     - 0x81
   * - In CLOSED (8), ``seq = next_seq[d]``
     - 0x81
     - state CLOSED; ``next_seq[d]`` moves to the RST's end when it carries FIN, SYN or data
     - unchanged
     - 0x81
   * - In CLOSED, ``seq`` not ``next_seq[d]``
     - 0x83, CLOSED and DROP_WINDOW
     - kept, age refreshed
     - counts one
     - 0x81 when in the window
   * - With SYN or FIN also set
     - as the rows above
     - as the rows above; an accepted one moves ``next_seq[d]`` past the flag
     - as the rows above
     - as the rows above
   * - In NONE (0) or a state code from 9 to 15
     - state and 0x4, DROP_STATE
     - kept, age refreshed
     - unchanged (``STATE_DROPS`` counts one)
     - the same

An RST outside ``[-W, W]`` was dropped with DROP_WINDOW in 1.1 and still is.

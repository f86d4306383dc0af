Tombolo-FTE specification
=========================

Tombolo-FTE is the fabric TLP tunneling engine of a multi-host PCIe fabric switch. It carries host
TLPs between the switch core and four x4 fabric links at 32 GT/s. On transmit it cuts each TLP into
64-byte cells, numbers the cells of each of 16 source-destination pairs, checks the pair's end-to-end
credit and spreads the cells over the four links by occupancy. Each port adds a 16-byte header beat,
holds every cell in a replay buffer until the far end acknowledges it, and sends it on its PIPE
interface. On receive each port checks the cell's CRC and link sequence and crosses it into the core
clock, and the top puts the cells of each pair back in order in a reorder buffer, releases them to
the core and returns their credits. The far end of the four links is a second Tombolo-FTE, so the
engine is symmetric.

The design is written in SystemVerilog for ASAP7 at 1.0 GHz. It is built as two levels. The
partition ``fte_port`` is hardened once and placed four times (``u_port0`` to ``u_port3``), and the
top ``fte_top`` holds the top logic, the reorder SRAMs and the four partition instances. Ports and
registers are specified in the interface specification.

Units
-----

.. list-table:: Units of the partition ``fte_port``
   :header-rows: 1
   :widths: 20 18 62

   * - Unit
     - Clock
     - Function
   * - ``port_tx_fifo``
     - core_clk to pclk
     - CDC FIFO of transmit cells, two 256-bit entries per cell, Gray-coded pointers
   * - ``port_tx``
     - pclk
     - Cell staging in two 512-bit buffers, CRC-32, header assembly, header-only beats, PHY idle
       handling
   * - ``port_replay``
     - pclk
     - Replay ring of 256 beats over the two SRAM wrappers, purge on ACK, replay on NAK or timeout
   * - ``port_rx``
     - pclk
     - Beat parsing, CRC and link sequence check, ACK and NAK generation, piggyback extraction
   * - ``port_link``
     - pclk
     - Link states DOWN, INIT and UP, INIT handshake with phase ids, the port's copy of the
       engine's epoch, tunnel reset flag and echo
   * - ``port_rx_fifo``
     - pclk to core_clk
     - CDC FIFO of received cells, each entry published as it is written, check verdict in the tag
       of the second entry
   * - ``port_credit_fifo``
     - both directions
     - Small Gray-pointer FIFOs for pair heads (``u_head_fifo``), received events
       (``u_event_fifo``) and the engine's epoch (``u_epoch_fifo``)
   * - ``port_csr``
     - reg_clk
     - Port registers, request and acknowledge handshakes into pclk, counters read from pclk

.. list-table:: Units of the top ``fte_top``
   :header-rows: 1
   :widths: 20 18 62

   * - Unit
     - Clock
     - Function
   * - ``tx_ingress``
     - core_clk
     - Accepts ``tlp_in``, one 512-bit beat per cell
   * - ``tx_sequencer``
     - core_clk
     - 16 pair sequence counters, credit check against the peer's advertised heads, credit pulses
       to the core
   * - ``tx_spray``
     - core_clk
     - Chooses the up port with the lowest transmit FIFO level and writes the cell as two entries
   * - ``rx_merge``
     - core_clk
     - Joins each port's two entries into a cell, drops failed cells, writes the reorder buffer in
       round-robin order, never stalls a port
   * - ``reorder_buffer``
     - core_clk
     - Eight SRAM wrappers addressed by {pair, sequence[2:0]}, valid bits, 16 pair heads and tails
   * - ``reorder_release``
     - core_clk
     - Chooses the next releasable pair and issues its slot read in one cycle, reorder timeout
   * - ``rx_egress``
     - core_clk
     - ``tlp_out`` stream with a skid buffer sized to the SRAM read latency
   * - ``credit_return``
     - core_clk
     - Offers owed tails, changed heads and a refresh of every head and tail to the ports, applies
       heads and tails received from the peer
   * - ``tunnel_epoch``
     - core_clk
     - Tunnel epoch and epoch_valid, decisions on tunnel reset requests and epoch offers
   * - ``top_csr``
     - reg_clk
     - Register port, decode to the four ``port_csr`` blocks, handshakes into core_clk

Rates and sizes
---------------

.. list-table::
   :header-rows: 1
   :widths: 24 24 52

   * - Quantity
     - Value
     - Derivation
   * - PIPE beat
     - 128 bits per pclk cycle
     - Four lanes of 32 bits at 1.0 GHz, which is 32 GT/s per lane
   * - PHY idle
     - 1 cycle in 65
     - 128b/130b adds 2 bits to every 128 on a lane, which is one 32-bit cycle in 65, signalled
       by ``pipe_tx_ready`` low
   * - Cell on the link
     - 5 beats
     - One header beat and four data beats of 16 bytes
   * - Port rate
     - 0.197 cells/ns
     - One cell per 5 cycles on 64 of every 65 cycles
   * - Engine rate, each direction
     - 0.788 cells per core cycle
     - Four ports at 0.197 cells/ns with core_clk at 1.0 GHz
   * - Throughput goal
     - 760 cells per 1000 core cycles
     - 3.6% below the engine rate, measured on the slower direction
   * - Replay buffer
     - 256 beats, 51 cells
     - Two 256x64 SRAMs side by side give 256 entries of 128 bits, of which 255 hold 51 cells
   * - Reorder buffer
     - 128 slots of 512 bits
     - Eight 128x64 two-port SRAMs side by side, 8 slots for each of 16 pairs
   * - CDC FIFO
     - ``FIFO_DEPTH`` entries of 256 bits and a 27-bit tag
     - Default 4, accepted range 3 to 6
   * - Size, partition
     - About 25,000 cells
     - Estimate at the default ``FIFO_DEPTH``, 25,063 synthesized in port_route_6
   * - Size, top
     - About 44,000 cells
     - First estimated at 14,000, corrected after the first synthesis (see Cell estimates)

Cell estimates
~~~~~~~~~~~~~~

The top was first estimated at 14,000 cells. Its first synthesis with clock-gated wide registers
gave 44,002 cells (run top_place_2), because the top's rules need 512-bit storage that the first
estimate left out: a merge buffer for each port, the reorder write registers, the framing register
file of the reorder buffer and the skid buffers of both streams. The top's estimate is therefore
44,000 cells, and sizes are compared with it and with the partition's 25,000. Writing each entry
half straight into its four SRAMs would save about 7,000 cells, an architecture change that has
not been made.

The planned cell counts of the locked sign-off limits, 50,000 for the partition and 28,000 for
the top, are ceilings and not estimates. They were set on purpose at twice each level's first
estimate, because synthesis settings alone can move the count by half. The sign-off size check
holds the synthesized netlist, buffers and ties aside, to 1.5 times the plan, and both levels pass
it: 23,498 cells against 75,000 for the partition (sign-off of port_route_6) and 40,637 against
42,000 for the top (sign-off of top_route_7).

Replay buffer
~~~~~~~~~~~~~

A cell occupies the replay ring from the cycle its header beat is written until the acknowledgement
that covers it has been received. This round trip is about 2L + 30 pclk cycles, where L is the
one-way latency of PHY and channel in cycles. The 30 cycles are made up of the cell's five beats,
the far end's acknowledgement turnaround of at most 9 cycles, up to 6 cycles in which a busy far
transmitter finishes its current cell and passes a PHY idle cycle, and about 10 cycles of the
sending port's own transmit and receive pipelines.

At the port rate, 51 cells take 51 x 5 x 65/64 = 259 cycles to send. The ring therefore keeps the
link full while 2L + 30 is at most 259 cycles, which holds for L up to 114 ns. The testbench's link
model uses L = 32 ns, where the round trip is 94 cycles and about 19 cells are held. The transmitter
stops sending new cells while 51 cells are unacknowledged. The default replay timeout of 256 cycles
exceeds the round trip for every L up to 113 ns, so no replay starts while acknowledgements are on
their way.

Pair credits
~~~~~~~~~~~~

A credit returns to the sending core after the pair credit loop. The cell crosses a transmit FIFO,
is sent, received, crossed into the far core clock, written to the reorder buffer and released. The
far end's advanced head is then offered to a port, crossed into pclk, sent in a header beat,
received, crossed into core_clk and applied, and a credit pulse is given. The loop is about
2L + 60 cycles.

The 128 reorder slots carry the engine rate only while 0.788 x (2L + 60) is at most 128, that is
while 2L + 60 is at most 162 cycles and L is at most 51 ns, and only when the traffic is shared
evenly by all 16 pairs. At L = 32 ns the loop is 124 cycles and holds about 98 cells. A pair alone
is limited to 8 cells per loop, which at L = 32 ns is 65 cells per 1000 cycles.

CDC FIFO depth
~~~~~~~~~~~~~~

Each port moves 2 x 0.197 = 0.394 FIFO entries per cycle in each direction. A slot written in one
cycle can be written again only after the write pointer has crossed to the read side, the entry has
been read and the read pointer has crossed back. Let phi1 be the time from the writer's edge to the
first reader edge that captures the write pointer, and phi2 the time from the reader's edge to the
first writer edge that captures the read pointer. With equal periods phi1 + phi2 is 1 cycle, or 2
when the edges nearly coincide or a first synchronizer stage resolves late.

.. list-table::
   :header-rows: 1
   :widths: 14 60 26

   * - FIFO
     - Slot loop
     - Cycles
   * - Receive
     - Write pointer and row at one edge, two synchronizer flops in core_clk, the core side's output
       register and read pointer at one edge, two synchronizer flops in pclk
     - 4 + phi1 + phi2, 5 to 6
   * - Transmit
     - Write pointer and row at one edge, two synchronizer flops in pclk, read pointer, two
       synchronizer flops in core_clk, the spray register
     - 5 + phi1 + phi2, 6 to 7

In the receive loop the core side's output register and the read pointer advance at the same edge,
so the partition boundary adds no cycle. The transmit loop inside the FIFO alone is also
4 + phi1 + phi2 cycles, and the spray register in the top adds one. ``txc_level`` has no output
register. It is the write count less the synchronized read pointer, so it falls in the same cycle
as the FIFO's own full flag, one core cycle after the second synchronizer stage, and the spray
register can write the freed slot at the next edge. The spray register drives the transmit FIFO's
storage directly. A write with ``txc_valid`` high in core cycle c is included in ``txc_level`` from
cycle c + 1, so ``tx_spray`` adds exactly one write in flight, the one it is driving, to the level,
and its count never exceeds the FIFO's own. It admits a cell's entries one by one, each while the
level and the write in flight are below ``FIFO_DEPTH``, because waiting for room for both entries
would cut depth 3 to 2/7 entries per cycle. A FIFO of depth D sustains D divided by its loop in
entries per cycle.

.. list-table:: Sustained rate in entries per cycle, against 0.394 needed
   :header-rows: 1

   * - FIFO_DEPTH
     - Transmit, typical
     - Transmit, worst
     - Receive, typical
     - Receive, worst
   * - 3
     - 0.500
     - 0.429
     - 0.600
     - 0.500
   * - 4
     - 0.667
     - 0.571
     - 0.800
     - 0.667
   * - 6
     - 1.000
     - 0.857
     - 1.000
     - 1.000

Every depth from 3 to 6 meets the rate at every phase. At depth 3 the worst phase leaves 9% on
transmit, since 0.429 entries per cycle on each of four ports bound the engine at 857 cells per
1000 cycles against the 788 that the links carry. The receive FIFO overflows only when FIFO_DEPTH + 1
consecutive writes fall within one loop. The port writes a cell's entries after data beats 1 and 3,
2 and 3 cycles apart, so at depth 3 entry k + 3 follows entry k by 7 or 8 cycles, which exceeds the
loop even when a synchronizer resolves late. Depth 6 is the largest that the size estimate accepts.
For every depth the pointer is a 3-bit Gray counter over eight positions that advances by at most
one position per cycle, the FIFO is full at ``FIFO_DEPTH`` entries, and each side keeps its own slot
index modulo ``FIFO_DEPTH``.

The testbench measures the cell rate at depths 3, 4 and 6. In its zero-delay simulation a pclk
edge that falls in the same time step as a core_clk edge gives phi1 = phi2 = 1, so the worst phase
is the one in which every pclk edge is moved onto a core_clk edge. The figures below come from the
workload run with the pclk edges placed as given.

.. list-table:: Workload cell rate, against 788 that the links carry and the goal of 760
   :header-rows: 1

   * - FIFO_DEPTH
     - pclk phase against core_clk
     - ``FIGURE cells_per_kcycle``
   * - 3
     - Coincident (worst)
     - 787
   * - 3
     - Offset by 0.25, 0.5 and 0.75 ns
     - 787
   * - 4
     - Coincident
     - 787
   * - 6
     - Coincident
     - 787
   * - 3, 4 and 6
     - The bench clocks, pclk1 to pclk3 within 1% of core_clk
     - 786

The links set the rate at every depth and phase.

Head, event and epoch crossings
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three small Gray-pointer FIFOs of depth 4 (``port_credit_fifo``) carry the control traffic of each
partition between core_clk and pclk. Their read side is combinational, so ``fte_port`` registers
``crd_rx`` at the boundary, and a holding register keeps ``crd_tx_ready`` on a flop.

.. list-table::
   :header-rows: 1
   :widths: 18 20 10 52

   * - Instance
     - Direction
     - Width
     - Contents
   * - ``u_head_fifo``
     - core_clk to pclk
     - 19
     - {tail, epoch, pair, value}, one offer from ``crd_tx`` with the epoch in which the top read
       its value
   * - ``u_event_fifo``
     - pclk to core_clk
     - 22
     - {kind, pair, value, epoch, echo, answer}, one event for ``crd_rx``
   * - ``u_epoch_fifo``
     - core_clk to pclk
     - 4
     - {epoch_echoed, epoch_valid, epoch}, written after the core side's reset, whenever one of
       them changes, and again after a write that the FIFO refused, which covers a pclk reset

.. list-table:: Event entry
   :header-rows: 1

   * - Bits
     - Field
     - Port
   * - [21:20]
     - Kind
     - ``crd_rx_kind``
   * - [19:16]
     - Pair
     - ``crd_rx_pair``
   * - [15:4]
     - Head or tail value
     - ``crd_rx_value``
   * - [3:2]
     - Epoch
     - ``crd_rx_epoch``
   * - [1]
     - Echo
     - ``crd_rx_echo``
   * - [0]
     - Answer
     - ``crd_rx_answer``

A port drops a held head or tail whose epoch differs from its copy of the engine's epoch.

Acknowledgement turnaround
~~~~~~~~~~~~~~~~~~~~~~~~~~

When its transmitter is idle, a port sends the acknowledgement of a received cell within 9 pclk
cycles of the cell's last beat at the receive pins. The path runs from the receive pin register
through the CRC-32 verdict and the sequence check to the ACK request, and from there through header
assembly and CRC-16 to the transmit pin register. Its registers may take at most 8 cycles, because
the ninth cycle is kept for a PHY idle cycle. The RTL holds four registers on the path (receive pin
register, CRC-32 state, ACK request and transmit pin register), so the acknowledgement leaves 4
cycles after the last beat, or 5 when the PHY takes an idle cycle. When the transmitter is busy, the
acknowledgement leaves in the next header beat. The replay buffer is sized on the bound of 9.

Link format
-----------

A unit on the link begins with a beat that has ``pipe_tx_start`` high. A cell is five beats, the
header beat followed by data beats 0 to 3, where data beat i carries cell bits [128i+127:128i].
INIT, HDR (header only) and TAIL units are a single header beat. Fields that a unit type does not
use are sent as 0 and ignored on receipt.

.. list-table:: Header beat
   :header-rows: 1
   :widths: 14 54 32

   * - Bits
     - Field
     - Covered by
   * - [127:124]
     - Type (0 CELL, 1 HDR, 2 INIT, 3 TAIL)
     - CRC-32 (CELL), CRC-16
   * - [123:122]
     - Tunnel epoch
     - CRC-32 (CELL), CRC-16
   * - [121:110]
     - Link sequence (CELL), INIT flags in [121:116] (INIT)
     - CRC-32 (CELL), CRC-16
   * - [109:106]
     - Pair (CELL, TAIL)
     - CRC-32 (CELL), CRC-16
   * - [105:94]
     - Pair sequence (CELL), next pair sequence (TAIL)
     - CRC-32 (CELL), CRC-16
   * - [93]
     - First cell of a TLP (CELL)
     - CRC-32 (CELL), CRC-16
   * - [92]
     - Last cell of a TLP (CELL)
     - CRC-32 (CELL), CRC-16
   * - [91:86]
     - Valid bytes minus one (CELL)
     - CRC-32 (CELL), CRC-16
   * - [85:54]
     - CRC-32 (CELL, otherwise 0)
     -
   * - [53]
     - ACK valid
     - CRC-16
   * - [52]
     - NAK (0 ACK, 1 NAK, with ACK valid)
     - CRC-16
   * - [51:40]
     - ACK sequence, the last link sequence received in order
     - CRC-16
   * - [39]
     - Head valid
     - CRC-16
   * - [38:35]
     - Head pair
     - CRC-16
   * - [34:23]
     - Head value
     - CRC-16
   * - [22:7]
     - CRC-16
     -
   * - [6:0]
     - 0
     -

.. list-table:: INIT beat fields
   :header-rows: 1
   :widths: 14 16 70

   * - Bits
     - Field
     - Value sent
   * - [123:122]
     - epoch
     - The port's copy of the engine's epoch
   * - [121]
     - tr
     - 1 while the copy is not valid (a tunnel reset request)
   * - [120]
     - ack
     - 1 in UP, and in INIT once init_received is set
   * - [119]
     - epoch_valid
     - 1 while the copy is valid and the port is not in epoch_wait, unless the peer's last INIT
       carried tr = 1, the copy's epoch_echoed is set and the port's echo is not (an epoch offer)
   * - [118]
     - id
     - my_id, the id of the port's current phase
   * - [117]
     - echo
     - peer_id, the id of the peer's phase that the port answers
   * - [116]
     - up
     - 1 in UP
   * - [115:86]
     - 0
     -
   * - [53:23]
     - 0
     - No piggyback fields, ignored on receipt

Both CRCs are computed most significant bit first with no reflection and no final inversion, and
the remainder is sent as it is.

.. list-table::
   :header-rows: 1

   * - CRC
     - Polynomial
     - Preset
     - Message
     - Bits
   * - CRC-32
     - 0x04C11DB7
     - 0xFFFFFFFF
     - Header [127:86], then data beats 0, 1, 2 and 3, each [127:0]
     - 554
   * - CRC-16
     - 0x1021
     - 0xFFFF
     - Header [127:86], then header [53:23]
     - 73

Every header beat carries the CRC-16. The replay copy of a header beat has bits [53:7] zeroed, and
the piggyback fields and the CRC-16 are filled in each time the beat leaves. A replayed cell keeps
its CRC-32, because the CRC-32 does not cover bits [53:7].

Link protocol
-------------

Link states
~~~~~~~~~~~

Each port runs its link through three states. A beat is valid when its CRC-16 passes, and only
valid INIT beats take part in the handshake.

.. list-table::
   :header-rows: 1
   :widths: 12 52 36

   * - State
     - Entered
     - Port sends
   * - DOWN
     - While ``pipe_link_up`` is low, the pclk reset is active, CTRL.enable is 0, the core side is
       in reset, the port has received no copy of the engine's epoch since its reset, or the reset
       hold after a pclk or core reset lasts
     - No beat
   * - INIT
     - From DOWN when none of these holds and the phase id is ready, and from UP when the peer
       restarts its link
     - An INIT beat at least every 16 cycles
   * - UP
     - From INIT when the handshake of the current phase is complete, the port's epoch copy is
       valid and not in epoch_wait, and the link has carried that epoch
     - Cells, HDR and TAIL beats, and single INIT beats as replies

Each stay in INIT is a phase with a 1-bit id. A port holds my_id, the id of its own phase, and
peer_id, the id of the peer's phase that it answers, and every INIT that it sends carries them in
the id and echo fields. A received INIT is an answer when it carries ack = 1 and echo = my_id, so a
port can tell an INIT that answers its current phase from one sent for an earlier phase. The phase
has three flags.

.. list-table:: Phase flags
   :header-rows: 1
   :widths: 20 50 30

   * - Flag
     - Set
     - Cleared
   * - init_received
     - A valid INIT is received in INIT. A phase entered from UP on a restart of the peer starts
       with it set.
     - Entry to INIT from DOWN
   * - init_ack_received
     - An answer is received in INIT
     - Entry to INIT
   * - init_ack_sent
     - The port sends an INIT with ack = 1 while init_received is set
     - Entry to INIT, and a received INIT that carries a new peer id

Entry to INIT clears the flags. Because the id has one bit, a second toggle brings back the id of
the phase before last, whose answers may still be on the link. A port therefore takes a new id
only after the peer has echoed the current one in an INIT with ack = 1, because every older answer
has then arrived on the in-order link. On entry to INIT from DOWN it toggles my_id when the
current id has been echoed. It keeps the id for the next phase when no INIT has carried it yet, or
when the peer has not echoed it within 255 pclk cycles (ID_HOLD) of the last INIT that carried
it, and it stays in DOWN until one of these three holds. The hold restarts at every INIT, because
an answer to any of them can be on the link for up to a round trip plus the INIT period after it
(2L + 46 cycles, 110 at L = 32 ns), so ID_HOLD covers one-way latencies up to about 100 ns.

A pclk reset loses my_id, which restarts at 0 with the id counted as echoed, so the first phase
after the reset would always take id 1. A far port still in INIT keeps answering the phase that
the port had before the reset, and when that phase had id 1 too the new phase would take those
answers, and the epoch offers in them, as its own. Until its first toggle after a pclk reset the
port therefore takes as my_id the echo of every INIT with ack = 1 that it receives, and the toggle
picks the other id. The port is in DOWN for the reset hold meanwhile (see the tunnel epoch), which
exceeds a round trip plus the INIT period, so the last echo heard names the newest phase that the
far port can still answer.

A valid INIT received in INIT sets init_received, and when it is the first of the phase or its id
differs from peer_id, peer_id takes its id. The port sends an INIT at once when init_received is set
and init_ack_sent is not, and otherwise at least every 16 cycles. It goes UP when init_ack_received
and init_ack_sent are set and its epoch copy is valid, not in epoch_wait and echoed by the link (see
the tunnel epoch). A port whose engine has no valid epoch therefore stays in INIT, so no CELL, HDR
or TAIL beat carries an epoch that was never adopted.

In UP a valid INIT is read against peer_id.

.. list-table:: INIT received in UP
   :header-rows: 1
   :widths: 26 40 34

   * - INIT
     - Meaning
     - Action
   * - id differs from peer_id, or ack = 0
     - The peer has restarted its link
     - Go to INIT with my_id toggled, init_received set and peer_id set to the INIT's id. This is a
       link-down event.
   * - Same id, ack = 1 and up = 0
     - A copy from the finished handshake, sent while the peer was still in INIT
     - Send one INIT from UP. A reply that has not left when the link leaves UP is dropped.
   * - Same id, ack = 1 and up = 1
     - A late copy
     - None

A late copy of the peer's INIT never sends an UP port back to INIT, and the reply from UP lets a
peer that is still in INIT complete its phase. An INIT with ack = 0 cannot arrive after the answer
that took the port UP, because a link delivers beats in order, so ack = 0 always marks a new phase
of the peer. This also covers a pclk reset of the peer, which loses its id and can start the new
phase with the old one.

On entry to UP the transmit link sequence and the expected receive sequence are 0 and the replay
ring is empty. Every change from UP to DOWN or INIT is a link-down event. It empties the replay
ring, and the cells held there are lost. It also cuts short the unit being sent, and after it the
port sends no beat until the INIT beats of its next phase. Cells in the transmit FIFO stay queued
across a link-down event, but not across a reset of either of the FIFO's domains.

Cells, ACK and NAK
~~~~~~~~~~~~~~~~~~

Each new cell takes the next 12-bit link sequence. Every cell sent is written to the replay ring,
header beat included, at slot (link sequence mod 51) and address slot x 5 + beat. At most 51 cells
can be unacknowledged.

The receiver accepts a CELL whose link sequence equals the expected sequence and whose CRC-32
passes. It then advances the expected sequence and schedules an ACK whose ACK sequence is the last
accepted cell. The link accepts a cell whatever its tunnel epoch, which the top checks. A CELL with
a CRC-32 error, or with a link sequence after the expected one, schedules a NAK with the same ACK
sequence, once until the next cell is accepted. A CELL with a link sequence before the expected one
is a replayed duplicate. It is dropped without a NAK and schedules an ACK. A beat whose CRC-16 fails
has its piggyback fields ignored, and a single-beat unit whose CRC-16 fails is dropped. A unit cut
short by the next start beat is dropped as a failed cell, but it schedules no NAK and is not counted
in CRC_ERRORS. The next cell's sequence check, or the peer's REPLAY_TIMEOUT, recovers it. Each unit
received with a CRC error counts once in CRC_ERRORS.

The sequence is checked when the header beat arrives, and only a CELL whose header arrives in UP is
written to the receive FIFO and can be accepted. A CELL whose header arrives before the link goes up
is neither written nor acknowledged, even when its last beat arrives in UP, so the peer's replay
delivers it.

ACK and NAK are cumulative. The transmitter frees every cell up to the ACK sequence, and ignores an
ACK sequence outside its unacknowledged window (mod 4096). A port sets ACK valid in every header
beat but INIT that it sends in UP, and a repeated ACK of the same sequence frees nothing.

Replay
~~~~~~

On a NAK the transmitter frees the acknowledged cells and then replays every unacknowledged cell
from the oldest. When REPLAY_TIMEOUT pclk cycles pass with cells unacknowledged and no ACK
progress, it replays from the oldest as well. The count restarts at each ACK progress and when a
replay ends. A replay completes before new cells resume, and a NAK
received during a replay restarts it from the new oldest cell.

Header-only beats
~~~~~~~~~~~~~~~~~

A scheduled ACK or NAK and a pending head update leave in the next header beat. When the
transmitter has no cell to start, it sends them in an HDR beat within the acknowledgement
turnaround of 9 cycles. A head that is never carried would leave a pair without credit, and
``credit_return`` keeps offering heads, so an idle UP link carries HDR beats.

Tail beats
~~~~~~~~~~

After every link-down event on any of its ports, the engine owes a TAIL beat to each of the 16
pairs and sends them on the up ports as soon as one is up. A TAIL carries the pair's next sequence,
so the far end learns how far the pair had gone even when no later cell arrives. Tails are also
part of the refresh under pair credits, so a TAIL beat lost to a CRC-16 error is sent again. A tail
equal to the receiver's head changes nothing. A port holds one tail at a time and sends it in its
own TAIL beat, and its TAIL beats start at least 8 cycles apart.

Pair credits and heads
----------------------

The receiving engine holds head[p], the next pair sequence that it will release for pair p.
``credit_return`` offers, in this order of priority, the owed tails, then changed heads, then a
refresh that alternates the head and the tail of every pair in turn. A lost head update or tail is
therefore repaired. It makes one offer per cycle to one up port in turn, so each port is offered a
head or a tail every fourth cycle. The port sends the newest head it holds in the head field of its
next header beat, and a held head that has not been sent may be replaced by a newer offer. A
receiving port likewise keeps one waiting head, which a newer head of any pair replaces before it
is passed to the core, and the refresh repairs that loss too.

The sending engine holds next_seq[p] and peer_head[p]. Pair p has credit while
next_seq[p] - peer_head[p] (mod 4096) is below 8. A received head h is applied when its epoch is
the current epoch and 0 < h - peer_head[p] <= next_seq[p] - peer_head[p] (mod 4096). An older head
that arrives late over another port is therefore ignored. Each increase of peer_head[p] by k gives k
pulses on ``tlp_in_credit[p]``, one per cycle. After a core reset every pair holds 8 credits, and the
core counts its credits from the pulses.

Tunnel epoch and core reset
---------------------------

Each engine holds a 2-bit tunnel epoch, an epoch_valid flag and a link echo bit for each port, all
in core_clk. A link echo bit is set when the link has carried a beat of the current epoch from the
peer, and every change of the epoch clears the four bits. epoch_echoed is set while any of them is.
After a core reset the epoch is 0, epoch_valid is 0 and every link re-initializes.

Each port keeps a copy of epoch_echoed, epoch_valid and the epoch, which the core side sends through
``u_epoch_fifo`` after the port's reset and whenever one of them changes, and its own echo bit. The
port's echo is set when its link carries a beat of the copy's epoch while the copy is valid and the
port is not in epoch_wait. Such a beat is a valid INIT with epoch_valid = 1 and that epoch, or any
other valid header beat with that epoch. A change of the copy's epoch or epoch_valid clears the
port's echo, ends epoch_wait and takes an UP link to DOWN, which is a link-down event.

INIT beats carry the copy. While the copy is not valid, an INIT carries tr = 1, a tunnel reset
request. Once the copy is valid, an INIT offers the epoch with epoch_valid = 1. It carries neither
while the port is in epoch_wait, and while the peer's last INIT in this state carried tr = 1,
epoch_echoed is set and the port's own echo is not. A port goes UP only when its copy is valid, it
is not in epoch_wait and its echo is set.

A port passes INITs to the core as events on ``crd_rx``. An INIT received in INIT, or one that
restarts the link in UP, gives a tunnel reset request (kind 2) when tr = 1 and an epoch offer (kind
3) when epoch_valid = 1. An INIT with neither gives no event and serves the handshake only.
``crd_rx_answer`` is 1 when the INIT is an answer to the port's current phase, which an INIT that
restarts the link never is. With kind 2, ``crd_rx_epoch`` is the port's copy and ``crd_rx_echo`` its
echo. With kind 3, ``crd_rx_epoch`` is the offered epoch, and ``crd_rx_echo`` is 1 when that is the
copy's valid epoch and the link has carried it, this beat included. When the port's echo rises on a
beat that gives no other event, the port passes a kind 3 with its copy's epoch, echo = 1 and
answer = 0.

Each port holds one event until the engine takes it, and a newer event replaces the waiting one.
A waiting event whose echo is 1 and whose epoch is the copy's valid epoch is kept instead, because
the engine counts a request only over a link whose echo it has taken, and a newer INIT would lose
it. Once the copy has changed, that event gives way like any other, so that it cannot hold back
the report of the echo at the new epoch (case C19).

.. list-table:: Epoch decisions of the engine
   :header-rows: 1
   :widths: 18 36 46

   * - Engine state
     - Event
     - Result
   * - epoch_valid = 0
     - Kind 3 with answer = 1
     - Adopts ``crd_rx_epoch`` and sets epoch_valid.
   * - epoch_valid = 0
     - Kind 2 with answer = 1
     - Both ends are fresh. The epoch is incremented, epoch_valid is set and TUNNEL_RESETS counts
       it. Both ends meet at the same epoch.
   * - epoch_valid = 0
     - Kind 2 or 3 with answer = 0
     - Ignored, because the INIT was sent for an earlier phase and can offer a stale epoch.
   * - epoch_valid = 1
     - Kind 2 or 3 with echo = 1 and ``crd_rx_epoch`` equal to the epoch
     - Sets the port's link echo bit.
   * - epoch_valid = 1
     - Kind 2 from a port whose link echo bit is set, by this event or earlier, or any kind 2 once
       the settle time has passed
     - A new reset of the peer. The epoch is incremented, all pair state is discarded, and
       TUNNEL_RESETS counts it.
   * - epoch_valid = 1
     - Any other kind 2, and every other kind 3
     - No change.

A request is counted from a link that has carried the current epoch since it was set. On an
in-order link every request sent before the peer held the epoch arrives ahead of that beat, so a
request of a reset already counted never advances the epoch again. The first request counted
clears every link echo bit, so the other requests of the same reset change nothing, and a single
reset is counted once however many links carry it. The engine keeps the echo bits because a pclk
reset of a port loses the port's own.

A link echo bit stays set when its link goes down. If every link whose bit is set stays down, as
with ``pipe_link_up`` low or CTRL.enable 0, the requests of the peer's next reset arrive only on
links whose bits are clear, and their ports withhold their offers. The engine therefore also counts
a request from any port once some link echo bit has been set for SETTLE = 127 core_clk cycles (the
settle time). The counter starts when the first bit is set after an epoch change and stops at
SETTLE, and every epoch change clears it. The peer's ports request until the adopted epoch has
crossed into their copies, and the first beat of that epoch leaves only after such a crossing. A
request of the peer's current life therefore arrives at most a one-way latency, the peer's epoch
crossing and the event crossing here after the first echo. With 30 cycles for the two crossings,
the settle time covers one-way latencies up to about 95 ns, and a request counted after it belongs
to a new reset.

The resetting engine adopts the first answer that offers an epoch, so no port may offer an epoch
that a request in flight can replace. A port that passes a kind 2 while its echo is set enters
epoch_wait, because the engine is about to count that request or has counted one and its new
epoch is on its way to the port. In epoch_wait the port's INIT beats carry neither tr nor an offer,
it sets no echo, and it does not go UP. It leaves epoch_wait when its copy changes. A port without
echo offers to a peer that asks for a reset only while its copy shows that no link has carried the
epoch. No request of that reset can then be counted at the epoch offered, since a request advances
the epoch only over a link that has carried it, or once the settle time has passed after the first
such link, by which time the copy has shown it.

This needs the engine to have taken every echo of the peer's earlier life before the first request
of its new life arrives. After a reset of a port or of its engine, the port therefore stays in DOWN
for ID_HOLD (255) pclk cycles from the end of the reset (the reset hold). Every beat that the
engine sent before the reset then reaches the peer, the events and epoch copies that it causes
there cross, and the beats that the peer sent before then arrive, before the port sends its first
INIT. This takes 2L + 30 cycles, where the 30 cover the event and epoch crossings. The first echo
of an epoch is a beat that the peer sent before its next reset, so the first request of that reset
leaves at least the reset hold after it. The settle time has therefore passed when the request
arrives if ID_HOLD exceeds SETTLE + L + 30 cycles, and a new reset is counted on its first request
whichever link carries it. Both bounds hold for one-way latencies up to about 95 ns, a little below
the range of the ID hold. The reset hold adds 255 ns to every link-up after a pclk reset or a core
reset.

An engine's pair state changes only through an UP port whose link echo bit is set. ``tx_spray``
gives cells only to such a port, and a peer port sends cells, heads and tails only once it is UP
itself, which needs the link to have carried the epoch the other way. A port whose copy still holds
the epoch before a count can be UP at that epoch for a moment, and the echo bit keeps the cells
stamped with the new epoch away from it. While the engine holds pair state of the current
session, some link echo bit is therefore set and the peer's next reset is counted. While no bit is
set, the engine's pair state is the one that the epoch change left, and a reset of the peer needs
no flush. The wait always ends. A port leaves epoch_wait when the count that it passed reaches its
copy, and a port that withholds its offer offers once its copy changes or its link carries the
epoch, the latter showing that the peer no longer asks. If every link whose echo bit is set stays
down, the peer's reset is counted on another link once the settle time has passed.

The resetting engine stops sending tr = 1 once it has adopted an epoch. A fresh engine with all
links at epoch_valid = 0 takes the first answer and ignores the rest, because it acts only on
answers and a second answer finds it valid.

When a new reset of the peer is counted, the engine sets its pair sequence counters and peer heads
to 0, restores full credit to every pair with a credit pulse for each outstanding cell, clears the
reorder buffer's valid bits, heads and tails, and discards its queued cells. Transmit FIFO entries
of the old epoch are dropped by ``port_tx``, which compares the entry's epoch with the engine's.
Every received CELL and every head update whose epoch differs from the current epoch is dropped, and
dropped cells are counted in DROPPED. No cell is stamped while epoch_valid is 0, and a port sends a
cell, a head update or a tail only when its epoch is the engine's current epoch.

A head or tail offer keeps the epoch in which ``credit_return`` read its value. The port stamps it
with ``crd_epoch`` of the cycle before the transfer, and at the first edge after an epoch change
``credit_return`` withdraws every offer that it holds and drops the value read in the change's
cycle, which still comes from the old pair state. A value read before the change therefore never
leaves under the new epoch.

Reorder buffer
--------------

Writes
~~~~~~

``rx_merge`` joins the two entries of each port into a cell and writes at most one cell per cycle to
the reorder buffer, serving the ports in round-robin order. A cell whose second entry never arrives
is discarded. A cell of pair p with pair sequence s is written to slot {p, s[2:0]} when all of these
hold:

* (s - head[p]) mod 4096 is below 8,
* the slot is free,
* the cell's epoch is the current epoch,
* its CRC-32 passed.

Every other cell is dropped and counted in DROPPED. The window and slot checks use the heads and
valid bits as they stand at the start of the cycle.

Release
~~~~~~~

In each cycle ``reorder_release`` chooses, in round-robin order, one pair whose slot at head[p] is
valid. In the same cycle it issues the SRAM read, clears the valid bit and advances head[p], and a
bypass lets the same pair be chosen again in the next cycle. ``rx_egress`` holds the cells in a skid
buffer sized to the SRAM read latency, and release stalls when the skid buffer cannot take another
read. Cells of one pair never pass each other, and TLPs of different pairs can interleave at cell
boundaries.

Reorder timeout
~~~~~~~~~~~~~~~

The receiving engine keeps tail[p]. A received tail is applied when its epoch is the current epoch
and it lies after head[p] and after the stored tail, where after means ahead by 1 to 2047 (mod
4096). A tail is spent when head[p] reaches or passes it. Pair p waits at a gap when its slot at
head[p] is empty and either a later slot of the pair is valid or tail[p] lies after head[p]. When a
pair has waited for REORDER_TIMEOUT core cycles, head[p] skips to the oldest cell present, or to
tail[p] when no cell is present. Each pair counts the cycles that it has waited, from 0 in its first
waiting cycle, and compares the count in every cycle with the REORDER_TIMEOUT in use, so a value
written during a wait applies to that wait. The count restarts whenever the pair stops waiting and
after each of its skips, so each gap is waited for in full. head[p] moves at the end of the third
cycle after the first cycle in which the count is at least the value, or later when another pair's
skip is in progress or a write or release of the pair restarts the skip. The skipped count is added
to LOST, the next cell released for p has ``tlp_out_lost`` set, and the advanced head is offered to
the peer, which returns the skipped credits.

REORDER_TIMEOUT must exceed the time that a replay can delay a cell behind a later cell of its pair,
which is REPLAY_TIMEOUT plus the link round trip. A refreshed tail can also overtake cells of its
pair that are still queued or in replay on another port, and the same bound applies to it. The
defaults (512 and 256 cycles) meet this while 256 + 2L + 30 is below 512, for L up to 113 ns, which is the range that the replay buffer covers.

Transmit path
-------------

``tx_ingress`` takes cells from ``tlp_in`` into a small input buffer while some port is up.
``tx_sequencer`` passes the oldest cell on when its pair has credit, ``tx_spray`` has room and the
epoch is valid, and stamps it with next_seq[p] and the current epoch. ``tx_spray`` sends each cell
to the up port with the lowest level, where a port is up when its ``txc_ready`` is high and, one
core_clk cycle earlier, its ``link_up_core`` was high, its spray enable bit in CTRL was set, the
epoch was valid and the port's link echo bit was set. ``tx_spray`` registers those four beside its
port choice because they arrive from
across the die, so the choice follows a change of ``link_up_core`` or of the core_clk copy of CTRL
one cycle later. ``tx_sequencer`` registers the take of each pair and adds it to
next_seq[p] and takes it from the pair's credit in the next cycle; next_seq[p] and the credit
test read the stored value with that registered take applied, so both are the same in every cycle
as with the take applied at its own edge, and the take's path from the ports' levels ends at 32
registers beside the spray instead of at every pair counter. The level is the port's ``txc_level`` plus the
write in flight, and ties go to the lowest port index. Each entry is written while this count is
below ``FIFO_DEPTH``, entry 0 before entry 1, and no entry of another cell is written to the port
between them. With no port up, ``tlp_in_ready`` stays low. A cell written to a port that enters
reset is lost, like a cell in its replay ring.

Protocol models
---------------

The link protocol and the reorder pipeline are each checked in a Murphi model with rumur
(``make model``). A run passes when the verifier finds no error, and it fails when it takes longer
than its limit of 300 s.

Link model
~~~~~~~~~~

The link model has two engines and one pair. Engine A stamps and sends cells, and engine B
reorders them and returns cumulative ACK and NAK and pair heads. Every port has the link states,
the INIT handshake with phase ids and the up flag, the replay ring with replay from the oldest
cell, the piggyback ACK and head, and TAIL beats. It has its own copy of the epoch, epoch_echoed
and epoch_valid, its echo, epoch_wait, the flag of a peer that asks for a reset, and one waiting
event. Each engine has its epoch, its link echo bits, the settle time and the reset hold. Each link
delivers in order in each direction, a beat can be lost, and a cell can arrive with a CRC error.
Core resets, pclk resets of single ports, link drops and a link that goes down for good are
bounded events at any point. The epoch copies and
the events cross either at once or at any later time. A copy that crosses late takes the newest
value of the engine, and a newer event replaces a waiting one unless the waiting one carries the
echo of the port's present copy, as in ``port_rx``.

.. list-table:: Properties of the link model
   :header-rows: 1
   :widths: 20 80

   * - Property
     - Check
   * - Ownership
     - A cell written to B's reorder buffer belongs to the session of A's pair state that B's pair
       state belongs to, and carries B's current epoch.
   * - Data and order
     - Each released cell is the cell that A stamped with the pair sequence equal to the head, in
       that session, and is released once.
   * - Link consistency
     - No end receives an ACK of a link sequence that it has not sent in the current exchange.
   * - Epoch
     - A port is UP only while its engine and its copy hold a valid epoch, and only when its link
       has carried that epoch.
   * - Adopted epoch
     - An engine adopts only the epoch that the peer holds at that moment, and a fresh engine that
       meets a fresh peer meets it at the same epoch.
   * - No replaced offer
     - An engine never advances past an epoch that the peer has adopted from it since the peer's
       last reset.
   * - Counted once
     - An engine counts a reset of the peer only if the peer has reset since the last count.
   * - Flush when needed
     - An engine never adopts the epoch of a peer whose pair state still holds traffic of a
       session from before the engine's reset.
   * - Deadlock
     - From every reachable state a path leads to a state in which both epochs are valid and
       equal, no port is in epoch_wait, every cell of the session has been stamped and released or
       skipped, and all credit is back.

Link sequences are taken mod 4 with a replay window of 2, pair sequences mod 8 with a window of 2,
and the phase id has one bit with the id rule of the link states. A channel holds two beats
forward and one back in the link runs and one beat each way in the epoch runs. The ID hold is not
timed: it may expire in DOWN only while no answer that echoes the current id can still arrive,
which is sound because the hold is counted from the last INIT that carried the id and exceeds the
round trip plus the INIT period. The reset hold after a core reset is not timed either: it may
expire only once no beat is on any link and every event and epoch copy has crossed, which ID_HOLD
gives while 2L + 30 cycles is below it. After a pclk reset it may expire once every beat that the
port sent before the reset has arrived, every INIT with ack = 1 on the way back echoes the far
port's current peer_id, and the port has heard that echo if the far port answers at all. The
settle time is taken as passed while some link echo bit is set and no request is on a link or
waits as an event that the peer sent before it took the current epoch, or while the copy of the
sending port still lagged it. In the design SETTLE makes
sure of the latter, and the reset hold makes the settle time pass before the first request of the
peer's next reset arrives (see the tunnel epoch).

.. list-table:: Runs of the link model (``make -C murphi THREADS=4``)
   :header-rows: 1

   * - Run
     - Links
     - Core resets
     - Other events
     - Faults
     - Cells
     - Late crossings
     - States
     - Time
     - Mutants caught
   * - ``link``
     - 2
     - 1, at A
     - None
     - 0
     - 2
     - None
     - 571,577
     - 38 s
     - ``link_no_echo``
   * - ``link_drop``
     - 2
     - 1, at A
     - 1 link drop
     - 0
     - 1
     - None
     - 1,827,968
     - 83 s
     - None
   * - ``link_faults``
     - 1
     - 2, at A or B
     - 1 link drop
     - 2
     - 3
     - None
     - 3,989,265
     - 131 s
     - ``link_stale_offer``, ``link_no_reply``, ``link_one_tail``, ``link_toggle_every_phase``, ``link_hold_from_first_init``, ``link_early_hold``, ``link_no_exchange_id``
   * - ``link_heads``
     - 2
     - 0
     - None
     - 2
     - 3
     - None
     - 36,957
     - 2 s
     - None
   * - ``epoch_pclk``
     - 2
     - 1, at A
     - 1 pclk reset
     - 0
     - 0
     - Copies
     - 9,210,422
     - 141 s
     - ``link_old_epoch``, ``epoch_offer_always``
   * - ``epoch_event``
     - 2
     - 1, at A
     - 1 pclk reset, at B
     - 0
     - 0
     - Events
     - 11,247,836
     - 161 s
     - None
   * - ``epoch_same``
     - 2
     - 2, at A
     - None
     - 0
     - 0
     - Copies
     - 9,946,505
     - 215 s
     - ``epoch_no_hold``, ``epoch_spray_without_echo``
   * - ``epoch_each``
     - 2
     - A, then B
     - None
     - 0
     - 0
     - Copies
     - 13,285,185
     - 282 s
     - None
   * - ``epoch_restart``
     - 2
     - 1, at A
     - 1 pclk reset, 1 link drop
     - 0
     - 0
     - None
     - 1,815,808
     - 32 s
     - ``epoch_fixed_id``, ``epoch_early_id``
   * - ``epoch_dead``
     - 2
     - 2, at A
     - 1 link down for good
     - 0
     - 0
     - None
     - 185,481
     - 4 s
     - ``epoch_no_settle``, ``epoch_early_settle``, ``epoch_port_echo``
   * - ``epoch_same_event``
     - 2
     - 2, at A
     - None
     - 0
     - 0
     - Events
     - 12,387,657
     - 226 s
     - ``epoch_held_across_change``


``make -C murphi`` takes about 48 minutes on 4 threads, most of it in compiling. ``epoch_each``
and ``epoch_same_event`` come within 20 to 80 s of the limit on a machine under load, so a larger
epoch run must be cut down first.

Each mutant undoes one rule and counts as caught only when the run that it comes from passes.
``epoch_held_across_change`` keeps a waiting event with the echo after the port's copy has changed,
as the design did before C19, and fails ``epoch_same_event`` with C19. Five rules have no mutant
that a run catches on its own:

* The two echo rules of C15 pass ``epoch_same_event`` when undone: a newer event that replaces one
  that carries the echo (``epoch_echo_replaced``) and a rising echo that is not reported
  (``epoch_no_echo_report``). Which beat reports the echo in their place has not been traced. A
  likely one is the INIT of the peer's next reset, whose request carries the echo too. C15 was
  found with neither rule, under the earlier epoch rules, and the rules are kept.

* A count that rests on the event's own echo instead of the link echo bit (``epoch_port_echo``) is
  caught in ``epoch_dead`` only because the mutant also drops the settle time. With the settle time
  kept it passes ``epoch_dead``, because a request of the peer's next reset arrives after the reset
  hold, when the settle time has passed, and an old request is counted by neither.
* A port that goes UP without its echo (``epoch_up_without_echo``) or stays UP when its copy changes
  (``epoch_up_after_change``) fails no check in ``link_faults`` or ``link_drop`` once the invariant
  that states the rule is taken out. Every beat that changes pair state carries the epoch and sets
  the echo of the port that receives it, and B's refresh HDR beats show the epoch to A's port, so
  such a port has its echo before any pair state changes through it.

.. list-table:: Counterexamples of the link model
   :header-rows: 1
   :widths: 6 44 28 22

   * - Case
     - Counterexample
     - Fix
     - Bench run
   * - C1
     - A copy of B's INIT, sent before B saw A's acknowledgement, reaches A in UP and sends it back
       to INIT, and the two ends re-initialize in turn. A then receives an ACK of a cell that it
       has not sent in the current exchange. Under real timing the flapping never stops.
     - Phase ids. An INIT with the recorded peer id does not restart an UP link.
     - ``pclk_reset``, ``min_reset``
   * - C2
     - After A's core reset, B offers its old epoch before anything from A has arrived. A adopts
       it and never sends tr = 1, and B takes A's new cell 1 as cell 1 of the old session.
     - An engine without a valid epoch acts only on an INIT that answers its current phase.
     - ``core_reset``
   * - C3
     - With the fix of C1 alone, A goes UP and its last INIT is lost. B stays in INIT, and A
       ignores B's INITs because they carry the recorded id.
     - The up flag, and one INIT sent from UP for an INIT of the recorded id with up = 0.
     - ``errors``, which loses the last INIT of a handshake from each end in turn
   * - C4
     - Cells of a pair are lost with a link, and the one TAIL beat sent afterwards is lost too. B
       has no later cell and no tail, so the reorder timeout has nothing to skip to, and A has no
       credit.
     - Tails are sent again until they are repaired.
     - ``pclk_reset``, which corrupts every TAIL beat until after the owed tails are sent
   * - C5
     - Two core resets of A in a row bring a 1-bit phase id back to the value that B recorded, so
       B takes A's new INIT as a copy of the old exchange and ACKs a cell of that exchange.
     - The id changes only after the peer has echoed it.
     - ``core_reset``, whose last case resets the core twice in a row
   * - C6
     - With the echo condition removed, B advances its epoch on every repeated copy of A's INIT
       with tr = 1, wraps back to the old epoch, and accepts a cell that A sent before its reset.
     - None. The case confirms the echo rule.
     - ``core_reset``
   * - C7
     - A port kept its id after the ID hold expired, with the hold counted from the first INIT of a
       phase, so in the next phase the hold was already expired. A core reset then let it leave
       DOWN at once while the peer's answer to that id was still on the link. It took the stale
       answer and adopted the old epoch, while the peer counted the reset and moved on.
     - The hold restarts at every INIT the port sends.
     - ``core_reset``
   * - C8
     - Under the earlier rules, after B's core reset and a pclk reset of A's port 1, which clears
       that port's echo, A's port 1 passes B's request with echo 0, which A ignores, and offers
       epoch 0. A's port 0 passes the same request with echo 1 and A advances to 1. B adopts 0.
     - A port without echo withholds its offer from a peer that asks for a reset while another
       link has carried the epoch.
     - ``core_reset``
   * - C9
     - Under the earlier rules, A adopts epoch 1 over link 0 after its first core reset and offers
       it there, then resets again. B's port 1, whose link has not carried epoch 1, ignores A's new
       request and offers 1, while B's port 0 takes A's offer and then the request behind it and
       advances to 2. A adopts 1.
     - The withheld offer of C8.
     - ``core_reset``
   * - C10
     - Under the earlier rules, B adopts epoch 1 after its core reset and A resets soon after. B's
       port 1 still has no valid copy and answers A's request with tr = 1, so A meets B as a fresh
       peer at epoch 1 while B counts A's reset and moves to 2.
     - The reset hold. No request of a new life leaves before every copy has caught up.
     - ``core_reset``
   * - C11
     - Without the reset hold, a request of A's second life overtakes on link 1 the offer of epoch
       1 that A's first life sent on link 0. B's port 1 offers 1 while no link has carried it, and
       the offer on link 0 then sets B's link echo and the request behind it advances B to 2.
     - The reset hold.
     - None. The bench cannot remove the reset hold, and with it the request cannot overtake the
       offer.
   * - C12
     - With the count resting on the echo in the event alone, B adopts over a port whose own echo
       is clear, A resets soon after and B's ports withhold their offers for ever, because B's link
       echo bit is set and the port that carries the request reports no echo.
     - The engine counts on its own link echo bits.
     - ``core_reset``, with a peer core reset soon after the dut adopts the epoch of its own
       reset
   * - C13
     - After B counts A's reset, B's port 0 still holds the old epoch copy and its echo, completes
       its handshake and goes UP at the old epoch. B sprays cells of the new epoch to it, which the
       port drops, and A's next reset is not counted because no link has carried the new epoch.
     - ``tx_spray`` gives cells only to a port whose link echo bit is set.
     - ``core_reset``, which checks after every epoch change that each UP port is given cells,
       and that four peer core resets in a row are each counted once
   * - C14
     - A port that goes UP without the echo, or that stays UP when its copy changes, carries no
       beat that shows the engine's epoch, so the engine never sprays to it and the session stops.
     - A port goes UP only with its echo set, and a change of its copy takes an UP link to DOWN.
     - ``core_reset``, the same check of the UP ports
   * - C15
     - With the link echo set only by the event of the INIT that carries it, a newer INIT that
       replaces the waiting event loses it, and the engine never sprays to the port.
     - An event with the echo set is kept until it is taken, and a rising echo without one is
       reported on its own.
     - ``core_reset``, the same check after a peer core reset whose requests come in every cycle
   * - C16
     - Link 1 drops and both ports re-initialize with id 1. A's port 1 pclk side is reset, and
       then A's core. B's port 1 keeps answering id 1 with an offer of epoch 0. A's port 1 restarts
       at id 0, toggles to 1 on leaving DOWN, takes B's next answer as its own and adopts epoch 0,
       while B still holds the pair state that A's reset must clear.
     - After a pclk reset the port takes the echo that it hears in DOWN as its id, so that its
       first phase has the other id.
     - ``pclk_reset``, whose last case resets port 1 and then the core while the peer answers id 1
   * - C17
     - A's core is reset twice. After the first, B has set the echo bit of link 0 only, and link 0
       goes down for good before B counts the second. A's requests then arrive only on link 1,
       which B never counts, and B's port 1 withholds its offer, so A never gets an epoch.
     - The settle time.
     - ``core_reset``, with a peer core reset after the only link that carried the epoch went down
   * - C18
     - A adopts epoch 1 over link 1 while its port 0 still holds the invalid copy and sends one
       more request. Once link 1 has carried epoch 1, a settle time that covers only the requests
       sent before the adoption lets B count that request over link 0, so A's reset is counted
       twice.
     - SETTLE covers the peer's epoch crossing as well as a one-way latency and the event
       crossing.
     - ``core_reset``, whose peer core resets over links of 5 to 30 ns are each counted once
   * - C19
     - A's core is reset twice. After the first reset B counts A's request over link 0 while A's
       request on link 1, which carries B's echo, still waits as an event at B's port 1. A adopts
       epoch 1 and offers it on both links, so B's port 1 sets its echo at epoch 1 and goes UP, but
       the waiting event holds back the report of that echo and is then dropped as old. B's link
       echo bit 1 stays clear. After A's second reset B's port 0 sees no echo in its copy and offers
       epoch 1, which A adopts, while the request on link 1 carries the echo and is counted, so B
       moves to epoch 2.
     - A waiting event with the echo is kept only while its epoch is the port's valid copy.
     - ``core_reset`` under ``fte_tb_event_hold`` (``make event-hold``), which holds the event path
       of port 1 for about 240 ns. No input at the pins keeps an event waiting that long, since
       the event has to wait for a link round trip and two epoch crossings.

The model rests on these decisions:

* The reorder timeout is longer than any replay. The model skips only when no copy of a skipped
  cell is left in a port or on a link, and an early skip is left to the reorder model.
* The replay timeout fires only on a quiet link, which holds while REPLAY_TIMEOUT exceeds the round
  trip and the acknowledgement bound.
* A link drop takes both ends to INIT at once and loses every beat on the link. A pclk reset takes
  only the reset port to DOWN and clears its copy, echo, epoch_wait, waiting event and ids, while
  the far port keeps its state and the beats on the link arrive.
* A corrupted single-beat unit is a lost one. A corrupted cell is NAKed and its piggyback fields are
  ignored.
* A pending NAK is replaced by an ACK when the expected cell then arrives.
* A head update carries the engine's head as the beat leaves, and a refresh HDR beat is sent only on
  an idle link that carries cells.
* An engine with a valid epoch ignores an offer of another epoch.
* A transmit FIFO cell of an old epoch is dropped when it reaches the head of the port.
* A late epoch copy takes the engine's newest value, which covers every subsequence of the values
  that the FIFO can deliver.
* The epoch runs have no cells, so the engine and the peer behave alike there, and an engine has
  used its pair state when it has had an UP port with its link echo bit set.

The model leaves out the timing of the acknowledgement bound, the INIT period and both timeouts, so
the deadlock check shows that a path to completion exists, not that the timers take it. It has one
pair and data in one direction, and a core reset of the receiving engine is checked on one link
only. Sequence numbers are far narrower than the 12-bit fields, so aliasing of a very late head,
tail or cell is not checked. The replay ring of 51 cells, PHY idle cycles, the data CDC FIFOs, the
credit pulses and the CRC fields are not modelled. No run has both crossings late at once, a pclk
reset together with two core resets or with late crossings and a link drop, a link that goes down
for good together with a pclk reset, or cells together with late crossings. The model repeats the tails of a pair after a link-down event until
the pair's peer head reaches them, where the design refreshes every tail at all times.

Reorder model
~~~~~~~~~~~~~

The reorder model takes one rule firing as one core cycle of the top's receive side. It holds every
register of the receive path: the holding register of each port in ``rx_merge`` and its round-robin
write, the valid bits and slots, the head and tail of each pair, the release choice, the read
register and the skid fill, and the changed flags and port choice of ``credit_return``. The reorder
timeout expires as a free input in every cycle, so every REORDER_TIMEOUT value is covered. All
decisions of a cycle use the register values at its start, and the head written at the edge is the
one that the next cycle's choice sees, which is the same-pair bypass. The peer sends cells within
its credit, applies heads by the late-head rule and sends tails after a lost cell.

The model checks that each released slot holds exactly the cell with the pair's head sequence, that
releases follow the head, that no pair ever has more cells outstanding than credits, that the peer
never applies a head behind its stored head or past its next sequence, that ``rx_merge`` never
finds a holding register full, that the skid buffer never overflows, that no write meets the slot
being read, and that from every state every pair can drain with all credit back.

.. list-table:: Runs of the reorder model (``make -C murphi THREADS=4``)
   :header-rows: 1

   * - Run
     - Pairs
     - Ports
     - Lost cells
     - States
     - Time
     - Mutants caught
   * - ``reorder``
     - 2
     - 2
     - 0
     - 2,917,342
     - 138 s
     - ``reorder_skip_during_write``, ``reorder_any_head``, ``reorder_unbounded_delay``
   * - ``reorder_tail``
     - 1
     - 2
     - 1, then tails
     - 304,512
     - 8 s
     - ``reorder_stale_tail``

Window 2 and sequence numbers mod 6 are the smallest sizes at which a full window stays inside half
the sequence space.

.. list-table:: Counterexamples of the reorder model
   :header-rows: 1
   :widths: 6 44 28 22

   * - Case
     - Counterexample
     - Fix
     - Covered by
   * - R-C1
     - The timeout of a pair expires in the cycle in which ``rx_merge`` writes a cell of that pair
       inside the skipped range. The head moves past the slot, whose valid bit stays set, and the
       cell is later released in place of a later sequence number.
     - A skip of a pair waits while a cell of that pair is written. The design's skip pipeline
       gives up when its pair is written or released in the meantime.
     - The model only. The bench makes skips (``ports_alone``, ``pclk_reset``) but does not force
       the same-cycle meeting.
   * - R-C2
     - A tail that is never retired lies after the head again once the head has moved on by half
       the sequence space, and a later timeout skips to it, far past the sender's next sequence.
     - A tail is live until the head reaches it. The design keeps a live bit per pair.
     - The model only. The 2,048 cells of one pair that the case needs take far longer than a
       bench run.
   * - R-C3
     - A pair's head advances in the cycle in which its changed flag is cleared, the older head is
       offered and no later change follows, so the sender waits for credit for ever.
     - Setting the flag wins over clearing it.
     - ``long_tlp``
   * - R-C4
     - Without the bound at the sender's next sequence, a head held on one port while newer heads
       pass over another is applied late and takes credit back.
     - None. The case confirms the late-head rule.
     - ``stale_heads``

The model assumes that a port completes at most one cell in four core cycles, which a port's five
pclk cycles per cell give unless synchronizer delay brings two cells closer, and it shows that a
release in every cycle needs a skid buffer of the read latency plus two entries. It leaves out the
refresh of unchanged heads, lost tails, epochs, core resets, the LOST and DROPPED counters,
``tlp_out_lost``, the SRAM data and the throughput.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 26 12 40

   * - Clock
     - Ports (top, partition)
     - Period
     - Drives
   * - ``pclk0`` to ``pclk3``
     - ``pclkN``, ``pclk``
     - 1.0 ns
     - One port's PIPE side, link layer and replay buffer
   * - ``core_clk``
     - ``core_clk``, ``core_clk``
     - 1.0 ns
     - Top datapath, reorder SRAMs, the core side of each partition's FIFOs
   * - ``reg_clk``
     - ``reg_clk``, ``reg_clk``
     - 4.0 ns
     - Register port and register banks
   * - ``scan_clk``
     - ``scan_clk``, none
     - 10 ns
     - Every register, in shift mode only

All clocks are mutually asynchronous. Every crossing is a two-flop synchronizer (``sync_2ff``) or a
3-bit Gray-coded pointer captured by three of them, and FIFO storage and handshake data are read
only after their pointer or request has been synchronized.

The block has two modes, ``func`` and ``shift``. In ``shift``, ``test_mode`` selects ``scan_clk`` at
a clock multiplexer at the top's root of each functional clock (``pclk0`` to ``pclk3``, ``core_clk``
and ``reg_clk``), and ``scan_en`` holds every scan flop in shift. The partitions have no scan clock
pin and no clock multiplexer, so every tree and the balance across the level boundary are the same
in both modes. The partition's shift-mode constraints create ``scan_clk`` on its clock pins.
``test_mode`` forces the outputs of the top's two reset synchronizers (core_clk and reg_clk)
deasserted. The partitions tie the ``test_mode`` input of their synchronizers low, and their reset
pins are held high in ``shift``. A capture mode is not part of this block's test plan.

Resets
~~~~~~

Each clock domain has its own active-low reset pin, which can change at any time. A two-flop reset
synchronizer (``sync_reset``) takes it into its domain, and registers use the synchronized reset
synchronously, because ASAP7 scan flops have no asynchronous reset. Every control register has a
reset, so one edge of the synchronized reset clears the domain's pipelines. Each domain's ports
follow its synchronized reset, which begins and ends 2 to 3 cycles of the domain's clock after its
pin. Until it begins, ``tlp_in_ready`` can stay high and take transfers, and ``csr_ack`` can rise.
A unit with a CRC error that arrives as a pclk reset ends may go uncounted. Each CDC FIFO is held
empty while either of its domains is in reset, and its ports refuse transfers until both sides are
out of reset.

.. list-table:: Reset of one domain alone
   :header-rows: 1
   :widths: 16 84

   * - Reset
     - Result
   * - ``rst_pclkN_n``
     - Port N's link goes DOWN, which is a link-down event. The port's replay ring, its transmit,
       receive and credit FIFOs and its counters are cleared, and the cells held there are lost.
       ``txc_ready`` and ``link_up_core`` fall, so the top sprays no cell to port N, and the engine
       sends tail beats on another up port. The peer's reorder timeout recovers the lost sequence
       numbers. Port N's register values are kept in reg_clk and are sent to the pclk side again
       after the reset, and the link stays in DOWN until they and the epoch copy have arrived and
       the reset hold of ID_HOLD cycles has passed.
   * - ``rst_core_n``
     - The top and the core side of every partition return to their initial state, and every CDC
       FIFO is emptied. The epoch becomes invalid, and every link goes DOWN and, after the reset
       hold, re-initializes with tr = 1. The peer engine advances its epoch and discards its pair
       state, queued cells and reorder contents, so both ends restart at pair sequence 0 with 8
       credits per pair. The top's
       counters are cleared. ``tlp_in_ready`` and ``tlp_out_valid`` stay low until the reset ends.
   * - ``rst_reg_n``
     - The registers return to their defaults, and the defaults are sent to the datapath. From
       the fall of ``rst_reg_n`` until the defaults arrive, within 16 reg_clk cycles after it
       rises, the datapath can still use the last values written. The defaults are operational, so
       traffic continues. Counters are held in the domain that counts them and are not cleared. An
       access acknowledged before the synchronized reset begins is complete, and one still in
       progress then is not acknowledged.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

A reset must clear its own domain and every handshake that it shares with another domain. The own
synchronizer can lose one cycle at either end, so the synchronized reset may be one own cycle
shorter than the pin. A two-flop synchronizer on the far side captures the reset for certain only
when it is stable across two far edges, which takes up to three far periods with the phase. The far
side clears its half of the handshake at its next edge, one far period later. Its cleared state
must then pass back through a two-flop synchronizer in the own domain, up to three own periods,
before the own side leaves reset. The minimum is therefore 4 own periods plus 4 periods of the
slowest far clock.

.. list-table::
   :header-rows: 1

   * - Reset
     - Far clocks
     - Derivation
     - Minimum length
   * - ``rst_pclkN_n``
     - core_clk, reg_clk
     - 4 x 1 ns + 4 x 4 ns
     - 20 ns, 20 pclk cycles
   * - ``rst_core_n``
     - pclk0 to pclk3, reg_clk
     - 4 x 1 ns + 4 x 4 ns
     - 20 ns, 20 core_clk cycles
   * - ``rst_reg_n``
     - pclk0 to pclk3, core_clk
     - 4 x 4 ns + 4 x 1 ns
     - 20 ns, 5 reg_clk cycles

Floorplan
---------

Partition
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Outline
     - About 120 x 80 um (1.5:1), confirmed by the first placement
   * - Utilization
     - 56% at placement, standard cells, taps and macros over the core area
   * - Contents
     - 25,000 cells (about 4,000 um\ :sup:`2`) and two ``fakeram_256x64`` of 16.72 x 42.0 um
       (1,404 um\ :sup:`2`)
   * - Pins
     - PIPE on the upper long edge facing the PHYs, ``txc``, ``rxc``, ``crd`` and ``csr`` on the
       lower long edge
   * - Routing
     - M1 to M5, supply pins on M5

Utilization is measured on the placed database, before the clock tree. The outline is sized at
that stage, and the floorplan check holds the placed figure within 1.5 points of 56%. The clock
tree, its repair and the hold buffers add cells after placement, so the routed figure is higher,
and the check records it beside the placed one: 54.9% placed and 58.7% routed in port_route_6.

The two replay SRAMs stand side by side against the core's left edge, one mirrored, so that both
pin edges face a shared channel of 8 um. The macro pins are on M4 and the partition routes no
higher than M5, so no wire can cross a macro sideways, and the outline includes the channel. A soft
placement blockage keeps logic out of the channel and leaves it to repair buffers, so the SRAM input
registers sit at the channel's two ends and are fed by the transmit logic above and below the pair.
The receive path takes the right half. The CRC trees sit near the PIPE edge, with cell padding that
keeps their local density below the partition average.

The first routed partition had the pair in the middle of the left half and logic in the channel.
Nets from the channel to loads on the far side of a macro, and clock leaves with sinks on both
sides, detoured round the macros' ends, which gave 0.9 ns of slew, -187 ps of setup slack and
228 ps of clock-pin slew. Placing the input registers in the channel itself overflowed global
route at the channel's ends, where their data, scan and clock nets meet the macros' own pins.

Top
~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Die
     - 537.408 x 193.320 um
   * - Partitions
     - Four, all R0, in a row along the upper (PHY) edge, plain channels of at most 8 um between
       them
   * - PIPE buffers
     - A strip of rows above the partitions
   * - Top logic
     - A strip 100 um high below the partitions
   * - Reorder SRAMs
     - Eight ``fakeregfile_128x64`` of 8.36 x 33.6 um in the middle of the strip under
       ``u_port1`` and ``u_port2``, mirrored in pairs that share a pin channel
   * - Core stream pins
     - Lower edge
   * - Routing
     - M1 to M7, supply straps above M7

The die width is four partitions of 125.712 um, three channels of 7.776 um and the margins. The
height is the PIPE buffer strip, a partition height and the top logic strip. The partitions block
M1 to M5, so every wire along the die runs in the strip on M2, M4 and M6 or over the partitions on
M6. With a strip of 45 um, global route overflowed at the middle of the die (291,802 gcell
overflows after three rounds, up to 67 on M6 over ``u_port1`` and ``u_port2``), where the
receive data of all four ports (``rxc_data``, 4 x 256 bits) meets ``rx_merge`` and the transmit
data leaves ``tx_sequencer``. At 75.6 um, two rounds still left 41,071 gcell overflows, all
between x = 216 and 324 um: over the SRAM row, where only M6 runs along the die, and on M6 just
above the strip. About 2,300 nets cross the die's middle. A strip of 100 um left 658 overflows
after three rounds and one of 120 um left 151; the strip is 100 um, the smaller die that routes.
In the top logic strip,
``rx_merge`` and the reorder write registers sit above the SRAMs, ``reorder_release`` and
``rx_egress`` below them, and ``tx_ingress``, ``tx_sequencer`` and ``tx_spray`` are spread under all
four partitions.

Power grid
----------

Static IR drop is limited to 3% per rail over both levels. Because the drops of the two levels add,
the limit is shared as 1% inside the partition and 2% at the top. The analysis takes 4 mW for each
256x64 macro and 5 mW for each 128x64 macro. The partition grid has M1 rails, M2 followpins and
straps on M3 and M5. The top adds straps on M6 and M7 and straps above M7, which are the block's
supply pins.

Each partition's current enters the top's grid through its 23 VDD and 23 VSS pins on M5, which
are 0.12 um wide and 84.3 um long, so 1.67 mA a pin at the workload's 26.9 mW. A 0.12 um pin has
about 3.8 ohm per um (0.456 ohm per square), and a point midway between two crossing M6 straps
at pitch p sees 3.8 p / 4 ohm, which is 8.7 mV at 1.67 mA with the core grid's 5.4 um and 4.3 mV
at 2.7 um. Over each partition the top therefore has M6 straps of its own at 2.7 um, centred on
the pins and crossing every one, with a via at each crossing, and M7 at 2.7 um. The M7 straps
above the reorder macros carry most of what is left of their drop, so the core's M7 runs at
2.7 um as well. Analyzed on the floorplan with the partitions' and macros' currents, the worst
drop at the top fell from 2.28% (VDD) and 2.53% (VSS) with the straps at 5.4 um to 1.16% and
1.52%, which leaves the top within its 2% and both levels within 3% together.

Clock trees
-----------

``pclk`` and ``core_clk`` insertion delay is at most 600 ps from the top pin, with 100 ps of skew,
measured flat across both levels in the functional mode, where those clocks run. The skew is
counted over the registers' clock pins. The reorder and replay macros' clock pins are scheduled
early on purpose (below) and are held instead to a window: none more than 70 ps ahead of the
earliest register of its tree, none after the latest. In shift mode every tree carries
``scan_clk``, which the requirements name as a clock of its own (100 MHz, shift only) with no
insertion limit; its insertion at each tree and the spread between the five trees are recorded
with each run, and that spread is judged where it matters, by hold in shift mode, flat and at
sign-off (the requirements' Known risks). The top's ``core_clk`` tree is balanced to the partitions'
internal ``core_clk`` latency from their timing views, so the boundary registers on both sides see
the same arrival. Both macros need 50 ps of hold on every input at every corner. To keep hold buffers
within budget, each macro's clock pin is taken from a point of the tree that arrives about 50 ps
ahead of its input registers, and those registers sit beside the macro's pin edge. Clock wires use a
non-default rule at the roots, on M4 and M5 in the partition and on M5 to M7 at the top.

At the top, a clock gate whose registers span more than 40 um (the tx_spray, rx_merge, rx_egress
and tx_ingress gates, whose registers stand in bands along the partitions' edge) is copied before
the tree is built, so that each copy serves one group of registers and the tree balances the
copies; every copy takes the gate's own clock, enable and test enable. Each root clock multiplexer
gets a strong buffer behind it. On global-route parasitics, a leaf whose registers arrive more
than 60 ps before the clock's 90th percentile gets delay buffers ahead of its driver, and a
partition's clock pin is judged so with its internal latency added. The scan chains are stitched
before the copies are made, so a chain may pass from one copy's registers to another's.

Scan
----

Flip-flops are replaced by SDFH scan flops after floorplanning and stitched by location after
global placement. Each chain holds the registers of one clock tree at one level and starts and ends
at that level's scan ports, so no chain crosses a level boundary or a tree. Within a chain, the
flops of one branch of the tree (one clock gate's output, or the port's own net) follow each other,
in bands by location, and the branches follow each other nearest first, so that few hops see the
skew between two branches: in the partition, 21 of 6,164 hops cross branches, and the scan shift
hold buffers fell from 5.5% to 0.6% of the standard-cell area. No chain ends on the first stage of
a synchronizer. Clock gates use ``scan_en`` as their test enable.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Top scan port index
   * - ``fte_top``
     - core_clk tree, reg_clk tree
     - 0 and 1
   * - ``fte_port`` (port N)
     - pclk tree, core_clk tree, reg_clk tree
     - 2 + 3N, 3 + 3N and 4 + 3N

Functional paths across the level boundary are timed for hold in shift mode, because the SDFH hold
arc on D does not depend on the scan enable. Their hold buffers count as partition boundary
buffers.

Timing constraints
------------------

Each level has one SDC for each mode, arranged by clock and interface.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Constraint
     - Value
   * - Setup and hold uncertainty
     - 30 ps and 8 ps, every clock in every mode
   * - Corners
     - Setup and hold at SS, 0.63 V, 100 C, hold also at FF
   * - OCV
     - 5%
   * - PIPE ports
     - 400 ps input and output delay on ``pclkN``
   * - Core streams (``tlp_``)
     - 450 ps input delay and 500 ps output delay on ``core_clk``
   * - Register port (``csr_``)
     - 2.0 ns input and output delay on ``reg_clk``
   * - Crossings
     - ``set_max_delay -ignore_clock_latency`` of 1.0 ns and ``set_false_path -hold``
   * - Hold buffers
     - Under 8% of standard-cell area at each level
   * - SLVT cells
     - At most 35% of cells

Port budgets count from the mean clock arrival at the registers. Every Gray pointer bit, every
two-flop synchronizer input, and the FIFO storage and handshake data read across a clock boundary
are bounded at 1.0 ns, the shortest period of the clocks. The bits of a Gray pointer then change in
the order they were written, and the data settle before their pointer or request passes the first
synchronizer flop. Each such constraint carries its reason as a comment. No clock group or blanket
false path is used. Every partition boundary path has a register on at least one side and little
logic on the other, with one exception. ``txc_level`` leaves the partition through one select, in
which the synchronized read pointer picks one of eight level values registered a cycle early, and
``tx_spray`` compares it and chooses a port in the top before its ``txc_valid`` register. The level
has no output register because one would add a cycle to the transmit slot loop.
Flat timing checks the paths across the boundary in both modes.

Shift mode
~~~~~~~~~~

While the chains shift, ``test_mode`` and ``scan_en`` are high, ``scan_clk`` runs at up to
100 MHz and every reset pin is held high. The functional clocks are stopped at the block's pins,
and so is the PHY's pclk, which also clocks the PHY's own side of the PIPE interface. The switch
core and the management logic are scanned like this block, so their registers shift on the same
scan clock. A port needs a budget in this mode only where a register on its far side is clocked.
Such a port keeps the functional minimum delay of 0, because a scan flop's hold check on D does
not depend on its scan enable (see Scan), and the functional maximum delay, because its drivers,
wires and loads are the same in both modes. At the 10 ns period these maximum delays leave
several nanoseconds of setup margin.

.. list-table:: Port budgets in shift mode, against ``scan_clk``
   :header-rows: 1
   :widths: 24 38 19 19

   * - Ports
     - Far side while the chains shift
     - Input delay (min, max)
     - Output delay (min, max)
   * - ``scan_in``, ``scan_out``
     - The tester, which drives and strobes the chains through the chip's scan pins
     - 0, 2.0 ns (partition 2.5 ns)
     - 0, 2.0 ns (partition 2.5 ns)
   * - ``scan_en``, ``test_mode``
     - Held high by the tester
     - Constant
     -
   * - Reset pins
     - Held high
     - Asynchronous, bounded at 1.0 ns
     -
   * - PIPE receive inputs, ``pipeN_tx_ready``, ``pipeN_link_up``
     - Held still by the PHY, whose pclk is stopped
     - 0, 400 ps (partition 450 ps)
     -
   * - PIPE transmit outputs
     - Sampled by no register, since the PHY's pclk is stopped, and out of the tester's reach
     -
     - None, paths cut
   * - Core streams (``tlp_``)
     - The switch core's scan flops, shifting
     - 0, 450 ps
     - 0, 500 ps
   * - Register port (``csr_``)
     - The management logic's scan flops, shifting (at the partition, the top's reg_clk
       registers)
     - 0, 2.0 ns (partition 1.6 ns)
     - 0, 2.0 ns (partition 2.4 ns)
   * - Partition core side (``txc``, ``rxc``, ``crd``, ``link_up_core``)
     - The top's core_clk registers, on the trees of the functional mode
     - 0, 400 ps
     - 0, 600 ps

Budgets count from the mean arrival of ``scan_clk`` at the level's registers. At the top that
mean lies on the core_clk tree, which holds most of the registers, so the register port is timed
against a later edge than in the functional mode. A held PIPE input needs no budget, but it keeps
the functional one, which it meets at any delay, so that it stays a synchronous input and needs no
exception. The PIPE transmit
outputs keep an output delay, so that every output is constrained, and a false path at both levels
takes them out of the check with its reason. The PHY must therefore keep its pclk stopped, or
ignore its transmit interface, while ``test_mode`` is high.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Size (um)
     - Wrapper
   * - Replay buffer
     - ``fakeram_256x64`` (1RW)
     - 2 per partition
     - 16.72 x 42.0
     - ``sram_1rw_256x64``
   * - Reorder buffer
     - ``fakeregfile_128x64`` (1R1W, both ports on core_clk)
     - 8 at the top
     - 8.36 x 33.6
     - ``sram_2p_128x64``

The kit's Liberty for both macros has only a typical view. A 10% derate is applied, and every SRAM
timing and power figure that rests on these models is an estimate. The behavioural models are
written for the project with the LEF's pins, because the kit's models have other ports or merge
writes. The reorder macros' write mask is tied high.

Tombolo-FTE interface specification
===================================

``fte_top`` has four PIPE interfaces, one for each fabric link, two 512-bit cell streams to and
from the switch core, a register port, and the clock, reset and scan pins. The partition
``fte_port`` has one PIPE interface and the core-side interfaces that the top uses to reach it. A
port on a clock is sampled and driven on the rising edge of that clock. The formats of the link and
the protocol rules are given in the specification.

Ports of ``fte_top``
--------------------

N is 0 to 3. PIPE ports of link N are on ``pclkN``, the cell streams on ``core_clk`` and the register
port on ``reg_clk``.

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 58

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``pclkN``
     - in
     - 1
     - PHY clock of link N, 1.0 GHz
   * - ``core_clk``
     - in
     - 1
     - Switch core clock, 1.0 GHz
   * - ``reg_clk``
     - in
     - 1
     - Management clock, 250 MHz
   * - ``scan_clk``
     - in
     - 1
     - Scan shift clock, 100 MHz, used only when ``test_mode`` is high
   * - ``rst_pclkN_n``
     - in
     - 1
     - Reset of the pclkN domain, active low, asynchronous at the pin
   * - ``rst_core_n``
     - in
     - 1
     - Reset of the core_clk domain, active low, asynchronous at the pin
   * - ``rst_reg_n``
     - in
     - 1
     - Reset of the reg_clk domain, active low, asynchronous at the pin
   * - ``test_mode``
     - in
     - 1
     - Selects ``scan_clk`` at every functional clock root and holds the outputs of the top's
       core_clk and reg_clk reset synchronizers deasserted
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 14
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 14
     - Scan chain outputs
   * - ``pipeN_tx_data``
     - out
     - 128
     - Transmit beat
   * - ``pipeN_tx_valid``
     - out
     - 1
     - Transmit beat valid
   * - ``pipeN_tx_start``
     - out
     - 1
     - First beat of a unit, with ``pipeN_tx_valid``
   * - ``pipeN_tx_ready``
     - in
     - 1
     - PHY advance notice, two cycles ahead
   * - ``pipeN_rx_data``
     - in
     - 128
     - Receive beat
   * - ``pipeN_rx_valid``
     - in
     - 1
     - Receive beat valid
   * - ``pipeN_rx_start``
     - in
     - 1
     - First beat of a unit, with ``pipeN_rx_valid``
   * - ``pipeN_link_up``
     - in
     - 1
     - PHY link trained, a level on ``pclkN``
   * - ``tlp_in_valid``
     - in
     - 1
     - Cell offered by the core
   * - ``tlp_in_ready``
     - out
     - 1
     - Cell accepted
   * - ``tlp_in_data``
     - in
     - 512
     - One 64-byte cell, byte 0 in bits [7:0]
   * - ``tlp_in_pair``
     - in
     - 4
     - Source-destination pair
   * - ``tlp_in_first``
     - in
     - 1
     - First cell of a TLP
   * - ``tlp_in_last``
     - in
     - 1
     - Last cell of a TLP
   * - ``tlp_in_bytes``
     - in
     - 6
     - Valid bytes of the cell minus one, 63 for a full cell. Bytes beyond them are carried
       unchanged to ``tlp_out_data``.
   * - ``tlp_in_credit``
     - out
     - 16
     - One pulse on bit p for each credit returned to pair p
   * - ``tlp_out_valid``
     - out
     - 1
     - Cell offered to the core
   * - ``tlp_out_ready``
     - in
     - 1
     - Cell accepted by the core
   * - ``tlp_out_data``
     - out
     - 512
     - One 64-byte cell
   * - ``tlp_out_pair``
     - out
     - 4
     - Source-destination pair
   * - ``tlp_out_first``
     - out
     - 1
     - First cell of a TLP
   * - ``tlp_out_last``
     - out
     - 1
     - Last cell of a TLP
   * - ``tlp_out_bytes``
     - out
     - 6
     - Valid bytes of the cell minus one
   * - ``tlp_out_lost``
     - out
     - 1
     - Sequence numbers of this pair were skipped before this cell
   * - ``csr_req``
     - in
     - 1
     - Register request
   * - ``csr_ack``
     - out
     - 1
     - Register acknowledge, a one-cycle pulse
   * - ``csr_write``
     - in
     - 1
     - 1 for a write, 0 for a read
   * - ``csr_addr``
     - in
     - 12
     - Word address
   * - ``csr_wdata``
     - in
     - 32
     - Write data
   * - ``csr_rdata``
     - out
     - 32
     - Read data, valid with ``csr_ack`` and zero otherwise

Scan port 0 is the top's core_clk chain and port 1 its reg_clk chain. Ports 2 + 3N, 3 + 3N and
4 + 3N connect straight to ``scan_in`` and ``scan_out`` bits 0, 1 and 2 of ``u_portN``, which are its
pclk, core_clk and reg_clk chains. The scan outputs are low until the chains are stitched.

Ports of ``fte_port``
---------------------

PIPE ports are on ``pclk``, the cell, credit and event ports on ``core_clk`` and the register ports
on ``reg_clk``. The PIPE ports have the same meaning as at the top.

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 58

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``pclk``, ``core_clk``, ``reg_clk``
     - in
     - 1
     - Clocks, driven by the top's clock roots
   * - ``rst_pclk_n``, ``rst_core_n``, ``rst_reg_n``
     - in
     - 1
     - The top's reset pins, each synchronized again in the partition
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 3
     - Chains of the pclk, core_clk and reg_clk trees
   * - ``pipe_tx_data``, ``pipe_tx_valid``, ``pipe_tx_start``, ``pipe_tx_ready``
     - out, in
     - 128, 1
     - Transmit side of the PIPE interface (``pipe_tx_ready`` is the input)
   * - ``pipe_rx_data``, ``pipe_rx_valid``, ``pipe_rx_start``, ``pipe_link_up``
     - in
     - 128, 1
     - Receive side of the PIPE interface
   * - ``txc_valid``
     - in
     - 1
     - Write strobe of one transmit FIFO entry
   * - ``txc_data``
     - in
     - 256
     - Entry data, entry 0 is cell bits [255:0] and entry 1 is cell bits [511:256]
   * - ``txc_tag``
     - in
     - 27
     - Entry tag
   * - ``txc_level``
     - out
     - 3
     - Entries held as the core side counts them, written entries less the synchronized read
       pointer, decoded from registers with no output register
   * - ``txc_ready``
     - out
     - 1
     - Both sides of the transmit FIFO are out of reset and writes are accepted
   * - ``rxc_valid``
     - out
     - 1
     - One receive FIFO entry, no ready
   * - ``rxc_data``
     - out
     - 256
     - Entry data
   * - ``rxc_tag``
     - out
     - 27
     - Entry tag
   * - ``crd_tx_valid``, ``crd_tx_ready``
     - in, out
     - 1
     - Head or tail offer to send to the peer
   * - ``crd_tx_tail``
     - in
     - 1
     - 1 for a tail (TAIL beat), 0 for a head (head field of a header beat)
   * - ``crd_tx_pair``
     - in
     - 4
     - Pair of the head or tail
   * - ``crd_tx_head``
     - in
     - 12
     - Head value, or the pair's next sequence for a tail
   * - ``crd_rx_valid``, ``crd_rx_ready``
     - out, in
     - 1
     - Event received from the peer
   * - ``crd_rx_kind``
     - out
     - 2
     - 0 head update, 1 tail, 2 tunnel reset request (INIT with tr = 1), 3 epoch offer (INIT with
       tr = 0 and epoch_valid = 1) or link echo (``crd_rx_answer`` 0, ``crd_rx_echo`` 1)
   * - ``crd_rx_pair``
     - out
     - 4
     - Pair of a head or tail
   * - ``crd_rx_value``
     - out
     - 12
     - Head or tail sequence
   * - ``crd_rx_epoch``
     - out
     - 2
     - Kinds 0, 1 and 3, the epoch field of the beat. Kind 2, the port's copy of the engine's epoch.
   * - ``crd_rx_echo``
     - out
     - 1
     - With kinds 2 and 3, the link has carried a beat of the epoch in ``crd_rx_epoch``, which is
       the port's valid copy of the engine's epoch
   * - ``crd_rx_answer``
     - out
     - 1
     - With kinds 2 and 3, the INIT answers the port's current INIT phase
   * - ``crd_epoch``
     - in
     - 2
     - The engine's tunnel epoch
   * - ``crd_epoch_valid``
     - in
     - 1
     - The engine's epoch is valid
   * - ``crd_epoch_echoed``
     - in
     - 1
     - Some link of the engine has carried the engine's epoch since it was set
   * - ``link_up_core``
     - out
     - 1
     - Link in UP, synchronized to core_clk
   * - ``csr_req``, ``csr_ack``, ``csr_write``
     - in, out, in
     - 1
     - Register handshake, as at the top
   * - ``csr_addr``
     - in
     - 4
     - Register index in the port's block
   * - ``csr_wdata``, ``csr_rdata``
     - in, out
     - 32
     - Register data

.. list-table:: Entry tag (``txc_tag`` and ``rxc_tag``)
   :header-rows: 1

   * - Bits
     - Entry 0
     - Entry 1
   * - [26]
     - 0 (entry index)
     - 1
   * - [25:24]
     - Epoch
     - 0
   * - [23:20]
     - Pair
     - 0
   * - [19:8]
     - Pair sequence
     - 0
   * - [7]
     - First
     - 0
   * - [6]
     - Last
     - 0
   * - [5:0]
     - Valid bytes minus one
     - [0] good (CRC-32 passed) on receive, 0 on transmit

Stream handshakes
-----------------

Core transmit stream
~~~~~~~~~~~~~~~~~~~~

A cell is transferred at a rising edge of ``core_clk`` at which ``tlp_in_valid`` and
``tlp_in_ready`` are both high. Once the core raises ``tlp_in_valid``, it keeps it high with every
field unchanged until the transfer. ``tlp_in_ready`` is driven from a register and does not depend
on the inputs of the same cycle. The cells of one pair form its TLPs in order, from a cell with
``tlp_in_first`` to a cell with ``tlp_in_last`` (both on a single-cell TLP), and every cell but the
last of a TLP is full. Cells of different pairs can interleave.

Each pair has 8 credits in the first cycle after ``rst_core_n`` ends. The core counts them itself.
It subtracts one for each cell of pair p transferred and adds one for each cycle in which
``tlp_in_credit[p]`` is high, and it offers a cell of pair p only while the count is above zero. A
bit pulses at most once per cycle, several bits can pulse in the same cycle, and a head that
advances by k gives k pulses on consecutive cycles of that bit. A cell offered for a pair without
credit waits in the top until credit returns, the cells of every pair wait behind it, and
``tlp_in_ready`` falls once the top's input buffer is full.

``tlp_in_ready`` is low while the core domain is in reset and while no port is up. A cell is passed
on from the input buffer only while its pair has credit, ``tx_spray`` has room and the engine's
epoch is valid, and ``tlp_in_ready`` falls whenever the buffer is full. ``tlp_in_credit`` is 0 during
the core reset.

Core receive stream
~~~~~~~~~~~~~~~~~~~

A cell is transferred at a rising edge of ``core_clk`` at which ``tlp_out_valid`` and
``tlp_out_ready`` are both high. Once ``tlp_out_valid`` is high, it stays high with every field
unchanged until the transfer, and it does not depend on ``tlp_out_ready``. The core can change
``tlp_out_ready`` in any cycle and can hold it low for any time. The engine then stops releasing
cells, and the peer runs out of credit. The cells of each pair leave in pair sequence order.
``tlp_out_lost`` is high with the first cell of a pair released after the reorder timeout skipped
sequence numbers of that pair, so the TLP that contains it can be incomplete. ``tlp_out_valid`` is
low while the core domain is in reset.

PIPE transmit
~~~~~~~~~~~~~

``pipe_tx_ready`` gives two cycles of advance notice. When it is low in cycle t, the PHY takes no
beat in cycle t + 2, and the port holds ``pipe_tx_valid`` low in t + 2. When it is high in cycle t, a
beat with ``pipe_tx_valid`` high in t + 2 is taken. ``pipe_tx_start`` is high with the first beat of
every unit. A cell is the header beat and the next four beats with ``pipe_tx_valid`` high, and cycles
with ``pipe_tx_valid`` low can fall between them. ``pipe_tx_data`` and ``pipe_tx_start`` are ignored
while ``pipe_tx_valid`` is low. Each beat leaves through the pin register one cycle after the port
launches it, and the port launches no beat while its link is DOWN, so ``pipe_tx_valid`` is low in
every cycle that follows a cycle in DOWN. ``pipe_link_up`` low in cycle c takes the link DOWN in
cycle c + 2, and ``pipe_tx_valid`` is then low from c + 3. A unit in progress when the link leaves
UP is cut short, and an INIT reply that is still waiting is dropped.

PIPE receive
~~~~~~~~~~~~

A beat is received in every cycle in which ``pipe_rx_valid`` is high, and ``pipe_rx_start`` marks
the first beat of a unit. There is no backpressure. Cycles with ``pipe_rx_valid`` low can fall
anywhere, inside a unit too. A unit cut short by a new start beat is dropped as a failed cell.
``pipe_link_up`` low holds the link in DOWN.

Transmit cells (``txc``)
~~~~~~~~~~~~~~~~~~~~~~~~

In each cycle in which ``txc_valid`` and ``txc_ready`` are high, the port writes one entry. A write
in core cycle c is included in ``txc_level`` from cycle c + 1. An entry taken by the pclk side at
pclk edge P leaves ``txc_level`` phi2 + 1 core cycles after P, in the cycle after the second
synchronizer stage. Here phi2, up to 1 cycle, is the time from P to the first core_clk edge that
captures the read pointer, and a late resolution of that stage adds a cycle. ``txc_level`` is 0 while ``txc_ready`` is low. The top writes an entry only while
``txc_level`` plus the write it is driving is below ``FIFO_DEPTH``, and it writes entry 0 and then
entry 1 of a cell with no entry of another cell between them. Writes while ``txc_ready`` is low are
ignored. ``txc_ready`` is low while either of the FIFO's domains is in reset, and for a hold time
after it in which each side makes sure that the other has seen the reset and cleared its pointer.

Received cells (``rxc``)
~~~~~~~~~~~~~~~~~~~~~~~~

The port presents each entry on ``rxc_valid``, ``rxc_data`` and ``rxc_tag`` for exactly one cycle, and
the top takes every entry. Entry 0 and entry 1 of a cell come in that order, possibly with cycles
between them, and entry 1 carries the CRC-32 verdict in tag bit [0]. The port never drops an entry
for lack of space. When the port's pclk side is reset between the two entries of a cell, entry 1 does
not come, and the top discards the cell when the port's next entry is another entry 0.

Heads and events (``crd``)
~~~~~~~~~~~~~~~~~~~~~~~~~~

``crd_tx`` and ``crd_rx`` are valid/ready handshakes. A transfer takes place at an edge at which
valid and ready are both high, and valid and its fields stay unchanged until then, except that the
top withdraws every ``crd_tx`` offer at the first edge after a change of ``crd_epoch`` or
``crd_epoch_valid``. ``crd_tx_ready`` and every ``crd_rx`` output are driven from registers. An
offered head that the port has not yet sent can be replaced by a newer head offer, also of another
pair. A tail offer is never replaced. The port takes the next tail only after the one it holds has
left, so ``crd_tx_ready`` can stay low for a while after a tail. The port carries with each head and
tail the ``crd_epoch`` of the cycle before the transfer, which is the epoch in which the top read
the value, and drops one whose epoch is no longer current when it would be sent. A head or tail taken
as the port's pclk side enters reset is dropped, and the link-down event owes every tail again. When
several events wait in the port, a tunnel reset request, offer or link echo goes first, then a tail,
then a head, and a newer head replaces a waiting one.

``crd_epoch`` and ``crd_epoch_valid`` are levels that change only when the engine adopts or
advances its epoch or is reset. ``crd_epoch_echoed`` rises when the engine takes an event with
``crd_rx_echo`` set for its epoch and falls when the epoch changes. The port carries the three into
pclk together.

Register port
-------------

The requester raises ``csr_req`` with ``csr_write``, ``csr_addr`` and ``csr_wdata`` stable and keeps
all four unchanged until the cycle in which ``csr_ack`` is high. ``csr_ack`` is high for one cycle
per request, and ``csr_rdata`` holds the read data in that cycle (zero for a write). The requester
lowers ``csr_req`` in the next cycle and keeps it low for at least one cycle before the next request.
The port starts no new access before it has seen ``csr_req`` low. The number of cycles to the
acknowledgement is not fixed, and every request is acknowledged, to an unused address too.

.. list-table:: Register access, cycle by cycle
   :header-rows: 1

   * - Cycle
     - ``csr_req``
     - ``csr_ack``
     - ``csr_rdata``
   * - 0
     - 1 (request, address and data stable)
     - 0
     - 0
   * - 1 to k - 1
     - 1
     - 0
     - 0
   * - k
     - 1
     - 1
     - Read data, or 0 for a write
   * - k + 1
     - 0
     - 0
     - 0

The port acknowledges no request while the synchronized reset of ``rst_reg_n`` is active
(specification, section Resets). An access acknowledged before it begins is complete, and the reset
then returns a written register to its default. An access still in progress when it begins is not
acknowledged, and the requester repeats it after the reset. A request that is high when the
synchronized reset ends is served as a new request, so an access raised in the first cycle after
``rst_reg_n`` rises is served once the synchronizer has released.

A written value can act on the datapath from the request on, and it acts within 10 reg_clk cycles
after its acknowledgement. Until then the old value can stay in use. A read of a RW register returns
the last value written. Reads of STATUS and of counters are taken from the counting domain, at a
cycle between the request and the acknowledgement.

Ports during reset
------------------

Each domain's ports follow its synchronized reset (specification, section Resets). No port accepts
a transfer while the logic behind it is in reset, and each port works normally from the first cycle
in which it is ready again.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Reset
     - Behaviour at the ports
   * - ``rst_pclkN_n``
     - ``pipeN_tx_valid`` is low and received beats are ignored. The link then starts again from
       DOWN once port N's register values and the epoch copy have reached the pclk side and the
       reset hold of 255 pclk cycles has passed. Register reads of port N's STATUS and counters are
       acknowledged at once with 0.
   * - ``rst_core_n``
     - ``tlp_in_ready``, ``tlp_out_valid`` and ``tlp_in_credit`` are low. After the reset
       ``tlp_in_ready`` rises once a port is up, which is at least 255 pclk cycles later because of
       the reset hold, so a cell offered in the first cycle after the reset waits until then.
       Register reads of the top's STATUS and counters wait for the reset to end.
   * - ``rst_reg_n``
     - No request is acknowledged while the synchronized reset is active. A request that is high
       when it ends is served.

Register map
------------

``csr_addr[11:8]`` selects the block, 0 for the top and 1 + N for port N, whose registers are at
``csr_addr[3:0]`` with ``csr_addr[7:4]`` = 0 (port 2's CTRL is at 0x300). Addresses not listed
below, the rest of a port's block included, read 0, ignore writes and are acknowledged. Unused
bits of a register read 0 and ignore writes. Writes to RO registers are ignored. A write of any
value to a counter clears it. Saturating counters stay at their maximum.

.. list-table:: Top registers (block 0)
   :header-rows: 1
   :widths: 8 18 14 14 46

   * - Addr
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x4654_4531
     - [31:0] block identifier
   * - 0x001
     - CTRL
     - RW
     - 0x0000_000F
     - [3:0] spray enable of ports 0 to 3. A port with 0 is given no new cell.
   * - 0x002
     - REORDER_TIMEOUT
     - RW
     - 0x0000_0200
     - [15:0] core cycles that a pair waits at a gap before it skips
   * - 0x003
     - STATUS
     - RO
     - 0x0000_0000
     - [3:0] link up per port, [5:4] epoch, [6] epoch valid
   * - 0x004
     - LOST
     - RO, write clears
     - 0
     - [31:0] sequence numbers skipped by the reorder timeout, saturating
   * - 0x005
     - DROPPED
     - RO, write clears
     - 0
     - [31:0] received cells dropped for window, epoch, CRC or an occupied slot, saturating. A port
       passes on every CELL with the expected link sequence, so one that fails its CRC-32, or is
       cut short after its second data beat, counts here too.
   * - 0x006
     - TUNNEL_RESETS
     - RO, write clears
     - 0
     - [15:0] epoch advances on a tunnel reset request of the peer, saturating

.. list-table:: Port registers (block 1 + N)
   :header-rows: 1
   :widths: 8 18 14 14 46

   * - Index
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0
     - CTRL
     - RW
     - 0x0000_0001
     - [0] link enable, 0 holds the link in DOWN
   * - 0x1
     - REPLAY_TIMEOUT
     - RW
     - 0x0000_0100
     - [11:0] pclk cycles without ACK progress before a replay
   * - 0x2
     - STATUS
     - RO
     - 0x0000_0000
     - [1:0] link state, 0 DOWN, 1 INIT, 2 UP
   * - 0x3
     - CRC_ERRORS
     - RO, write clears
     - 0
     - [15:0] units received with a CRC-32 or CRC-16 error, saturating
   * - 0x4
     - NAKS_SENT
     - RO, write clears
     - 0
     - [15:0] NAKs sent, saturating
   * - 0x5
     - REPLAYS
     - RO, write clears
     - 0
     - [15:0] replays started by NAK or timeout, saturating
   * - 0x6
     - CELLS_SENT
     - RO, write clears
     - 0
     - [31:0] new cells sent, replays not counted, wrapping

The RW registers are reset by ``rst_reg_n``. The top's counters and STATUS are held in core_clk and
reset by ``rst_core_n``, and a port's counters and STATUS are held in its pclk domain and reset by
its ``rst_pclkN_n``. A read or clear of STATUS or of a counter is served in the counting domain.
While the core domain is in reset, such an access to the top waits and is acknowledged after the
reset ends. While port N's pclk domain is in reset, such an access to port N is acknowledged at once,
a read returns 0 and a clear is ignored. The RW registers are read and written in reg_clk at any
time, and their values are sent again to a domain that leaves reset.

Concurrent requests
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests that meet
     - Outcome
   * - A counter clear and an increment of that counter in the same cycle
     - The clear wins, and the increment is lost.
   * - A counter read and an increment
     - The order is free. The read returns the value before or after the increment.
   * - A write to a RW register while the old value is in use in another domain
     - The old value is used until the new one arrives, which can be from the request on and is
       within 10 reg_clk cycles after the acknowledgement. After two writes in quick succession
       the datapath holds the second value, and the first may be used for a while or not at all.
   * - CTRL spray enable cleared while cells are queued for that port
     - Queued cells are still sent, and no new cell is given to the port.
   * - CTRL link enable cleared
     - The link goes DOWN, which is a link-down event.
   * - ``rst_reg_n`` asserted during a register access
     - An access acknowledged before the synchronized reset begins is complete, and one still in
       progress then is not acknowledged. RW registers return to their defaults, a value just
       written too. A counter clear in flight may or may not take effect.
   * - A read or clear of STATUS or a counter while its counting domain is in reset
     - At the top the access is acknowledged after the core reset ends. At port N it is
       acknowledged at once, a read returns 0 and a clear is ignored. RW registers are read and
       written at once whatever the other domains do.
   * - A reset of the counting domain while a read or clear of its counter is in flight
     - At the top the access is served after the reset ends, with the value after the reset. At
       port N the access is acknowledged when the register side sees the reset, and a read returns
       0.
   * - Two or more ports complete cells in the same cycle
     - ``rx_merge`` writes them in round-robin order, one per cycle. A cell waits at most three
       cycles, and a port completes at most one cell in four core cycles, so none is lost.
   * - Cells from two ports for the same reorder slot
     - The first written takes the slot. The second finds the slot occupied or outside the window
       and is dropped and counted in DROPPED. A correct peer never sends them.
   * - A cell write and a release of the same pair in one cycle
     - The write checks the window and the slot against the state at the start of the cycle. A cell
       that would be legal only after the release cannot have been sent before its head was
       advertised.
   * - A cell write and a reorder timeout skip of the same pair in one cycle
     - The order is free. Either the skip takes effect and a cell now behind the head is dropped
       (counted in DROPPED, its sequence in LOST), or the skip waits and the cell is released in
       order. A valid slot is never left behind the head.
   * - ``tlp_out_ready`` low while a release is in flight
     - The cells read land in the skid buffer. No cell is lost, repeated or reordered, and release
       stalls until the skid buffer has room.
   * - A head update and a tail in one received TAIL beat
     - The port passes the tail to the core first while the head waits, so a head carried by the
       port's next header beat, a cycle later, replaces it. The refresh of every head repairs the
       loss. A head and a tail that reach the core change different state (peer_head of this
       engine's transmit pair and tail of the peer's transmit pair) and are both applied.
   * - Two head updates, or two tails, for the same pair from different ports
     - The order is free. The result is the furthest value that passes the forward-only rule.
   * - A head increase while credit pulses of that pair are pending
     - The pulses add up and leave one per cycle.
   * - A cell of pair p accepted in the cycle in which p's head advances
     - Both take effect. No pair ever has more than 8 cells outstanding.
   * - A newer head offered to a port before the older one was sent
     - The newer replaces it, and the refresh of all heads repairs the loss.
   * - A NAK received during a replay
     - The replay restarts from the new oldest cell.
   * - A link-down event during a replay
     - The replay stops and the ring is emptied.
   * - Tunnel reset requests of one peer core reset on several links
     - The first request taken from a port whose link echo bit is set, or from any port once the
       settle time has passed, advances the epoch, clears every link echo bit and discards the pair
       state. The others change nothing, and TUNNEL_RESETS rises by one.
   * - A tunnel reset request on a link that has not carried the epoch while another link has
     - The port withholds its offer until its epoch copy changes or its link carries the epoch.
       The engine counts the request once 127 core_clk cycles (the settle time) have passed since
       the first link echo bit of its epoch was set, even when every link that carried the epoch
       has gone down.
   * - Epoch offers or reset requests on several links while the engine's epoch is not valid
     - The first answer taken decides. The others change nothing, and INITs that are not answers
       are ignored.
   * - A copy of the peer's INIT from the finished handshake received in UP
     - The link stays UP. The port sends one INIT when the copy's up flag is 0, unless the link
       leaves UP before the reply has left, when the reply is dropped.
   * - A CELL that arrives while the handshake completes
     - A CELL whose header beat arrives before the link is UP is neither written nor acknowledged,
       and the peer's replay delivers it. When the port has sent its INIT with ack = 1 and the
       answer arrives in cycle t, the link is UP from t + 4, so a CELL header in t + 1 is dropped
       and one from t + 2 on is accepted.
   * - A new peer reset counted while cells of the old epoch are in flight or queued
     - Every cell and head update of the old epoch is dropped, and received cells are counted in
       DROPPED.
   * - A new peer reset counted while a head or tail offer of the old epoch waits on ``crd_tx``
     - An offer taken in the first cycle of the new epoch carries the old epoch and is dropped by
       the port or by the peer. Every other waiting offer is withdrawn. No value of the old epoch is
       sent under the new one.
   * - REORDER_TIMEOUT written while a pair waits at a gap
     - The wait ends once it has lasted the new value, at once when it is already longer. The old
       value applies until the new one arrives.
   * - A reset of port N between the two entries of a cell that ``tx_spray`` writes
     - The cell is lost like a cell in the port's replay ring, and the pair's tail covers it.

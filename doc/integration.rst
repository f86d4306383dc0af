Tombolo-FTE integration notes
=============================

``fte_top`` is integrated as one hard block of 537.408 x 193.320 um. It holds the top logic, the
eight reorder SRAMs and four copies of the partition ``fte_port`` (125.712 x 86.4 um), placed R0 in
a row along the upper edge, which faces the PHYs. ``u_portN`` has its origin at
x = 5.616 + 133.488 N um, y = 101.52 um. The switch core and the management port connect along the
lower edge. The ports and their rules are given in the interface specification, and the sizes,
rates and budgets are derived in the specification. These notes give what the hand-off views do
not say.

The top is not signed off. Its latest full sign-off, on run top_route_10 (the tenth pass, with
the sequencer's registered take), ended in SIGNOFF FAIL with slack and electrical open on the
pending list and its row for IR drop stale (see Known weaknesses); the one before it, on
top_route_7, ended in SIGNOFF OPEN. The partition is signed off (SIGNOFF PASS, run port_route_6,
run again in the tenth session). The tables below come from top_route_7 unless they name
another run, and Known weaknesses from top_route_10. The top's own
sign-off sees the partitions only through their abstract and timing model, so its figures on paths
through a partition are estimates, and so are all power and IR figures, which rest on the kit's
typical-only SRAM models. Both kinds are marked. Flat figures are taken over both routed netlists
with their parasitics.

Pins
----

Every signal pin of both levels is a 0.024 x 0.084 um shape on M5 on the boundary of its level. The
top's pins are placed by the pin placer within fixed regions (``flow/fte_top/pins.tcl``), so a new
layout of the top can move a pin within its region but not out of it. The bits of a bus are not in
index order, because each pin is placed beside the logic that it serves, and the chip's router
must take each position from the layout. The placed positions below are those of top_route_4's
layout, which top_route_5 to top_route_7 kept.

.. list-table:: Pins of ``fte_top``, x in um (the upper edge is at y = 193.32 um, the lower at 0)
   :header-rows: 1
   :widths: 34 9 8 24 25

   * - Interface
     - Pins
     - Edge
     - Region
     - Placed
   * - ``pipeN_tx_data``, ``pipeN_tx_valid``, ``pipeN_tx_start``, ``pipeN_tx_ready``
     - 131 per port
     - upper
     - left half of ``u_portN``, 5.616 to 68.472, plus 133.488 N
     - 23.868 to 65.916, 157.308 to 199.356, 290.844 to 332.892, 424.284 to 466.332
   * - ``pipeN_rx_data``, ``pipeN_rx_valid``, ``pipeN_rx_start``, ``pipeN_link_up``
     - 131 per port
     - upper
     - right half of ``u_portN``, 68.472 to 131.328, plus 133.488 N
     - 68.508 to 116.412, 202.044 to 249.852, 335.484 to 383.388, 469.020 to 516.828
   * - ``pclkN``
     - 1 per port
     - lower
     - 8 um under the middle of ``u_portN``, 64.472 to 72.472, plus 133.488 N
     - 72.444, 205.884, 331.452, 464.988
   * - ``rst_pclkN_n``
     - 1 per port
     - lower
     - as ``pclkN``
     - 64.764, 198.300, 331.740, 465.276
   * - ``tlp_in_*``
     - 542
     - lower
     - 10.748 to 241.834
     - 18.492 to 241.788
   * - ``csr_*``
     - 79
     - lower
     - 241.834 to 295.574, shared with the rows below
     - 241.980 to 250.716
   * - ``rst_core_n``, ``rst_reg_n``, ``scan_en``
     - 3
     - lower
     - as ``csr_*``
     - 250.812 to 251.004
   * - ``scan_in``, ``scan_out``
     - 28
     - lower
     - as ``csr_*``
     - 241.884 to 295.548
   * - ``test_mode``, ``scan_clk``, ``core_clk``, ``reg_clk``
     - 4
     - lower
     - as ``csr_*``
     - 292.284 to 293.532
   * - ``tlp_out_*``
     - 527
     - lower
     - 295.574 to 526.660
     - 295.644 to 346.332

Each PHY clock and its reset enter on the lower edge, although the PIPE data pins are on the upper
edge. Inside the top, ``pclkN`` passes its root multiplexer and runs about 100 um up through the
logic strip to a BUFx16f under the partition's ``pclk`` pin.

The partition's pins are frozen at the abstract of run port_route_4
(``flow/fte_port/pin_positions.tcl``) and are the same in every partition layout since. Its LEF
abstract gives each position.

.. list-table:: Pins of ``fte_port`` (x in um from the partition's left edge)
   :header-rows: 1
   :widths: 50 10 40

   * - Interface
     - Edge
     - Placed
   * - ``pipe_tx_*``
     - upper
     - 18.204 to 60.252
   * - ``pipe_rx_*``, ``pipe_link_up``
     - upper
     - 65.436 to 110.748
   * - ``txc_*``, ``crd_tx_*``, ``crd_epoch*``
     - lower
     - 3.612 to 55.260
   * - ``csr_*``, ``pclk``, ``core_clk``, ``reg_clk``, ``rst_*``, ``scan_*``
     - lower
     - 55.356 to 70.332 (``reg_clk`` 57.756, ``core_clk`` 60.924, ``pclk`` 61.692)
   * - ``rxc_*``, ``crd_rx_*``, ``link_up_core``
     - lower
     - 70.428 to 123.132

Clocks
------

All clocks are mutually asynchronous, and no phase relation between them is assumed. The rates and
FIFO depths are derived for ``pclk0`` to ``pclk3`` and ``core_clk`` at the same nominal 1.0 GHz. The
testbench's workload ran the PHY clocks at periods of 0.998 to 1.006 ns against 1.000 ns for
``core_clk`` (sign-off of top_route_7). ``reg_clk`` runs at up to 250 MHz and ``scan_clk`` at up to
100 MHz. Every functional clock pin drives its tree through a clock multiplexer at the top's root,
which selects ``scan_clk`` when ``test_mode`` is high.

.. list-table:: Insertion delay from the top's pins to the registers, flat, run top_route_7 (ps)
   :header-rows: 1

   * - Clock
     - Registers
     - SS
     - TT
     - FF
   * - ``pclk0``
     - 4,466
     - 400.7 to 468.5
     - 299.2 to 346.5
     - 243.3 to 279.5
   * - ``pclk1``
     - 4,466
     - 324.4 to 392.2
     - 241.6 to 288.8
     - 195.5 to 231.6
   * - ``pclk2``
     - 4,466
     - 323.2 to 391.1
     - 240.8 to 288.0
     - 194.7 to 230.9
   * - ``pclk3``
     - 4,466
     - 339.1 to 407.0
     - 252.8 to 300.0
     - 205.8 to 241.9
   * - ``core_clk``, both levels
     - 19,172
     - 412.7 to 619.3
     - 309.3 to 460.3
     - 251.3 to 372.6
   * - ``scan_clk`` in shift mode, over the core_clk trees
     - 19,172
     - 572.1 to 778.7
     - 405.3 to 556.3
     - 313.6 to 434.9
   * - ``scan_clk`` in shift mode, over the pclk trees
     - 17,864
     - 447.8 to 560.6
     - 328.3 to 398.3
     - 261.9 to 317.9

The limits are 600 ps of insertion delay and 100 ps of skew for ``pclk`` and ``core_clk``.
``core_clk`` misses both (see Known weaknesses). The flat check does not measure ``reg_clk``. The
top's sign-off of top_route_7 gives the mean arrival at the top's own registers as 204.6, 153.9 and
126.3 ps for ``reg_clk`` and 502.3, 374.6 and 304.0 ps for ``core_clk`` (SS, TT, FF).

Port budgets are counted from the mean clock arrival at the registers behind the ports, not from
the pin. The core streams' 450 ps input and 500 ps output delays count from the mean ``core_clk``
arrival at the top's own registers, and the register port's 2.0 ns from that of ``reg_clk``, both
given above. The PIPE ports' 400 ps count from the mean arrival at their partition's ``pclk``
registers, which lies near the middle of that port's range in the table (design review, P15).

Partition clock pins
~~~~~~~~~~~~~~~~~~~~

.. list-table:: Delay from the partition's clock pins to its registers, run port_route_6 (ps)
   :header-rows: 1

   * - Pin
     - Registers
     - Range at SS (flow, final stage)
     - Mean at SS, TT, FF (sign-off)
     - Timing model's clock-tree path at SS, min to max
   * - ``pclk``
     - 4,466
     - 186.7 to 246.3
     - 219.6, 160.3, 128.2
     - 157.9 to 229.3
   * - ``core_clk``
     - 1,685
     - 182.8 to 229.4
     - 216.3, 157.8, 126.0
     - 155.0 to 216.2
   * - ``reg_clk``
     - 80
     - not reported
     - 87.8, 64.8, 52.8
     - 56.6 to 67.5

The top has no ``pclk`` register. Each ``pclkN`` root multiplexer drives its partition's ``pclk``
pin alone, through one BUFx16f placed 4.32 um below the pin. The ``core_clk`` and ``reg_clk`` pins
of every partition hang on the top's trees. The clock tree stage connects each of them to the
ungated tree net whose arrival at SS, plus 0.5 ps per um of wire to the pin, lies nearest the mean
arrival of the top registers that launch into the partition, less the partition's internal
latency. That latency is the middle of the timing model's minimum and maximum clock-tree path at SS
(185.6 ps for ``core_clk`` and 62.0 ps for ``reg_clk`` in the views of port_route_6), so the
registers on both sides of the boundary see the same arrival. The balance rounds at global route
then lift early leaves of the top's own registers only, and leave the partitions' pins where the
tree stage hung them.

The tree of top_route_7 was built in top_route_4 against the partition of port_route_4. The
registers of port_route_6 arrive about 20 ps earlier (run record top_route_6), which widens the
flat ``core_clk`` skew. The tree of top_route_8 is built against the views of port_route_6.

Resets
------

Every reset pin is active low, asynchronous at the pin, and can be asserted and released at any
time. A two-flop synchronizer takes it into each domain that uses it, and the partitions
synchronize the top's reset pins again. Registers use the synchronized reset synchronously, because
the ASAP7 scan flops have no asynchronous reset, so a domain is reset only while its clock runs.
The minimum lengths assume that every clock runs at its nominal period. They are 4 periods of the
domain's own clock plus 4 of its slowest far clock (specification, section Minimum reset length).
Each domain's ports follow its synchronized reset (specification, section Resets), and no port
accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - Reset
     - Minimum length
     - Result of this reset alone
   * - ``rst_pclkN_n``
     - 20 ns, 20 pclk cycles
     - Port N's link goes DOWN. Its replay ring, FIFOs and counters are cleared, and the cells held
       there are lost. The top sprays no cell to port N, the peer's reorder timeout recovers the
       lost sequence numbers, and port N's register values are sent to it again after the reset.
       The link stays DOWN for the reset hold of 255 ns after the reset ends and then
       re-initializes.
   * - ``rst_core_n``
     - 20 ns, 20 core_clk cycles
     - The top and the core side of every partition return to their initial state, and every link
       stays DOWN for the reset hold of 255 ns after the reset ends and then re-initializes. The
       peer engine advances its tunnel epoch and discards its pair state, so both ends restart at
       pair sequence 0 with 8 credits per pair. ``tlp_in_ready``, ``tlp_out_valid`` and
       ``tlp_in_credit`` stay low until the reset ends. The top's counters are cleared.
   * - ``rst_reg_n``
     - 20 ns, 5 reg_clk cycles
     - The registers return to their defaults, which are operational, so traffic continues.
       Counters are kept. A register access that the synchronized reset interrupts is not
       acknowledged.

PHY
---

The engine reads ``pipeN_tx_ready`` as two cycles of advance notice. When ready is low in cycle t,
the PHY takes no beat in cycle t + 2, and the port holds ``pipeN_tx_valid`` low in t + 2. When ready
is high in cycle t, a beat with ``pipeN_tx_valid`` high in t + 2 is taken. This must be confirmed
against the PHY, in particular for the 128b/130b idle cycle (one in 65). A PHY that drops ready in
the same cycle as its idle cycle, or one cycle ahead, loses beats. On receive there is no
backpressure. ``pipeN_rx_valid`` may be low in any cycle, inside a unit too, and
``pipeN_link_up`` is a level on ``pclkN`` whose low holds the link in DOWN.

The far end of each link is a second Tombolo-FTE. Let L be the one-way latency of PHY and channel,
in ns or pclk cycles. Each mechanism below holds over the range of L given, as derived in the
specification, sections Rates and sizes, Link states, Reorder timeout and Tunnel epoch and core
reset. The testbench's link model uses L = 32 ns.

.. list-table::
   :header-rows: 1
   :widths: 36 34 30

   * - Mechanism
     - Condition
     - Range of L
   * - Replay buffer, 51 cells, keeps the link full
     - 2L + 30 at most 259 cycles
     - up to 114 ns
   * - Pair credit loop, 128 reorder slots, keeps the engine rate
     - 2L + 60 at most 162 cycles, traffic shared evenly by all 16 pairs
     - up to 51 ns
   * - REPLAY_TIMEOUT default (256 cycles) starts no early replay
     - 256 above the round trip
     - up to 113 ns
   * - REORDER_TIMEOUT default (512 cycles) skips no cell still in replay
     - 256 + 2L + 30 below 512
     - up to 113 ns
   * - INIT phase id hold (255 cycles)
     - 255 above 2L + 46
     - up to about 100 ns
   * - Settle time (127 core_clk cycles) counts no stale reset request
     - 127 above L + 30
     - up to about 95 ns
   * - Reset hold (255 cycles) ends after the settle time
     - 255 above 127 + L + 30
     - up to about 95 ns

L must stay below about 95 ns, because the INIT phase id hold, the settle time and the reset hold
are fixed. Beyond it a port can take a stale answer as the answer to its current phase, and an
engine can count a stale reset request. Beyond 51 ns the credit loop lowers the engine rate. A pair
alone is limited to 8 cells per credit loop of 2L + 60 cycles, which is 65 cells per 1000 cycles at
L = 32 ns.

Switch core
-----------

Each pair holds 8 credits in the first cycle after ``rst_core_n`` ends. The core counts them
itself. It subtracts one for each cell of pair p transferred on ``tlp_in`` and adds one for each
cycle in which ``tlp_in_credit[p]`` is high, and it offers a cell of pair p only while its count is
above zero. A bit pulses at most once per cycle, several bits can pulse in the same cycle, and a
head that advances by k gives k pulses on consecutive cycles of its bit. ``tlp_in_credit`` is 0
during the core reset. A cell offered without credit waits in the top, and the cells of every pair
wait behind it until the credit returns. ``tlp_in_ready`` is driven from a register and is low
during the core reset and while no port is up.

``tlp_out_valid`` stays high with every field unchanged until the transfer, and does not depend on
``tlp_out_ready``. The core can hold ``tlp_out_ready`` low for any time, and the peer then runs out
of credit, so no cell is lost. Cells of one pair leave in order, and pairs interleave at cell
boundaries. A cell with ``tlp_out_lost`` high follows skipped sequence numbers, so the open TLP
before it and the TLP that contains it can be incomplete, and the core must discard them.

Register port
-------------

The register port's handshake, the time at which a written value acts, the accesses during each
reset and the register map are given in the interface specification, sections Register port,
Register map and Concurrent requests.

Power
-----

The block's supply pins are VDD and VSS, nine straps each on M8, 1.6 um wide, across the core
from x = 1.08 to 536.328 um at a pitch of 21.6 um. The VDD straps are centred at
y = 7.08 + 21.6 k um and the VSS straps 2.0 um below them (k = 0 to 8). Nothing of the block lies
above M8.

.. list-table:: Power grid
   :header-rows: 1
   :widths: 14 86

   * - Level
     - Layers
   * - ``fte_top``
     - M1 and M2 rails on every row, M3 straps at 5.4 um, M5 at 2.7 um, M6 and M7 at 5.4 um
       across the die, M8 straps at 21.6 um that are the supply pins. Signals are routed on M2 to
       M7. The M6 straps cross the partitions' M5 supply pins, and the M5 straps the reorder
       macros' M4 supply bars.
   * - ``fte_port``
     - M1 and M2 rails, M3 and M5 straps at 5.4 um. The 23 VDD and 23 VSS straps on M5 are the
       partition's supply pins. Signals are routed on M2 to M5.

The power is the sign-off's, at TT over the 8,086.8 ns of the testbench's sustained workload (786
cells per 1000 core cycles).

.. list-table:: Workload power in mW (estimates)
   :header-rows: 1

   * - Level
     - Run
     - Standard cells
     - SRAMs
     - Partitions
     - Total
   * - ``fte_port``
     - port_route_6
     - 13.04
     - 13.88 (two replay SRAMs)
     -
     - 26.92
   * - ``fte_top``
     - top_route_7
     - 49.2
     - 84.5 (eight reorder SRAMs)
     - 4 x 26.92
     - 241.4

Static IR drop is limited to 3% per rail over both levels. Because the drops of the two levels add,
the limit is shared as 1% inside the partition and 2% at the top. The drop is solved on the
workload power at 0.7 V. The top's sign-off puts each partition's current on its M5 supply pins, so
the top's figure leaves out the drop inside the partitions.

.. list-table:: Static IR drop (estimates)
   :header-rows: 1

   * - Level
     - Run
     - Budget
     - VDD
     - VSS
   * - ``fte_port``
     - port_route_6
     - 1%
     - 0.24% (1.71 mV)
     - 0.24% (1.68 mV)
   * - ``fte_top``
     - top_route_7
     - 2%
     - 2.29% (16.0 mV)
     - 5.53% (38.7 mV)

Scan
----

In ``func``, ``test_mode``, ``scan_en`` and ``scan_clk`` are held low. In ``shift``, ``test_mode``
and ``scan_en`` are held high, every reset pin is held high, and ``scan_clk`` runs at up to
100 MHz and reaches every register through the root multiplexers. The functional clocks are
stopped at the block's pins, and so is each PHY's pclk. Nothing samples the PIPE transmit outputs
while the chains shift, so the PHY must keep its pclk stopped, or ignore its transmit interface,
while ``test_mode`` is high. ``test_mode`` and ``scan_en`` are static within each mode. A capture
mode is not supported, so the chains serve shift tests only.

Each chain holds the registers of one clock tree at one level and is stitched by location, and no
chain crosses a level boundary. The partitions' chains pass from the top's scan ports straight to
the partition's ports. The lengths below are from the routed scan shift simulation of top_route_7
on the partition of port_route_6, in which every chain shifted its pattern out intact.

.. list-table:: Scan chains, on ``scan_in[i]`` and ``scan_out[i]``
   :header-rows: 1

   * - i
     - Level
     - Tree
     - Flops
     - Pattern at ``scan_out``
   * - 0
     - ``fte_top``
     - core_clk
     - 12,432
     - inverted
   * - 1
     - ``fte_top``
     - reg_clk
     - 177
     - as shifted in
   * - 2 + 3N
     - ``u_portN``
     - pclkN
     - 4,466
     - as shifted in
   * - 3 + 3N
     - ``u_portN``
     - core_clk
     - 1,685
     - inverted
   * - 4 + 3N
     - ``u_portN``
     - reg_clk
     - 80
     - inverted

Shift-mode port budgets
~~~~~~~~~~~~~~~~~~~~~~~

The port budgets of the shift mode are given in the specification, section Shift mode. They count
from the mean arrival of ``scan_clk`` at the level's registers, which at the top is 647.7, 461.7
and 359.8 ps after the ``scan_clk`` pin at SS, TT and FF (sign-off of top_route_7). Their reasons
are these:

* The scan ports are driven and strobed by the tester through the chip's scan pins. The
  partition's scan ports take the top's budget plus the top's wiring to the partition's edge.
* The switch core and the management logic are taken to shift on the same scan clock, so the core
  streams and the register port keep budgets against it. Their minimum delay stays at 0, because a
  scan flop's hold check on D does not depend on its scan enable.
* The PIPE inputs are held still by the PHY, whose pclk is stopped, and keep a budget so that they
  stay synchronous inputs.
* The reset pins are held high. They stay bounded at 1.0 ns without clock latency and have no hold
  check, as in functional mode.

Hold buffers
------------

Hold buffers are recorded by class with every run that changes them. They are buffer instances
named ``hold`` and a number in the netlists. The limit is 8% of the standard-cell area at each
level.
Each buffer is classed by what its chain of hold buffers connects, at its loads and at its source,
in both modes: a scan flop's SI pin or a scan port of either level (scan shift), a pin of an SRAM
macro (SRAM pins), a port of the level or a pin of a partition (partition boundary), and otherwise
registers of the level's own logic (in-domain). A chain that connects several classes counts in
the first of these. The figures of runs up to top_route_10e filed buffers on the top's paths to
and from the partitions under SRAM pins or in-domain, and its shift-mode buffers under scan
shift.

.. list-table:: Hold-buffer area, share of standard-cell area (%)
   :header-rows: 1

   * - Level
     - Run
     - In-domain
     - SRAM pins
     - Partition boundary
     - Scan shift
     - Total
   * - ``fte_port``
     - port_route_6
     - 0.73
     - 0.00
     - 1.13
     - 0.51
     - 2.38 (1,520 buffers, 110.81 of 4,660.58 um\ :sup:`2`)
   * - ``fte_top``
     - top_route_7 (the buffers of top_route_4)
     - 2.22
     - 0.03
     - 1.00
     - 1.45
     - 4.69 (6,132 buffers, 447.02 of 9,532.51 um\ :sup:`2`)

At global route, top_route_8 held about 6.6% (in-domain 3.12, SRAM pins 0.08, boundary 0.20, scan
shift 3.19), a flow figure before detailed route.

Items that the sign-off command cannot judge
--------------------------------------------

Two rows of the pending list begin with 'tool:'. The command takes the mean clock arrival at the
top's own registers and leaves hardened blocks out, and the top has no ``pclk`` register, so it
counts the budgets of the ports on ``pclk`` clocks from the ideal ``pclk`` edge instead of the
partitions' registers (design review, P15): the PIPE ports, and in the functional mode the scan
ports of the four ``pclk`` chains. It was tried with signoff 1.6d in eight sessions, each time with
the same result. The project's flat timing check (``make checks-flat-timing``), over both netlists
with their parasitics at SS, TT and FF in both modes, stands in for both rows and gives the PIPE
ports' and the ``pclk`` scan ports' slack apart.

.. list-table::
   :header-rows: 1
   :widths: 26 36 38

   * - Pending row
     - Sign-off of top_route_7, from the ideal edge (estimates)
     - Flat timing of top_route_7
   * - ``fte_top:slack:output_setup/func/*``
     - -272.4 ps at SS on 405 PIPE outputs, -29.9 ps at TT on one
     - Every PIPE output meets its budget at SS and FF. The worst setup paths of the pclk groups
       lie inside the partitions (+25.5 ps at SS) or at ``scan_in[2]``.
   * - ``fte_top:slack:hold/func/*``
     - -310.3 ps at SS, -246.2 at TT, -210.5 at FF
     - Every PIPE input meets hold at SS and FF. The worst hold paths of the pclk groups lie
       inside the partitions (+16.3 ps at SS, +0.1 ps at FF).

The flat timing check runs at SS and FF, not at TT. The other misses listed under these two rows are
the design's own and stand under Known weaknesses.

Known weaknesses
----------------

The top is not signed off (SIGNOFF FAIL in top_route_10, every timing and slew failure on the
pending list). Each item below stands in the pending list or the README with its figure and
cause. Figures are at SS unless named, from top_route_10's sign-off and own checks.

* Hold at FF misses by up to 3.0 ps on 4 write-data inputs of ``u_reorder_ram4`` from
  ``u_reorder_buffer.ram_write_data``, in both modes. The macro has a typical view only, timed
  with a 10% derate.
* Clock-pin slew is 71.2 ps at TT on 2 tx_spray port registers, against 60.
* Slew is over 0.32 ns on 6 pins (4 at TT and FF), the worst ``u_tx_sequencer.credit_taken_q[1]``'s
  scan input at 0.440 ns and ``u_port2/txc_data[214]`` at 0.413 ns.
* In functional mode ``scan_in[2]`` misses its budget by 77.6 ps in flat timing: the top's hold
  repair counts that pclk chain's input budget from the ideal pclk edge and put 14 hold buffers
  on it. The scan ports carry no data in this mode.
* Flat hold in shift mode misses by 44.4 ps at SS, 28.7 at TT and 22.0 at FF at ``scan_in[0]``
  and ``tlp_in_data``, whose flat budget counts from a mean that takes in the partitions'
  registers, which the shift-mode tree clocks earlier than the top's; the top's own sign-off
  meets these inputs at every corner.
* ``core_clk`` over the registers of both levels spans 502.3 to 600.0 ps in flat timing (skew
  97.7 ps), but the reorder macros' clock pins, which the trunk clocks about 50 ps early for
  their input hold, make the spread 135.3 ps; in shift mode the scan clock reaches 760.0 ps.
* The partition's utilization is 55% at placement and 58.7% after routing, against the 56% that it
  was sized for, and its hold at FF has 0.14 ps of margin in its sign-off (port_route_6). The repair
  stage on extracted parasitics is not in the partition's flow.

Hand-off views
--------------

``make handoff`` builds the views from the repository's own checkout.

.. list-table::
   :header-rows: 1

   * - View
     - Level
   * - GDS
     - ``fte_top``, with the partitions merged
   * - LEF abstract
     - ``fte_port``
   * - Liberty timing model at SS, TT and FF
     - ``fte_port``
   * - Netlist
     - ``fte_port``, ``fte_top``
   * - SPEF
     - ``fte_port``, ``fte_top``
   * - SDC, ``func`` and ``shift`` modes
     - ``fte_port``, ``fte_top``

The kit has no layout for either SRAM macro, so the GDS leaves their cells empty. Its Liberty for
both has only a typical view, to which the constraints apply a 10% derate, so SRAM timing and power
in these views are estimates.

Reset tests
===========

Every clock domain of the engine has its own active-low reset pin (``rst_pclkN_n``, ``rst_core_n``
and ``rst_reg_n``), taken into the domain by a two-flop reset synchronizer. The specification,
section Resets, gives the result of each reset alone and its minimum length, which is 20 ns for every
domain. The interface specification, section Ports during reset, gives what each port does during
and after a reset. The testbench ``fte_tb`` checks these rules in four of its runs (``pclk_reset``,
``core_reset``, ``reg_reset`` and ``min_reset``) and with monitors that are active in every run.
This document maps each test that the requirements ask for to the run and the check in it that fails
when the behaviour is wrong.

Checks common to every run
--------------------------

The monitors below judge the pins in every run from the end of the bench's first reset on. Each
allows three cycles after the pin falls for the reset synchronizer and the output register.

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - Port
     - Monitor
     - Message on failure
   * - ``tlp_in``
     - ``fte_core_source``
     - ``cell of pair P taken while rst_core_n is low``
   * - ``tlp_in_credit``
     - ``fte_core_source``
     - ``tlp_in_credit pulses while rst_core_n is low``
   * - ``tlp_out``
     - ``fte_core_sink``
     - ``tlp_out_valid high while rst_core_n is low``
   * - Register port
     - ``fte_tb``
     - ``csr_ack while rst_reg_n is low``
   * - ``pipeN_tx``
     - ``fte_tb``, ``reset_monitor``
     - ``port N sent a beat while rst_pclkN_n is low``

The scoreboards (``fte_scoreboard``, one per direction) check every cell delivered at either core
for data, framing, order and duplicates. A test opens a loss window before a reset that may lose
cells and closes it once no more can be lost. A cell missing outside the window fails with ``pair
P: cells A to B lost``, and a cell that never arrives fails at the end of the run.

Test sentences and their checks
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 22 40 16

   * - Test
     - Run and case
     - Check that fails
     - Status
   * - ``rst_pclkN_n`` alone in mid-traffic, each port
     - ``pclk_reset``, first loop: a reset of 20 + 13 N ns on port N while all 16 pairs run both
       ways, then one on each port during a burst of one pair on that port alone
     - The scoreboards (lost outside the window, data, order), ``tlp_out_lost`` low after missing
       cells, ``links MASK not up with a common epoch``, ``LOST reads A, B cells missing at the
       core``, ``peer skipped A cells, B missing``
     - Passes
   * - Reset hold after ``rst_pclkN_n``, each port
     - ``pclk_reset``, second loop: a 20 ns reset of port N while the peer restarts link N and
       sends an INIT in every cycle, so that port N answers as soon as it leaves DOWN
     - ``port N sent its first INIT C pclk cycles after its pclk reset, outside 257 to 264``
       (RESET_HOLD + 2 to RESET_HOLD + 3 cycles after the pin rises, plus 6 for the answer)
     - Passes, at 262 cycles on every port
   * - Reset hold after ``rst_core_n``
     - ``core_reset``, second case: a 20 ns core reset with every link restarting as it ends and
       the peer sending an INIT in every cycle
     - ``port N sent its first INIT C pclk cycles after the core reset, outside 257 to 267``
       (the core side's synchronizer and the port's own, then the answer), ``port N sent its first
       INIT after the core reset without tr``
     - Passes, at 263 cycles on every port
   * - ``rst_core_n`` while ports wait in epoch_wait
     - ``core_reset``, last case: a peer core reset, then a 20 ns core reset 3 core cycles after
       the peer's first tunnel reset request reaches a receive pin, with all links up
     - ``NAME: port N sent its first INIT after the reset without tr``, ``links MASK not up with a
       common epoch``, the scoreboards
     - Passes
   * - ``rst_core_n`` while the peer still answers the port's phase, alone and after
       ``rst_pclk1_n``
     - ``pclk_reset``, last three cases: link 1 alone up, the dut's beats lost from its first INIT
       of phase id 1 on, then a 20 ns pclk reset of port 1 and a core reset, or the core reset
       alone after 200 and 236 cycles of answers
     - ``NAME: the engines did not meet again``, ``NAME: peer advanced its epoch N times``, the
       scoreboards
     - Passes
   * - ``rst_core_n`` alone in mid-traffic
     - ``core_reset``, first case
     - ``peer advanced its epoch N times for one core reset``, ``links MASK not up with a common
       epoch``, the scoreboards
     - Passes
   * - ``rst_reg_n`` alone in mid-traffic
     - ``reg_reset``, with non-default CTRL, REORDER_TIMEOUT and REPLAY_TIMEOUT
     - ``CTRL (001) reads V, expected 0000000f`` and the other defaults, ``spray enable default not
       in force after the register reset``, the scoreboards with no loss window
     - Passes
   * - No port accepts a transfer while the logic behind it is in reset
     - Every run, monitors above
     - The five monitor messages above
     - Passes, except that received PIPE beats being ignored during ``rst_pclkN_n`` has no direct
       check (miss)
   * - Access in the first cycle after ``rst_pclkN_n`` ends
     - ``pclk_reset``, first loop: a read of port N's CELLS_SENT issued at the first reg_clk edge
       after the pin rises, and a cell offered at the first core_clk edge
     - ``port N CELLS_SENT read in the first cycle after its pclk reset gives V``, and the outbound
       loss window closed at the rise, so the offered cell fails as lost if it does not arrive
     - Passes
   * - Access in the first cycle after ``rst_core_n`` ends
     - ``core_reset``, first case: a read of STATUS and a cell offered in the first cycle
     - ``STATUS read in the first cycle after the core reset gives V`` (no link up and no epoch
       valid before an INIT round trip), and the outbound loss window closed at the rise
     - Passes
   * - Access in the first cycle after ``rst_reg_n`` ends
     - ``reg_reset``: a read of CTRL in the first cycle, a read held through the reset, and a cell
       offered in the first cycle
     - ``CTRL read right after a register reset gives V``, ``ID read across a register reset gives
       V``, and the scoreboards with no loss window
     - Passes
   * - Each reset alone at its minimum length
     - ``min_reset``, second case: each of the six pins low for 20 ns in traffic, with a register
       read at the first reg_clk edge after the rise
     - ``register read right after reset N gives V``, ``links MASK not up with a common epoch``,
       the scoreboards
     - Passes
   * - All resets together at the minimum length, from a random state
     - ``min_reset``, first case: random pair masks, random CTRL, REORDER_TIMEOUT and
       REPLAY_TIMEOUT and randomly disabled links in traffic, then all six pins low for 20 ns and
       released together. The run also leaves power-up this way.
     - ``ID (000) reads V`` and the other defaults, ``links MASK not up with a common epoch``, the
       scoreboards
     - Passes. The bench check starts the RTL from zeros, so a random power-up state is only
       simulated by gate-level simulation in the full sign-off (see below).
   * - The minimum resets in each cycle of a transfer between clocks
     - ``min_reset``, the sweeps below
     - See the table of sweeps
     - Passes for the crossings swept, miss for the credit FIFO and the head offers

Crossings swept
---------------

Each sweep repeats one transfer and starts a 20 ns reset one cycle later each time, from the event
named, until the transfer has ended. The transmit crossing takes a cell from ``tlp_in`` to the PIPE
pins in about 9 core cycles and frees its entry 3 cycles later. The receive crossing delivers a cell
at ``tlp_out`` about 18 core cycles after its first beat. Sweeps over a cell crossing end with one
single-cell TLP each way, which must arrive (``a cell offered after a RESET N cycles into a CROSSING
did not arrive``).

.. list-table::
   :header-rows: 1
   :widths: 14 30 16 40

   * - Reset
     - Transfer and start
     - Offsets
     - Check that fails
   * - ``rst_pclk0_n``
     - Transmit cell, from its transfer on ``tlp_in``
     - 0 to 11 core cycles
     - The scoreboards with the lost flag checked, the cell after the reset
   * - ``rst_core_n``
     - Transmit cell, from its transfer on ``tlp_in``
     - 0 to 11 core cycles
     - The scoreboards, the cell after the reset
   * - ``rst_core_n``
     - Receive cell, from its first beat on ``pipe0_rx``
     - 0 to 17 core cycles
     - The scoreboards, the cell after the reset
   * - ``rst_pclk0_n``
     - Receive cell, from its first beat on ``pipe0_rx``
     - 0 to 17 core cycles
     - The scoreboards with the lost flag checked, the cell after the reset
   * - ``rst_pclk0_n``
     - The peer's answer to port 0 after a core reset, which crosses into core_clk as an event, and
       the adopted epoch, which crosses back into every port
     - 0 to 15 core cycles
     - ``links MASK not up with a common epoch``, the cell after the reset
   * - ``rst_reg_n``
     - Write of port 0's REPLAY_TIMEOUT, from ``csr_req``
     - 0 to 5 reg_clk cycles
     - ``REPLAY_TIMEOUT V after a write met a register reset N cycles in``
   * - ``rst_pclk0_n``
     - Read of port 0's CELLS_SENT, from ``csr_req``
     - 0 to 5 reg_clk cycles
     - ``CELLS_SENT V read across a pclk reset N cycles in``
   * - ``rst_core_n``
     - Read of STATUS, from ``csr_req``
     - 0 to 7 reg_clk cycles
     - ``STATUS V read across a core reset N cycles in``
   * - ``rst_reg_n``
     - Read of STATUS, from ``csr_req``
     - 0 to 7 reg_clk cycles
     - ``STATUS V read across a register reset N cycles in, W before``
   * - ``rst_reg_n``
     - Spray enable 0x1 into core_clk, from the write's ``csr_ack``
     - 0 to 10 reg_clk cycles
     - ``port N took no cell after a register reset N cycles after a spray enable write``
   * - ``rst_pclk0_n``
     - Link enable 0 into port 0's pclk domain, from ``csr_req``
     - 0 to 7 reg_clk cycles
     - ``port 0 sent N INIT beats after a pclk reset N cycles into a write of link enable 0``,
       ``port 0 STATUS V after a pclk reset ...``

Only port 0 is swept. The four ports are copies of one partition, and the partition's own sign-off
runs the bench with ``u_port0`` as its design.

Open items
----------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - State
   * - Received PIPE beats ignored during ``rst_pclkN_n``
     - No check. The bench has no way to see from the pins that a beat received in reset was used.
   * - Credit FIFO and head offers across a reset
     - Not swept. They cross at random phases in the mid-traffic resets of ``pclk_reset``,
       ``core_reset`` and ``min_reset`` only.
   * - The top sprays no cell to port N while ``rst_pclkN_n`` is active or its link is DOWN
     - No check. A copy of the RTL that sprays without ``link_up_core`` passes ``pclk_reset``,
       ``core_reset`` and ``min_reset``, because the port holds such cells until its link is up.
   * - Hold times of the CDC FIFOs' reset handshakes
     - No check, and none is possible at the minimum reset length. In all twelve runs each side
       stopped using the far pointer at most 3 cycles into the far side's reset, so the reset
       itself completes the handshake, and the hold and the pointer clear after it change no
       transfer. The first event after a pclk reset waits for the epoch copy, which came 23 pclk
       cycles after the reset at the earliest, beyond the hold. The top sprays to a port only
       after the reset hold. A hold shortened by 2 or 8 cycles, or a pointer clear that starts 2
       cycles early, passes every run.
   * - Random power-up state with the minimum resets together
     - ``min_reset`` leaves power-up with every pin low for exactly 20 ns, released together. The
       bench check runs it from zeros. Gate-level simulation in the full sign-off runs it from three
       random starts and from all ones, which CI does not run. The RTL bench passed the same run by
       hand from four random starts and from all ones (Verilator ``+verilator+rand+reset+2``).

Checks seen to fail
-------------------

Each check added for these tests was run once on a bad input. For most it is a copy of the RTL with
one change, built into the same bench. For the loss windows closed at the rise it is a copy of the
bench with a second reset, of another port, after the rise, which loses cells offered after it as a
faulty engine would. For the cell after a sweep it is a link that stops delivering. The message
named is the first error of the run unless stated.

.. list-table::
   :header-rows: 1
   :widths: 30 42 28

   * - Check
     - Bad input
     - Run and first error
   * - ``port N sent a beat while rst_pclkN_n is low``
     - ``port_tx``: ``pipe_tx_valid`` reset to 1
     - ``pclk_reset``, port 0 at 887 ns
   * - ``port N CELLS_SENT read in the first cycle after its pclk reset gives V``
     - ``port_csr``: a read of STATUS or a counter that is answered at once while the pclk side is
       out of service returns the last value read instead of 0
     - ``pclk_reset``, ``gives 118``
   * - Outbound loss window closed at the rise of ``rst_pclkN_n``
     - Bench: port N + 1 reset 300 core cycles after the rise
     - ``pclk_reset``, ``pair 13: cells 39 to 39 lost``
   * - ``STATUS read in the first cycle after the core reset gives V``
     - ``fte_port``: the link ignores the core reset (``core_in_reset`` tied to 0)
     - ``core_reset``, ``gives 0000000f``
   * - Outbound loss window closed at the rise of ``rst_core_n``
     - Bench: port 1 reset 1500 core cycles after the rise
     - ``core_reset``, ``pair 2: cells 108 to 108 lost``
   * - ``STATUS V read across a core reset N cycles in``
     - The same RTL change as for the STATUS read above, with this sweep moved to the start of
       ``min_reset``
     - ``min_reset``, ``STATUS 0000000f read across a core reset 0 cycles in``
   * - ``STATUS V read across a register reset N cycles in, W before``
     - ``top_csr``: the register side's ``core_req`` is not reset
     - ``min_reset``, ``no csr_ack for read of 003`` and this check at the same time
   * - ``port N took no cell after a register reset ...``
     - ``top_csr``: CTRL is not reset
     - ``min_reset``, ports 1 to 3 at offset 0
   * - ``port 0 sent N INIT beats after a pclk reset ...``
     - ``port_csr``: ``cfg_link_enable`` reset to 1, so the link starts before the register values
       arrive
     - ``min_reset``, ``sent 2 INIT beats`` at offset 0
   * - ``port N sent its first INIT C pclk cycles after its pclk reset, outside ...``
     - ``port_link``: ``id_age`` reset to 16, so the hold after a pclk reset is 16 cycles short
     - ``pclk_reset``, ``246 pclk cycles`` on every port
   * - The core reset alone while the peer answers id 1
     - ``port_credit_fifo``: the event FIFO's write side clears its pointer only in the first 6
       cycles after its own reset, so answers taken before a core reset reach the fresh engine
       again
     - ``pclk_reset``, ``scoreboard 1: pair 1: cells 719 to 722 lost``, with the dut at the old
       epoch and the reset not counted by the peer
   * - The pclk reset and the core reset while the peer answers id 1
     - ``port_link``: the port does not take the echo that it hears in DOWN after a pclk reset
       as its id
     - ``pclk_reset``, ``source 1: cell of pair 3 with credit held for 3000 cycles``, then
       ``links 0010 not up with a common epoch`` (dut at epoch 1, peer at 2)
   * - ``NAME: port N sent its first INIT after the reset without tr``
     - ``port_link``: epoch_wait is not cleared by a reset of either domain
     - ``core_reset``, on all four ports, then the engines meet once the copy changes
   * - ``a cell offered after ... did not arrive``
     - Bench: link 0 drops every unit from the peer once the first sweep's cell is offered
     - ``min_reset``, ``... a pclk0 reset 0 cycles into a transmit crossing did not arrive``

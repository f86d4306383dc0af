Bench runs
==========

The bench (``fte_tb``) runs twelve tests under the sign-off command's bench check. Each figure
below names the commit of the RTL and bench it came from.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Result
     - Figure
   * - bench, 11 runs
     - 4c486f7
     - 10 of 11 pass, core_reset fails
     - 786 cells per kcycle
   * - depth sweep 3 / 4 / 6
     - 4c486f7
     - runs pass
     - 570 / 786 / 786
   * - bench, 11 runs
     - a452e72
     - 11 of 11 pass
     - 786 cells per kcycle
   * - depth sweep 3 / 4 / 6
     - 42a4c07
     - runs pass
     - 786 / 786 / 786
   * - mutants
     - a452e72
     - fail
     - 21 of 30 caught (85% needed), 11 of 20 control (70% needed)
   * - mutants
     - 5477105
     - pass
     - 26 of 30, 15 of 20 control
   * - coverage
     - 5477105
     - pass
     - 99.8% of lines (1540 of 1543), 98.8% of branches (681 of 689)
   * - mutants, coverage and bench in a clean-clone CI run
     - 8c0b3d3
     - pass
     - 26 of 30, 15 of 20 control; 99.8% lines, 98.8% branches; 786 cells per kcycle
   * - depth sweep 3 / 4 / 5 / 6, with assertions
     - 5477105
     - runs pass, no assertion fires
     - 786 / 786 / 786 / 786
   * - bench, 12 runs, with the phases for the link, epoch and reorder-timeout faults
     - 835d4df
     - 11 of 12 pass; core_reset fails on the four tunnel epoch cases (pending)
     - 786 cells per kcycle; the twelve runs took 37.4 s together
   * - bench, 12 runs, the peer on the link echo protocol, with the settle case
     - af01119
     - 11 of 12 pass at both levels; core_reset fails on the settle case only (pending)
     - 786 cells per kcycle; the twelve runs took 38.1 s (top) and 36.8 s (partition) together
   * - mutants, coverage
     - 835d4df
     - not run: each needs every run to pass (pending)
     -
   * - bench, 12 runs, with the settle time in ``tunnel_epoch``
     - c8a6229
     - 12 of 12 pass at both levels
     - 786 cells per kcycle; 47 s (top) and 48 s (partition) of CPU under load
   * - coverage, top / partition
     - 1b3168d
     - pass
     - lines 99.8% (1630 of 1633) / 99.6% (854 of 857), branches 98.8% (719 of 728) / 99.3% (426 of 429)
   * - mutants, top / partition
     - 1b3168d
     - pass
     - 28 of 30, 18 of 20 control / 27 of 30, 19 of 20 control
   * - mutants, top, with the reset hold timed to the cycle and answers across a pclk and a core reset
     - 31f2922
     - pass
     - 29 of 30, 19 of 20 control
   * - mutants, partition, with a core reset during epoch_wait
     - 01c2589
     - pass
     - 28 of 30, 19 of 20 control; the twelve runs took 26.1 s (partition) and 36.0 s (top)

core_reset
----------

At 4c486f7 the run failed with ``ERROR 15255000 core_reset: links 0111 not up with a common epoch
(status 00000047, peer epoch 3 valid 1)``. After the peer's core reset the engine advanced its
epoch six times. The port's echo flag followed its own copy of the epoch, which reaches pclk
several cycles after the core changes it, so repeated INIT beats of one reset were each taken as
a new reset. The fix (commit a452e72) has the top count a request only when the port's copy is
the current epoch, gates epoch offers on answers to the port's own INIT phase, and holds the
port's offers until its copy changes.

Settle case
-----------

With the peer on the link echo protocol the four tunnel epoch cases pass. The settle case,
which loses the only link that has carried the epoch and then resets the peer's core, fails at
af01119 with ``ERROR 53671000 core_reset: a peer core reset after the only link that carried the
epoch was lost: the engines did not meet again``. From 49.386 us the dut's ports 1 to 3 answer
the peer's requests with INITs that carry neither tr nor an offer, because link 0's echo bit is
set and their own echo is clear, and ``tunnel_epoch`` ignores the requests, because their links'
bits are clear. The dut holds epoch 2 (STATUS 0x60) and the peer none until the bench gives up.
The RTL does not yet count such a request after the settle time. Built against a copy of
``tunnel_epoch`` that does (after 128 core cycles), which is not part of the repository, the
whole run passes with epoch 3 at both ends and TUNNEL_RESETS up by 2.

The loop that resets the core while the peer's offers of the old epoch are on the link now
counts those offers during the reset hold (five reach each port) and requires the port's first
INIT no sooner than the hold allows (273 to 276 ns after the reset). On the RTL of 493c641, before
the hold, it fails on every port with ``port 0 sent an INIT 25.1 ns after its core reset, within
the reset hold``.

.. list-table::
   :header-rows: 1

   * - RTL
     - core_reset
     - Settle case
   * - af01119
     - fail, 5 errors
     - engines apart: dut epoch 2, peer none
   * - af01119 with the settle rule in ``tunnel_epoch``
     - pass
     - both at epoch 3, traffic drained with all credit back

Depth 3
-------

At 4c486f7 the transmit slot loop through ``tx_spray`` was 7 to 8 cycles, and ``tx_spray`` waited
for room for both entries of a cell, which left depth 3 at 570 cells per kcycle. Entry-by-entry
admission and ``txc_level`` taken straight from the synchronizer side shortened the loop to 6 to
7 cycles, and depth 3 holds 787 in the worst clock phase, measured with the pclk edges moved onto
the core_clk edges in a copy of the bench that is not part of the repository.

Mutants
-------

The first draw left 18 survivors, listed in the mutant report. Several sit in one partition only
(a counter clear of ``u_port1``, a head offer of ``u_port3``), and one is the scan clock
multiplexer, whose select the bench never raises. Commit 5477105 adds a check for each class:
the CRC-16 and CRC-32 of every beat the engine sends, exact counters on every port after known
errors, a test-mode step on ``scan_clk`` alone, NAKs that also acknowledge cells, replays at high
pair sequences, heads ahead of the next sequence, and the ``ports_alone`` run, which recovers lost
cells through tails on each port alone. The same draw then gives 26 of 30 and 15 of 20.

Four survivors of the first bar remain. Each changes behaviour that the rules then discard or
repeat, so no pin shows it in these runs: a spent tail of pair 14 kept one cycle longer, a head
offer of ``u_port3`` sent one cycle late or twice, old events of ``u_port1`` read again from its
event FIFO (rejected by the forward-only and epoch rules), and a shorter read-side hold after
reset in ``u_port0``'s epoch FIFO. The first bar is met with no margin.

The draws of the current RTL (commit 1b3168d) left four survivors at the top and four in the
partition. Three got a test that catches them: the reset hold after a core reset one count short
(``core_reset`` now times each port's first INIT to the cycle: 263 cycles, against 247 with the
mutant), the event FIFO clearing its write pointer at the wrong time after a reset (a core reset
while the peer's answers are on the link, in ``pclk_reset``), and a reset that no longer clears
epoch_wait (a core reset three cycles after the peer's first request, in ``core_reset``, whose
first INIT must carry tr). Five survive, and no legal test shows them: the epoch FIFO's read-side
hold count and its full flag at three entries (top), the event FIFO's write-side hold and
read-side clear counts, and the transmit FIFO's core-side hold start (partition). At the
minimum reset length of 20 ns the synchronized reset lasts at least 19 cycles, the far side stops
within 3 cycles of the reset, and the cleared pointer crosses back before the reset ends, so the
counts are margin; no port offers its first event before its epoch copy or the 255-cycle reset
hold, and at most two epoch copies are ever in flight. Monitors in a scratch copy of the RTL, run
through all twelve runs, showed the far side stopped at most 3 cycles into the other side's reset.

Assertions
----------

The sign-off bench check does not build the RTL's assertions, so the Gray-step and overflow
assertions of the CDC FIFOs run only in the depth sweep. Built with assertions and started from
all ones, the transmit FIFO's written-while-full assertion fires at 1 ns, before any reset has
reached the synchronizer outputs, because its disable term is itself a register that no reset has
set yet. The depth sweep starts from the bench's own reset, where no assertion fires.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Commit
     - Result
     - Seen to fail on
   * - ``scripts/x_check.sh``, Icarus, four-state
     - 2b7f94b
     - pass: 34,362 samples of control outputs over 400 reg_clk cycles after the 20 ns resets, none
       unknown
     - a copy of the RTL with the reset of ``rx_egress``'s skid count removed (``X at 32.700 ns:
       tlp_out_valid``)
   * - ``scripts/scan_shift.sh``, Verilator, placed netlists
     - 2b7f94b
     - pass: chains of 4,465 (pclk), 1,670 (core_clk) and 80 (reg_clk) flops in the partition and
       12,432 (core_clk) and 177 (reg_clk) at the top, every scan flop in a chain
     - a netlist with the scan inputs of two pclk-chain cells swapped (``chain 0: 32 of 64 pattern
       bits wrong after 4465 flops``)

Icarus does not read a variable index into the outer dimension of a packed array followed by a
part select, so ``x_check.sh`` converts five modules (``tx_sequencer``, ``credit_return``,
``reorder_buffer``, ``reorder_release``, ``rx_merge``) to plain Verilog with yosys-slang for its
run; their selects then merge an unknown more pessimistically, so the conversion can add an
unknown but not hide one. Icarus also leaves out the concurrent assertions. The scan shift
simulation is two-state, shifts the partition's chains in the partition netlist only, and checks
the top's wiring of the partition chains without simulating them end to end.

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
   * - bench, 12 runs, with two peer core resets over link 1 in ``core_reset``
     - 6bb0981
     - 12 of 12 pass at both levels
     - 786 cells per kcycle; 25.3 to 31.4 s (top) and 23.6 to 25.7 s (partition) of CPU under load
   * - ``core_reset`` under ``fte_tb_event_hold``, RTL of fc1994c / 352a004
     - 6bb0981
     - fail / pass
     - C19 shown with port 1's event path held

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

Held event path (C19)
---------------------

Case C19 of the link model needs a tunnel reset request of the peer's first life to wait as an
event at the dut's port 1 while the dut counts the same reset over link 0, the new epoch reaches
the port, the peer adopts it and port 1 takes its echo and goes UP. Before commit 352a004 the
waiting request, which carries the old echo, kept the port's report of the new echo out, so link
echo bit 1 stayed clear. The mend lets the waiting event give way once the port's epoch copy has
moved on.

No input at the pins keeps an event waiting that long. ``port_rx`` offers a waiting request
ahead of its tail and head, and ``credit_return`` serves each port with an event at least once in
four core cycles, so the event FIFO frees a slot within a few cycles even when all four ports fill
it with heads and tails. The FIFO refuses writes for longer only during its reset handshake, when
the port is in DOWN for the reset hold and passes no event. The wait must cover a link round trip
and two epoch crossings, 2L + 30 cycles, which is 40 cycles at the bench's shortest link of 5 ns.
A monitor bound into ``port_rx`` in a scratch build, run through all twelve runs of 352a004, gave
these longest waits in pclk cycles:

.. list-table::
   :header-rows: 1

   * - Runs
     - Waiting request
     - FIFO refusing writes
   * - ``core_reset``
     - 3
     - 131, during the dut's core resets
   * - ``pclk_reset``
     - 3
     - 38, after the port's pclk resets
   * - ``min_reset``
     - 0
     - 36
   * - the other nine
     - 0
     - 17, after the first reset

``core_reset`` now ends with ``peer_resets_over_link_1``. Links 2 and 3 stay down, and the peer's
beats on link 0 are lost from its adoption until its second core reset, so only link 1 can carry
the epoch between the resets. Port 1 must be given cells once it is UP at the counted epoch,
which needs its link echo bit, and both engines must meet on links 0 and 1 after the second
reset. The phase passes on the RTL before and after the mend, as the monitor predicts.

The failure is shown with the event path held, which no legal input at 1 GHz gives.
``fte_tb_event_hold`` is a top that contains ``fte_tb`` and forces ``crd_rx_ready`` of
``u_port1`` low while the phase sets ``hold_port1_events``, from 100 core cycles before the peer's
first reset until port 1 is UP at the new epoch (about 240 ns). It is not one of the sign-off
runs, because the sign-off bench may not reach inside the dut. With the force in ``fte_tb``
itself the design check fails with ``2 places where the bench reaches inside the design``. The
force holds the port side only. ``credit_return`` still takes each of its turns at port 1 as a
transfer of the port's output register, which in the run with the mend gave 206 copies of one head
(pair 9, value 22, epoch 1), all ignored by the late-head and epoch rules. ``make event-hold``
builds and runs it (``scripts/event_hold.sh``, in CI), and ``make event-hold-fault`` runs it with the
waiting-event rule of fc1994c put back into a scratch copy of ``rtl/port_rx.sv``
(``tests/cases/event_hold_old_rule.sed``), where it must report errors. Both passed at commit
136c374 with the bench of 6bb0981 (3 min 15 s each, most of it the build): 0 errors, and 6 errors
with the old rule, the same six as below.

With ``rtl/port_rx.sv``, ``rtl/fte_port.sv`` and ``rtl/port_link.sv`` of fc1994c in a scratch copy,
the held run fails::

    ERROR 49603000 core_reset: two peer core resets with only link 1 carrying the epoch between them, after the first: port 1 is UP at epoch 2 and was given no cell in 2000 cycles
    ERROR 50479000 source 0: cell of pair 7 with credit held for 3000 cycles
    ERROR 53583000 core_reset: links 0011 not up with a common epoch (status 00000070, peer epoch 2 valid 1)
    two peer core resets with only link 1 carrying the epoch between them: epoch 3 and peer epoch 2, 20 tunnel resets counted by the peer
    ERROR 53983000 core_reset: two peer core resets with only link 1 carrying the epoch between them: the engines did not meet again
    core_reset: 21249 cells out, 22086 in, 6 errors, 54679000

The held request (kind 2, epoch 1, echo 1) reached ``tunnel_epoch`` when the force was released
and was ignored as old, and the report of port 1's echo at epoch 2 was lost. After the peer's
second reset port 0 offered epoch 2, which the peer adopted, while the request on link 1 carried
the echo and moved the dut to epoch 3, so a cell of each core source waited 3000 cycles. The
``epoch_outcome`` recovery reset both cores, and the run went on to its end. With the RTL of
352a004 the held run passes, both engines at epoch 3.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``core_reset``
     - ``core_reset`` under ``fte_tb_event_hold``
   * - fc1994c (before the mend)
     - pass
     - fail, 6 errors: port 1 given no cell, engines at epochs 3 and 2
   * - 352a004 (the mend)
     - pass
     - pass, both engines at epoch 3

The phase lengthens ``core_reset`` from 47.0 us to 48.7 us of simulated time. In the sign-off runs
its CPU time was 5.7 s before and 4.3 s after. The twelve runs took 28.2 s at the top before, and
25.3 s and 31.4 s at the top and 23.6 s and 25.7 s in the partition's runs in two sign-off runs
after. The machine was loaded, so these figures show only that the twelve runs stay inside the
40 s guide. The held run is not a sign-off run, and gate-level runs, coverage and mutants were not run for
this change.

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

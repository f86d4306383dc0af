Bench runs
==========

The bench (``fte_tb``) runs eleven tests under the sign-off command's bench check. Each figure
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

core_reset
----------

At 4c486f7 the run failed with ``ERROR 15255000 core_reset: links 0111 not up with a common epoch
(status 00000047, peer epoch 3 valid 1)``. After the peer's core reset the engine advanced its
epoch six times. The port's echo flag followed its own copy of the epoch, which reaches pclk
several cycles after the core changes it, so repeated INIT beats of one reset were each taken as
a new reset. The fix (commit a452e72) has the top count a request only when the port's copy is
the current epoch, gates epoch offers on answers to the port's own INIT phase, and holds the
port's offers until its copy changes.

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
multiplexer, whose select the bench never raises. The bench gains checks for each.

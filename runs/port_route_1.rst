Partition to GDS, first pass
============================

``fte_port`` from the placed database of `port_place_2 <port_place_2.rst>`_ (RTL of commit
a452e72) through clock tree, timing repair, global route, detailed route, fill and GDS with the
stages of commit 673cdcc, then the sign-off command on the result.

.. list-table:: Stages (ps, SS and FF)
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS at SS
     - Setup WNS at FF
     - Hold WNS at SS / FF
     - pclk latency and skew at SS
   * - clock tree, placement estimate
     - +6.8 / 0
     - +174
     - -89.7 / -72.0
     - 248 to 282, 34
   * - clock tree, setup repaired
     - +25.4 / 0
     - +180.5
     - -89.7 / -72.0
     - 248 to 282, 34
   * - global route, before repair
     - -143.9 / -436
     - +162
     - -97.2 / -90.8
     - 257 to 358, 101
   * - global route, func repaired
     - +18.6 / 0
     - +170.4
     - -8.3 / -8.5
     - 257 to 358, 101
   * - final, extracted
     - -187.3 / -563
     - +174.3
     - -70.3 / -70.1
     - 240 to 358, 118

Global route ended with no overflow (M2 46%, M3 45%, M4 30%, M5 13%). Detailed route went from
10,674 violations to none in six iterations, with no antenna violation. Utilization after routing
is 61.4% (cells, taps and macros over the core).

Hold buffers
------------

.. list-table:: Hold buffers of the routed partition, 4,952.93 um2 of standard cells
   :header-rows: 1

   * - Class
     - Buffers
     - Area (um2)
     - Share
   * - in-domain paths
     - 705
     - 51.39
     - 1.04%
   * - SRAM pins
     - 0
     - 0
     - 0%
   * - partition boundary
     - 824
     - 60.07
     - 1.21%
   * - scan shift
     - 3,517
     - 256.39
     - 5.18%
   * - total
     - 5,046
     - 367.85
     - 7.43%

The total is under the 8% budget. Repairing hold at the clock tree stage as well gave about 11%;
repairing only at global route gave 7.4%. No SRAM pin needed a hold buffer because each replay
SRAM's clock pin hangs on a tap 66 ps (ram0) and 35 ps (ram1) ahead of its input registers.

Sign-off
--------

``signoff run signoff/fte_port.toml`` ended in SIGNOFF FAIL with 19 checks passed and 9 failed.

.. code-block:: text

   setup_slack_func_SS_ns -0.187254    hold_slack_func_FF_ns -0.07007
   hold_slack_shift_FF_ns -0.07007     clock_slew_ps 227.61
   port_skew_ns 0.1596                 ir_drop_pct 0.368
   power_mw 28.02                      drc_violations 0

Passed: lock, design, bench, coverage, size, equiv, placement, macros, grid, routing, power, ir,
drc, lvs, corners, parasitics, constrained, exceptions, sdc. Failed: slack, electrical, clocks,
structure, crossings, gatesim, rtl, mutants and record.

Structure and crossings were then closed in the configuration and checked again on the same
netlist with ``--only structure,crossings``: the 20 write-data bits above bit 11 of the register
port, which no port register reaches, are listed as unread inputs, and the crossings are listed
by scheme (synchronizers, resets, FIFO words and register values qualified by them). Both pass.
One crossing is taken on its reason alone and not verified by the command: ``link_up_core`` is
synchronized from the decode ``link_state == UP`` rather than from a register, which is safe only
because no change of the two-bit state passes through the UP code; registering the decode in
pclk would remove the exception. The other seven failures stand in signoff/pending.

Diagnosis
---------

The layout failures have one cause. The replay SRAMs block M1 to M4, so nets that cross them
must detour round their ends on M5, and global route estimated those nets far shorter than
extraction found. Transmit logic placed in the 8 um channel between the macros drives loads on the
far side of ``u_replay_ram1`` over nets of about 39 fF with 0.65 to 0.9 ns of slew, which gives
the setup and slew misses. The leaf nets of the gated groups ``u_tx.g_stage`` and
``u_replay.g_prefetch`` detour in the same way, so their clock pins see 228 ps of slew at TT and
arrive up to 100 ps late, which gives the -70 ps hold misses on scan hops and the port skew. The
shift-mode hold pass also redoes a full global route, which throws away the routes that the
functional repair used; an incremental route was tried in a scratch run only, so its effect is
not shown here.

gatesim and rtl fail because the netlists predate the phase id hold fix of commit 566d6b6, which
the new check of ``core_reset`` catches; the partition's own mutant draw catches 25 of 30.

Next
----

Keep all logic but the SRAM input registers out of the channel with a soft blockage, repair on
extracted parasitics after detailed route with an incremental route, make the shift-mode hold
route incremental, and list the crossings.

Partition to GDS, second pass
=============================

``fte_port`` from the RTL of commit 9449e16 through synthesis, floorplan, scan, placement, clock
tree, global and detailed route, fill and GDS with the stages of commit 1728be4, then the sign-off
command on the result (``signoff run signoff/fte_port.toml --record``).

Changes from the first pass
---------------------------

The first pass (`port_route_1 <port_route_1.rst>`_) failed setup, slew and clock slew on nets and
clock leaves that detoured round the replay macros. This pass places the macro pair against the
core's left edge, so that no logic lies left of it, and puts a soft placement blockage over the
channel between the macros, so that the SRAM input registers sit at the channel's two ends. Leaf
clusters are at most 20 um across. Two other ideas failed and are not in the flow: an exclusive
fence for the input registers made the global placer diverge (GPL-0304, the macros counted inside
the fence), and moving the registers into the channel after placement overflowed global route at
the channel's ends. A repair stage on extracted parasitics after detailed route was tried and
stopped in incremental global route with GRT-0183 (heap underflow on
``u_replay_ram0.read_data[56]``), with and without the global routes in memory, and once, with the
clock roots' non-default rule removed, with a segmentation fault in detailed route. The routed
database went straight to fill.

Stages
------

.. list-table:: Timing by stage (ps, SS and FF)
   :header-rows: 1

   * - Stage
     - Setup WNS at SS
     - Hold WNS at SS / FF
     - pclk latency and skew at SS
   * - clock tree, placement estimate
     - -17.5
     - -104.2 / -79.8
     - 234 to 289, 55
   * - clock tree, setup repaired
     - +13.9
     - -104.2 / -79.8
     - 234 to 289, 55
   * - global route, before repair
     - -61.4
     - -151.3 / -88.6
     - 232 to 409, 177
   * - final, extracted (flow)
     - -0.3
     - -9.3 / -15.7
     - 222 to 344, 122

Global route ended with no overflow (M2 47%, M3 47%, M4 28%, M5 9%). Detailed route went from
10,344 violations to none in seven iterations. The late pclk sinks at global route are the gated
leaves of ``u_replay.g_prefetch[0]``, whose 128 entry registers are spread above and below the
macro pair and right of it, so that the upper levels of that gated tree reach round the macros.

Sign-off
--------

``signoff run signoff/fte_port.toml --record`` ended in SIGNOFF OPEN: 24 checks pass and three
fail, each with a row in signoff/pending.

.. code-block:: text

   setup_slack_func_SS_ns 0.011395     hold_slack_func_FF_ns -0.015653
   hold_slack_func_SS_ns -0.009341     hold_slack_shift_FF_ns -0.015653
   clock_slew_ps 135.318               port_skew_ns 0.1548 (0.5 allowed in shift, passes)
   power_mw 26.60                      ir_drop_pct 0.243
   utilisation_pct 60.05               drc_violations 0
   mutants_percent 90.0                control_mutants_percent 95.0

.. list-table:: Failing items
   :header-rows: 1

   * - Check
     - Item
     - Figure
   * - slack
     - hold in both modes, SS, TT and FF
     - -9.3 ps at SS, -15.7 ps at FF, 45 endpoints at FF, all scan hops between gated and free
       pclk leaves (``u_replay.g_prefetch[1].data[89]`` to ``u_replay.g_prefetch[3].data[89]/SI``)
   * - electrical
     - slew at SS, TT and FF in both modes
     - 37 pins over 0.32 ns at FF, worst 0.351 ns, on nets into the replay channel
       (``u_replay.sram_write_data[21]``)
   * - clocks
     - clock-pin slew at TT in both modes
     - 135 ps against 60 on 247 of 6,216 pins, on the gated prefetch leaves

Setup, port skew at every corner, equivalence to the synthesized netlist and to the RTL, gate
simulation of both netlists from four power-up states, crossings, DRC, LVS, routing, IR drop and
power pass. The first run of this pass failed gate simulation of the routed netlist from one
power-up state, because the bench's INIT monitor judged the transmit pins at the first pclk edge,
before the first reset had passed its synchronizer; the monitor now starts at the end of the
first reset (commit 7eb038c), and the run above is after that fix.

Hold buffers
------------

.. list-table:: Hold buffers of the routed partition, 4,801.94 um2 of standard cells
   :header-rows: 1

   * - Class
     - Buffers
     - Area (um2)
     - Share
   * - in-domain paths
     - 757
     - 55.26
     - 1.15%
   * - SRAM pins
     - 1
     - 0.07
     - 0.00%
   * - partition boundary
     - 1,001
     - 72.97
     - 1.52%
   * - scan shift
     - 3,623
     - 264.12
     - 5.50%
   * - total
     - 5,382
     - 392.42
     - 8.17%

The total is over the 8% budget, by the scan shift class. The SRAM clocks hang 15 ps ahead of
their input registers, against 50 ps planned, so that one SRAM pin took a hold buffer.

Left open
---------

The hold and slew misses are small and were meant for the repair stage on extracted parasitics,
which does not run on this database. The clock-pin slew and the scan hop hold both come from the
prefetch entry registers spreading round the macros; grouping each prefetch entry's registers, or
a clock tree built with the macros as obstructions for its upper levels, are the next things to
try.

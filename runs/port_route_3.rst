Partition to GDS, third pass: scan chains by clock branch
=========================================================

``fte_port`` from the RTL of commit 9449e16, with the floorplan, power grid and first placement of
`port_route_2 <port_route_2.rst>`_ (from ``3_1_place_gp_skip_io.odb`` on), the stages of this
commit, and the sign-off command on the result (``signoff run signoff/fte_port.toml --record``).
Eight threads throughout.

Change from the second pass
---------------------------

In the second pass, 3,623 of the partition's 5,382 hold buffers served scan shift, and every
hold miss at sign-off was a scan hop between a gated and a free pclk leaf. The chains were
stitched in one snake over the whole core, so that consecutive flops were neighbours but most
often sat on different branches of the tree. ``flow/scripts/scan_stitch.tcl`` now takes the
flops of one clock net (a clock gate's output, or the port's own net) together, in bands as
before, and visits the branches nearest first from the chain's scan input.

.. code-block:: text

   stitch           hops   hops between branches   chain wire (Manhattan, um)
   one snake        6,164         3,955                  9,488
   by branch        6,164            21                 22,962

Chain lengths are unchanged (pclk 4,466, core_clk 1,670, reg_clk 80 flops).

Stages
------

.. list-table:: Timing by stage (ps, flow constraints)
   :header-rows: 1

   * - Stage
     - Setup WNS at SS
     - Hold WNS at SS / FF
     - pclk latency and skew at SS
   * - clock tree, placement estimate
     - -4.0
     - -122.4 / -90.9
     - 232 to 285, 53
   * - clock tree, setup repaired
     - +14.1
     - -122.4 / -90.9
     - 232 to 285, 53
   * - global route, before repair
     - -58.6
     - -121.8 / -91.8
     - 256 to 332, 76
   * - global route, repaired (func, then shift hold)
     - -14.7
     - +14.7 / 0.0
     -
   * - final, extracted (flow)
     - -12.4
     - -6.6 / -35.7
     - 238 to 366, 128

Global route ended with no overflow (M2 45%, M3 44%, M4 28%, M5 11%). Detailed route went from
10,217 violations to none and took 25 minutes, against 95 in the second pass.

Hold buffers
------------

.. list-table:: Hold buffers of the routed partition, 4,544.56 um2 of standard cells
   :header-rows: 1

   * - Class
     - Buffers
     - Area (um2)
     - Share
     - Second pass
   * - in-domain paths
     - 720
     - 52.49
     - 1.15%
     - 1.15%
   * - SRAM pins
     - 0
     - 0.00
     - 0.00%
     - 0.00%
   * - partition boundary
     - 768
     - 55.99
     - 1.23%
     - 1.52%
   * - scan shift
     - 391
     - 28.50
     - 0.63%
     - 5.50%
   * - total
     - 1,879
     - 136.98
     - 3.01%
     - 8.17%

The total is under the 8% budget.

Sign-off
--------

``signoff run signoff/fte_port.toml --record`` ended in SIGNOFF OPEN: 24 checks pass and three
are open, each with a row in signoff/pending.

.. code-block:: text

   setup_slack_func_SS_ns -0.01236     hold_slack_func_FF_ns -0.035652
   power_mw 26.38                      cell_area_um2 4544.6
   wire_length_um 1.983e+05            timed_endpoints 26160

.. list-table:: Open items
   :header-rows: 1

   * - Check
     - Item
     - Figure
   * - slack
     - setup at SS; hold in both modes at SS, TT and FF
     - setup -12.4 ps on 11 endpoints (``u_tx_fifo.read_slot[1]`` into ``u_tx.stage_crc32``);
       hold -35.7 ps at FF on 18 endpoints in func and 36 in shift, -22.6 at TT, -6.6 at SS,
       into the prefetch registers (``u_replay.first2`` to ``u_replay.g_prefetch[3].first``)
   * - electrical
     - slew at SS, TT and FF in both modes
     - up to 21 pins over 0.32 ns, worst 0.377 ns at SS
       (``u_replay.g_prefetch[0].data[32]/SI``)
   * - clocks
     - clock-pin slew at TT; port skew of pclk at SS, TT and FF
     - 151 ps against 60 on 268 of 6,216 pins; one port register
       (``u_replay.g_prefetch[3].crc[1]``) 90 ps from the pclk mean at SS against 50

Setup now misses by 12 ps, where the second pass met it by 11, and hold at FF misses by 36 ps on
functional paths, where the second pass missed by 16 ps on scan hops. Both, the slew misses and
the clock-pin slew lie at the replay prefetch registers, whose gated pclk leaves reach round the
macros (pclk skew 128 ps after extraction).

Repair on extracted parasitics, tried and left out
--------------------------------------------------

``flow/scripts/eco.tcl`` repairs the routed design on its extracted parasitics (slew, setup, then
hold with a 10 ps margin), takes every wire off and routes it again, since incremental global
route stopped with GRT-0183 on this design in the second pass. It was run once on this pass.

.. code-block:: text

   before         slow setup wns -12.4   hold wns  -6.6    fast hold wns -35.7
   repaired       slow setup wns +16.9   hold wns +28.6    fast hold wns +10.0   (533 hold buffers)
   routed again   slow setup wns -11.1   hold wns +19.0    fast hold wns  -5.9

The first route of the repaired design stopped at global route:

.. code-block:: text

   [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 22%
   [ERROR GRT-0116] Global routing finished with congestion.

with 80 gcells over capacity on M4 and M5; at the adjustment of 0.22 that the router asked for
it routed with none, and detailed route ended with no violation. Sign-off of that result gave
hold -5.9 ps at FF (2 endpoints in func, 14 in shift), setup -11.1 ps at SS (6 endpoints), three
slew misses, and passed port skew, but failed the layout checks: 8,031 ``Min_Area`` and 2,333
``Corner_Spacing`` markers on M2 to M4 in its routing check, 9,334 ``V1.M2.EN.2`` markers in DRC,
and six M2 shapes of the database missing from the GDS. A detailed route in the same session as
the repair is the difference from the flow's own route stage, whose result passes the same
checks; the cause is not found. The stage stays out of the flow (``make flow-eco-port`` runs it),
and the partition above is the one without it.

Scan shift
----------

``scripts/scan_shift.sh`` on this pass's routed partition netlist (``6_final.v`` against the chains
of ``6_final.odb``) and on the placed top of `top_route_2 <top_route_2.rst>`_ shifted a pattern
through every chain intact: partition chains of 4,466, 1,670 and 80 flops, top chains of 12,432
and 177 flops (``SCAN PASS`` on both levels).

Top global route, second pass: a taller strip, and the clock tree at global route
================================================================================

``fte_top`` from the RTL of commit 9449e16, with the stages of this commit unless named. The
congestion probes and the first full global route used the partition of
`port_route_2 <port_route_2.rst>`_; the later runs used that of `port_route_3 <port_route_3.rst>`_
(its abstract and routed timing views, one corner a session). No run went past global route: the
top has no detailed route, GDS or sign-off run yet. Timing is at SS in the flow's constraints.

Congestion
----------

The first pass stopped in global route with the 75.6 um strip. Three rounds of global route on
that pass's database, read with ``-allow_congestion``, showed where:

.. code-block:: text

   strip 75.6 um, 2 rounds:   M2 9,815  M4 14,183  M6 16,895   total 41,071 gcell overflows

All of it lay between x = 216 and 324 um, over the row of reorder SRAMs (y = 34 to 51 um), where
the macros block M1 to M4 and only M6 runs along the die, and on M6 just above the strip (y = 85
to 102 um, over ``u_port1`` and ``u_port2``). The placed cells were not the cause: the cell count
along the strip in 45 um bins rises from 1,197 at the ends to 5,037 in the middle, which is the
data flow, not a pile-up. A count of the nets whose pins lie on both sides of a vertical line
gives the demand: 262 at x = 45 um, 2,344 at the middle, 393 at x = 495 um. At the middle, M6
over the whole die height, M4 and M2 beside the SRAMs offer about 3,200 tracks at the stage's
layer adjustment, so that the middle needs three quarters of every track along the die. The
strip's height is the lever, since every extra micron adds tracks on M2, M4 and M6 at every x.

.. code-block:: text

   probe, 3 rounds after the clock tree     overflow
   strip 100 um (die 537.408 x 193.320)       658   (M2 138, M4 167, M6 348)
   strip 120 um (die 537.408 x 214.920)       151

The strip is now 100 um. The global route stage on it (partition of port_route_2) ended after 12
congestion rounds with no overflow (M2 24%, M3 21%, M4 24%, M5 11%, M6 18%, M7 1%) and
1,168,757 um of wire, in 8.6 minutes.

Clock tree at global route
--------------------------

On the partition of port_route_3, the tree's latency report and global route (no overflow, 13
rounds) gave:

.. list-table:: core_clk at SS (ps)
   :header-rows: 1

   * - Run
     - After the tree (placement estimate)
     - At global route, before repair
   * - stages of commit b2ba3b7 on the 100 um strip
     - 438 to 585, skew 147
     - 482 to 964, skew 481
   * - leaves of at most 10 sinks (``CTS_CLUSTER_SIZE``), this commit
     - 456 to 559, skew 103
     - 515 to 983, skew 468
   * - the same with the tree on M4 to M7
     - 456 to 559, skew 103
     - 531 to 935, skew 404
   * - leaves of at most 10 sinks, tree on M5 to M7, long leaves cut at 30 um (this commit)
     - 423 to 526, skew 103
     - 516 to 748, skew 233

At global route, hold missed by up to 363 ps at SS on 4,801 endpoints in the first of these runs,
and the runs were stopped before their hold repair. The worst path runs from
``u_tx_spray.upper_data[1]`` to ``u_tx_spray.g_port[2].data[1]``; its capture clock arrives 997 ps
after the edge:

.. code-block:: text

   clkbuf_leaf_7_u_tx_spray.g_port[2].clk_port/Y   cap 80.4 fF   slew  68.9   794.3
   u_tx_spray.g_port[2].data[1]$_DFF_P_/CLK                      slew 616.6   997.1  (wire 202.8)

That leaf net has 30 sinks in two groups about 100 um apart (x = 193 to 196 um and 293 to 308 um),
both in the band under the partitions' lower edge where each ``tx_spray`` register sits beside
the partition pin that it drives. The placement estimate gives it 24.4 fF of wire and global
route 66.6 fF. Of the top's 1,095 clock nets, 126 span more than 60 um. The builder reports leaf
clusters "of size 30 and diameter 20" for these gated nets, but the leaves that it builds span up
to 200 um; capping a leaf at 10 sinks brought the skew after the tree from 147 to 103 ps and
left it at 404 to 468 ps at global route. Routing the tree on M4 as well, which gives it the
strip's horizontal M4 tracks, did not cure it, and the plan keeps the top's tree on M5 and above.

``flow/scripts/cts.tcl`` now cuts every leaf net whose sinks span more than ``CTS_LEAF_SPAN`` (30 um
at the top) into parts of at most that span along its longer side, and gives each further part a
copy of the leaf buffer beside it, fed from the leaf buffer's own input. At the top it cut 122
leaves and added 130 buffers. At global route the skew fell from 404 to 233 ps at SS and the
worst hold from -369 to -241 ps, and the latest register still sees 748 ps, over the 600 ps limit.
That run went on into its hold repair, which was not waited for.

Left open
---------

The top's clock tree: after the leaf cut, 233 ps of skew and 748 ps of insertion at global
route. The branches above the leaves of the gated ``tx_spray`` and ``rx_merge`` nets, whose
registers stand in long bands along the partitions' edge, are the next to read. Then the hold
repair at global route, detailed route, GDS, the top's sign-off run, flat timing and the flat
clock check.

.. image:: fte_top_cts_3.png

Top clock tree and global route, first pass
===========================================

``fte_top`` from the RTL of commit 9449e16 with the routed partition of
`port_route_2 <port_route_2.rst>`_ (its abstract and its routed timing views, one corner a
session), with the stages of commit 1728be4 and the changes named below. The run reached global
route and was stopped there; the top has no detailed route, GDS or sign-off run yet.

Clock tree
----------

Four trials on the placed top of the earlier floorplan came first, each judged by the tree
stage's latency report at SS.

.. list-table:: Top core_clk tree at SS, before timing repair
   :header-rows: 1

   * - Tree
     - Register latency (ps)
     - Skew (ps)
   * - buffers every 20 um, builder's macro clusters (4 sinks, 252 um)
     - 572 to 731
     - 160
   * - buffers every 80 um, macro clusters of 20 within 40 um
     - 476 to 629
     - 153
   * - as above, SLVT buffers every 100 um
     - 525 to 683
     - 159
   * - buffers every 80 um, partitions hung on the built tree, taller strip, density 0.55
     - 487 to 591
     - 104
   * - the same at placement density 0.35 (last run)
     - 460 to 603
     - 143

The builder puts the top's 148 clock gates on its macro tree with the partitions, and balances the
register tree against it with delay buffers at the root: 17 of them (340 ps) ahead of the first
tree buffer in the first trial. The partitions' core_clk and reg_clk pins are now taken off the
tree before it is built and hung on it afterwards, each its internal latency from the partition's
slow view (179 ps for core_clk, 59 ps for reg_clk) ahead of the top registers that launch into
it, with 0.5 ps per um allowed for the wire that repair_clock_nets buffers. The pins arrive at
324 to 371 ps against targets of 324 to 349 ps. The pclk pins, which a root multiplexer drove
alone with 190 ps of slew, each got a BUFx16f. Insertion is still near the 600 ps limit at SS,
because every flop waits for the deepest gated branch.

Timing after the tree, before global route (ps, flow constraints):

.. code-block:: text

   slow   setup wns   -294.5   hold wns   -147.5
   fast   setup wns     72.5   hold wns    -88.1
   slow   core_clk  latency min  487.2 mean  535.5 max  590.7  skew  103.5
   slow   reg_clk   latency min  182.2 mean  191.7 max  196.0  skew   13.7

The worst setup paths are the PIPE outputs (review row P15: judged against the ideal edge, since
the top has no pclk register) and ``txc_level`` into ``tx_sequencer.next_seq`` (P17, -60 ps). Before
the tree, the top CSR's reg_clk to core_clk value paths missed hold by up to 415 ps; they are now
bounded crossings without hold (P16).

Global route
------------

With the 45 um logic strip of the plan, a trial global route overflowed at the middle of the die.

.. code-block:: text

   M2   759849  355197  46.75%   25 /  2 /  30614
   M4   791992  436775  55.15%   36 /  1 /  45017
   M6   842882  440003  52.20%   67 /  1 / 149090
   Total                         131 / 40 / 291802

Most of the overflow lay at y = 60 to 80 um over ``u_port1`` and ``u_port2`` on M6, on the nets
``rxc_data`` (10,898 gcell entries) and ``txc_data`` (2,625): with M1 to M5 blocked by the
partitions, wires along the die run in the strip or on M6 over the partitions. The strip was
raised to 75.6 um (die 537.408 x 169.560 um) and the layer adjustment lowered to 0.15. Global
route still ran its 30 congestion rounds, took the non-default rule off some clock nets and began
another 30, at about a minute a round, and was stopped. A second route of the same database with
``-allow_congestion`` was stopped at the same point. The remaining overflow is not known.

The layout after the tree (``runs/fte_top_cts_1.png``) shows why the taller strip did not cure
it: the placer packed the top's cells into the middle third of the strip, round the reorder
SRAMs, up to the placement density of 0.55, and left both outer quarters of the strip empty, so
that the buses of all four ports and of the transmit path meet in the middle. ``tx_ingress``,
``tx_sequencer`` and ``tx_spray`` were planned to spread under all four partitions. The last run
lowered the top's placement density to 0.35 (``runs/fte_top_cts_2.png``). The cells then reach
further along the strip, but its outer eighths stay empty, and global route again ran its
congestion rounds (13 of 30 when it was stopped). The spreading that the plan asks for needs the
transmit units placed under their own ports, by region or by their pin pull, rather than a
lower density alone.

.. list-table:: Last run, flow constraints (ps)
   :header-rows: 1

   * - Stage
     - Setup WNS at SS
     - Hold WNS at SS / FF
   * - placement, ideal clocks
     - -37.4
     - not judged
   * - clock tree, setup repaired
     - -167.6
     - -131.2 / -113.3

.. image:: fte_top_cts_1.png

.. image:: fte_top_cts_2.png

Left open
---------

Detailed route, GDS, the top's sign-off run, flat timing and the flat clock check. The next thing
to try for the congestion is to register the receive data of each port under its own partition,
so that the wide buses cross the die once and from registers, and to read the congestion map of
the taller strip at its first round rather than after thirty.

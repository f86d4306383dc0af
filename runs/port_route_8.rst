Partition, eighth pass: the second attempt at the level's derived budget, on the current RTL
============================================================================================

Reason: the partition's RTL changed for the tunnel epoch protocol (review P22: a new input pin,
``crd_epoch_echoed``, and the reset hold, echo report and phase id in ``port_link``), and
port_route_7, the first attempt at the derived 750 ps budget on ``txc_level`` and
``link_up_core``, missed it by 0.15 ps at sign-off and lost 10.6 ps on pclk paths from the
transmit FIFO's read slot into the CRC (run record `port_route_7 <port_route_7.rst>`_). This pass
is the second attempt. RTL and flow are those of commit 55bbc11 with the partition sources of
44109f0 (the top's later ``tunnel_epoch`` commits do not touch the partition); every stage from
synthesis, eight threads.

Causes and fixes
----------------

* Read slot. In port_route_7 the slot register (SDFHx1, 114 ps clock to output) drove the select
  of the 283-bit read multiplexer through a BUFx10 and a BUFx5 of 70 and 52 loads, 254 ps before
  the multiplexer's first gate. Each quarter of the entry now has its own slot register, each
  counting on its own so that synthesis keeps it, and the bench asserts that the copies agree
  (commit a49ea2b). The read-slot paths are gone from the worst paths: the worst pclk path into
  the CRC after the tree's repair reads +259.8 ps.
* The level's launch registers. In this placement the read pointer's synchronizer outputs sat on a
  leaf 9.6 ps later than the mean clock arrival, and after the tree's repair ``txc_level[1]``
  missed by 8.2 ps at SS through seven cells already on SLVT, so no sizing or flavor was left.
  The tree-repair stage now moves them to a BUFx4f of their own on the leaf driver's input net
  (``flow/scripts/clock_early.tcl``, commit 55bbc11), which clocks them about a leaf buffer
  earlier; sign-off holds registers on port paths within 50 ps of the mean arrival.
* The last picoseconds. The flavor setup stage (``flow/scripts/eco_setup.tcl``) now also runs on
  the routed partition, after the slew stage (commit a49ea2b).
* The new pin ``crd_epoch_echoed`` is placed on a free M5 track of the lower edge (63.036 um)
  from a short hand-written list beside the frozen positions, which the LEF check of the hand-off
  views reads too (commit f15b6f5).

Flow figures
------------

SS unless named; the flow's constraints (functional, scan_en free), ps.

.. code-block:: text

   synthesis       25,224 cells
   placement       67 cells of the level group shifted by -40.2 um, -42.9 um; 3 port buffers
                   at their pins; 55% utilization
   tree repair     without the early clock (first run of the stage): txc_level[1] -8.2
                   with it: worst setup +10.7, the level's registers 11.7 ps before the reference
   global route    overflow 0 after the congestion rounds; before repair setup -15.0,
                   hold -45.0 / -35.8 (SS / FF)
                   after repair: setup +2.6 (txc_level[2]), +6.2 (txc_level[1]), hold +15.7 / +3.1
                   1,450 hold buffers (boundary 772, domain 447, scan 231), 59% utilization
   shift-mode hold +23.0 / +4.7 with 65 more buffers (domain 55, boundary 9, scan 1)
   clock trees     core_clk 222.7 to 256.5 (skew 33.8), pclk 208.9 to 261.0 (52.1)
DETAILED_ROUTE_FIGURES

At global route the level's worst path runs from the synchronizer output through a BUFx2 that
repair placed to isolate the far loads (18.2 fF, 104.6 ps of slew), an INVx1 on the R flavor, an
OR3, an OA21 and the port buffer: 229 ps after a clock 11.7 ps ahead of the reference.

Result
------

PORT_ROUTE_8_RESULT

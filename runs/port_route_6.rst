Partition, sixth pass: the transmit level table again, with smaller clock-gate groups
=====================================================================================

Reason: review P17. The top's sign-off of top_route_5 missed setup by 168.4 ps on 274 endpoints,
every one from u_port3's ``txc_level``. The partition's fifth pass (run record
`port_route_5 <port_route_5.rst>`_) showed that the level table of commit aa9a7cd takes about
157 ps off the partition's side of that path, but its layout failed the partition's sign-off at
the replay prefetch gates, and the change was reverted. This pass brings the table back and mends
the prefetch gates' leaves.

Changes
-------

* RTL: commit aa9a7cd's transmit level table again (the revert of commit 3295fed is itself
  reverted; the reason is in the commit). The RTL is the one that the fifth pass was built from.
* Constraints: ``txc_level`` and now also ``link_up_core`` leave the partition by a budget of their
  own. In the fifth pass's top, ``link_up_core`` became the next limit after the level, 445.7 ps
  after the partition's clock pin at SS, through an INVx1 on a long wire. The layout below was
  made with both at an output delay of 750 ps (leave by 250 ps); the sign-off that passed used
  740 ps (see Sign-off).
* Flow: the partition copies a clock gate whose registers span more than 30 um (40 before).

Which database
--------------

The pass starts from the fifth pass's placed database (``3_place.odb`` of its second run, pins
frozen: synthesis to placement at commit 54161a3 with the RTL and the 750 ps level budget of
aa9a7cd), so that the placement that gave the level its 204.8 ps stays. From the clock tree on,
the stages ran at this pass's commit with eight threads: clock tree, its repair, global route,
shift-mode hold repair, detailed route, the flavor stage, the final stage, the GDS merge and the
three timing views, one corner a session. A clean ``make`` places the partition again under the
new budgets, so it does not reproduce this layout to the digit.

A first attempt, not kept
-------------------------

The first attempt kept the copy span at 40 um and, at global route, gave every clock net whose
loads saw more than 60 ps of slew at SS a buffer (the top's ``flow/scripts/clock_slew.tcl``,
which the partition had not used). It added 12 buffers on 10 nets, among them the two prefetch
leaves (118.2 and 113.4 ps), but a gated stage net of u_tx (14 registers, 67 ps) took three
buffers in a row and its registers came about 100 ps late: pclk skew at SS rose to 128.9 ps
(84.6 in the fifth pass) and the hold repair stopped at -13.9 / -20.8 ps (SS / FF). It was
stopped in detailed route.

Flow figures
------------

SS unless named; the flow's constraints (functional, scan_en free), ps.

.. code-block:: text

   clock gates       20 copied, 59 copies added (fifth pass at 40 um: 15 and 35)
   clock tree        setup +6.5, hold -42.0 / -40.9 (SS / FF); pclk 198.3 to 246.7 (skew 48.4),
                     core_clk 184.9 to 230.2 (45.3)
   global route      before repair: setup -9.5, hold -51.9 / -43.6
                     after repair:  setup -9.3 (txc_level[1], "Unable to repair all setup
                     violations"), hold +13.4 / +3.9; pclk 204.8 to 263.2 (58.4; fifth pass
                     84.6), core_clk 190.0 to 244.8 (54.9)
   shift-mode hold   +23.6 / +5.1 (shift mode)
   detailed route    11,085 violations after the first pass, 89 after the fourth, 35 after
                     the sixth, none after the seventh; 50 min 47 s on eight threads
   flavor stage      1 driver moved, no pin over its slew limit
   final             setup +1.4, hold +16.3 / +0.1; pclk 186.7 to 246.3 (59.7),
                     core_clk 182.8 to 229.4 (46.6)
   area              6,109 um2 of design area, 59% utilization after routing

Hold buffers (``reports/hold_buffers.txt``, 4,660.58 um2 of standard cells):

.. code-block:: text

   class       buffers   area_um2 share_pct
   domain          469      34.19     0.73
   sram              0       0.00     0.00
   boundary        724      52.78     1.13
   scan            327      23.84     0.51
   total          1520     110.81     2.38

Outputs at SS in the final stage (arrival after the ideal edge, with the register's clock
latency in brackets): ``txc_level[1]`` 456.4 ps (225.6), through the read pointer's synchronizer
(SDFHx4, SL), an XNOR, a buffer, a NAND, an OA211, an AO21 and the port buffer, all on the SL
flavor; ``link_up_core`` 410.4 ps (220.3), where the fifth pass had 466.9: its inverter moved to
SL and the wire shortened. The replay prefetch leaves that failed the fifth pass's sign-off now
have three gate copies each.

Sign-off
--------

``signoff run signoff/fte_port.toml --record -j 4`` (signoff 1.6d) with the 750 ps budget:
SIGNOFF FAIL, 26 groups pass (clocks, DRC, LVS, routing, electrical, equivalence, gatesim 24 of
24, crossings, power, IR among them); slack fails on one item:

.. code-block:: text

   FAIL  slack   output_setup/func/SS: -0.003093 ns, u_tx_fifo.g_pointer_sync[2].u_read_gray_sync.q
                 QN to txc_level[1]; 1 of 479 endpoints miss
   figures: setup_slack_ns=-0.003093 hold_slack_ns=0.000139 power_mw=26.92

The flow's setup at that output was +1.4 ps, and every cell on the path is already on the fastest
flavor. The budget is a split of one path between the partition and the top, and the top times
the whole of it on the partition's views: the top's stages on this partition (run record
`top_route_6 <top_route_6.rst>`_) gave the paths from u_port3's level +2.4 ps at SS after the
flavor stage. The level and ``link_up_core`` therefore leave by 260 ps (output delay 740 ps), and
the partition's sign-off ran again on the same layout:

.. code-block:: text

   signoff run signoff/fte_port.toml --record -j 4: SIGNOFF PASS, 27 groups pass
   figures: synth_cells=25063 die_area_um2=10862 core_area_um2=10408 cell_area_um2=4660.6
            power_mw=26.92 setup_slack_ns=0.006907 hold_slack_ns=0.000139

What this pass leaves
---------------------

Hold at FF is +0.14 ps in the partition's sign-off, the least margin of any pass (fourth pass
+1.9 ps). The shorter pclk tree (186.7 ps at SS against 208 in the fourth pass) brings the
partition's PIPE transmit outputs out earlier, which the top sees in shift mode (run record
top_route_6).

The three timing views were written again later from the same routed database with a transition
limit of 320 ps on their pins (``flow/scripts/write_views.tcl``, run record
`top_route_7 <top_route_7.rst>`_); the abstract and every arc stayed the same.

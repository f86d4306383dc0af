Top, seventh staging: the partition's views with a transition limit on their pins
=================================================================================

Reason: the probe in run record `top_route_6 <top_route_6.rst>`_ found 157 partition input pins
over 320 ps of slew at SS (up to 1,530 ps) that no check saw. The partition's timing views, written
by ``write_timing_model``, have scalar arcs and no transition limit, so the top's timer took any
slew at a partition pin. ``flow/scripts/write_views.tcl`` now writes a limit of 320 ps, the limit
of the kit's buffer and inverter libraries, on every input pin of each view and as the library's
default for its outputs. A first version wrote only the library default
(``default_max_transition``): the slew stage then still saw 5 pins over, none of them a partition
pin, so the timer reads that default for outputs only; with the limit on each input pin a timing
session on top_route_6's final database reports the same 157 pins as violators.

What was run
------------

The sixth-pass partition's three views were written again from its routed database (one corner a
session; the abstract came out the same to the line, and the views differ from before only in
the limit lines). The top's stages after detailed route then ran again on them, as in top_route_6
(same routed database of top_route_4, twelve threads, lines from ``make -n``), and the top's
sign-off and own checks ran on the result.

Stage figures
-------------

.. code-block:: text

   slew stage       192 pins over the limit before, 145 after three rounds (255 drivers moved to a
                    faster flavor); of the 145, 140 are partition input pins: csr_wdata of u_port3
                    (32), u_port2 (31), u_port0 (21) and u_port1 (5), txc_data of u_port2 (16) and
                    u_port3 (3), crd_tx_head of u_port0 (11), csr_addr (11), u_port3's txc_valid,
                    rst_reg_n and csr_write; the other 5 are the cell pins of top_route_6
   flavor stage     core_clk -64.8 before, -30.2 after (735 cells), as in top_route_6
   hold stage       SS +10.5, FF -5.2 ps (9 endpoints); 1,170 cells on another flavor

A flavor cannot give a driver the strength for these nets: the slowest reach 1,000 to 1,530 ps
behind BUFx4 and smaller drivers over long wires. They need buffers from the top's repair, which
now sees them, and so a new placement repair and route of the top.

Sign-off
--------

``signoff run signoff/fte_top.toml --record -j 14`` (signoff 1.6d), 72 minutes: SIGNOFF OPEN,
25 groups pass, the same groups as in top_route_6; slack, clocks and ir read as there (setup
-30.2 ps on 37 endpoints; IR 2.29% and 5.53%; power 241.45 mW). Electrical now lists the slow
partition inputs:

.. code-block:: text

   OPEN  electrical  slew/func and slew/shift: 145 pins over at SS, 119 at TT, 112 at FF;
                     worst u_port3/csr_wdata[18] 1.508 ns at SS (at most 0.32)

Own checks (``make checks``): flat setup at SS -82.3 ps, on the same path as in top_route_6
(-99.6), now 17 ps shorter since the slew stage moved its BUFx4 driver to SL; flat hold, clock
tree, cell mix (top SLVT 8.6%), hold shares and floorplan as in top_route_6. Routed scan shift:
SCAN PASS on both levels.

Next
----

The top needs its repair from placement on with these views, so that the 140 partition pins get
buffers, and a new detailed route (about three hours on twelve threads); that pass can also take
hold buffers for the 5 ps misses at FF and larger drivers for the 5 cell pins.

Partition, ninth pass with the routed ECO: repeaters on the read-multiplexer nets (not signed off)
=================================================================================================

Reason: port_route_9's sign-off left slew over 0.32 ns on 24 pins of five nets from the transmit
FIFO's read multiplexer to the u_tx stage registers, and on two ``txc_data`` inputs (run record
`port_route_9 <port_route_9.rst>`_). The fix belongs on the routed database, as an ECO stage
(``5_6_eco_route``, ``flow/scripts/eco_route.tcl``), which the partition now takes like the top.
RTL of 352a004; port_route_9's database up to its hold stage (``5_5_eco_hold.odb``); the ECO
stage at the commits named below; eight threads.

Cause, read again
-----------------

port_route_9's record put the slew on an 80 um net's wire resistance. The routed wires say more:
each of these nets runs some 200 um. From its driver by the lower edge at x 36 to 40 um it goes
left to the die's edge (x 0.2 to 0.9 um, beside the replay macro), up the left edge past the
macros to y 63 to 71 um, right across the top of the macros, and down on M5 to its loads at x 57
to 80 um. ``txc_data[94]`` goes the same way from its pin at x 32.6 um on the lower edge to its
hold buffer at (59.4, 5.8) um, 27 um away. The global-route guides follow that path (201 to
234 um from driver to the farthest load), so the corridor under the macros, where the level's
pins and their group sit, was full at global route (the flow allows congestion there,
``GRT_ALLOW_CONGESTION``), and these nets were sent round. The placement estimate sees an 80 um
Steiner tree, so no repair before routing saw them, and ``repair_design`` on the extracted
parasitics buffers along that tree too: it found 8 slew violations and mended none.

The ECO stage
-------------

``flow/scripts/slew_repeaters.tcl`` (commit 184f04c) puts one repeater (BUFx6f, LVT) on each net
that still misses its slew limit on the extracted parasitics, halfway along its guides' path from
the driver to the farthest load, and hangs every load on it, so that each half carries about a
quarter of the wire's RC product. On this database:

.. code-block:: text

   slew_repeater0 on net1627 (5 loads, guide path 228.0 um) at (1.1, 66.1) um
   slew_repeater1 on net1626 (5 loads, guide path 219.0 um) at (1.1, 42.5) um
   slew_repeater2 on net1629 (5 loads, guide path 218.0 um) at (7.7, 64.1) um
   slew_repeater3 on net1608 (5 loads, guide path 234.0 um) at (7.4, 64.1) um
   slew_repeater4 on txc_data[68] (1 loads, guide path 216.0 um) at (7.1, 64.1) um
   slew_repeater5 on net1623 (5 loads, guide path 201.0 um) at (1.1, 45.9) um
   slew_repeater6 on txc_data[94] (1 loads, guide path 204.0 um) at (1.1, 65.8) um
   slew_repeater7 on net17 (1 loads, guide path 170.0 um) at (11.4, 20.8) um

The places are before legalization; the ones beside the macro move to the nearest row.

The partition's abstract now takes the whole die as its obstruction on each occupied layer
(``flow/scripts/write_views.tcl``), so a routing ECO of the partition leaves its LEF as it was:
the LEF written from this pass's database is byte for byte the one written from port_route_9's.

First try, routing only the changed nets (``ECO_ROUTE_ALL_WIRES=0``): the 8 repeaters changed 16
nets; the router read 1,181 violations in its first iteration and 676 after it, and stopped in the
second on DRT-1231 (a pin of ``u_tx_fifo.g_row[0].data[113]`` without access point, on a net the
stage had not touched), as 'signoff help closing' warns. The stage now routes the whole partition
again from its global route, as the top does (commit 94717c6).

Second try, the whole partition routed again (same repairs): 11,457, 1,878, 1,503, 99, 40, 32, 32,
then 0 violations; 1 h 4 min on eight threads, beside the top's ECO stage for its first half hour.
After extraction the flow read setup -3.9 ps at SS (two endpoints, from ``u_tx_fifo.read_slot``
into ``u_tx.stage_crc32``, +4.3 before the route) and hold +12.5 / +1.4 ps (SS / FF; +3.0 before).

``signoff run signoff/fte_port.toml --record -j 4`` (signoff 1.6d) on the second try, at the
checkout of commit 94717c6 (the read-multiplexer slew gone; what remained):

.. code-block:: text

   FAIL  lvs        fail gds/wires: 6 wires, vias or pins of the database are missing from the
                    GDS: on M2 at 118.554 12.843 um, 118.554 15.543 um, 80.934 35.217 um and 3 more
   OPEN  electrical fail slew/func/SS and shift/SS: 1 pin over, u_tx_fifo.g_row[0].u_gate.u_icg/ENA
                    0.3209 ns (at most 0.32)
   FAIL  slack      fail setup/func/SS: -3.9 ps, u_tx_fifo.read_slot[0][1] to u_tx.stage_crc32[28];
                    2 of 12,725 endpoints
   FAIL  routing    Min_Area M2 7,975, M3 681, M4 542; Corner_Spacing M2 261, M3 2,375, M4 678;
                    end-of-line and spacing 24
   PASS  macros, equiv, parasitics, corners, crossings, placement, size, grid, structure, design

The routing and GDS faults have one cause: the stage saved its database after
``extract_parasitics``, which takes the router's patches off the wires ('signoff help layout',
routing). The stage now saves before extraction (commit 1fb9326), and repairs to margins ahead of the whole route (10 ps of setup, 3 ps of hold,
10% of slew), since the route moved setup by 8.2 ps and hold at FF by 1.6 ps.

Third try
---------

Commit 1fb9326: the same 8 repeaters, then 18 buffers of ``repair_design`` at the 10% slew
margin, 7 cells one flavor faster for setup (+4.8 ps at SS before the route; the 10 ps margin was
not reached) and no hold buffer. The whole route: 11,396, 1,937, 1,555, 173, 22, 16, 16, then 0
violations, 46 min on eight threads alone. After extraction the flow read setup -16.4 ps at SS on
7 endpoints (TNS -71.6 ps) and hold +14.3 / +2.3 ps. The whole route again moved setup by about
20 ps, more than the margin, so a partition ECO that routes everything anew does not hold the
partition's timing; the next try should route only the changed nets with the DRT-1231 nets'
wires taken off too ('signoff help closing', ECOs), or repair on the new route in a second round.
The final stage, the views and sign-off did not run on this try (session time), so the partition's
signed-off figures stay port_route_9's, and its slew item stays open.

.. image:: fte_port_routed_port_route_9e.png
   :alt: the partition after the routed ECO, the replay macro pair on the left

Partition, seventh pass (trial): the level's derived budget, the transmit FIFO control at its pins
===================================================================================================

Reason: the partition's sixth pass was signed off with ``txc_level`` and ``link_up_core`` at an
output delay of 740 ps, 10 ps looser than the 750 ps derived from the top's spray and sequencer
(run record `port_route_6 <port_route_6.rst>`_). This pass restores 750 ps and tries to meet it in
a fresh placement. It is a trial: its RTL is main after the link and core mends of the twelfth
session (commit d8c0412's partition sources, synthesized before the bench changes), not the final
RTL of the next layout, which will also carry the tunnel epoch change.

Cause
-----

A clean run of the flow with the restored budget (the first trial of this session, commit
67f82b9's RTL) placed the transmit FIFO's core-side control, the write pointer, the level table
and the read pointer's synchronizers, at x = 93 to 103 um, while ``txc_level`` leaves at x = 31.6 um
on the lower edge. The level crossed 68 um of wire, and its paths read:

.. code-block:: text

   tree repair     txc_level[0] -12.2 ps, [1] -8.6, [2] -2.4
   global route    txc_level[0] -43.7 ps, [2] -26.9, [1] -20.5 (after repair)
   path at SS      synchronizer QN 48.2, XNOR 36.3, XNOR 38.3, NAND 12.3,
                   OA21x2 59.3 into 22.6 fF (130.7 ps slew), port buffer 60.5

The sixth pass met the level at +1.4 ps in the flow only because it kept the fifth pass's
placement, in which the same cells happened to lie near the pins.

Fix
---

The placement stage (``flow/scripts/place.tcl``) shifts the cells of the level outputs' fan-in
cones back to their first registers, with the write pointer, full flag, ready and level-table
registers and both stages of the read pointer's synchronizers (``PIN_CLUSTER_REGISTERS``), as one
group to a target beside the pins (``PIN_CLUSTER_TARGET``, 48 um by 8 um), and puts each port
buffer at its pin. The group keeps its arrangement, and legalization makes room for it. A first
target under the replay macros (x = 32 um) was left: the corridor below the macros carries every
horizontal net between the logic there and the right half, and global route overflowed at its end.
That overflow (13 to 60 gcells over by one or two tracks, with or without the group moved, and
none in the first trial) repeated thirty congestion rounds at every incremental route of the
stage, so the partition's global route now allows it and leaves it to detailed route, as the top's
does.

Flow figures
------------

SS unless named; the flow's constraints (functional, scan_en free), ps.

.. code-block:: text

   placement       64 cells shifted by -54.9 um, 2.4 um; txc_level +18.6 (ideal clocks)
   tree repair     txc_level[1] +5.5
   global route    before repair: setup -91.5 (txc_valid into the level table, which the shift
                   lengthened), hold -39.7 / -34.8 (SS / FF); overflow 13 after 30 rounds
                   after repair: setup +1.3 (txc_level[2]), hold +12.2 / -2.8
   shift-mode hold +25.8 / +4.9 (shift mode)
   detailed route  12,354 violations after the first pass, 34 after the fourth, none after the
                   seventh; 1 h 32 min on eight threads, beside other jobs
   final           setup -10.6 (pclk: u_tx_fifo.read_slot[0] into u_tx.stage_crc32, 15 cells),
                   txc_level[2] -3.4, txc_level[1] -3.2; hold +11.2 / +0.3
                   core_clk 179.9 to 234.3 (skew 54.4), pclk 194.7 to 277.4 (82.7)

At the final stage the level's path is five cells, but the synchronizer's output is buffered by
``repair_timing`` through a BUFx2 that drives 19.7 fF (100.6 ps of slew) to loads outside the
group, and the transmit FIFO's read-slot paths into the CRC, which the sixth pass met with
+12 ps, now miss by up to 10.6 ps.

Hold buffers, with the classes by connection of this session (``reports/hold_buffers.txt``):

.. code-block:: text

   class       buffers   area_um2 share_pct
   domain          402      29.31     0.62
   sram              0       0.00     0.00
   boundary        799      58.25     1.24
   scan            231      16.84     0.36
   total          1432     104.39     2.22

.. image:: fte_port_routed_port_route_7.png
   :alt: the trial's routed partition, the replay macro pair on the left and the logic below and beside it

Sign-off
--------

``signoff run signoff/fte_port.toml --only slack -j 4`` (signoff 1.6d; no sign-off, the other
groups not run) on the trial's routed database:

.. code-block:: text

   FAIL  slack   34 of 36 items passed
     fail setup/func/SS: -0.010594 ns, u_tx_fifo.read_slot[0] QN to u_tx.stage_crc32[46]/D;
          8 of 12691 endpoints miss, by 0.04365 ns in all
     fail output_setup/func/SS: -0.000149 ns, u_tx_fifo.g_pointer_sync[1].u_read_gray_sync.q QN
          to txc_level[2]; 1 of 479 endpoints miss
   figures: setup_slack_ns=-0.010594 hold_slack_ns=0.000331

Against the derived budget the level misses by 0.15 ps at sign-off (the sixth pass: -3.1 ps
with its kept placement); every other item of the group, hold at every corner and mode among
them, passes. ``--only sdc,constrained,exceptions,crossings -j 2`` on the same database passes every
item of the four groups, with the register port's request and read words now bounded as crossings
in both modes' constraints.

Result
------

This is the first of the attempts that the derived budget allows before it is listed as a miss.
It moved the level's logic to its pins, and the routed result misses the budget by 0.15 ps at
sign-off (3.4 ps in the flow's final report), but it loses 10.6 ps on the read-slot paths. The causes to take into the next attempt: the repair's
buffer on the synchronizer's output drives loads outside the group, and the group displaced the
read side's neighbours. Nothing of this trial is signed off, and its database is not the next
layout.

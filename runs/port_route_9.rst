Partition, ninth pass: the third attempt at the level's derived budget, and the C19 mend
=========================================================================================

Reason: port_route_8 missed the derived 750 ps output budget on ``txc_level[1]`` by 2.6 ps, missed
shift-mode hold at FF by 1.1 ps on one ``txc_data`` input and left slew over the limit on one net
(run record `port_route_8 <port_route_8.rst>`_), and the partition's RTL changed for case C19 of
the link model (commit 352a004: a waiting event with the echo gives way once the port's epoch copy
has changed). This pass is the third attempt at the budget. RTL of 352a004, flow of db8cc67, every
stage from synthesis, eight threads.

Causes and fixes
----------------

* The level's path. On this synthesis the read pointer's synchronizer outputs reached the level's
  gates only through buffers that global placement had put for the level group before the group
  was shifted to its pins. At placement the worst path ran q, a BUFx3, a BUFx2 with 16.1 fF and an
  AO21, and missed by 3.8 ps after repair (ideal clocks). ``flow/scripts/level_split.tcl`` now takes
  the 11 buffers of the level's cone out after the group's legalization and moves each
  synchronizer output's loads outside the cone behind a buffer of their own. The level's paths
  then read +0.1, +1.3 and +4.2 ps at placement (commit db8cc67).
* The group's legalization now comes before the electrical repair, and the stage reports how far
  it moves cells: none moved more than 7.1 um here.
* The flavor hold stage (``flow/scripts/eco_hold.tcl``) now runs on the routed partition too.

A first try of the buffer removal (commit 8b2f2ab) took out all 1,758 buffers of global
placement, because the cone's list reached ``remove_buffers`` as one argument. The hold repair at
global route then added 1,921 buffers (1,617 on boundary paths), and setup fell from +10.2 to
-186.1 ps at SS on a read-multiplexer NOR2x1 that drove 43.6 fF at 461 ps of slew. That run was
stopped at global route, and the list now goes in as separate arguments.

Flow figures
------------

SS unless named; the flow's constraints (functional, scan_en free), ps.

.. code-block:: text

   synthesis       25,325 cells
   placement       71 cells of the level group shifted by -39.5 um, -39.8 um; legalization moved
                   none over 7.1 um; 11 cone buffers out, 3 synchronizer outputs split
                   (9, 4 and 3 loads kept, 2 each behind a buffer); worst setup +1.2
   tree repair     the level's registers on a buffer of their own one level up; worst +10.4
   global route    overflow 0; before repair setup +9.5, hold -53.4 / -48.0 (SS / FF)
                   after repair: setup -27.4 (read slot to u_tx.crc_high_beat[127]), hold +8.4 / -3.4
                   1,610 hold buffers (boundary 907, domain 472, scan 231), 59% utilization
   shift-mode hold +23.8 / +4.5 with 107 more buffers
   detailed route  11,437 violations after the first pass, 1,869, 1,420, 102, 43, 22, 22, then 0
                   after the eighth; 50 min 14 s on eight threads (5.1 CPU hours)
   slew stage      28 pins over the limit; 19 drivers one flavor faster, 24 pins left over
   setup stage     +4.3 before, no cell moved
   hold stage      37 cells from L to R; hold +12.5 / +3.0, shift mode +23.0 / +3.1
   final           setup +4.3, hold +12.5 / +3.0
   hold buffers    1,717, 2.67% of 4,691 um2 (domain 0.85, SRAM 0.00, boundary 1.46, scan 0.36)

Result
------

``signoff run signoff/fte_port.toml --record -j 6`` (signoff 1.6d) at the checkout of commit
db8cc67, on this pass's routed database, 21 min:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed
     fail slew/func/SS: 24 pins over; worst u_tx.g_stage[1].high_data[184]$_DFF_P_/D 0.6183 ns (at most 0.32)
   FAIL  slack        36 of 38 items passed
     fail pending/output_setup/func/SS: nothing fails under the pending row ...: remove the row
     fail pending/hold/shift/FF: nothing fails under the pending row ...: remove the row
   PASS  drc, lvs, routing, equiv, crossings, clocks, sdc, constrained, exceptions, power, ir,
         placement, grid, macros, size, structure, parasitics, corners, design, bench, gatesim,
         coverage, mutants, rtl, goals
   figures: setup_slack_ns=0.006818 hold_slack_ns=0.003081 die_area_um2=10862
            cell_area_um2=4691 power_mw=26.974 synth_cells=25323
   SIGNOFF FAIL fte_port (not signed off): 25 passed; failed: slack; open: electrical

.. list-table:: Sign-off against port_route_8
   :header-rows: 1

   * - Item
     - port_route_8
     - port_route_9
   * - output_setup/func/SS (750 ps budget)
     - -2.6 ps at ``txc_level[1]``
     - +12.5 ps at ``txc_level[2]``
   * - hold/shift/FF
     - -1.1 ps at a ``txc_data`` input
     - +3.1 ps
   * - setup/func/SS, hold/func/FF
     - +0.8 (flow), +10.4 / -0.7 (flow)
     - +6.8 ps, +3.1 ps
   * - slew over 0.32 ns at SS
     - 20 pins, one net, 0.587 ns
     - 24 pins, five nets, 0.618 ns
   * - IR drop VDD / VSS
     - 0.24%
     - 0.24% / 0.32%

The derived budget is met at every corner, and the two slack items fail only on their pending
rows, which this commit removes. Port registers lie within 16.0 ps (core_clk) and 20.1 ps (pclk)
of the mean arrival at SS. Mutants 28 of 30 and 19 of 20, with the same three survivors in this
level as before; coverage 99.65% of lines, 99.30% of branches.

The slew misses are five nets from the transmit FIFO's read multiplexer to the u_tx stage
registers, each feeding the two stage copies and ``crc_high_beat``. Each multiplexer output gate
and its BUFx2 stand where global placement put them, at x 36 to 40 um by the lower edge, about
80 um (half-perimeter) from their loads at x 61 to 80 um. The worst net carries 44.4 fF and
8.8 kOhm in the extracted parasitics, while its driver passes the capacitance limit, so the slew at
the far pins comes from the wire's resistance. The placement estimate on the global-route database
gives 130 ps at the worst pin, so neither repair stage saw the net, and the slew stage can only
change flavors. port_route_8's one slew net was of the same kind; its record blamed the group's
legalization, which this pass's displacement report rules out. A fix needs those nets repaired on
routed parasitics or kept on the upper layers, and has not been tried.

.. image:: fte_port_routed_port_route_9.png
   :alt: the ninth pass's routed partition, the replay macro pair on the left and the logic beside and below it

Top, sixth staging: the routed top on the sixth-pass partition
==============================================================

The partition's sixth pass (run record `port_route_6 <port_route_6.rst>`_) kept its abstract the
same as the fourth pass's to the line (pins frozen), so top_route_4's routed database still
connects to it. This staging keeps that database up to and including detailed route
(``5_2_route.odb``, commit 926ddd0's stages) and runs the stages after it again on the sixth pass's
views, at commit d275bfe: the slew stage, the flavor stage for setup, the hold stage, the final
stage and the GDS merge, from the lines that ``make -n -f flow/Makefile flow-final-top`` prints,
one after another, with twelve threads (as in top_route_5, since make would otherwise rebuild the
top from synthesis). A clean ``make`` does not reproduce this staging to the digit.

Stage figures
-------------

Flow reports (``build/flow/fte_top/logs``), flow constraints, the slew stage's extracted
parasitics, SS unless named, ps:

.. code-block:: text

   slew stage       26 drivers moved, 5 pins over the limit left (BUFx3 and INVx3 drivers on SL)
   flavor stage     core_clk -64.8 before, -30.2 after round 1 (753 cells moved, 18 put back
                    for hold), no change in rounds 2 and 3; 735 cells on another flavor
                    (R to L 456, R to SL 196, L to SL 83); pclk0 -272.8 (PIPE outputs, P15)
   hold stage
     list           shift mode: SS -25.7, FF -13.3, 196 endpoints; 1,256 cells listed
     swap           before: SS -1.9, FF -12.8; round 1: 1,246 moved, 100 put back;
                    after three rounds SS +10.5, FF -5.2 on 9 endpoints
     report         shift mode: SS -18.3, FF -9.3 on 83 endpoints, every one a PIPE transmit
                    data output (pipe0_tx_data[53] worst)
   final stage      slow setup -272.8 (PIPE outputs), hold +10.5; fast hold -5.2
                    core_clk at SS 455.2 to 576.2 ps (skew 121.1)

After the flavor stage the worst core_clk path inside the top is no longer u_port3's level: it
starts at ``u_top_csr.cfg_spray_enable[3]`` and ends at ``u_tx_sequencer.next_seq[35]``
(-30.2 ps), through an AND4x1 and an INVx1 that each take about 100 ps on long nets, which a
flavor change cannot mend. Through the partitions' pins at SS: u_port3's ``txc_level`` +2.4 ps,
u_port3's ``link_up_core`` -12.4 ps (the other three ports +58.9 ps or more).

The shift-mode misses at the PIPE transmit outputs are new: the sixth-pass partition's pclk tree
is shorter (186.7 to 246.3 ps at SS, against 208 to 261 in the fourth pass), so in shift mode its
transmit data leaves earlier against the scan clock's mean arrival, and the hold stage puts back
every move on those outputs because their setup in the flow's constraints is counted from the
ideal edge (review P15).

Boundary slew (probe)
---------------------

A probe of the final database (slew at every partition input pin at SS, on the final stage's
parasitics) found 157 of 1,948 partition input pins over 320 ps, the worst 1,530 ps at
u_port3's ``csr_wdata[18]``; most are CSR write data and address pins of u_port2 and u_port3,
and one is ``txc_valid`` of u_port3 (831 ps). The partition's timing views carry no transition
limit on their input pins, so neither the top's repair nor sign-off's electrical check sees these
nets; flat timing does: its worst setup path now runs from ``u_tx_spray.txc_valid[3]`` over
that net into u_port3's level table (-99.6 ps at SS), where the top's timing on the partition's
view reads +22.2 ps, 121.8 ps apart, most of it the slow edge at the partition's input buffer. A
next top pass needs a transition limit on the partition's input pins (in its views or in the
top's constraints) before repair.

Sign-off
--------

``signoff run signoff/fte_top.toml --record -j 14`` (signoff 1.6d) on this layout with the
sixth-pass partition, at commit d275bfe's configuration, 68 minutes: SIGNOFF OPEN, 25 groups pass
(DRC, LVS, routing, equivalence, RTL, gatesim 24 of 24, crossings 6 of 6, mutants, coverage,
power, grid, constraints among them); slack, electrical, clocks and ir are open, each miss under
its pending row:

.. code-block:: text

   OPEN  slack       setup/func/SS -30.2 ps on 37 endpoints, every one u_tx_sequencer.next_seq,
                     worst from u_top_csr.cfg_spray_enable[3] (top_route_5: -168.4 ps on 274,
                     every one from u_port3's txc_level)
                     output_setup/func SS -272.4 ps on 405, TT -29.9 ps on 1 (PIPE outputs, P15)
                     hold/func SS -310.3, TT -246.2, FF -210.5 ps (PIPE inputs, P15); the top's
                     own paths miss at FF only, -5.2 ps (u_tx_sequencer.next_seq[120]'s scan
                     input, u_rx_merge scan inputs)
                     output_hold/shift SS -22.0 ps on 45, TT -10.7 on 21, FF -9.6 on 45 (PIPE
                     transmit data; top_route_5: -0.03 ps on 1 at FF)
                     hold/shift FF -5.2 ps on 19 (scan inputs); SS and TT met
   OPEN  electrical  slew on 5 pins at SS, worst 0.3278 ns at place14230/A
   OPEN  clocks      clock-pin slew 124.5 ps at TT on 1 pin; core_clk port skew 51.3 ps on 55
   OPEN  ir          VDD 2.29%, VSS 5.53% against 2%
   figures: setup_slack_ns=-0.272347 hold_slack_ns=-0.310324 power_mw=241.438 cell_area_um2=9554.9

Own checks
----------

``make checks`` on this layout and the sixth-pass partition:

.. code-block:: text

   flat_timing      FAIL  func SS setup -99.6 (top_route_5: -178.6), hold +5.4; func FF hold -8.7
                          (-5.5); shift SS hold -78.7 (-63.9), FF -52.5 (-44.5), at tlp_in_data
   clock_tree       FAIL  core_clk at SS 412.7 to 619.3 ps (skew 206.6; top_route_5 184.7), shift
                          778.7; TT skew 151.0, FF 121.3; pclk met (skew 67.9)
   cell_mix         PASS  SLVT 5.4% (partition), 8.4% (top)
   hold_share       PASS  partition 2.38%, top 4.69%
   floorplan        FAIL  partition utilization 58.7% against 56% (1.5 points allowed)
   shift_unselected PASS

The partitions' core_clk registers now sit about 20 ps earlier than in the fourth pass, which
widens the flat core_clk skew against the top's registers; the top's tree was balanced to the
fourth pass's latency. Routed scan shift (``scripts/scan_shift.sh`` on both final netlists):
SCAN PASS on both levels.

Top, fourth pass: supply among the reorder macros, repair margins, shift-mode hold, the tree at global route
============================================================================================================

``fte_top`` on the partition of `port_route_4 <port_route_4.rst>`_ after its flavor swap (that
partition signs off PASS), with the top's netlist of RTL 6860ca9 (the same top netlist as
top_route_3's: that RTL change touched only the partition's FIFO assertions). Stages of commits
b965d4e, 3e1a522, 1e68332 and 326e509, twelve threads, then of 75cfb38, 7551623 and 54c326f for
the clock tree at global route. This pass has reached global route only; its detailed route and
sign-off are still to run.

Changes from the third pass
---------------------------

- Supply (review P20). Top_route_3's sign-off read 9.86% of static drop on VDD at the core_clk
  root buffer, which stood in the gap between ``u_reorder_ram3`` and ``u_reorder_ram4``. Read
  from its ``ir/VDD.voltage.csv``, every node over 2% lay in the three gaps between reorder
  pairs (2.2 um free between the macros' halos, where one M5 strap pitch of 5.4 um may hold no
  strap at all: the gap of ram3 and ram4 had none), in the channels of pairs 2 and 3 (about
  2.2%) and at the macros themselves (3 to 3.5%). Five grids were built on top_route_3's
  placement after the tree and read with ``analyze_power_grid`` (default activity, Liberty macro
  power, so lower than sign-off's figures; the comparison is between grids):

  .. code-block:: text

     grid                                   worst    worst outside the gaps   macro node
     stock of the third pass                5.30%    0.86%                    0.86%
     the same, built again                  5.30%
     M5 at 2.7 um                           0.57%    0.58%                    0.58%
     M5 at 2.7 um, M5 stripes over macros   0.58%
     M5 at 2.7 um and M7 at 5.4 um          0.38%    0.38%                    0.32%
     M7 at 5.4 um alone                     5.16%    0.62%                    0.62%

  Sign-off's figures were three to four times these at the same nodes (its macro power is the
  configuration's 5 mW a macro), so the stock grid's 0.86% outside the gaps matches its 3.5% at
  the macros, and M7 at 5.4 um alone would leave some 2.5%. The pass takes M5 at 2.7 um and M7 at
  5.4 um (``flow/scripts/pdn_top.tcl``), and the gaps that cannot hold a VDD and a VSS strap for
  certain lose their rows, taps and end caps (``flow/scripts/floorplan_top.tcl``: 132 rows and
  264 cells in each of the three gaps). On this pass's own placement after the tree the same
  reading gives 0.38%.
- Repair margins. Top_route_3 came out 50 to 80 ps worse in setup after routing than at global
  route, and its slews up to 41% higher (0.451 ns against the 0.32 ns limit), the worst paths
  running through x1 gates and a BUFx2 that global route had judged within their limits. The
  top's global-route repair now takes a 25% slew and 20% capacitance margin and a 40 ps setup
  margin.
- Shift-mode hold (review P19). The top's shift-mode constraints take the hold check off the
  unselected D pins at its crossings, with the proof ``scripts/shift_unselected.tcl`` (4 first
  stages and 12,609 data pins on top_route_3's netlist, all proved). ``signoff run --only
  exceptions,sdc,slack`` on top_route_3's layout with them: exceptions and sdc pass, shift-mode
  hold -21.7 ps at SS (was -160.9) and -17.7 ps at FF, output hold -43.4 ps at csr_rdata. What is
  left are real shift paths (scan ports into the partitions, the CSR outputs), so the top now runs
  the shift-mode hold stage, whose global route is incremental.
- A flavor-swap stage between detailed route and fill (``flow/scripts/eco_vt.tcl``), as in the
  partition's record.
- Twelve threads at the top.

Runs that stopped
-----------------

1. Placement (``make -f flow/Makefile flow-final-top``, stages of b965d4e): the detailed
   placer's check failed on 798 end caps (DPL-0004, 'placed in rows'). The gaps had been closed by
   a placement blockage, which covered the end caps that tapcell had put on the gaps' rows. Commit
   3e1a522 removes the rows and their taps and end caps instead.
2. Global route (stages of 1e68332): after repair_design (1,225 slew misses, 1,889 buffers in
   1,151 nets, at the new margins) and the first clock balance round (90th percentile 673.9 ps,
   780 leaves lifted), the incremental route stopped the stage with GRT-0116 (congestion), 53
   minutes in. The first route of the stage had needed 11 of its 30 congestion rounds. Commit
   326e509 lets the top's incremental routes leave a few gcells over capacity, as its first route
   may, for detailed route to clear. The stage was then run again from the same clock tree.

Placement and clock tree
------------------------

.. code-block:: text

   placement      design area 53,694 um2, 52% utilization
   clock tree     18 clock gates copied (95 copies); design area 54,417 um2, 53%
                  slow setup wns -297.4 ps, hold wns -191.3 ps; fast hold wns -119.1 ps
                  slow core_clk latency 419.0 to 542.3 ps (skew 123.2), reg_clk 225.2 to 236.9 ps
   global route   no overflow after 11 congestion rounds (M2 23.4%, M3 23.3%, M4 25.9%, M5 13.7%,
                  M6 17.3%, M7 0.7%), 1,187,296 um of wire
   before repair  slow setup wns -486.6 ps, hold wns -199.8 ps (tns -237.9 ns); fast hold -167.3 ps
                  slow core_clk latency 483.2 to 726.8 ps (mean 597.7, skew 243.6)

At the same point top_route_3 read a core_clk mean of 498.7 ps (431.1 to 663.0). The root
buffers stand where they stood there (the register tree's root at x 226.7 um, with its delay
chain), apart from the partitions' root buffer, which moved out of the closed gap to x 280.4 um.
A global route of this clock tree with the third pass's grid gave the same spread (mean 578.3
ps, against 559.7 with the new grid, in a session of its own with the flow's layers), so the
denser grid is not the cause; the cause was not found in this session.

Global route, second run (from the same clock tree)
---------------------------------------------------

The stage (``flow/scripts/global_route.tcl`` with the top's settings of ``flow/Makefile``, run by
its make recipe alone, since make would also have rebuilt the partition's global route, whose
script had changed without changing what the partition does) repeated the first run exactly up
to the round that had stopped it:

.. code-block:: text

   after repair_design      1,225 slew and 4 capacitance misses; 197 cells resized, 1,889 buffers
                            in 1,151 nets (+1.0% area)
   clock balance round 1    core_clk 90th percentile 673.9 ps, 780 leaves under 613.9 ps lifted
   clock balance round 2    90th percentile 601.7 ps, 812 leaves lifted
   clock balance round 3    90th percentile 601.7 ps, 657 leaves lifted
   after the rounds         slow setup wns -290.5 ps (tns -105.0 ns), hold wns -199.8 ps (tns -59.2 ns)
                            fast hold wns -128.5 ps
                            slow core_clk latency 502.7 to 636.4 ps (mean 569.1, skew 133.7)
                            fast core_clk latency 294.9 to 410.7 ps (skew 115.7)
   setup repair             1,264 endpoints under the 40 ps margin, worst first
                            u_tx_sequencer.next_seq[81] (-290.5 ps, P17); ended with RSZ-0062,
                            worst -281.4 ps at pipe0_tx_data[5] (P15), 1,000 endpoints left under
                            the margin; 804 cells resized (488 of them to a faster flavor),
                            82 buffers, 7 gates cloned, 109 pin swaps
   hold repair              3,029 endpoints, worst u_port2/scan_in[0] -199.8 ps, which reached
                            -126.9 ps in 10 iterations and stayed there

Against top_route_3 at the same point (core_clk 465.7 to 538.9 ps after the rounds, skew 73.2;
982 setup endpoints; 3,445 hold endpoints), the balance rounds left almost twice the skew: each
round lifted 650 to 810 leaves, and the third moved the 90th percentile no further, so the lifted
leaves' own arrivals did not rise as the rounds assume (one buffer a leaf after the first). The
hold repair was stopped by hand at the end of the session, 20 minutes in, at its 300th
iteration, with the hold TNS at -52.8 ns (from -60.1, about 0.35 ns a minute) and 524 buffers
added; nothing of this stage was saved, and the shift-mode hold stage, detailed route and
sign-off have not run.

One reading towards the tree's spread, from a global route of this pass's clock tree in a session
of its own (the flow's layers and adjustment, ``report_wire_length -global_route``): the root
nets' routes are about twice their half-perimeter, where a three-pin net's shortest route equals
it.

.. code-block:: text

   net                          pins   half-perimeter (um)   global route (um)
   clknet_0_core_clock          4      193.3                 397.9
   clknet_0_core_clock_regs     3      161.1                 299.3
   clknet_0_reg_clock           17     66.1                  120.3

Judgement at global route: the supply fix is in place and cheap (no overflow after the first
route's rounds; M5 at 13.7% of its capacity), and the shift-mode exceptions hold on both levels.
The clock tree was the open question for the next run: why the lifted leaves did not move, and
why the tree's spread at global route is some 100 ps wider than the third pass's from a tree of
the same shape, before detailed route is worth its time. The sections below answer both.

Where the tree's spread came from
---------------------------------

Two global routes of this pass's clock tree in sessions of their own (``4_cts.odb``, the flow's
layers and adjustment, six and three threads), read on their global-route parasitics at SS:

- One balance round alone (757 leaves lifted, 2,224 buffers) moved the lifted leaves 89 to 115 ps
  later, as the round intends, and the leaves that it left alone 110 to 137 ps earlier (all of the
  reorder buffer's gated leaves by the same 136.7 ps): the mean fell from 597.7 to 543.1 ps and
  the latest register from 726.8 to 620.1. So the lifted leaves did move; the rest of the tree
  moved the other way, because each balance buffer took the input load of a leaf buffer off a net
  above it. The rounds assume the rest of the tree stays put.
- Those nets above were slew-bound. 37 clock nets had more than 80 ps of slew at a load: the root
  net of the partitions' and clock gates' tree (``clknet_0_core_clock``: three loads, one of them
  ``u_port2/core_clk``, 193 um of half-perimeter routed over 398 um) reached 446.2 ps, so that
  the buffer after it took 173.6 ps; the partitions' reg_clk wires 342.1 and 222.8 ps; the pclk
  multiplexers of ports 1 and 2 (AO22x2) 171.1 and 167.2 ps; ten ICGx1 gates of the reorder
  buffer up to 159.1 ps; the register tree's root net 152.4 ps. In top_route_3 the same root net
  had two loads, and ``u_port2/core_clk`` hung behind a wire buffer of its own (``wire16424``);
  in this pass the tree stage, on the fourth-pass partition's views, hung that pin on the root
  net itself, 61 um from its driver, with no wire buffer.

Fix (commit 75cfb38, ``flow/scripts/clock_slew.tcl``, at the top only): on global-route
parasitics, after repair_design, each clock net whose loads see more than 80 ps at SS gets one
BUFx12f midway between its driver and the centre of those loads, which takes them over; three
rounds, each measured again, then the balance rounds. In the session of its own (no
repair_design), three rounds added 37, 11 and 4 buffers, and before any balance round core_clk
went from 483.2 to 726.8 ps (mean 597.7) to 455.7 to 618.1 ps (mean 540.4), fast-corner skew
from 195.0 to 102.5 ps, and the hold TNS at SS from -237.9 to -48.6 ns.

Global route, third run (stages of 75cfb38)
-------------------------------------------

The stage, run by its make recipe alone with twelve threads, repeated the second run up to
repair_design, then:

.. code-block:: text

   clock slew rounds        34, 12 and 2 nets over 80 ps at SS, one buffer each
   after them               slow setup wns -286.2 ps (tns -73.7 ns), hold tns -47.8 ns;
                            fast hold tns -51.9 ns
                            slow core_clk latency 427.2 to 578.2 ps (mean 508.3, skew 151.0)
                            fast core_clk latency 254.0 to 351.0 ps (skew 97.0)
   clock balance round 1    90th percentile 552.9 ps, 515 leaves under 492.9 ps lifted
   clock balance round 2    90th percentile 577.8 ps, 648 leaves under 517.8 ps lifted
   clock balance round 3    90th percentile 577.8 ps, 386 leaves lifted
   after the rounds         slow setup wns -437.7 ps (tns -139.0 ns), hold wns -214.9 ps
                            (tns -36.1 ns); fast hold wns -214.6 ps (tns -68.7 ns)
                            slow core_clk latency 496.2 to 610.2 ps (mean 535.8, skew 114.0)
                            fast core_clk latency 292.2 to 382.3 ps (skew 90.1)
   setup repair             1,078 endpoints under the 40 ps margin; ended with RSZ-0062 at
                            u_tx_sequencer.next_seq[11], -385.1 ps (P17); 57 buffers, 582 cells
                            resized (397 to a faster flavor)
   hold repair              3,139 endpoints, worst u_port2/scan_in[1] -214.9 ps, then the
                            partition's transmit-row inputs (u_port2/txc_tag, txc_data) near
                            -200 ps at FF

The register tree came out tighter than in the second run (skew 114.0 against 133.7 ps at SS,
90.1 against 115.7 at FF), but setup at the transmit sequencer and hold at the partitions'
inputs came out worse, the two paths that cross the partition boundary in opposite directions.
Both move the same way when the partitions' clock pins arrive later, and the balance rounds had
lifted those pins: a pin is judged there by its arrival plus the middle of its view's internal
latency (175.7 to 237.1 ps at SS, middle 206.4) against the 90th percentile of the top's
registers, and in a round of its own ``u_port3/core_clk`` took six buffers (it reached its pin
at 428.5 ps). The rounds also chased their own floor: the lifted leaves raised the 90th
percentile by 24.9 ps after the first round, and rounds 2 and 3 added one buffer a leaf. The run
was stopped by hand in its hold repair, about 60 iterations in, since it could not reach detailed
route in this session; nothing of it was saved.

Balance rounds mended (commit 7551623)
--------------------------------------

``flow/scripts/clock_balance.tcl`` now keeps the first round's floor, lifts each leaf in every
round by the buffers that its distance to the floor calls for (20 ps a buffer), and leaves the
partitions' clock pins where the tree stage hung them (``CLOCK_BALANCE_BLOCKS = 1`` restores the
old treatment). A global route of the same tree with the stage's code up to the rounds, in a
session of its own (``4_cts.odb``, twelve threads, repair_design and the clock slew rounds as in
the third run), then read on its parasitics:

.. code-block:: text

   clock balance rounds     512, 297 and 33 leaves under the kept floor of 492.9 ps lifted
   after the rounds         slow setup wns -286.2 ps (tns -69.8 ns), 861 endpoints;
                            core_clk group -218.8 ps at u_tx_sequencer.next_seq[81] (P17)
                            hold wns -202.8 ps at SS (u_port0/scan_in[0], an input port into a
                            partition), tns -36.9 ns at SS and -41.7 ns at FF, 1,998 endpoints
                            slow core_clk latency 482.2 to 578.2 ps (mean 518.4, skew 96.0)
                            fast core_clk latency 283.6 to 351.0 ps (skew 67.4)
   partition clock pins     core_clk at 215.9, 300.9, 226.0 and 251.0 ps (u_port0 to 3), each
                            with 206.4 ps of internal latency (its slow view's middle)

The transmit sequencer's worst path at this point (``u_port3/txc_level[1]`` into
``u_tx_sequencer.next_seq[81]``, -218.8 ps): the partition's pin at 269.0 ps, 591.7 ps inside
the partition to ``txc_level`` (its internal latency, the Gray-to-binary conversion and the
subtraction), then 781.4 ps in the top, against a capture clock at 462.4 ps. Four stages of the
top's part, on the way from ``u_port3`` at the die's right end towards the sequencer, took 107.3,
88.7, 78.2 and 141.5 ps from the output before them, wire and cell together, against 25 to 47 ps
for the cells alone elsewhere on the path. With the partition's share fixed, the top's share would have
to fall to about 560 ps, so wire alone does not close P17.

Against the third run after its rounds: skew 96.0 against 114.0 ps at SS and 67.4 against 90.1
at FF, setup WNS -286.2 against -437.7 ps, hold TNS at FF -41.7 against -68.7 ns. The worst
in-domain hold misses are now scan hops into ``u_rx_egress``'s skid buffers and ``tx_ingress``'s
pin registers, -58 to -77 ps. Left open by this: the partitions' registers sit some 10 to 95 ps
ahead of the top's (pin plus middle internal latency 422.3 to 507.3 ps against the top's mean of
518.4), so the flat skew, partition registers included, stays over its 100 ps limit, and the
transmit sequencer's setup (P17) is what it is without the lift.

The top's global route is now two stages (commit 54c326f): ``flow/scripts/global_route.tcl`` up
to the balanced tree, saved as ``5_1_0_grt_clock.odb``, and ``flow/scripts/grt_repair.tcl``, which
routes that tree again and repairs setup and hold (``flow/scripts/grt_repair_tail.tcl``, the tail
that the partition's single stage keeps). Its first stage then ran in the flow (stages of
54c326f, run by its make recipe alone, twelve threads, 50 minutes) and gave the figures above to
the digit; ``5_1_0_grt_clock.odb`` is saved (design area 55,018 um2, 54%). The repair stage, the
shift-mode hold stage, detailed route and sign-off are next.

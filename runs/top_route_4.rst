Top, fourth pass: supply among the reorder macros, repair margins, shift-mode hold, the tree at global route
============================================================================================================

``fte_top`` on the partition of `port_route_4 <port_route_4.rst>`_ after its flavor swap (that
partition signs off PASS), with the top's netlist of RTL 6860ca9 (the same top netlist as
top_route_3's: that RTL change touched only the partition's FIFO assertions). Stages of commits
b965d4e, 3e1a522, 1e68332 and 326e509, twelve threads, then of 75cfb38, 7551623 and 54c326f for
the clock tree at global route, 7fd86a1 for the repair stage at global route and 926ddd0 for the
flavor stage after detailed route. This pass went to GDS, and its sign-off and the project's own
checks are in the last sections.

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

Against top_route_3's repaired global route (setup -380.8 ps with the PIPE outputs, core_clk 465.8
to 538.9 ps at SS, skew 73.2): setup WNS -286.2 against -380.8 ps, with the same constraints, and
the top's registers' skew at SS 96.0 against 73.2 ps (their latest leaf 578.2 against 538.9). The
core_clk group's five worst paths are now all the transmit sequencer's (P17).

Setup by flavor on the routed design
------------------------------------

A new top stage after the slew stage, ``flow/scripts/eco_setup.tcl`` (``5_4_eco_setup.odb``, the
final stage's source at the top): each combinational cell on a path that misses setup moves one
threshold flavor faster in a round (registers, clock-tree cells and the partitions keep their
masters), every moved cell that then lies on a path with a hold miss at any corner goes back and
stays, and the routed parasitics of the slew stage are read again, since no wire changes. Tried
first in a session of its own (two threads, three minutes) on top_route_3's routed database with
its final SPEF and the fourth-pass partition's views, so the figures are that mix's, not a
layout's:

::

   before            core_clk -159.8 ps, pclk0 -207.7 (PIPE outputs, P15); slow setup tns -55.1 ns,
                     697 endpoints
   three rounds      897, 137 and 4 cells moved; 16 put back for hold in round 1
   after             core_clk -155.9 ps, pclk0 -207.7; tns -45.8 ns, 693 endpoints; hold unchanged
                     (-40.3 ps at SS, -34.1 at FF, both misses of that mix before the stage)
   flavors           896 cells: R to L 524, R to SL 126, L to SL 246

So the flavors buy about a sixth of the total miss and little of the worst: the cells on the worst
paths were already fast, and what is left there is wire and the paths' structure.

Detailed route
--------------

``flow/scripts/detail_route.tcl`` from ``5_1_grt.odb`` (the shift-mode hold stage's database),
twelve threads, 2 hours 56 minutes in all (``build/flow/fte_top/logs/detail_route.log``):

::

   pass                               violations   time      memory (peak)
   0th optimization iteration           36,792     26:48     29.1 GB
   1st optimization iteration            7,547     42:07     32.1 GB
   2nd optimization iteration            5,298     31:11
   3rd optimization iteration              339     18:27
   4th optimization iteration               41      7:08
   5th and 6th (guides tiles)           20, 20     11:50, 6:11
   7th (stubborn tiles)                      1     29:26
   8th (guides tiles), 9th (stubborn)     1, 0      0:00, 2:42
   antenna check                     0 nets, 0 pins; nothing to repair
   design area                       55,513 um2, 54%

The 20 markers that the guides-tiles passes left (``reports/5_route_drc.rpt-5.rpt``) were of two
kinds: spacing and shorts on M2 and M3 between clock-balance buffers' nets and the M3 VDD straps
among the reorder macros (x 115 to 231 um, y 76 to 86 um), and spacing and shorts against VSS and
VDD on M4 at the CSR pins on the bottom edge (csr_req, csr_addr[8] and two nets beside them, x 239
um, y 1 to 2 um). The stubborn-tiles passes cleared them; the
first of them took half an hour. Against top_route_3 (31,268 violations after the first pass,
clean after the sixth, 2 hours 19 minutes on eight threads), this route needed three more passes.

Slew stage, flavor stage, final stage and GDS
---------------------------------------------

The routed design's parasitics (``eco_vt_extract``), then the slew stage: 25 pins over the slew
limit at SS before it, 4 after two rounds of faster drivers. The flavor stage (commit 926ddd0,
three rounds) on the same parasitics:

::

   before            core_clk -168.4 ps, pclk0 -232.9 (PIPE outputs, P15); slow setup tns -60.6 ns,
                     758 endpoints over after round 1
   three rounds      880, 254 and 3 cells moved; 18 put back for hold in round 1
   after             core_clk -168.4 ps, pclk0 -232.9; tns -52.8 ns, 745 endpoints; hold unchanged
   flavors           867 cells: R to L 478, R to SL 252, L to SL 137

The final stage and the GDS merge followed (``6_final.gds``, no orphan cells). Its report (flow
constraints, extracted parasitics; the latencies are the top's own registers'):

::

   slow   setup wns -232.9 tns -52792.0  hold wns  -1.6 tns   -3.8
   fast   setup wns  118.9 tns      0.0  hold wns -12.6 tns -347.4
   slow   core_clk  latency min 455.5 mean 502.1 max 576.7  skew 121.2  (12432 registers)
   fast   core_clk  latency min 271.6 mean 303.7 max 348.0  skew  76.4  (12432 registers)
   slow   reg_clk   latency min 196.5 mean 204.3 max 212.3  skew  15.8  (177 registers)
   core_clk group: the hundred worst paths all from u_port3/txc_level[1] into
   u_tx_sequencer.next_seq (P17), -168.4 ps at next_seq[35], 16 to 19 cells each
   hold at FF: u_rx_merge's data shift registers, -12.6 ps at g_lower[3].data[213]

Against global route, the top's registers' skew at SS rose from 96.0 to 121.2 ps once extracted
(the earliest leaf came 26.7 ps earlier, the latest 1.5 ps earlier), and the transmit sequencer's worst path
lost 30.2 ps. Against top_route_3's final stage (-338.4 ps with the PIPE outputs, hold -40.3 ps at
SS and -26.9 at FF): -232.9 ps, -1.6 and -12.6.

The routed layout, ``runs/fte_top_routed.png`` (``scripts/layout_picture.py`` on
``6_final.def`` with the partition's abstract): the four partitions as their abstracts along the
PHY edge and the reorder macros in the middle of the logic strip; the top's own cells and wires
show as one field at this scale.

.. image:: fte_top_routed.png

The project's own checks and the routed scan shift
--------------------------------------------------

``make checks`` on this layout and the fourth-pass partition (after its flavor swap), commit
926ddd0's scripts, ``build/checks/``; both netlists, SPEF per instance:

::

   flat_timing   FAIL  func SS setup -178.6 ps (u_port3's read-pointer synchronizer through
                       txc_level into tx_sequencer.next_seq, P17), hold -8.7 ps (tlp_in_data
                       inputs into tx_ingress's pin registers; scan_in[2] into u_port0's
                       transmit stage -45.6 ps under pclk0); func FF hold -13.2 ps (rx_merge's
                       data shift registers, tlp_in_data[414]); shift SS hold -84.5 ps and FF
                       -53.1 ps (tlp_in_data inputs into tx_ingress's pin registers against the
                       scan clock); shift setup +573.9 ps
   clock_tree    FAIL  core_clk, partitions' registers included, func SS 435.1 to 619.8 ps
                       (skew 184.7; latest u_tx_spray.g_port[3].data[26], earliest
                       u_port0/u_rx_fifo.rxc_tag[20]), TT skew 132.9, FF skew 105.4; shift SS
                       insertion 779.2; pclk0 to pclk3 427.4 to 484.8 ps at the worst (skew
                       57.4), within both limits
   cell_mix      PASS  SLVT 8.6% of 60,027 top cells (5,143), 5.6% of the partition's 28,488
   hold_share    PASS  top 4.69% of 9,532.5 um2: in-domain 2.22, SRAM pins 0.03, partition
                       boundary 1.00, scan shift 1.45 (6,132 buffers); partition 2.74%
   floorplan     FAIL  the partition's 58.6% against 56% (1.5 points allowed); top 54.3% passes
   shift_unselected PASS  12,613 top and 6,262 partition pins proved

Against top_route_3 with the same partition: flat core_clk 451.9 to 708.5 ps (skew 256.6) before,
435.1 to 619.8 (184.7) now, so the latest leaves came 88.7 ps earlier and the skew is still 84.7
ps over its limit; func setup -174.1 before, -178.6 now (both the P17 path); func FF hold -38.4
before, -13.2 now.

``scan_shift.sh`` on both routed netlists (``6_final.v`` and ``6_final.odb`` of each level):
SCAN PASS, every chain of both levels shifted the pattern out intact (top: chains of 12,432 and
177 flops, no scan flop left out).

Sign-off
--------

``signoff run signoff/fte_top.toml --record -j 14`` (signoff 1.6d) on this layout, with the
fourth-pass partition after its flavor swap and the configuration of commit 926ddd0, took 66
minutes (each check's end time is in the list) and ended in SIGNOFF OPEN: every miss stands in
``signoff/pending``, so the top is not signed off.

::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 34 s
   PASS  design       14 of 14 items passed, 39 s
   PASS  equiv        6 of 6 items passed, 50 s
   PASS  structure    6 of 6 items passed, 54 s
   PASS  bench        21 of 21 items passed, 66 s
   PASS  coverage     3 of 3 items passed, 93 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 215 s
   PASS  gatesim      24 of 24 items passed, 370 s
   PASS  mutants      2 of 2 items passed, 556 s
   PASS  rtl          6 of 6 items passed, 709 s
   PASS  lvs          7 of 7 items passed, 823 s
   PASS  grid         7 of 7 items passed, 1048 s
   PASS  drc          3 of 3 items passed, 1276 s
   PASS  crossings    6 of 6 items passed, 1578 s
   PASS  parasitics   3 of 3 items passed, 1712 s
   OPEN  electrical   11 of 13 items passed, 1712 s
   OPEN  slack        26 of 36 items passed, 1713 s
   PASS  corners      11 of 11 items passed, 1713 s
   PASS  constrained  19 of 19 items passed, 3097 s
   OPEN  clocks       10 of 13 items passed, 3097 s
   PASS  exceptions   3 of 3 items passed, 3098 s
   PASS  sdc          28 of 28 items passed, 3099 s
   PASS  power        9 of 9 items passed, 3360 s
   PASS  macros       11 of 11 items passed, 3362 s
   OPEN  ir           0 of 2 items passed, 3826 s
   PASS  routing      5 of 5 items passed, 3958 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN fte_top (not signed off): 25 passed; open: ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The open items, each with its pending row:

- slack: setup at SS -168.4 ps on 274 endpoints, all from ``u_port3/txc_level`` (P17): into
  ``u_tx_sequencer.next_seq`` (185 endpoints, -168.4), ``credit`` (64, -130.9), ``has_credit``
  (16, -127.1) and ``u_tx_ingress``'s ready, buffer pair, count and pointers (9, up to -113.1),
  counted on the flow's final database with a session of its own; top_route_3's credit_return,
  tx_spray, rx_merge and reset-timer misses are gone. PIPE outputs -232.5 ps at SS on 468 and
  -3.6 ps at TT on one, PIPE inputs -334.9 ps at SS, all counted from the ideal edge (P15, tool).
  Hold not from the tool: u_rx_merge's scan hops, -1.6 ps at SS, -7.1 at TT and -12.6 at FF;
  shift mode -13.1 ps at SS on 12 endpoints and -12.9 at FF on 220 (tlp_in_data into
  u_tx_ingress.pin_data, u_rx_merge's scan hops); one PIPE output 0.04 ps short of output hold in
  shift mode at FF.
- electrical: slew over 0.32 ns on 4 pins at SS in both modes, worst 0.3249 ns at u_rx_merge
  data registers (top_route_3: 282 pins, worst 0.451 ns).
- clocks: u_tx_spray.g_port[2].data[59]'s clock pin at 124.5 ps of slew at TT against 60 (the
  leaf group of top_route_3's two, 117.3 ps), and core_clk port skew 51.4 ps at SS against 50 on
  55 of 1,076 port registers (u_rx_egress.tlp_out_data[144] at 553.8 ps against their mean of
  502.5); top_route_3 met port skew.
- ir: 2.27% on VDD at u_port1 (200.1, 144.7 um) and 5.62% on VSS at hold26223 (327.6, 189.0 um),
  a hold buffer in the strip between u_port2 and the die's PHY edge, against 2%, at 240.7 mW. The
  grid and floorplan of P20 took the drop among the reorder macros off the top of the list
  (top_route_3: 9.86% and 11.03% at the core_clk root buffer there); the strip along the PHY edge
  is the next place to look.

Passed where top_route_3 failed: gatesim (24 of 24) and crossings (6 of 6), after the mends that
followed that run. The figures of this run are in ``runs/signoff.csv`` (fte_top rows): cell area
9,554.9 um2, setup -0.23247 ns and hold -0.334858 ns (the PIPE items), 240.7 mW, 1,057,900 um of
wire, 597 excepted endpoints under 22 exceptions.

Top to GDS, third pass: clock gate copies and a balanced core_clk tree
======================================================================

``fte_top`` from the RTL of commit 9449e16 on the partition of `port_route_3 <port_route_3.rst>`_
(its abstract and routed timing views, one corner a session), with the stages of commit 64238f2
unless named. Floorplan and placement are those of `top_route_2 <top_route_2.rst>`_ (100 um logic
strip); the stages from the clock tree on changed. Timing is at SS in the flow's constraints unless
named.

The run of the earlier tree
---------------------------

The stages of commit df49219 (long leaves cut at 30 um) were run on from their clock tree. At
global route, before repair, core_clk reached the registers at 516 to 748 ps (skew 233). The setup
repair found 820 endpoints and ended with RSZ-0062 (unable to repair all), its worst at the PIPE
outputs (-382 ps, review P15). The hold repair then found 4,923 endpoints and, after 2,870
iterations in about 90 minutes, had brought the hold TNS from -141 to -67 ns, its worst endpoint
(``u_port2/scan_in[0]``, -166.7 ps at FF) never moving. That run was stopped there, since each of
these misses came from the clock tree.

Where the skew came from
------------------------

On that tree at global route, the registers grouped by the clock gate above them:

.. code-block:: text

   gate (registers)                       SS arrival, ps: max    min    mean
   u_rx_merge.g_lower[3]   (282)                          748.3  696.1  722.8
   u_rx_merge.g_stored[0]  (538)                          740.0  694.2  717.5
   u_rx_merge.g_stored[3]  (538)                          728.9  703.0  718.5
   u_tx_spray.g_port[3]    (283)                          684.3  578.5  605.4
   ungated                 (3,861)                        651.3  545.1  576.2
   u_rx_egress.g_skid[0]   (525)                          561.8  551.2  557.2
   u_reorder_buffer.g_info[*] (8 each)                    about 552 to 558

The rx_merge and tx_spray gates each clock 280 to 540 registers in a band along the partitions'
lower edge, up to 320 um long (``u_tx_spray.g_port[3]``: x = 78 to 402 um), and the builder builds
each such net's tree from its single gate: 145 um of average sink wire behind that gate. Whole
gated groups then arrive 100 to 150 ps late at global route, where the placement estimate had
them balanced.

Trials
------

Each trial ran the tree stage on the same placement and a global route of the tree alone (30
congestion rounds, no repair), read with ``::clock_arrival::latencies``.

.. list-table:: core_clk at SS (ps)
   :header-rows: 1

   * - Trial
     - After the tree (placement estimate)
     - At global route
   * - stages of df49219 (long leaves cut at 30 um)
     - 423 to 526, skew 103
     - 516 to 748, skew 233
   * - G: a gate whose registers span more than 40 um copied (18 gates, 96 copies), leaves cut
     - 374 to 507, skew 132
     - 458 to 687, skew 229
   * - H: gate copies and a root buffer behind each root clock multiplexer, no leaf cut
     - 394 to 504, skew 111
     - 408 to 558, skew 150
   * - I: as H, with the leaf cut
     - 367 to 512, skew 145
     - 387 to 653, skew 266

The gate copies took the late groups in (trial H). The leaf cut made things worse once the gates
were copied: in trial G the latest register of ``u_rx_merge.g_stored[3]`` was fed through a leaf
buffer copy (``clkbuf_leaf_3_core_clock_part1``) hung on the net of ``clkbuf_1_0_0_core_clock``,
whose branch to it added 167 ps and arrived with 495 ps of slew. Trial H also shows the root
multiplexer's effect: ``u_core_clock_mux.u_mux`` (AO22x2) gave 183 ps of slew into the root
buffers before, 32 ps with a BUFx16f behind it. ``flow/scripts/cts.tcl`` now copies gates
(``ICG_CLONE_SPAN`` = 40, ``ICG_CLONE_MIN`` = 8) and buffers the root multiplexers
(``CLOCK_MUX_BUFFERED``), and no longer cuts leaves.

Left at 150 ps of skew, the hold misses of trial H were read by start and end point (FF, before
repair): 1,023 endpoints from ``u_tx_ingress.pin_data`` into ``u_tx_ingress.g_buffer[*].data``
(worst -71 ps), 307 from ``u_tx_spray.upper_data`` into ``u_tx_spray.g_port[*].data``, 287 from
``u_rx_merge.g_stored[*].data`` into ``u_rx_merge.cell_data``, 128 into the reorder macros' write
data, and scan shift paths inside the gated groups: early ungated leaves launching into later
gated ones. ``flow/scripts/clock_balance.tcl`` lifts, on global-route parasitics, each leaf whose
registers' mean arrival lies more than ``CLOCK_BALANCE_WINDOW`` (60 ps) before the clock's 90th
percentile, with BUFx2 buffers ahead of its driver; a partition's clock pin counts with its view's
internal latency. On trial H's global route, two rounds added 523 and 272 buffers and took the
skew from 150 to 107 and 88.5 ps, the hold TNS from -58.9 to -15.8 ns at SS and from -94.0 to
-60.3 ns at FF.

The flow's run
--------------

In the global route stage of commit 64238f2 (``build/flow/fte_top/logs/global_route.log``):

.. code-block:: text

   before repair          slow core_clk latency min 431.1 mean 498.7 max 663.0  skew 231.9
   after repair_design    (718 slew misses, 1,079 buffers in 697 nets)
   clock balance round 1, core_clk: 90th percentile 530.7 ps, 324 leaves under 470.7 ps lifted
   clock balance round 2, core_clk: 90th percentile 526.0 ps, 65 leaves under 466.0 ps lifted
   clock balance round 3, core_clk: 90th percentile 526.0 ps, 2 leaves under 466.0 ps lifted
   slow   setup wns -380.8 tns -100335.6  hold wns -240.2 tns -13774.2
   fast   setup wns   43.6 tns       0.0  hold wns -146.9 tns -38021.3
   slow   core_clk  latency min 465.7 mean 496.3 max 538.9  skew 73.2  (12432 registers)
   fast   core_clk  latency min 279.0 mean 314.7 max 350.9  skew 71.9  (12432 registers)

The late register of 663 ps before repair was gone after repair_design, which mended 718 slew
misses; which of them it was was not traced.

After the setup repair (982 endpoints, RSZ-0062 again) and the hold repair (3,445 endpoints; its
worst endpoint, ``u_port2/scan_in[0]``, stood at -170 ps for the first 2,500 iterations and then
moved), the stage saved ``5_1_grt_func.odb`` after 37 minutes:

.. code-block:: text

   slow   setup wns -380.8 tns -69324.3  hold wns 7.2 tns 0.0
   fast   setup wns   43.6 tns     0.0  hold wns 3.0 tns 0.0
   slow   core_clk  latency min 465.8 mean 496.3 max 538.9  skew 73.2  (12432 registers)
   fast   core_clk  latency min 279.0 mean 314.7 max 350.9  skew 71.9  (12432 registers)
   slow   reg_clk   latency min 258.6 mean 283.9 max 295.1  skew 36.5  (177 registers)
   Design area 55247 um^2 54% utilization.
   global route: no overflow on M2 to M7 (M2 26.2%, M3 23.9%, M4 24.5%, M5 11.0%, M6 15.2%,
   M7 0.6%), 1,201,489 um of wire

These are the flow's constraints, with scan enable free and no hold on the PIPE inputs (P15);
the PIPE outputs and other misses stand below. The latencies are those of the top's own
registers; the partitions' registers are not in them.

Hold buffers at global route (the hold record of the stage, read by ``write_hold_shares`` on the
saved database):

.. code-block:: text

   class       buffers   area_um2 share_pct
   domain         3393     247.35     2.68
   sram            580      42.28     0.46
   boundary        639      46.58     0.50
   scan           1212      88.35     0.96
   total          5824     424.57     4.59
   standard-cell area 9242.57 um2 (no macro, tap, fill or decap)

The same database has 58,231 standard cells besides taps, fill and decap, 4,516 of them SLVT
(7.8%); the own cell-mix check has not run on it, since it reads the final database.

Setup misses at SS on the saved database, by start and end point (25 groups):

.. code-block:: text

   endpoints  worst (ps)  path
   499        -380.8      u_portN/pipe_tx_data[*] -> pipeN_tx_data[*]     (P15)
   187        -115.0      u_portN/txc_level[*] -> u_tx_sequencer.next_seq[*]   (P17)
    63        -101.8      u_portN/txc_level[*] -> u_tx_sequencer.credit[*]     (P17)
    23         -16.1      u_core_reset.stageN -> u_reorder_release.timer[*]
    21         -76.9      u_credit_return.tail_pair[*] -> u_credit_return.crd_tx_head[*]
    16         -85.3      u_portN/txc_level[*] -> u_tx_sequencer.has_credit[*] (P17)
     7         -94.8      u_tx_ingress.from_buffer -> u_tx_spray.g_port[*].tag[*]
     4        -245.0      u_portN/scan_out[*] -> scan_out[*]
     4        -105.8      u_portN/pipe_tx_start -> pipeN_tx_start              (P15)
     4         -93.3      u_portN/pipe_tx_valid -> pipeN_tx_valid              (P15)
   (15 smaller groups, 35 endpoints, -74.1 to -0.1 ps)

Detailed route
--------------

The first detailed route of this pass was stopped at the end of a session in its third pass. It
was started again from ``5_1_grt_func.odb`` (``make flow-final-top``, eight threads,
``build/flow/fte_top/logs/detail_route.log``) and this run's figures are these:

.. code-block:: text

   pass                                  violations   time      memory (peak)
   0th optimization iteration            31,268       35:48     27.8 GB
   1st optimization iteration             5,845       46:14     29.5 GB
   2nd optimization iteration             4,100       32:10
   3rd optimization iteration               200       16:54
   4th optimization iteration                22        3:14
   5th and 6th (guides tiles)              5, 0        4:23
   total                                      0     2:18:47

The stopped run had counted 24,695 and 5,133 after its first two passes; the two runs were not
compared further. Antenna check found nothing to repair. Final stage and GDS followed in about
four minutes.

Final stage (flow constraints, extracted parasitics):

.. code-block:: text

   slow   setup wns -338.4 tns -60617.3  hold wns -40.3 tns -2497.3
   fast   setup wns   65.9 tns      0.0  hold wns -26.9 tns -6303.8
   slow   core_clk  latency min 418.5 mean 472.1 max 515.1  skew 96.6  (12432 registers)
   fast   core_clk  latency min 258.7 mean 297.7 max 333.6  skew 74.9  (12432 registers)
   slow   reg_clk   latency min 233.9 mean 256.5 max 266.6  skew 32.7  (177 registers)
   Design area 55247 um^2 54% utilization.

The routed layout, ``runs/fte_top_routed.png`` (``scripts/layout_picture.py`` on
``6_final.def`` with the partition's abstract), shows the four partitions as their abstracts along
the PHY edge and the reorder macros in the middle of the logic strip:

.. image:: fte_top_routed.png

Sign-off
--------

``signoff run signoff/fte_top.toml --record`` on this layout, with the partition of
`port_route_3 <port_route_3.rst>`_ and the configuration of commit 452a577, took 88 minutes
(each check's end time is in the list) and ended in SIGNOFF FAIL:

.. code-block:: text

   PASS  lock          2 of 2 items passed, 0 s
   N/A   frozen        the configuration freezes nothing
   N/A   rebuilt       no [[rebuilt]] view is listed
   PASS  size          2 of 2 items passed, 39 s
   PASS  design        14 of 14 items passed, 61 s
   PASS  structure     6 of 6 items passed, 66 s
   PASS  equiv         6 of 6 items passed, 72 s
   PASS  bench         21 of 21 items passed, 82 s
   N/A   antenna       the kit has no antenna rules
   PASS  coverage      3 of 3 items passed, 119 s
   PASS  placement     4 of 4 items passed, 133 s
   FAIL  gatesim       0 of 24 items passed, 212 s
   PASS  rtl           6 of 6 items passed, 319 s
   PASS  mutants       2 of 2 items passed, 468 s
   PASS  power         9 of 9 items passed, 1121 s
   PASS  grid          7 of 7 items passed, 1462 s
   FAIL  crossings     4 of 5 items passed, 1802 s
   PASS  lvs           7 of 7 items passed, 2576 s
   FAIL  ir            0 of 2 items passed, 2818 s
   PASS  drc           3 of 3 items passed, 3050 s
   PASS  parasitics    3 of 3 items passed, 3131 s
   FAIL  electrical    7 of 13 items passed, 3132 s
   FAIL  slack         24 of 36 items passed, 3133 s
   PASS  corners       11 of 11 items passed, 3133 s
   PASS  macros        11 of 11 items passed, 3134 s
   PASS  constrained   19 of 19 items passed, 4883 s
   FAIL  clocks        11 of 13 items passed, 4884 s
   PASS  exceptions    3 of 3 items passed, 4884 s
   PASS  sdc           28 of 28 items passed, 4886 s
   PASS  routing       5 of 5 items passed, 5305 s
   FAIL  levels        0 of 1 items passed, 0 s
   PASS  goals         1 of 1 items passed, 0 s
   N/A   faults        no [[fault]] is listed for this run
   N/A   record        14 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL fte_top (not signed off): 22 passed; failed: gatesim, crossings, ir, slack, clocks,
   electrical, levels

What the failed checks say:

- gatesim: all 24 runs stopped on the transmit FIFO's pointer assertion in ``u_port2`` at the
  first core_clk edge. The top simulates the partitions from their RTL, from random register
  contents and from all ones, and the assertion did not wait for a reset. Commit 6860ca9 makes
  each FIFO assertion wait for its side's reset; ``signoff run signoff/fte_top.toml --only
  gatesim`` then passed 24 of 24 on the same netlists.
- crossings: ``rst_core_n`` and ``rst_reg_n`` also enter each partition's reset pin, where the
  partition's own synchronizer takes them; the top sees only the macro's pin ("which is no
  flip-flop"). Commit 7b8ba3a lists those eight pins under scheme ``other``, which the command
  prints as not verified; the partition's sign-off checks its synchronizers. ``signoff run
  signoff/fte_top.toml --only crossings`` on that configuration passed 6 of 6.
- ir: 9.86% (VDD) and 11.03% (VSS) against 2%, worst at the core_clk root buffer at
  (269.1, 50.0) um. Of 1,605,041 supply nodes, the 6,796 over 2% all lie between x 220 and 300 um
  and y 20 and 80 um, among the reorder macros; cells in the channels between the macros get
  their supply only through the rails, since the core grid's straps stop at the macro halos.
- clocks: two clock pins over the 60 ps slew limit at TT (117 ps at
  ``u_tx_spray.g_port[2].data[57]``); port skew and the rest pass.
- levels: the partition's sign-off report was older than the two FIFO files that commit 6860ca9
  changed while this run was going; the partition's sign-off was run again on the same layout
  (commit 55002aa, SIGNOFF OPEN with the same three open checks as before).
- electrical: slew over 0.32 ns on 282 pins at SS, worst 0.451 ns, at the tx_spray data
  registers and the nets into them.
- slack, by start and end point (sign-off's endpoint slacks):

.. code-block:: text

   func SS   setup         547 endpoints  credit_return -159.8, tx_ingress.from_buffer -> tx_spray
                                          -140.6, txc_level -> tx_sequencer -128.6 (P17),
                                          rx_merge -51.2, core reset stage -> timers -35.1
   func SS   output setup  462 PIPE outputs -337.8 (P15), 4 scan_out -159.6
   func      hold          528 PIPE inputs -334.3 SS, -264.6 TT, -224.8 FF (P15);
                           tlp_in_data -> tx_ingress.pin_data -8.3 SS; at FF 309 tx_ingress
                           pin_data -> buffer (-7.9), 53 rx_merge (-7.0), rx_egress scan hops (-9.1)
   shift     hold          137 (SS) to 587 (FF): the top CSR's crossing values and synchronizer
                           first stages under one scan clock, -160.9 SS
   shift     output hold   csr_rdata, one scan_out: -49.9 SS

The PIPE items are review P15: the command counts their budgets from the mean arrival at the
top's pclk registers, of which there are none, so from the ideal edge; the partitions' registers,
250 ps and more behind the pins, it sees only through their views. Flat timing stands in for them
(below). The shift-mode hold misses come from one scan clock driving the core_clk and reg_clk
trees, some 200 ps apart, into paths that have no hold check in func mode.

Flat checks and scan
--------------------

``make checks`` on this layout and the partition of port_route_3. Both flat checks first stopped
unmeasured: the top's pclk buffers are named ``u_portN_pclk_buffer``, and the checks' pattern
``u_port*`` found eight partition instances. Commit 7b8ba3a takes the ``u_port*`` cells of module
``fte_port``. Then:

.. code-block:: text

   flat_timing  func SS  setup -159.8  hold -237.3      func FF  setup +226.1  hold -186.4
                shift SS setup +473.7  hold -164.6      shift FF setup +655.0  hold -156.1

The func hold misses lay at the FIFO words: each is written on one clock and read on the other,
and the partition's constraints timed them as if pclk and core_clk were one clock. Inside the
partition the two trees are balanced and they passed; at the top core_clk reaches the partitions
some 240 ps after pclk. Commit 7b8ba3a gives every FIFO word a 1 ns bound without clock latency
and no hold check, with the reason in the partition's SDC. With it (func only):

.. code-block:: text

   flat_timing  func SS  setup -159.8  hold -5.1        func FF  setup +226.1  hold -34.6

The remaining func hold misses are the partition's own (replay prefetch) and tx_spray into the
partitions' transmit rows (-16.2 ps at FF); the setup misses are the top's own above, and the
PIPE ports meet their budgets flat. The shift-mode misses lie at synchronizer first stages,
where one scan clock meets the two trees about 240 ps apart.

.. code-block:: text

   clock_tree   func SS  core_clk 451.9 to 685.7 ps, skew 233.8   pclk 427.6 to 570.6 ps, skew 142.9
                shift SS core_clk up to 768.4 ps, pclk up to 714.6 ps
                FF       core_clk skew 155.0, pclk skew 118.4
   cell_mix     fte_top 58,231 standard cells, 4,516 SLVT (7.8%): pass
   hold_share   fte_top 4.59% (in-domain 2.68, SRAM pins 0.46, boundary 0.50, scan shift 0.96): pass
   floorplan    fte_top utilization 54.0%: pass (the partition's 57.6% fails, as before)

The flat core_clk spread is the top's 418 to 515 ps plus the partitions' internal latency, whose
latest leaves are the gated transmit rows; the pclk spread is the partition's own (see
`port_clock_trials <port_clock_trials.rst>`_ for its cause).

``scripts/scan_shift.sh`` on both routed netlists (``6_final.v`` against the chains of
``6_final.odb``) shifted a pattern through every chain intact: partition chains of 4,466, 1,670
and 80 flops, top chains of 12,432 and 177 flops, with the clock gate copies in place (``SCAN
PASS`` on both levels).

Left open
---------

The top's setup misses (credit_return, tx_ingress into tx_spray, P17), the slew misses, the IR
drop among the reorder macros, the shift-mode hold misses at the top CSR and at synchronizer first
stages, the flat insertion delay and skew (the partitions' gated leaves), and the PIPE items of
the command's timing (P15, a tool row, with flat timing standing in).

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

Detailed route started from ``5_1_grt_func.odb`` with eight threads (``build/flow/fte_top/logs/detail_route.log``):

.. code-block:: text

   pass 1 (0th optimization iteration)   24,695 violations   about 35 minutes, 27 GB
   pass 2 (1st optimization iteration)    5,133 violations   about 45 minutes
   pass 3 (2nd optimization iteration)    3,991 at 90%, after 31 minutes

The partition's first pass had left 10,217. The run was stopped unfinished in its third pass at
the end of the session, so the top still has no routed database, GDS or sign-off run, and the flat
checks have not run. The saved global-route database is where the next run starts.

Left open
---------

Detailed route of the top and everything after it: GDS, `signoff run signoff/fte_top.toml`, flat
timing and the flat clock check. The setup misses above: the PIPE outputs (P15) and
``txc_level`` (P17) at the boundary, the credit-return and tx_ingress paths inside the top, and the
shift-mode scan outputs. The flat skew, which adds the partitions' registers to the figures above,
is not measured.

Top, eleventh pass: the first layout of the current RTL
=======================================================

Reason: no layout of the top was of the current RTL. The twelfth to fourteenth sessions changed
both levels for the link, epoch, reorder-timeout and tunnel epoch faults, and the top's own
netlist changed with them (``credit_return``, ``reorder_release``, ``tunnel_epoch``,
``tx_spray``). This pass lays the top out once from synthesis, in top_route_10's configuration,
with the partition of port_route_9 (run record `port_route_9 <port_route_9.rst>`_).

How it was run
--------------

The top's RTL is that of commit 352a004, and every top stage ran at the configuration of commit
d0117e8, which for the top is top_route_10's. To start the top while the partition was still
being routed, the top's floorplan, placement, tree and global and detailed route used partition
views written from an earlier partition run's global-route database (the RTL of fc1994c, the
same pins and layers, placement parasitics). The final views of port_route_9 replaced them before
the post-route stages, and the sign-off and own checks read port_route_9's views, GDS and
netlist. The early views were slower than the final ones (``txc_ready`` 553.6 against 470.4 ps,
``txc_level[0]`` 398.4 against 388.9 ps at SS), and their LEF left a strip 0.875 um wide along
the partition's left edge free, where port_route_9 has 81 wire segments on M2 to M4. A comparison
of the top's routed wires with those segments (DEF of both, 60 nm of margin) found no overlap.

The top's ECO stage (netlist edits, hold in both modes, and the whole top routed again from its
global route, ``5_6_eco_route.odb``) did not run, because it takes about two hours with the
route. The final stage read the hold stage's database (``FINAL_SOURCE_fte_top=5_5_eco_hold.odb``
on make's command line). ``make`` from the committed files runs the ECO stage.

Flow figures
------------

SS unless named; the flow's constraints, ps.

.. code-block:: text

   synthesis     44,799 cells
   placement     53,756 um2 design area, 53% utilization
   tree stage    core_clk trunk 4,171 sinks in 32 taps (widest 54.5 um), no repeater
                 core_clk 12,500 register pins at SS 430.5 to 462.3 ps (skew 31.8)
   global route  clock slew and balance rounds: core_clk SS 430.6 to 509.5 (skew 78.9;
                 top_route_10 56.5), FF 254.2 to 310.7 (56.5)
   hold, func    3,815 buffers (scan 1,806, domain 1,262, boundary 738, SRAM 9), then 1,425 port
                 buffers on tlp_* inputs; setup worst by group after repair: core_clk -100.6
                 (u_port3 txc_ready into u_tx_ingress, on the early views)
   hold, shift   68 buffers, then 485 port buffers
   detailed route 36,741 / 6,267 / 4,940 / 181 / 13 / 0 violations after each
                 iteration; 1 h 41 min on fourteen threads (18.5 CPU hours), beside the
                 partition's sign-off
   slew stage    38 drivers to a faster flavor, 24 pins over the limit left (partition inputs
                 txc_data[68] and [94] of every port up to 447.5 ps, and csr_wdata)
   setup stage   core_clk -89.8 before, -69.7 after three rounds
   hold stage    64 cells from L to R; functional hold SS +17.5, FF +0.8; shift mode +18.3,
                 +0.5
   final         core_clk SS 420.5 to 502.8 ps (skew 82.3), FF 254.5 to 314.1 (59.7)
   hold buffers  5,793, 4.29% of 9,840 um2 of standard cells: domain 0.98, SRAM 0.01,
                 boundary 1.97, scan shift 1.34 (own record, classed by what each chain
                 connects)

The top's worst internal setup path after the setup stage starts at u_port3's ``txc_ready``:
its clock pin is reached at 288.9 ps and the pin switches 539.3 ps later, then 197 ps of buffered
wire cross to ``u_tx_ingress``, whose capture register is clocked at 415.2 ps, one of the
earliest leaves of a tree whose skew grew from 56.5 (top_route_10) to 82.3 ps. The balance
rounds lift only leaves more than 60 ps under the 90th percentile (one leaf here).

Result
------

``signoff run signoff/fte_top.toml --record -j 10`` (signoff 1.6d) at the checkout of commit
c53d346, with port_route_9's views, GDS and netlist:

.. code-block:: text

   FAIL  macros       10 of 11 items passed
     fail lef/fte_port: 11 differences from the LEF that the layout was made with: the
          obstructions on LVTN, LVTP, RVTN, RVTP, SLVTN and 6 more
   OPEN  electrical   7 of 13 items passed
     fail slew/func/SS: 24 pins over; worst u_port1/txc_data[68] 0.4475 ns (at most 0.32)
   FAIL  slack        29 of 36 items passed
     fail setup/func/SS: -0.069666 ns, u_port3/txc_ready to u_tx_ingress.buffer_pair[2]$_DFF_P_/D;
          41 of 28088 endpoints miss, by 1.862 ns in all
     fail output_hold/shift/FF: -0.000114 ns, u_top_csr.csr_rdata[3]$_SDFF_PN0_/QN to csr_rdata[3]
     fail output_setup/func/SS, TT and hold/func/SS, TT, FF: the PIPE ports from the ideal edge
          ('tool:' rows, P15): -343.2 ps output setup at SS, -331.7 ps input hold at SS
   OPEN  clocks       11 of 13 items passed
     fail slew/func/TT: 61.285 ps (at most 60), u_tx_spray.g_port[2].tag[17]$_SDFF_PP0_/CLK; 3 of 12677 pins over
   FAIL  levels       0 of 1 items passed
     fail fte_port: no run of its own has judged this GDS
   PASS  size, structure, design, equiv, bench, coverage, grid, placement, gatesim, rtl,
         crossings, mutants, power, lvs, drc, parasitics, corners, constrained, exceptions,
         sdc, ir (1.19% VDD, 1.57% VSS), routing, goals
   figures: synth_cells=44787 cell_area_um2=9862.8 power_mw=137.37 setup_slack_ns=-0.34321
            hold_slack_ns=-0.33172
   SIGNOFF FAIL fte_top (not signed off): 23 passed; failed: macros, slack, levels;
   open: clocks, electrical

The run took 1 h 30 min on ten jobs. The levels item needs the partition's own run to read PASS
on the same GDS; port_route_9's read FAIL on its two pending rows with nothing under them, which
commit c53d346 removed, and would read OPEN on its slew item, which leaves the top open.

Own checks on both routed levels (``make checks-flat-timing``, ``checks-clock-tree``,
``checks-cell-mix``, ``checks-hold-share``, ``checks-floorplan``, ``checks-shift-unselected``,
``checks-tool-rows``, and ``scripts/scan_shift.sh`` on the final netlists):

.. code-block:: text

   flat_timing       FAIL: func SS setup -97.6 ps (u_port3/u_tx_fifo.txc_ready to
                     u_tx_ingress.buffer_pair[2]), func FF hold -4.0 ps (u_port1/u_rx_fifo.rxc_tag[1]
                     to u_rx_merge.g_lower[1].info[1]), shift TT hold -2.2 ps and shift FF -7.2 ps
                     (scan_in[0] to u_rx_egress.g_skid[1].data[256]); PIPE paths met
   clock_tree        PASS: core_clk over 19,272 registers 452.4 to 543.1 ps at SS (skew 90.6),
                     TT skew 73.9; pclk skew 34.8 ps in each partition
   cell_mix          PASS: SLVT 6.3% (top), 7.2% (partition)
   hold_share        PASS: 4.29% (top), 2.67% (partition)
   floorplan         PASS: top 52.5% placed, partition 54.9% placed
   shift_unselected  PASS
   scan shift        PASS on both routed levels
   tool_rows         PASS: every endpoint under the 'tool:' rows is a pclk port path (403 PIPE
                     outputs at SS, 532 PIPE inputs at each corner)

What failed, and why: the setup miss is the path named under the flow figures; a tree that
lifts the capture leaves of u_tx_ingress, or placement that shortens the 197 ps of wire from
u_port3, would be the next step. The LEF item is the price of starting the top on early views; the
comparison above and the passing DRC and LVS show no short, but the command's item stands. The
slew pins and the small hold misses are what the ECO stage buffers, and it did not run. The
hand-off views were not made for this layout. Nothing of this pass is signed off.

The sign-off's power figure reads 137.4 mW against top_route_10's 246.5 mW; the cause was not
looked into.

.. image:: fte_top_routed_top_route_11.png
   :alt: top_route_11 routed, the four partitions along the upper edge and the reorder macros below

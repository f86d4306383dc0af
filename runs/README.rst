Run records
===========

Each run below decided something. Timing figures are at the SS corner in func mode with scan flops,
5% OCV and 30 ps setup uncertainty, before clock tree synthesis, so clocks are ideal and hold is
not judged. Overflow and DRC count are blank until a run reaches global and detailed routing, and the routed
run's figures are from extracted parasitics. Cell
area is the placed standard-cell area without taps and fill, as the flow's placement log gives it
(design area, macros included).

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Level
     - RTL
     - Stage reached
     - Cells
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - `port_place_1 <port_place_1.rst>`_
     - fte_port
     - working tree after 4c486f7, not committed as run
     - placement
     - 37,000 synthesized
     - +80
     - 0
     - not judged
     -
     -
     - not kept
   * - `top_place_1 <top_place_1.rst>`_
     - fte_top
     - working tree after 4c486f7, not committed as run
     - placement
     - 61,000 synthesized
     - -238
     - -32
     - not judged
     -
     -
     - not kept
   * - `port_place_2 <port_place_2.rst>`_
     - fte_port
     - a452e72
     - placement
     - 25,550 synthesized, 25,732 placed
     - +11.9
     - 0
     - not judged
     -
     -
     - 5,737 at 55% utilization
   * - `top_place_2 <top_place_2.rst>`_
     - fte_top
     - a452e72
     - placement
     - 44,002 synthesized, 49,253 placed
     - +3.2
     - 0
     - -12 ps into reorder macro pins, before the tree
     -
     -
     - 53,912 at 73% (partitions as macros)
   * - `port_route_1 <port_route_1.rst>`_
     - fte_port
     - a452e72
     - GDS and sign-off (FAIL)
     - 32,488 placed, with the clock tree and hold buffers
     - -187.3
     - -0.563
     - -70.3 ps at SS, -70.1 at FF; hold buffers 7.43%
     - 0
     - 0
     - 4,952.93 standard cells, 61.4% utilization
   * - `port_route_2 <port_route_2.rst>`_
     - fte_port
     - 9449e16
     - GDS and sign-off (OPEN)
     - 25,109 synthesized, 31,524 placed with the clock tree and hold buffers
     - +11.4
     - 0
     - -9.3 ps at SS, -15.7 at FF; hold buffers 8.17%
     - 0
     - 0
     - 4,801.94 standard cells, 60.1% utilization
   * - `top_route_1 <top_route_1.rst>`_
     - fte_top
     - 9449e16
     - clock tree; global route stopped with congestion
     - 44,002 synthesized
     - -294.5 after the tree (PIPE outputs against the ideal edge)
     - -53.2
     - -147.5 ps at SS after the tree, before repair
     - still over capacity after 30 rounds
     -
     - 53,938 at 60% (partitions as macros)
   * - `port_route_3 <port_route_3.rst>`_
     - fte_port
     - 9449e16
     - GDS and sign-off (OPEN)
     - 25,109 synthesized, 28,051 placed with the clock tree and hold buffers
     - -12.4
     - -0.071
     - -6.6 ps at SS, -35.7 at FF; hold buffers 3.01%
     - 0
     - 0
     - 4,544.56 standard cells, 57.6% utilization
   * - `top_route_2 <top_route_2.rst>`_
     - fte_top
     - 9449e16
     - global route, stopped before its hold repair
     - 44,002 synthesized
     - -500.3 at global route (PIPE outputs against the ideal edge)
     - -172.5
     - -362.8 ps at SS at global route (clock skew 481 ps); -240.8 with long leaves cut (skew 233 ps)
     - 0
     -
     - not kept
   * - `top_route_3 <top_route_3.rst>`_
     - fte_top
     - 9449e16
     - GDS and sign-off (FAIL)
     - 58,231 standard cells, besides taps and fill
     - -159.8 in the top (sign-off); -337.8 at the PIPE outputs against the ideal edge (P15)
     - -25.8 (sign-off setup, PIPE outputs aside)
     - -9.1 ps at FF in the top; PIPE inputs -334.3 against the ideal edge (P15); hold buffers 4.59%
     - 0
     - 0
     - 55,247 at 54% (partitions as macros)
   * - `port_clock_trials <port_clock_trials.rst>`_
     - fte_port
     - 9449e16
     - trials; the last to GDS and sign-off (slack and electrical open)
     - 28,051 placed before the trials' clock trees
     - -9.5 (flow), -6.7 (sign-off, one output)
     - -0.010
     - +12.3 ps at SS, +0.8 at FF
     - 0
     - 0
     - 4,673 standard cells (sign-off)
   * - `port_route_4 <port_route_4.rst>`_
     - fte_port
     - 6860ca9
     - GDS and sign-off (PASS after the flavor swap of 6d707b8)
     - 25,289 synthesized (sign-off's count)
     - +6.4 (flow), +12.4 (sign-off)
     - 0
     - +1.9 ps (sign-off, with the shift-mode exceptions of 4c938bc); hold buffers 2.74%
     - 0
     - 0
     - 4,647.19 standard cells, 58.6% utilization
   * - `top_route_4 <top_route_4.rst>`_
     - fte_top
     - 6860ca9
     - GDS and sign-off (OPEN: slack, clocks, electrical, ir)
     - 43,990 synthesized (sign-off's count), 60,027 standard cells routed
     - -168.4 in the top (sign-off, all from txc_level, P17); -232.5 at the PIPE outputs against the ideal edge (P15)
     - -26.66 in the top (sign-off, 274 endpoints)
     - -12.6 ps at FF in the top (u_rx_merge scan hops); shift -13.1 ps at SS; PIPE inputs -334.9 against the ideal edge (P15); hold buffers 4.69%
     - 0
     - 0
     - 55,513 at 54% (partitions as macros); 9,554.9 standard cells (sign-off)
   * - `port_route_5 <port_route_5.rst>`_
     - fte_port
     - aa9a7cd (reverted by 3295fed)
     - GDS and sign-off (FAIL: slack, clocks); a trial, not kept
     - 25,063 synthesized (sign-off's count)
     - +5.3 (flow), +4.5 (sign-off)
     - 0
     - -11.2 ps at FF (8 prefetch scan inputs); hold buffers 2.32%
     - 0
     - 0
     - 4,617.95 standard cells, 58% utilization
   * - `top_route_5 <top_route_5.rst>`_
     - fte_top
     - 6860ca9
     - top_route_4's routes, stages after detailed route again with the hold stage; GDS and sign-off (OPEN: slack, clocks, electrical, ir)
     - 43,990 synthesized (sign-off's count), 60,027 standard cells routed
     - -168.4 in the top (sign-off, all from txc_level, P17); -232.5 at the PIPE outputs against the ideal edge (P15)
     - -26.66 in the top (sign-off, 274 endpoints)
     - in the top met at SS and TT, -4.9 ps at FF; shift met at SS, -0.7 TT, -4.95 FF; PIPE inputs -334.9 against the ideal edge (P15); hold buffers 4.69%
     - 0
     - 0
     - 55,513 at 54% (partitions as macros); 9,554.9 standard cells (sign-off)
   * - `port_route_6 <port_route_6.rst>`_
     - fte_port
     - d275bfe (aa9a7cd's level table again)
     - GDS and sign-off (PASS); the fifth pass's placement, tree onward again
     - 25,063 synthesized (sign-off's count)
     - +1.4 (flow), +6.9 (sign-off)
     - 0
     - +0.14 ps (sign-off); hold buffers 2.38%
     - 0
     - 0
     - 4,660.58 standard cells, 58.7% utilization
   * - `top_route_6 <top_route_6.rst>`_
     - fte_top
     - d275bfe (partition's level table)
     - top_route_4's routes, stages after detailed route again on the sixth-pass partition; GDS and sign-off (OPEN: slack, clocks, electrical, ir)
     - 43,990 synthesized (sign-off's count), 60,027 standard cells routed
     - -30.2 in the top (sign-off, 37 endpoints into next_seq, from cfg_spray_enable); -272.4 at the PIPE outputs against the ideal edge (P15)
     - -0.39 in the top (sign-off, 37 endpoints)
     - in the top met at SS and TT, -5.2 ps at FF; shift met at SS and TT, -5.2 FF; PIPE transmit outputs in shift mode -22.0 ps at SS; PIPE inputs -310.3 against the ideal edge (P15); hold buffers 4.69%
     - 0
     - 0
     - 55,513 at 54% (partitions as macros); 9,554.9 standard cells (sign-off)
   * - `top_route_7 <top_route_7.rst>`_
     - fte_top
     - d275bfe (partition's level table)
     - as top_route_6, on the partition's views with a transition limit on their pins; GDS and sign-off (OPEN: slack, clocks, electrical, ir)
     - 43,990 synthesized (sign-off's count), 60,027 standard cells routed
     - -30.2 in the top (sign-off, as top_route_6); -272.4 at the PIPE outputs against the ideal edge (P15)
     - -0.39 in the top (sign-off, 37 endpoints)
     - as top_route_6; electrical: 145 pins over the slew limit at SS, 140 of them partition inputs
     - 0
     - 0
     - 55,513 at 54% (partitions as macros); 9,554.9 standard cells (sign-off)
   * - `top_route_8 <top_route_8.rst>`_
     - fte_top
     - 0c278ce (top's netlist of top_route_4), shift-mode constraints of cba41a4
     - GDS; partial sign-off (slack, electrical, clocks, IR) and own checks at 5ddc38e's checkout
     - 43,990 synthesized, 63,973 standard cells routed
     - sign-off: met inside the top at every corner; PIPE outputs -248.4 against the ideal edge (P15); flat -40.5
     - PIPE outputs only (P15)
     - sign-off: met at SS and TT inside the top; shift FF -2.6 (7 scan hops); PIPE inputs -286.7 (P15)
     - 0 (first global route)
     - 0 after 9 iterations (3 h 59 min, fourteen threads)
     - 55,844 at 55% after detailed route (partitions as macros)
   * - `top_route_9 <top_route_9.rst>`_
     - fte_top
     - synthesized at cd6130d; variant 9b at cc117ee's configuration, detailed route at a660c29's
     - global route in four variants; 9b to GDS, sign-off of slack only
     - 59,266 standard cells at global route (9b)
     - sign-off, 9b: -97.7 inside the top (u_port3 txc_level to next_seq); PIPE outputs -291.0 against the ideal edge (P15)
     - 9.63 ns over 223 endpoints inside the top (setup/func/SS)
     - sign-off, 9b: shift -20.0 SS, -15.6 FF at tlp_in_data; PIPE inputs -329.1 (P15)
     - 0 in every variant
     - 0 after 8 iterations (1 h 14 min, fourteen threads), second route; the first stalled on 366 RECTONLY markers
     - 55,532 at 54% after detailed route (9b)
   * - `top_route_10 <top_route_10.rst>`_
     - fte_top
     - 8b80a86 (registered take in tx_sequencer); stages at 5d2c6be's configuration
     - GDS, full sign-off, flat own checks
     - 61,798 standard cells at global route
     - sign-off: met inside the top at every corner and mode; PIPE outputs -284.5 against the ideal edge (P15)
     - 0 inside the top
     - sign-off: -3.0 FF at 4 reorder macro write-data inputs (both modes); PIPE inputs -322.4 (P15)
     - 0
     - 0 after 8 iterations (1 h 35 min, fourteen threads)
     - 55,786 at 55% after detailed route
   * - `top_route_10e <top_route_10.rst>`_
     - fte_top
     - top_route_10 to its hold stage, then the routed-database ECO stage of 582ace0 (netlist edits, whole top routed again from the global route)
     - GDS, flat own checks, scan shift, sign-off of timing, constraints, placement, IR and equivalence only
     - 61,284 standard cells routed
     - sign-off (--only): met inside the top at every corner and mode; PIPE outputs -284.7 against the ideal edge (P15); flat -27.7 (u_port0 txc_level)
     - 0 inside the top
     - sign-off (--only): met inside the top at every corner and both modes; PIPE and pclk scan inputs -322.6 (P15); flat shift -11.8 FF (u_port1 CSR crossings)
     - 0 (top_route_10's global route, incremental for the changed nets)
     - 0 after 8 iterations (1 h 56 min, fourteen threads)
     - 55,786 at 55% (top_route_10's placement, 41 cells legalized)
   * - `top_route_11 <top_route_11.rst>`_
     - fte_top
     - 352a004 (the current RTL), stages at d0117e8's configuration, early partition views to the route, port_route_9's views after; no ECO stage
     - GDS, full sign-off (SIGNOFF FAIL), flat own checks, scan shift
     - 61,025 standard cells routed
     - sign-off: core_clk -69.7 on 41 endpoints (u_port3 txc_ready into u_tx_ingress); PIPE outputs -343.2 against the ideal edge (P15); flat -97.6
     - 1.862
     - sign-off: -0.11 FF shift at csr_rdata[3]; PIPE inputs -331.7 (P15); flat -4.0 func FF, -7.2 shift FF
     - 0
     - 0 after 6 iterations (1 h 41 min, fourteen threads)
     - 9,840 standard cells (hold buffers 4.29%)
   * - `top_route_12 <top_route_12.rst>`_
     - fte_top
     - 352a004, flow of 52d38fd from synthesis, early views of port_route_10 to the route, final stage from the hold stage (no ECO stage)
     - GDS, full sign-off (SIGNOFF FAIL), flat own checks, scan shift
     - 44,799 synthesized, 61,423 placed in sign-off's count
     - sign-off +2.9 inside the top; PIPE outputs -322.1 against the ideal edge (P15); flat -18.0
     - 0 inside the top
     - sign-off: met inside the top in both modes (+3.1 FF shift); PIPE inputs -314.8 (P15); flat shift -21.2 SS
     - 0
     - 0 after 8 iterations (1 h 45 min, fourteen threads)
     - 9,729 standard cells (hold buffers 4.68%)
   * - `port_route_7 <port_route_7.rst>`_ (trial)
     - fte_port
     - d8c0412's partition sources (link and core mends, no tunnel epoch change), the transmit FIFO control shifted beside txc_level
     - GDS, sign-off of slack only
     - 26,917 placed after the tree
     - sign-off (slack only) -10.6 (read slot into the CRC, pclk); txc_level -0.15 against the derived 750 ps budget
     - 0.05
     - sign-off (slack only) +0.33 at FF
     - 13 at the first global route (allowed)
     - 0 after 7 iterations (1 h 32 min, eight threads)
     - 4,700 standard cells
   * - `port_route_8 <port_route_8.rst>`_
     - fte_port
     - 44109f0's partition sources (the tunnel epoch change, the read slot in four copies), flow of 55bbc11
     - GDS, views, sign-off (SIGNOFF FAIL)
     - 25,224 synthesized, 23,655 in sign-off's count
     - sign-off: txc_level[1] -2.6 against the derived 750 ps budget; every other setup item met
     - 0.003
     - sign-off -1.1 at FF in shift mode on one txc_data input; functional hold met
     - 0 after the congestion rounds
     - 0 after 12 iterations (about 1 h 25 min, eight threads)
     - 4,692 standard cells
   * - `port_route_9 <port_route_9.rst>`_
     - fte_port
     - 352a004 (the C19 mend), flow of db8cc67 (level split, hold stage)
     - GDS, views, sign-off (SIGNOFF FAIL on the two pending rows that it clears, OPEN on slew)
     - 25,325 synthesized, 25,323 in sign-off's count
     - sign-off +6.8; txc_level +12.5 against the derived 750 ps budget
     - 0
     - sign-off +3.1 at FF in both modes
     - 0 after the congestion rounds
     - 0 after 8 iterations (50 min, eight threads)
     - 4,691 standard cells
   * - `port_route_9e <port_route_9e.rst>`_
     - fte_port
     - 352a004; port_route_9's database to its hold stage, ECO stage of 184f04c to 1fb9326 (slew repeaters, whole route)
     - routed ECO database; sign-off of the second try only (SIGNOFF FAIL: lvs, routing, slack), third try not signed off
     - 25,325 synthesized, 8 repeaters added
     - flow after the third try's route: -16.4 on 7 endpoints (second try -3.9, sign-off -3.9)
     - 0.072
     - flow +2.3 at FF (second try +1.4)
     - guides of port_route_9 kept
     - 0 after 8 iterations (46 min, eight threads)
     - 6,143 design area in the flow's report
   * - `port_route_10 <port_route_10.rst>`_
     - fte_port
     - 352a004, flow of 52d38fd from synthesis (routed ECO stage, flavor pass after it)
     - GDS, views, sign-off (SIGNOFF PASS), hand-off views
     - 25,325 synthesized, 25,323 in sign-off's count
     - sign-off +20.5; txc_level +13.9 against the derived 750 ps budget
     - 0
     - sign-off +3.1 at FF in both modes
     - 0 after the congestion rounds
     - 0 after 8 iterations (33 min), ECO route 0 after 8 (43 min), eight threads
     - 4,695 standard cells
   * - `top_route_11e <top_route_11e.rst>`_
     - fte_top
     - 352a004; top_route_11's database to its hold stage, ECO stage of 184f04c to 1fb9326 (abstract swap, setup isolation)
     - ECO repairs only; its whole route was killed (out of memory) and then stopped
     - 61,025 standard cells before the ECO
     - flow before the route: +24.9 (from -69.7)
     -
     - flow before the route: +4.0 at FF
     -
     - not reached
     -

Function runs are recorded in `bench_runs <bench_runs.rst>`_.

Protocol model runs are recorded in `models <models.rst>`_.

The choice of FIFO depth is recorded in `fifo_depth <fifo_depth.rst>`_.

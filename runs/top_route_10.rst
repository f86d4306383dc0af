Top, tenth pass: the sequencer's registered take, hold margin at the stream inputs
==================================================================================

Reason: top_route_9b, routed clean, missed setup inside the top by 97.7 ps at SS on 223
endpoints, all from u_port3's ``txc_level`` through tx_spray's take decision into the pair
counters of tx_sequencer, and hold at the core stream inputs by up to 20.0 ps (shift mode, SS)
and 15.6 ps (FF), which the flow had read as met (run record `top_route_9 <top_route_9.rst>`_,
causes read in the tenth session). Changes against top_route_9b:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Commit
     - Change
   * - 8b80a86
     - RTL: tx_sequencer registers each pair's take (seq_taken, credit_taken_q) and applies it a
       cycle later; next_seq and has_credit read the stored value with the registered take
       applied. Proven equal to the earlier form in every cycle by ``make seq-equiv``
       (k-induction, 3 s; fails on its fault case). Bench, coverage and mutants pass on it.
   * - 7b684da
     - flow: the shift-mode sessions time the registers behind clock gates as sign-off does
       (``SHIFT_ICG_TIMED``), and every tlp_* input whose hold slack is under 35 ps after each
       mode's hold repair at global route gets a BUFx2 on its net, up to four rounds
       (``PORT_HOLD_MARGIN``)
   * - 5d2c6be
     - flow: those buffers inside the incremental global route (the first grt_repair crashed in
       detailed_placement on their nets), and none on a port with under 100 ps of setup slack
       (the first run put three on tlp_out_ready and its setup fell to -40.7 ps)

The top was synthesized again (the netlist changed), then every stage ran once from the stage
lines on the sixth-pass partition views, in 9b's configuration otherwise (layer adjustment 0.15,
fourteen threads from the tree on).

Synthesis to global route
-------------------------

.. code-block:: text

   synthesis     50 s; 48 registers more than 9b (the registered takes and the credit flags)
   placement     22:20 to 22:30 (floorplan, scan swap, grid, placement, scan stitch)
   tree stage    trunk 4,150 sinks in 64 taps (widest 51.3 um), no repeater; 816 delay buffers
                 core_clk 12,484 register pins at SS 463.6 to 487.3 ps (skew 23.6), FF 19.2;
                 partition pins 291.3 to 296.1 ps against a target of 290.6 (9b: 445.5 to 467.6,
                 target 271.2: the slowest group's mean, which sets the reference, is 20 ps later)
   global route  6 min 41 s, 1,199,064 um, no overflow in the router's report
   clock rounds  core_clk SS 474.1 to 530.6 ps (skew 56.5; 9b 54.5), FF 279.7 to 320.2 (40.5)
   hold, func    4,662 buffers (boundary 566, domain 1,801, SRAM 81, scan 2,214); then port
                 hold: 1,442 buffers on 525 of the 526 tlp_* inputs (tlp_out_ready kept out
                 by its setup), in four rounds to 33.3 ps
   hold, shift   329 buffers against the shift-mode constraints with the gates timed (12,661
                 registers clocked, 9b's stage: 4,042), then 613 port buffers to 35.0 ps
   design area   55,717 um2 after the functional repair (9b 55,517)

Worst setup at SS on global-route parasitics after repair, by group, in the flow's constraints:

.. code-block:: text

   core_clk      +22.6 ps  tlp_out_ready to u_rx_egress.tlp_out_pair[2] (9b: -62.7 ps, u_port3's
                           txc_level into u_tx_sequencer.next_seq)
                 +39.8 ps  u_port3 to u_tx_ingress.buffer_pair[0], the first path from txc_level
   pclk0         -332.5 ps pipe0_tx_data[0], the PIPE outputs from the ideal edge (review P15)
   hold          +10.7 ps SS, +7.4 ps FF in func; shift mode +10.7 ps SS, +9.4 ps FF

The class-1 path is gone at global route: the take now ends at 32 registers, and txc_level's
first path into the top's logic keeps 39.8 ps.

Placement and routing demand at global route
--------------------------------------------

Drawn by ``scripts/density_picture.py`` from ``5_1_grt.odb`` (its DEF) and the global route's
guides, as in top_route_8 and top_route_9:

.. code-block:: text

   cells    61,798 standard cells, 9,827 um2, bins of 2 um
   guides   gcell 0.57 um, worst demand 1.54 of capacity, 1,214 gcells over capacity (9b 1,163)

.. image:: fte_top_cells_top_route_10_grt.png

.. image:: fte_top_demand_top_route_10_grt.png

Detailed route
--------------

From ``5_1_grt.odb`` with the stage of commit a660c29 (the core_clk trunk drawn at each layer's
width with double spacing), fourteen threads, from 23:48 to 01:26:

.. code-block:: text

   violations    36,537 / 6,564 / 4,797 / 245 / 81 / 1 / 1 / 0 after each iteration
                 (9b: 37,404 / 7,014 / 4,979 / 183 / 2 / 1 / 1 / 0)
   time          1 h 34 min 46 s, 19.0 CPU hours, peak 31.4 GB (9b 1 h 14 min, 15.2 CPU hours);
                 the first iteration shared the machine with a 3-thread router trial for 25 min
   antennas      0
   design area   55,786 um2, 55%

After the route
---------------

The post-route stages (extraction, slew flavors, setup flavors, hold flavors in both modes,
final, GDS) ran from the stage lines from 01:26 to 01:44. Flow figures on the extracted
parasitics:

.. code-block:: text

   slew stage    18 drivers to a faster flavor, 6 pins over their limit left
   setup stage   71 cells to another flavor; worst by group at SS: core_clk -57.8 ps before,
                 +7.6 ps after (9b: -97.7 after), pclk0 -284.9 (PIPE outputs from the ideal edge)
   hold stage    79 cells to another flavor; functional hold SS +15.8 ps, FF -3.0 ps on 4
                 endpoints (-6.5 ps in all; 9b -4.2 on 7); shift mode the same at FF
   core_clk      top registers SS 466.3 to 523.7 ps (skew 57.4), FF 283.1 to 324.6 (41.5)
   hold buffers  7,046, 5.24% of 9,805 um2 of standard cells (own check): domain 1.34, SRAM
                 0.06, boundary 1.49, scan shift 2.35 (top_route_8 6.59%)

Flat own checks
---------------

``make checks-flat-timing`` and ``make checks-clock-tree`` on the final netlists and parasitics
with the sixth-pass partition, every corner and mode:

.. code-block:: text

   flat_timing   FAIL: func SS setup -77.6 ps, scan_in[2] into u_port0's first scan flop in
                 functional mode: the top's hold repair put 14 hold buffers on that pclk chain's
                 scan input, whose budget the flow counts from the ideal pclk edge (as the
                 PIPE inputs'), so the flat path is 514 ps long; func FF hold -3.0 ps (the
                 flow's 4 endpoints); shift hold SS -44.4, TT -28.7, FF -22.0 ps at scan_in[0]
                 and the tlp_in_data inputs against the flat mean, which takes in the
                 partitions' registers that the shift-mode tree clocks earlier (the input
                 budget there starts at 527.7 ps, the top's registers capture at about 695 ps)
                 PIPE: inputs setup +304.7, hold +47.5 ps; outputs +159.9, +134.4 ps at SS
   clock_tree    FAIL: core_clk func SS registers 502.3 to 600.0 ps (skew 97.7, within both
                 limits), 135.3 ps with the reorder macros' clock pins (earliest 464.7 ps at
                 u_reorder_ram2's wclk); TT skew 104.9 with the macros, 79.0 without; shift
                 mode SS insertion 760.0 ps (core_clk) and 614.1 ps (pclk0); pclk func skew
                 36.2 ps, insertion within 600

The routed-database ECO stage on a copy (stopped)
-------------------------------------------------

``flow/scripts/eco_route.tcl`` (commit a21cdeb: guides taken off every net that keeps its wires)
ran on a copy of the hold stage's database at the lowest priority beside the sign-off run, from
01:44, and was stopped at 02:49 so that the sign-off could finish; its first iteration had read
no violation at 10% of the die. Run again on an idle machine in the eleventh session (fourteen
threads, from 03:46), it read 2,187 violations after its first iteration (22 min 20 s: M2
spacing 1,458, M1 spacing 616, shorts 65) and still 2,108 at 80% of its second, and was stopped
(section below).

Sign-off
--------

The partition's sign-off was run again first (``signoff run signoff/fte_port.toml --record``,
four jobs, 22 min): the top's ``levels`` check had found it older than rtl/tx_sequencer.sv.
SIGNOFF PASS with the same figures (setup +6.9 ps, hold +0.14 ps).

``signoff run signoff/fte_top.toml --record`` (signoff 1.6d, ten jobs, from 01:44 to 03:03, with
the flat checks and, at the lowest priority, the ECO trial beside it), at the checkout of commit
da56ece:

.. code-block:: text

   verdict       SIGNOFF FAIL: 25 passed; failed: ir; open: slack, clocks, electrical
   ir            both rails within the limit; failed only on the pending row fte_top:ir, which
                 nothing failed under ("remove the row"): dropped
   slack         setup inside the top met at SS, TT and FF in both modes (9b: -97.7 ps on 223);
                 output_setup/func SS -284.5 ps on 326 of 1,110, TT -37.1 ps on 1 (PIPE, tool);
                 hold/func SS -322.4 (528), TT -253.4 (528), FF -215.2 ps (532: 528 PIPE inputs and
                 4 write-data inputs of u_reorder_ram4, -3.0 ps at worst); hold/shift met at SS
                 and TT (9b: -20.0 and -15.2), FF -3.0 ps on the same 4 macro inputs (9b: -15.6 on
                 397 at the stream inputs)
   worst inside  +7.6 ps u_tx_ingress.from_buffer to u_tx_spray.g_port[2].data[201]; +11.7 ps
                 u_rx_merge.stored_valid[2] to cell_seq[11]; +14.7 ps u_credit_return.stage_tail
                 to crd_tx_head[15] (func SS, setup, the top's own paths)
   electrical    slew over 0.32 ns on 6 pins at SS, 4 at TT and FF: credit_taken_q[1]/SI 0.440,
                 u_port2/txc_data[214] 0.413, u_top_csr.lost_step[7]/D 0.385 ns, three within 7 ps
   clocks        clock-pin slew 71.2 ps at TT on 2 of 12,661 pins (u_tx_spray.g_port[0].tag[8])
   passed        lock, size, design, structure, equiv, bench, coverage, rtl, gatesim, lvs,
                 mutants (29 of 30, 17 of 20), crossings, placement, power, drc, grid,
                 parasitics, corners, macros, constrained, exceptions, sdc, routing, levels, goals
   figures       synth_cells 44,207; cell area 9,827.4 um2; wire 1,050,800 um; power 246.5 mW

Own checks on the same layout (``make checks-*`` one by one; ``make checks`` as a whole did not
run, and the four-state check and routed scan shift are below):

.. code-block:: text

   flat_timing        FAIL (section above)
   clock_tree         FAIL (section above)
   cell_mix           PASS: top 61,286 standard cells, SLVT 6.5%; partition 5.4%
   hold_share         PASS: top 5.24%, partition 2.38%
   floorplan          FAIL at the top: u_core_reset.stage1 and stage2, consecutive in scan
                      chain 0 as required, stand 68 um apart with repeaters and an inverter between
                      them, which the check does not read as first and second stage; utilization
                      52.5% placed, 54.5% routed; the partition passes
   shift_unselected   PASS
   tool_rows          FAIL: 4 endpoints off the pclk ports, the u_reorder_ram4 write-data inputs at
                      FF (-3.0 ps); all others under the two 'tool:' rows are pclk port paths

Against top_route_9b, the class-1 setup misses and the stream-input hold misses are gone at
sign-off. What is left inside the top is 3.0 ps of hold at one macro's inputs, 6 slow pins and
2 slow clock pins, which the ECO stage is for. Every failing item but ir stands on the pending
list; with the IR row out (this commit) the verdict would read OPEN, but the run was not repeated
to show it.

Four-state check and routed scan shift
--------------------------------------

``make x-check`` passed (34,362 samples, none unknown). ``make scan-shift-final`` was stopped
three minutes in: its prerequisites are the levels' final databases, and make, finding the
partition's synthesis older than rtl/tx_sequencer.sv (every RTL file is a prerequisite of each
level's synthesis, although the partition does not hold the sequencer), began to rebuild the
partition in the kept build folder. It had rewritten the partition's synthesis, floorplan, scan
swap, grid, first placement and scan stitch when it was stopped in global placement; each of
those files is byte-identical to the one that the fifth pass made and the sixth pass built on
(compared with ``cmp``), and nothing from placement on (3_3_place_gp.odb to 6_final, the views,
the LEF) was touched. The routed scan shift did not run on this pass.

The routed-database ECO: top_route_10e
--------------------------------------

The eleventh session ran the ECO stage to the end on top_route_10's hold-stage database, first as
committed (a21cdeb) and then with netlist edits for four of the sign-off's and own checks' misses,
each read from the layout first. The result, top_route_10e, is top_route_10 with the ECO stage
in the chain (``FINAL_SOURCE_fte_top := 5_6_eco_route.odb``).

Causes read on top_route_10's final database before the run:

.. code-block:: text

   scan_out[2]    the -59.1 ps setup endpoint of the trial: a pclk chain's scan output in the
                  functional mode, its budget counted from the ideal pclk edge in the flow (flat
                  timing: +376.8 ps); the repair chased it like a PIPE port
   scan_in[2]     port (246.8, 1.1) to u_port0's scan_in pin (5.6, 101.5) through 14 cells: the
                  port buffer, 3 placer repeaters and 10 hold buffers; flat func hold on the four
                  pclk chains' scan inputs 255.6 / 207.1 / 198.1 / 184.3 ps at FF, setup -77.6 /
                  +40.6 / +66.1 / +146.5 ps at SS
   scan clock     in shift mode the scan clock reaches the core_clk root multiplexer 140.7 ps after
                  the port at SS: the port buffer (BUFx2) drives four loads, the next BUFx2 drives
                  the core_clk multiplexer beside it and the pclk0 and pclk1 multiplexers 95 um away;
                  the pclk2 multiplexer's input sees 75.7 ps, pclk0's and pclk1's 167.4 ps
   clock slew     u_tx_spray.g_port[0].tag[8] and [17] (x = 306.6 and 294.2 um) and tag[16]
                  (x = 178.4 um) on one net of the clock slew stage's BUFx12f at x = 254.6 um: the
                  only register clock net whose sinks span over 100 um (131.2 um; the next, 82 um)
   synchronizer   u_core_reset.stage1 at x = 328.2 um, stage2 at 260.6 um in the same row; stage1's
                  QN drives a BUFx12f 46 um below it, which drives a second buffer, then the
                  inverter into stage2's D

Edits (``flow/scripts/eco_edits.tcl``, chosen in flow/fte_top/config.mk) and the ECO sessions,
from the stage lines at commit 582ace0's scripts on the hold stage's database:

.. code-block:: text

   edit step     scan_in[2], [5], [8]: 11 hold buffers each taken out; scan_in[11]: 4 (the port
                 buffers and placer repeaters stay); u_core_clock_mux's scan input onto the
                 port buffer's net, port buffer BUFx2 to BUFx6f; the tag clock net split at a
                 115.9 um gap (2 sinks stay, 1 on a copy of its BUFx12f); u_core_reset.stage1
                 beside stage2, 2 buffers taken out after it (its QN now drives the inverter
                 into stage2's D), onto stage2's clock net; 23 nets listed to route again
   shift step    23 hold buffers (scan); flow shift hold at FF -3.0 to +4.1 ps
   route step    pclk chains' scan ports hidden with the PIPE ports: setup at SS +7.6 ps before
                 repair (the trial's -59.1 was scan_out[2]); repair_design 4 buffers on 9 nets,
                 1 flavor for setup (+11.7 ps), 9 hold buffers (domain 6, SRAM 1, boundary 1,
                 scan 1); 41 cells new, resized or moved, legalized alone (largest move 12.4 um)
   route         every signal wire taken off, the global route's guides kept, 70 nets of the
                 earlier sessions marked changed, guides made for 11 local nets of the shift
                 step's buffers; detailed route 36,970 / 6,461 / 5,026 / 193 / 6 / 1 / 1 / 0
                 after each iteration, 1 h 56 min on fourteen threads (23.4 CPU hours, peak
                 33.7 GB), 0 antenna violations, wire 1,050,304 um (top_route_10 1,050,800)
   after route   flow, extracted: setup +7.1 ps at SS, hold +4.6 ps at FF (the PIPE and pclk
                 scan ports hidden); final stage and GDS 08:52 to 08:57
   hold buffers  7,061, 5.25% of 9,805 um2: domain 1.35, SRAM 0.06, boundary 1.48, scan 2.37

Two runs before this one failed and are kept in the record. The first full run (from 04:36,
1 h 56 min of detailed route to 0 violations) stopped at the routed check with unrouted nets and
saved nothing: the nets that the edit and shift steps had changed in sessions of their own were
not changed in the eyes of the route step's incremental global route, so they kept the guides
of their old pins, or none. The stage now marks them changed, makes guides for the local nets
that the incremental global route still leaves without one, stops before detailed route on any
net with neither wires nor guides (which caught the 11 local nets in the next try, 7 min in),
and saves the database before it reports unrouted nets.

Checks on top_route_10e, with the sixth-pass partition, at the checkout of commit 31eb3b7 with
build/flow/fte_top made top_route_10e (top_route_10's stages up to the hold stage, then the ECO
stage's files):

.. code-block:: text

   flat_timing   FAIL: func SS setup -27.7 ps, u_port0's txc_level (read-gray synchronizer to
                 output939, 57 um of wire, then a BUFx2 at the top with 224.6 ps on its long
                 input net) into u_tx_sequencer.seq_taken[14]; launch 540.9 ps, capture 459.9
                 ps. top_route_10 read -21.9 ps on the same paths (u_tx_ingress.buffer_pair[0]
                 and seq_taken, re-measured this session), hidden there behind the scan input's
                 -77.6; shift hold SS -1.8, TT -8.8, FF -11.8 ps inside u_port1, the D pin of
                 u_csr.read_hold[1] from request_addr[0] (a crossing whose D pin scan_en leaves
                 unselected in shift mode, not on the partition's shift-mode exception list),
                 5 paths at FF, the next u_csr.cfg_replay_timeout[8] -8.3 ps
                 passed items: func hold SS +16.3, TT +7.5, FF +0.1 ps (top_route_10 -3.0 at
                 FF); pclk chains' scan inputs setup +269.7 ps, hold +79.7 ps at FF (-77.6 and
                 +184.3); PIPE inputs setup +304.3 ps, hold +47.5 ps at SS, +6.2 ps func FF;
                 PIPE outputs +159.9, +134.4 ps; shift-mode PIPE inputs hold +23.5 ps SS, +7.8 TT,
                 -0.4 ps FF (top_route_10: +54.5, +27.1, +12.4)
   clock_tree    PASS (the limits as the specification now states them): core_clk func SS
                 registers 502.1 to 598.4 ps (skew 96.3), macro clock pins up to 38.0 ps ahead
                 of the earliest register; TT skew 77.8, FF 69.0; shift mode SS core_clk
                 insertion 634.7 ps (top_route_10 760.0), the five trees' registers 367.7 to
                 634.7 ps (spread 267.0; top_route_10 351.6)
   scan shift    PASS on both routed levels (14 chains at the top, pattern out intact), the
                 first routed scan shift since top_route_8 (scripts/scan_shift.sh with the
                 final databases and netlists, as ``make scan-shift-final`` runs it; make itself
                 was not used, since flow/fte_top/config.mk changed and make would build the
                 top again)
   own checks    floorplan PASS (u_core_reset's stages now side by side; top 52.5% placed, 54.5%
                 routed), hold_share PASS (5.25%), cell_mix PASS (61,284 standard cells, SLVT
                 6.5%), shift_unselected PASS

``signoff run signoff/fte_top.toml --only slack,clocks,electrical,sdc,constrained,exceptions,corners,parasitics,placement,ir,equiv -j 8 --out build/signoff/fte_top_r10e``
(signoff 1.6d, from 09:03, no sign-off verdict by its nature; DRC, LVS, routing and the function
groups did not run on this layout):

.. code-block:: text

   slack         setup/func and setup/shift met at SS, TT and FF; hold/shift met at every corner
                 (nothing fails under its pending row, which the run asks to remove: removed);
                 the 4 u_reorder_ram4 write-data inputs (-3.0 ps at FF before) pass by the
                 counts below and in flat timing (functional hold +0.1 ps at FF); 'tool:' items: output_setup/func SS -284.7 ps
                 on 326 of 1,110, TT -37.2 ps on 1; hold/func SS -322.6, TT -253.5, FF -215.3 ps
                 on 532 each (top_route_10: 528 at SS and TT, 532 at FF with the 4 macro
                 inputs); the 4 beyond the 528 PIPE inputs are by reasoning the pclk chains'
                 scan inputs, whose hold buffers the ECO took out (flat hold on them +79.7 ps
                 at FF); not listed, since the listing check did not run (below)
   electrical    OPEN: slew over 0.32 ns on 13 pins at SS, 6 at TT and FF, worst
                 credit_taken_q[1]/SI 0.419 ns, u_port2/txc_data[214] 0.381 ns (top_route_10: 6
                 pins, 0.440 ns). The route step's repair_design ran on wire-load estimates
                 (EST-0027) and repaired 9 other nets
   passed        equiv, placement, parasitics, corners
   not finished  clocks, sdc, constrained, exceptions, ir: the run was in its audit sessions, one
                 mode and corner at a time (func SS took about 12 min), at 10:01, 58 min in, and
                 the stop that lands this record ends it; so the clock-pin slew of the split tag
                 net, the IR drop after the full route and the 'tool:' row listing (which reads
                 the run's report.json, not yet written) are not measured on top_route_10e

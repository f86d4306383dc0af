Top, twelfth pass: the committed flow on port_route_10 (not finished)
=====================================================================

Reason: top_route_11 does not sign off, its ECO stage (top_route_11e) did not finish, and the
levels item needs a partition that signs off, which port_route_10 now is. This pass runs the
committed flow of the top from synthesis: RTL of 352a004, flow of 52d38fd, fourteen threads from
the tree stage on, build folder empty at the start.

How it was run
--------------

The top's stages from its floorplan to its detailed route read partition views written from
port_route_10's global route (``make flow-views-early-port``, then ``make
TOP_PORT_VIEWS=build/flow/fte_port_early build/flow/fte_top/5_2_route.odb``), so that the top was
placed while the partition was routed. The abstract of those views is byte for byte port_route_10's
routed one, so the partition's obstructions and pins under the top do not change. Their timing
came from placement parasitics. The stages after the detailed route read port_route_10's routed
views (``make -o build/flow/fte_top/5_2_route.odb ...``).

Flow figures
------------

SS unless named; the flow's constraints, ps.

.. code-block:: text

   synthesis     44,799 cells
   placement     53,754 um2 design area, 53% utilization
   global route  core_clk SS 437.1 to 539.5 (skew 102.4), FF 258.8 to 333.9 (75.1)
   hold, func    4,237 buffers (scan 1,869, domain 1,635, boundary 665, SRAM 68), then 1,793
                 port buffers on tlp_* inputs
   hold, shift   209 buffers, then 2 port buffers; shift hold +24.0 / +9.3 (SS / FF)
   detailed route 35,909, 6,982, 4,886, 208, 4, 1, 1, then 0 violations; 1 h 45 min on
                 fourteen threads (19.3 CPU hours, peak 32.4 GB)
   slew stage    36 pins over, 9 drivers one flavor faster, 28 pins left
   setup stage   core_clk -43.4 before, -4.7 after the first round, +2.9 after the second;
                 75 cells faster (45 R to L, 25 L to SL, 5 R to SL)
   hold stage    32 cells slower; hold +21.3 / +3.1 in both modes (FF -1.8 before)
   final         from the hold stage; setup SS core_clk +2.9 (the pclk groups are the PIPE
                 ports, timed from the ideal edge, -322.5), hold +21.3 / +3.1
   hold buffers  6,241, 4.68% of 9,729 um2 (domain 1.34, SRAM 0.05, boundary 1.87, scan 1.41)

Result
------

The ECO stage (``5_6_eco_route``, with its whole route of about two hours) would not have ended
before this session had to land, so the final stage read the hold stage's database, as in
top_route_11 (the final and GDS commands of ``make -o build/flow/fte_top/5_2_route.odb
FINAL_SOURCE_fte_top=5_5_eco_hold.odb flow-final-top``, run directly). The ECO stage was started
and stopped in its shift step; it runs from ``5_5_eco_hold.odb``.

``signoff run signoff/fte_top.toml --record -j 10`` (signoff 1.6d) on this layout with
port_route_10's views and GDS, at the checkout of commit 02daf2f, 1 h 39 min:

.. code-block:: text

   SIGNOFF FAIL fte_top: 25 passed; failed: macros, slack, clocks; open: electrical
   OPEN  electrical  slew over 0.32 ns on 27 pins at SS and FF, 18 at TT, both modes: worst
                     place12893/A 0.3411 ns, then about 25 AND2 inputs on net12361 (0.3287 ns),
                     which one BUFx6f SLVT drives to 66 loads
   FAIL  slack       only the 'tool:' rows (PIPE outputs -322.1 ps at SS on 403 of 1,110 and
                     -68.8 ps at TT on 8; PIPE inputs' hold -314.8 ps SS, -246.7 TT, -209.4 FF
                     on 532), and two pending rows with nothing left under them: core_clk setup
                     inside the top and the shift-mode output hold are met
   FAIL  clocks      only a pending row with nothing left under it: clock-pin slew at TT met
   FAIL  macros      only a pending row with nothing left under it: the partition LEF matches
   PASS  bench, coverage, mutants, gatesim, equiv, crossings, rtl, placement, corners,
         parasitics, power, drc, lvs, grid, exceptions, constrained, sdc, ir
   PASS  routing (0 violations, 0 opens), levels (the partition's run reads PASS)
   figures: setup +2.9 ps inside the top at SS (u_port3/txc_ready to u_tx_ingress), shift
            hold +3.1 ps at FF, IR 1.19% VDD and 1.57% VSS, 245.0 mW, 61,423 placed cells

The four rows with nothing under them were removed from the pending list after this run.

Own checks on both routed levels (``make checks-flat-timing`` and the others, then
``scripts/scan_shift.sh`` on both final netlists):

.. code-block:: text

   flat_timing       FAIL: func SS setup -18.0 ps (u_port3's txc_ready into u_tx_ingress and
                     u_tx_sequencer), shift hold -21.2 ps SS, -17.0 TT, -19.0 FF (tlp_in_data
                     into u_tx_ingress, and scan_in[0] into u_rx_egress); PIPE paths met
   clock_tree        FAIL: core_clk register skew 135.9 ps at SS (462.2 to 598.1 ps, the latest
                     in u_port3), 104.6 ps at TT, against 100; pclk skew 35.6 ps in each partition
   cell_mix, hold_share (4.68%), floorplan, shift_unselected   PASS
   scan shift        SCAN PASS on both routed levels
   tool_rows         PASS: every endpoint under the 'tool:' rows is a pclk port path (403 PIPE
                     outputs at SS, 532 inputs at each corner)

What failed, and why: the slew misses and the shift-mode hold misses are what the ECO stage
buffers, and it did not run on this layout. Flat timing reads the ``txc_ready`` paths at -18.0 ps, where
sign-off on the partition views finds no setup miss inside the top, and the views give
``txc_ready`` up to 9.4 ps early (run record port_route_10). The ECO stage's 30 ps setup margin
is meant for that difference. The core_clk skew in flat
timing is new against top_route_11 (90.6 ps): the top's tree was balanced on the early views'
clock latency, and the latest registers are u_port3's. The cause was not read further. Nothing of
this pass is signed off.

.. image:: fte_top_routed_top_route_12.png

Partition, tenth pass: the full flow with the routed ECO stage and a flavor pass after it
========================================================================================

Reason: port_route_9 left slew over 0.32 ns on five read-multiplexer nets, and the routed ECO
stage that mends them (run record `port_route_9e <port_route_9e.rst>`_) cost 16.4 ps of setup
when it routed the partition again. This pass runs the committed flow from synthesis, with the
flavor stages run a second time on the ECO stage's routed database (commit 52d38fd). RTL of
352a004, flow of 52d38fd, eight threads, build folder empty at the start.

What changed in the flow
------------------------

The slew, setup and hold flavor stages (``flow/scripts/eco_vt.tcl``, ``eco_setup.tcl`` and
``eco_hold.tcl``) take their input database, parasitics and result by name. After the ECO stage
(``5_6_eco_route.odb``) they run once more on its database and the parasitics it extracted
(``5_7_eco_vt``, ``5_7_eco_setup``, ``5_7_eco_flavor``). A flavor keeps a cell's layout, so no
wire changes and the extracted parasitics stay valid. The setup pass takes in every path within
5 ps of a miss, and the slew pass aims 3% under the limit. The final stage reads
``5_7_eco_flavor.odb``.

Flow figures
------------

SS unless named; the flow's constraints, ps. Synthesis to the hold stage repeats port_route_9
exactly, as it should from the same RTL and flow at the same thread count.

.. code-block:: text

   global route    overflow 0; before repair setup +9.5, hold -53.4 / -48.0 (SS / FF)
   detailed route  11,437 violations after the first iteration, then 1,869, 1,420, 102, 43,
                   22, 22, 0 (33 min on eight threads)
   slew stage      28 pins over, 19 drivers one flavor faster, 24 pins left
   setup stage     +4.3, no cell moved
   hold stage      37 cells from L to R; hold +12.5 / +3.0, shift mode +23.0 / +3.1
   ECO stage       8 repeaters (BUFx6f) on the read-multiplexer nets, txc_data[68], [94] and
                   net17; repaired +4.8 / hold +12.5, +3.0; 33 cells new, resized or moved
                   whole route from the global route: 11,396, 1,937, 1,555, 173, 22, 16, 16,
                   then 0 violations (43 min on eight threads, peak 13.2 GB)
                   after extraction: setup -16.4 (pclk, 7 endpoints), hold +14.3 / +2.3
   flavor pass     slew: 0 pins over (3% margin), nothing moved
                   setup: 14 cells faster (9 R to L, 5 L to SL); pclk -16.4 to +22.7, core_clk +5.5
                   hold: 26 cells L to R; hold +14.3 / +3.1, shift mode +24.3 / +3.1
   final           setup +5.5, hold +14.3 / +3.1
   hold buffers    1,717, 2.67% of 4,695 um2 (domain 0.85, SRAM 0.00, boundary 1.46, scan 0.36)

The abstract written from the final database (``fte_port.lef``) is byte for byte the one written
from this pass's global route (``build/flow/fte_port_early``), on which the top's pass
top_route_12 was placed.

Result
------

``signoff run signoff/fte_port.toml --record -j 4`` (signoff 1.6d) on this pass's routed database,
at the checkout of commit 5ba93a3, 31 min beside the top's detailed route:

.. code-block:: text

   SIGNOFF PASS fte_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   setup/func/SS          +20.5 ps   txc_valid to u_tx_fifo.level_table[14]
   output_setup/func/SS   +13.9 ps   read pointer synchronizer to txc_level[0] (derived 750 ps budget)
   hold/func/FF           +3.1 ps    u_tx.pipe_tx_data[58] to u_replay_ram0 wd_in[58]
   hold/func/TT           +7.2 ps    scan hop inside u_tx.g_stage[0]
   slew/func/SS           0 pins over, worst 0.3027 ns at u_tx.g_stage[1].tag[23]/D
   power                  27.0 mW; IR, DRC, LVS, routing, bench, gatesim, mutants, coverage pass

A first run of the same command, stopped after 11 minutes, failed the electrical group only on
the pending row of port_route_9's slew, which had nothing left under it; the row was removed
(commit 5ba93a3) and the command run again in full.

Hand-off views (``make handoff HANDOFF_LEVELS=fte_port RUN=port_route_10``, then
``make handoff-check HANDOFF_LEVELS=fte_port``): the LEF's 966 signal pins match the frozen
positions (views_lef PASS). views_liberty fails: the clock-to-output of ``txc_ready`` is 7.4 ps
(SS), 8.6 ps (TT) and 9.4 ps (FF) earlier in the view than in the routed partition, against the
check's 5 ps. Setup, hold and clock latency agree to 0.00 ps. The views were not changed, so the
top reads ``txc_ready`` up to 9.4 ps early through them, and flat timing stands in for it.

.. image:: fte_port_routed_port_route_10.png

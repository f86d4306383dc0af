Partition, eighth pass: the second attempt at the level's derived budget, on the current RTL
============================================================================================

Reason: the partition's RTL changed for the tunnel epoch protocol (review P22: a new input pin,
``crd_epoch_echoed``, and the reset hold, echo report and phase id in ``port_link``), and
port_route_7, the first attempt at the derived 750 ps budget on ``txc_level`` and
``link_up_core``, missed it by 0.15 ps at sign-off and lost 10.6 ps on pclk paths from the
transmit FIFO's read slot into the CRC (run record `port_route_7 <port_route_7.rst>`_). This pass
is the second attempt. RTL and flow are those of commit 55bbc11 with the partition sources of
44109f0 (the top's later ``tunnel_epoch`` commits do not touch the partition); every stage from
synthesis, eight threads.

Causes and fixes
----------------

* Read slot. In port_route_7 the slot register (SDFHx1, 114 ps clock to output) drove the select
  of the 283-bit read multiplexer through a BUFx10 and a BUFx5 of 70 and 52 loads, 254 ps before
  the multiplexer's first gate. Each quarter of the entry now has its own slot register, each
  counting on its own so that synthesis keeps it, and the bench asserts that the copies agree
  (commit a49ea2b). The read-slot paths are gone from the worst paths: the worst pclk path into
  the CRC after the tree's repair reads +259.8 ps.
* The level's launch registers. In this placement the read pointer's synchronizer outputs sat on a
  leaf 9.6 ps later than the mean clock arrival, and after the tree's repair ``txc_level[1]``
  missed by 8.2 ps at SS through seven cells already on SLVT, so no sizing or flavor was left.
  The tree-repair stage now moves them to a BUFx4f of their own on the leaf driver's input net
  (``flow/scripts/clock_early.tcl``, commit 55bbc11), which clocks them about a leaf buffer
  earlier; sign-off holds registers on port paths within 50 ps of the mean arrival.
* The last picoseconds. The flavor setup stage (``flow/scripts/eco_setup.tcl``) now also runs on
  the routed partition, after the slew stage (commit a49ea2b).
* The new pin ``crd_epoch_echoed`` is placed on a free M5 track of the lower edge (63.036 um)
  from a short hand-written list beside the frozen positions, which the LEF check of the hand-off
  views reads too (commit f15b6f5).

Flow figures
------------

SS unless named; the flow's constraints (functional, scan_en free), ps.

.. code-block:: text

   synthesis       25,224 cells
   placement       67 cells of the level group shifted by -40.2 um, -42.9 um; 3 port buffers
                   at their pins; 55% utilization
   tree repair     without the early clock (first run of the stage): txc_level[1] -8.2
                   with it: worst setup +10.7, the level's registers 11.7 ps before the reference
   global route    overflow 0 after the congestion rounds; before repair setup -15.0,
                   hold -45.0 / -35.8 (SS / FF)
                   after repair: setup +2.6 (txc_level[2]), +6.2 (txc_level[1]), hold +15.7 / +3.1
                   1,450 hold buffers (boundary 772, domain 447, scan 231), 59% utilization
   shift-mode hold +23.0 / +4.7 with 65 more buffers (domain 55, boundary 9, scan 1)
   clock trees     core_clk 222.7 to 256.5 (skew 33.8), pclk 208.9 to 261.0 (52.1)
   detailed route  11,660 violations after the first pass, 1,771 after the second, 12 after the
                   eighth, none after the twelfth; about 1 h 25 min on eight threads, beside other
                   jobs
   slew stage      20 pins over the limit; their drivers one flavor faster
   setup stage     core_clk -11.8 before, +0.8 after one cell moved from R to L (eco_setup)
   final           setup +0.8 (txc_level), hold +10.4 / -0.7 (SS / FF, one txc_data input)
                   core_clk 214.9 to 246.9 (skew 32.0), pclk 192.7 to 247.1 (54.4)

At global route the level's worst path runs from the synchronizer output through a BUFx2 that
repair placed to isolate the far loads (18.2 fF, 104.6 ps of slew), an INVx1 on the R flavor, an
OR3, an OA21 and the port buffer: 229 ps after a clock 11.7 ps ahead of the reference.

Result
------

``signoff run signoff/fte_port.toml --record -j 8`` (signoff 1.6d) at the checkout of commit
ca92504, on this pass's routed database, 21 min:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed
     fail slew/func/SS: 20 pins over; worst u_tx.crc_high_beat[63]$_DFF_P_/D 0.5874 ns (at most 0.32)
   FAIL  slack        34 of 36 items passed
     fail output_setup/func/SS: -0.002633 ns, u_tx_fifo.g_pointer_sync[1].u_read_gray_sync.q QN
          to txc_level[1]; 2 of 479 endpoints miss, by 0.002872 ns in all
     fail hold/shift/FF: -0.001128 ns, txc_data[210] to u_tx_fifo.g_row[0].data[210]/D;
          2 of 12679 endpoints miss, by 0.001277 ns in all
   PASS  drc, lvs, routing, equiv, crossings, clocks, sdc, constrained, exceptions, power, ir,
         placement, grid, macros, size, structure, parasitics, corners, design, bench, gatesim,
         coverage, mutants, rtl, goals
   figures: setup_slack_ns=-0.002633 hold_slack_ns=-0.001128 die_area_um2=10862
            cell_area_um2=4691.8 power_mw=26.835 synth_cells=25222
   SIGNOFF FAIL fte_port (not signed off): 25 passed; failed: slack, electrical

The ports' registers lie within 24.5 ps of the mean arrival at every corner (at most 50), IR drop
is 0.24% on each rail (at most 1%), mutants 28 of 30 and 19 of 20, coverage 99.65% of lines and
99.30% of branches.

Hold buffers by what their chains connect (``reports/hold_buffers.txt``):

.. code-block:: text

   class       buffers   area_um2 share_pct
   domain          502      36.60     0.78
   sram              0       0.00     0.00
   boundary        781      56.93     1.21
   scan            232      16.91     0.36
   total          1515     110.44     2.35

.. image:: fte_port_routed_port_route_8.png
   :alt: the eighth pass's routed partition, the replay macro pair on the left and the logic beside and below it

This is the second attempt at the derived budget, and it misses by 2.6 ps: the launch registers
gained about 21 ps of clock, but the level's path took a repair buffer on the synchronizer's output
and an R-flavor inverter, and the setup stage moved only the inverter (to L). The read-slot fix
holds (+235 ps on those paths). The slew misses are one net whose placement buffer the shifted
group's legalization pushed 70 um from its loads; the hold miss is an input with a 0 ps minimum
delay, 0.7 ps short in the flow already, with no hold stage on the routed partition. Causes for the
third attempt: re-place or re-buffer the cells that the group's shift displaces (port_route_7's
read side had the same cause), keep the synchronizer outputs' far loads off the level's path, and
give the routed partition a hold stage. Nothing of this pass is signed off.

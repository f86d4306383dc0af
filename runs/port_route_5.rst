Partition, fifth pass (trial, not kept): the transmit level from registers, pins frozen for the top
===================================================================================================

The level table came back in the sixth pass, with a partition layout that signs off (run record
`port_route_6 <port_route_6.rst>`_). This pass was tried and not kept: its layouts fail the partition's sign-off, and the RTL change
behind it was reverted (commit 3295fed), so the partition stays at its fourth pass (run record
`port_route_4 <port_route_4.rst>`_, SIGNOFF PASS). The frozen pins and the top's hold stage that
came with it are kept.

Reason: review P17. The top's fourth pass (run record `top_route_4 <top_route_4.rst>`_) missed
setup by 168.4 ps on 274 endpoints, every one from u_port3's ``txc_level``. At SS that level left
the partition 361.6 ps after the ideal edge of its registers (the read pointer's synchronizer, a
Gray-to-binary XOR pair, the subtraction, the core_run gate, a placement buffer and the port
buffer), and the top's spray and sequencer logic took another 751 ps after the pin, against the
570 ps that the partition's budget split leaves it.

Changes
-------

* RTL (commit aa9a7cd, after the freeze, with that reason): ``port_tx_fifo`` registers the level a
  cycle early for each of the eight values that the synchronized read pointer can take, from the
  next values of ``core_run`` and the write pointer; the synchronizer's output then only selects
  one entry. ``txc_level`` is the same in every cycle as before, so the slot loop (P8) keeps its
  length. A bench assertion compares the port with the old formula in every cycle; on a copy of
  the RTL whose table leaves out the Gray conversion it fails in every bench test
  (``transmit fifo level differs from its pointers``), and on the RTL it holds in the bench
  (786 cells per kcycle) and in the depth sweep at depths 3 to 6 (786 at each, assertions built
  in). The four-state reset check passes.
* Constraints (same commit): ``txc_level`` leaves by 250 ps (output delay 750 ps against 600 for
  the other core outputs).
* Flow (commit 54161a3): the partition's pins are frozen where the fourth pass's abstract has
  them (``flow/fte_port/pin_positions.tcl``, written by ``scripts/freeze_pins.py`` from that
  abstract), because the routed top connects to them.

First run: pins placed again
----------------------------

``make -f flow/Makefile flow-final-port flow-views-routed-port`` with the new RTL and budget and
the pins placed by the pin placer as before. The level left at 204.8 ps after the ideal edge at SS
(against 361.6 ps): the synchronizer's register, an XNOR, a NAND, an OA211, an AO21 and the port
buffer. Final stage (flow): setup +4.7 ps at SS, hold +11.2 / -1.8 ps at SS / FF. But the pin
placer, which places the pins after a first placement of the cells, put them elsewhere: the new
abstract differed from the fourth pass's in the position of almost every signal pin (3,724 lines
of difference, the obstructions the same), so the routed top could not take it. That run's
database was kept aside and not signed off.

Second run: pins frozen
-----------------------

The same with the pins frozen (commit 54161a3, eight threads). The abstract came out the same as
the fourth pass's to the line. Figures of the flow's own reports (SS unless named):

.. code-block:: text

   stage                        setup WNS    hold WNS SS / FF    pclk at SS (skew)    core_clk at SS (skew)
   clock tree, repaired         +6.6         -40.9 / -40.8       198 to 250 (51.5)    185 to 230 (45.3)
   global route, repaired       -0.8         +12.6 / -19.0       205 to 290 (84.6)    190 to 241 (51.2)
   shift-mode hold, repaired                 +23.2 / +5.3 (shift mode)
   final, extracted             +5.3         +12.8 / -11.2       187 to 271 (83.6)    182 to 231 (49.0)
   fourth pass, final           +6.4         +16.1 / +1.9        208 to 261 (53)      205 to 251 (47)

Detailed route: 10,819 violations after the first pass, none after the sixth (28 minutes). Design area 6,066
um2 at 58% utilization after routing. Hold buffers (``reports/hold_buffers.txt``), 4,617.95 um2
of standard cells:

.. code-block:: text

   class       buffers   area_um2 share_pct
   domain          463      33.75     0.73
   sram              0       0.00     0.00
   boundary        731      53.29     1.15
   scan            273      19.90     0.43
   total          1467     106.94     2.32

The global route's hold repair stopped at -20.2 ps on ``u_replay.g_prefetch[0].data[65]``'s scan
input after 1,650 rounds (``Unable to repair all hold checks within margin``). The pclk tree's
skew went from 51.5 ps at the clock stage to 84.6 ps once globally routed, at the gated prefetch
leaves beside the replay macros: this layout gives ``g_prefetch[0]`` and ``g_prefetch[2]`` one
gate copy fewer than the fourth pass did (two copies each, against three), so each of their
original gates drives a wider group.

``signoff run signoff/fte_port.toml --record -j 6`` on it (its rows in ``runs/signoff.csv`` were
replaced again when the partition went back to its fourth pass): SIGNOFF FAIL, 25 groups pass (DRC, LVS,
routing, electrical, equivalence, gatesim, crossings, power, IR among them), two fail:

.. code-block:: text

   FAIL  slack   hold/func/FF and hold/shift/FF: -0.011223 ns, u_replay.g_prefetch[0].data[111]
                 QN to g_prefetch[0].data[65] SI; 8 of 12617 endpoints miss, by 0.04594 ns in all
   FAIL  clocks  slew/func/TT and slew/shift/TT: 111.17 ps (at most 60) at
                 u_replay.g_prefetch[2].data[2]/CLK; 24 of 6231 pins over
   figures: synth_cells=25063 setup_slack_ns=0.004525 hold_slack_ns=-0.011223 power_mw=26.784

Both misses have one cause: the capture register's clock comes straight from a prefetch clock
gate (ICGx1) over a long wire, 101 ps of slew at FF and 33.6 ps of wire delay at
``g_prefetch[0].data[65]``, so it arrives 68 ps after its neighbour's. The hold stage of the top
(``flow/scripts/eco_hold.tcl``), tried on this database in a side directory, took the FF hold
from -11.2 to -8.3 ps (36 cells to the R flavor) and could not close it, since the remaining
paths already run through three R-flavor hold buffers.

The top on this partition
-------------------------

The top's stages after detailed route were run again on this partition's views (the abstract was
the same, so top_route_4's routes held): slew stage, flavor stage, the new hold stage, final stage,
GDS. Flow figures, SS unless named:

.. code-block:: text

   core_clk group         -69.1 ps (top_route_4: -168.4); the worst path is now u_port3's
                          link_up_core, 445.7 ps after the partition's clock pin, through the
                          spray enable into u_tx_sequencer.next_seq[35]; txc_level's paths pass
   PIPE outputs           -283.5 ps against the ideal edge (review P15; -232.9 before)
   flavor stage           779 cells moved, worst unchanged
   hold stage             func FF -12.7 to -5.2 ps; shift mode SS -20.4 to -20.0 ps and FF
                          -13.3 to -9.8 ps, at PIPE tx_data outputs (83 endpoints): their
                          port buffers lie on the PIPE outputs' setup misses, so the stage
                          put them back

The top's sign-off on it was started and stopped after 20 minutes when the partition's retry
below failed; it gave no figures.

Retry: smaller gate groups
--------------------------

To give each prefetch gate copy a tighter group, the retry lowered the copy span from 40 to 30 um
(20 gates copied, 60 copies, against 15 and 35), and since the top's limit had moved to
``link_up_core``, that output got the same 250 ps budget; placement was run again from the frozen
pins' first placement. At global route the pclk skew was 65.0 ps (84.6 in the run above) and the
hold repair closed both corners (+7.0 / +2.8 ps), but setup stayed at -43.7 ps at SS on
``txc_level[0]`` (``Unable to repair all setup violations``), the new budget that the second run
had met. The retry was stopped in detailed route.

Decision
--------

Neither run gives a partition that signs off, and a third would not leave time for the top's
sign-off in this session, so commit 3295fed reverts the RTL change and the budget, and the top
goes on with the fourth-pass partition (run record `top_route_5 <top_route_5.rst>`_). What this
pass showed, for the next one: the level table takes about 157 ps off the partition's side of P17;
``link_up_core`` from u_port3 is the next limit, 69 ps short at the top; and the prefetch gates'
copies decide whether the replay side keeps its clock slew and hold at a new placement.

Partition clock tree trials after the third pass
================================================

Trials on ``fte_port`` from the third pass's placed database (``3_place.odb`` of
`port_route_3 <port_route_3.rst>`_, RTL of commit 9449e16), each in a trial folder of its own
with four threads, while the top was routed. They look for the cause of the third pass's open
items, which all lie at the gated replay prefetch and transmit-stage leaves: pclk skew of 128 ps
after extraction, clock-pin slew of 151 ps at TT, one port register 90 ps from the pclk mean,
and hold at FF -35.7 ps. None of the trials is the committed partition; the partition that the
top and the sign-off records use is still the third pass.

Trial Q: clock gate copies in the partition
-------------------------------------------

The top's clock gate copies (``ICG_CLONE_SPAN=40 ICG_CLONE_MIN=8`` in ``flow/scripts/cts.tcl``,
see `top_route_3 <top_route_3.rst>`_) on the partition: 19 gates copied, 43 copies.

.. code-block:: text

   stage                        setup WNS SS   hold WNS SS / FF   pclk latency at SS (skew)
   clock tree (estimate)        -30.6          -79.8 / -66.0      197 to 244 (47)
   global route, repaired       -36.2 (1 ep.)  +14.0 / +3.1       219 to 268 (50)
   final, extracted             -9.2           -73.8 / -81.6      198 to 330 (132)

At global route the tree was as planned, and the one setup miss was the output ``txc_level[1]``.
After extraction whole gate copies arrived 90 ps late: the 18 to 35 registers behind each of
``u_replay.g_prefetch[0..3].u_gate.u_icg_copy1`` and ``u_tx.g_stage[0..1].u_gate_*`` at 314 to
330 ps, against 227 ps for the free pclk registers. Each hangs on a leaf buffer of one branch net,
``clknet_1_0_0_pclk`` (a BUFx12f at 43.7, 28.9 um driving seven leaf buffers), whose two far leaf
buffers below the replay macros saw 251 ps of slew.

The same net read on each stage's database, with global-route parasitics:

.. code-block:: text

   database                         clkbuf_leaf_10_pclk/A slew   arrival
   5_1_grt_func.odb (after repair)  62 ps                        129 ps
   5_1_grt.odb (after shift hold)   303 ps                       209 ps

So the branch was routed well by the functional global route and badly by the shift-mode hold
stage (``flow/scripts/grt_shift_hold.tcl``), which after its repair routed every net again from
nothing and took the branch round the replay macros. Detailed route follows the guides of that
second route. The third pass ran the same stage. Its own databases, read the same way (registers
by clock gate, global-route parasitics), show both causes: without gate copies its latest prefetch
gate groups reached 332 ps at the functional global route, where its free pclk registers reached
at most 304 ps, and two of them reached 427 ps after the shift-mode stage's second route.

Trial R: smaller clusters for the gates
---------------------------------------

Trial Q with the gates' clusters of the register tree's size (``CTS_MACRO_CLUSTER_SIZE=10``,
``CTS_MACRO_CLUSTER_DIAMETER=20`` in place of 4 and 84 um), judged at global route: setup -14.6
ps, hold +17.5 / -0.8 ps, pclk 217 to 267 ps (50 ps), core_clk skew 40.6 ps against 24.6 in trial
Q. It did not touch the cause above and was not taken further.

Trial S: shift-mode hold repair on incremental global route
-----------------------------------------------------------

Trial Q's ``5_1_grt_func.odb`` with a shift-mode hold stage that keeps the functional routes
(``global_route -start_incremental`` before the repair, ``-end_incremental`` after it), so that
only the nets that the repair adds or moves are routed again. The routes are kept in the database
between sessions, which the stage's old comment denied.

.. code-block:: text

   shift-mode hold at global route   +23.9 ps SS, +5.1 ps FF (was -89.4 / -68.6 before repair)
   clkbuf_leaf_10_pclk/A             62 ps of slew, 129 ps arrival (unchanged from the func stage)

Routed on from there with the stages of the third pass (detailed route with four threads,
10,927 violations after the first pass, none after the eighth) and extracted in the final stage:

.. code-block:: text

   stage              setup WNS SS      hold WNS SS / FF   pclk latency at SS (skew)   core_clk (skew)
   final, extracted   -9.5 (1 ep.)      +12.3 / +0.8       202 to 248 (46)              206 to 232 (26)
   third pass         -12.4 (11 ep.)    -6.6 / -35.7       238 to 366 (128)

The one setup miss is the output ``txc_level[1]``, whose last gate stands far from its output
buffer. ``signoff run signoff/fte_port.toml`` on this layout (configuration of commit 7b8ba3a,
from a separate checkout whose build folder held the trial, so its lock check had nothing to
compare and its record check compared against the third pass's figures) gave:

.. code-block:: text

   slack       open: output setup -6.7 ps at SS on txc_level[1], 1 of 479 outputs; hold met
               (worst +0.8 ps at FF)
   clocks      every clock item passed: clock-pin slew, port skew at every corner (the check failed
               only because the third pass's pending row on clocks then covered nothing)
   electrical  open: 16 pins over the 0.32 ns slew limit at SS, worst 0.575 ns at the transmit
               stage's data registers, 23 at FF
   other       23 checks passed, among them routing, DRC, LVS, crossings, equivalence and IR drop;
               cell area 4,673 um2 against 4,544.6 (the gate copies and their buffers), power
               26.91 mW

Both changes go into the flow (``ICG_CLONE_SPAN=40 ICG_CLONE_MIN=8`` for the partition in
``flow/Makefile``, the incremental route in ``flow/scripts/grt_shift_hold.tcl``). The trial ran
with four threads, and the flow pins eight, so the partition's fourth pass through ``make`` is
its own run and not this one.

Left open
---------

The partition's fourth pass through ``make`` with these changes, then the top on its views, since
the top's floorplan reads them. Still open on the trial: ``txc_level[1]`` output setup and the slew
misses at the transmit stage's data registers.

Top, eleventh pass with the routed ECO: started, not finished
=============================================================

Reason: top_route_11's sign-off failed on the partition LEF that it was made with, on setup
(-69.7 ps at SS on 41 endpoints from u_port3's ``txc_ready``), and was open on slew (24 pins) and
a 0.11 ps shift-mode output hold miss, and its ECO stage had not run (run record
`top_route_11 <top_route_11.rst>`_). This pass runs that stage on top_route_11's database up to
its hold stage (``5_5_eco_hold.odb``). It did not reach a routed database in the fifteenth
session; what it found is below. Stage code of commits 184f04c to 1fb9326, fourteen threads.

The partition's abstract
------------------------

The stage has a session of its own (``ECO_ROUTE_STEP=abstract``) that gives each hardened block's
instances a master read from the block's current LEF, by way of a copy under a second name, since
a master keeps the name it was read with, and takes the old library out. On this database:

.. code-block:: text

   fte_port before: 125712 x 86400, 968 pins, obstructions from x 1080 on every layer (the early
                    views' LEF)
   fte_port after:  125712 x 86400, 968 pins, obstructions 0 0 125712 86400 on every layer (4
                    instances)

The partition's abstract takes the whole die on each occupied layer since commit 184f04c, so it
no longer moves with the partition's routing (run record `port_route_9e <port_route_9e.rst>`_).

Edits and shift-mode hold
-------------------------

The edit that took hold buffers off the pclk chains' scan inputs found none on chains 2, 5, 8
and 11 and stopped the stage: the current constraints leave those inputs' functional hold to flat
timing, so the flow no longer buffers them, and the top's configuration no longer asks for the
edit (commit dffd6f0). The other edits: the scan clock's leg to the core_clk multiplexer on a
BUFx6f, no clock net split, the reset synchronizer's first stage beside its second; 8 nets to
route again. The shift-mode session added 20 hold buffers (19 on boundary paths, 1 in-domain);
shift-mode hold at FF went from +0.8 to +4.0 ps on the flow's figures.

The setup misses
----------------

With the flow's repair alone (slew, then setup to a 30 ps margin), the worst setup went from
-69.7 to -62.3 ps at SS, and 41 endpoints still missed; the resizer's rebuffering failed on every
driver of those paths (RSZ-0075, ``makeBufferedNet failed``). That try was stopped before its
route. The worst path, read on the stage's database: ``txc_ready`` leaves u_port3 at 828 ps, four
buffers carry it 197 ps across the top, then an AND5x2 (84 ps), an OR4x2 that drives 25.9 fF of
wire (71 ps, 126 ps of slew), and a BUFx6f at the far end that takes 95 ps for 2.5 fF because its
input is that slow. Moving the capture clocks later does not serve: for the 41 endpoints, hold at
FF at the capture registers has 18.7 to 111.6 ps, and the paths that the same registers launch
have 7.7 to 706 ps of setup (``u_tx_ingress.buffer_pair[1]``: 24.9 ps of hold, 81.3 ps out).

``flow/scripts/setup_isolate.tcl`` (commit f172676) gives each logic gate with over 90 ps of
output slew on the worst path into an endpoint within the setup margin a buffer (BUFx12f, LVT)
beside it, which takes over all its loads. On placement estimates it took the worst from -69.7 to
-40.4 ps (a probe on the stage's database). In the stage, 10 gates were buffered, then the repair
resized 33 cells and the hold step added 16 buffers (13 boundary, 3 in-domain):

.. code-block:: text

   before      setup SS -69.7, FF +226.1; hold SS +17.5, FF +3.2; 41 setup endpoints missing
   slew        16 violations: 8 cells resized, 13 buffers; 1 repeater on net12168
               (guide path 182 um)
   repaired    setup SS +24.9, FF +235.6; hold SS +17.4, FF +4.0; none missing
               (new nets without parasitics, each gate's net with its old wire)

The whole top was then routed again from its global route. The kernel killed that run at 80%
of the router's first iteration (32.5 GB, 26 min in), while the partition's ECO route
(13 to 16 GB) ran beside it on the 47 GB machine. A third start was stopped after eight minutes,
when the partition's sign-off showed that the stage saved its database after extraction, which
takes the router's patches off (run record port_route_9e); the top's stage had the same order.
Commit 1fb9326 saves before extraction and sets the top's slew margin to 25%.

Next
----

The stage runs again alone (about 20 minutes of repair and 1 h 40 min of route on fourteen
threads), then the final stage, the GDS with the partition's current GDS, sign-off with the
partition's current views, the own checks and the hand-off views. Nothing of this pass is signed
off, and top_route_11's figures stand in the README.

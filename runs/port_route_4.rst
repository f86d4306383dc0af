Partition to GDS, fourth pass: clock gate copies and an incremental shift-mode route
====================================================================================

``fte_port`` through ``make -f flow/Makefile flow-final-port flow-views-routed-port`` at commit
55002aa: the RTL of commit 6860ca9 (synthesized again, since that commit changed the FIFO
assertions and with them the netlist's shape), and the stages of that commit, which differ from
the third pass by the clock gate copies (15 gates, 38 copies) and the shift-mode hold stage on
incremental global route (run record `port_clock_trials <port_clock_trials.rst>`_). Eight threads.

.. code-block:: text

   stage                        setup WNS SS   hold WNS SS / FF   pclk at SS (skew)   core_clk at SS (skew)
   clock tree (estimate)        +7.8           -57.9 / -49.8      219 to 263 (44)     202 to 252 (50)
   global route, repaired       +1.4           +18.3 / +3.1       226 to 282 (56)     212 to 261 (49)
   shift-mode hold, repaired                   +18.0 / +4.6
   final, extracted (flow)      +6.4           +16.1 / +1.9       208 to 261 (53)     205 to 251 (47)
   third pass, final            -12.4          -6.6 / -35.7       238 to 366 (128)

Detailed route: 10,672 violations after its first pass, none after its ninth, 43 minutes. Design
area 6,095 um2 at 59% utilization after routing (57.6% in the third pass), so the own floorplan
check's 1.5 points about the 56% of the plan will fail.

Hold buffers of the routed partition (``reports/hold_buffers.txt``), 4,647.19 um2 of standard
cells:

.. code-block:: text

   class       buffers   area_um2 share_pct
   domain          520      37.91     0.82
   sram              0       0.00     0.00
   boundary        853      62.18     1.34
   scan            373      27.19     0.59
   total          1746     127.28     2.74

``signoff run signoff/fte_port.toml`` on this layout (commit 55002aa's configuration): slack
passes in both modes at every corner (worst setup +12.4 ps, hold +0.7 ps), every clock item
passes (clock-pin slew, port skew), and routing, DRC, LVS, IR drop, gatesim, equivalence,
crossings and mutants pass. Open: electrical, 12 pins over the 0.32 ns slew limit at SS (worst
0.356 ns at the enable pins of the transmit rows' clock gate and its copies, which share one
enable net). That first run failed only on the pending rows of the third pass, which covered
nothing here, and on its record check against the third pass's figures; the pending list was
brought to this pass and the run repeated with ``--record``: SIGNOFF OPEN, 26 checks pass, electrical open.

Flavor swap on the routed partition, and sign-off PASS
------------------------------------------------------

The three enable nets are each driven by an AND3x1 to four gate copies across 75 um. Commit
6d707b8 adds ``flow/scripts/eco_vt.tcl`` between detailed route and fill on both levels: it
reads the routed design with its extracted parasitics, moves the driver of every net with a slew
miss one threshold flavor faster (R to L, L to SL; flavors share a layout, so no wire changes),
times again and repeats up to three rounds. It was run on this pass's routed database
(``make -f flow/Makefile flow-final-port flow-views-routed-port``, the partition's earlier stages
held with ``make -o``):

.. code-block:: text

   eco_vt round 1: 12 pins over their slew limit
   eco_vt: _24009_ AND3x1_ASAP7_75t_R -> AND3x1_ASAP7_75t_L
   eco_vt: _24010_ AND3x1_ASAP7_75t_R -> AND3x1_ASAP7_75t_L
   eco_vt: _24012_ AND3x1_ASAP7_75t_R -> AND3x1_ASAP7_75t_L
   eco_vt round 2: 0 pins over their slew limit
   slow   setup wns      6.4   hold wns     16.1      fast   hold wns      1.9   (unchanged)

The stage's first version extracted and then saved the database in the same session. Its
sign-off failed routing (8,044 ``Min_Area`` markers on M2, 2,230 ``Corner_Spacing`` on M3 and
more) and LVS (ten wires and vias of the database missing from the GDS): ``extract_parasitics``
drops the router's patches from the database ('signoff help layout'), and this is also the
signature of the third pass's repair stage (run record `port_route_3 <port_route_3.rst>`_),
whose cause was not found then. Extraction now runs in a session that saves nothing
(``ECO_VT_STEP=extract``), and the swap session reads its SPEF.

``signoff run signoff/fte_port.toml --record`` on the result (commit 6d707b8): **SIGNOFF PASS**,
27 checks, with the same figures as before (setup +12.4 ps, hold +0.7 ps, 25,289 synthesized
cells). The views (slow, typical, fast) were written again from it; they differ from the first
ones in four lines each, and the LEF is the same. The top's fourth pass (run record
`top_route_4 <top_route_4.rst>`_) reads these views.

Commit 4c938bc adds the shift-mode hold exceptions at the partition's crossings (review P19); the
sign-off run again on the same layout with ``--record`` (SIGNOFF PASS, 27 checks, 16 exceptions
over 5,376 endpoints) gave, in ps:

.. code-block:: text

   mode   corner   setup    hold
   func   SS       +12.4    +16.1
   func   TT      +102.2     +7.4
   func   FF      +154.9     +1.9
   shift  SS      +899.2    +16.1
   shift  TT      +928.1     +7.4
   shift  FF      +945.3     +1.9

Top, ninth pass: registered port enables, the grid over the partitions, the core_clk trunk
==========================================================================================

Reason: the top's next pass had to carry four changes made since top_route_8 (run record
`top_route_8 <top_route_8.rst>`_): tx_spray's registered port enables (commit 0577f80), the
grid over the partitions (b28fe3b), the core_clk trunk (5ddc38e) and the shift-mode budgets
(cba41a4); and the issue asks for less detailed-route work, since top_route_8's route alone took
3 h 59 min on fourteen threads after 42,425 violations in its first iteration.

The top was synthesized again (RTL changed), then floorplan, scan swap, grid, placement and the
tree stage ran once (commit cd6130d's configuration, the sixth-pass partition views). From the
tree database on, four variants were judged at global route, each in a build folder of its own,
on the same netlist and floorplan:

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Variant
     - Change against the others
     - Outcome
   * - 9a
     - global-route layer adjustment 0.5 on M2 and 0.35 on M3, 0.15 elsewhere
       (``ROUTING_LAYER_ADJUSTMENTS``)
     - rejected at global route: detours through the channels between partitions
   * - 9b
     - 0.15 on every layer, as in top_route_8
     - routed, see below
   * - 9c
     - placement padding of 2 sites a side in global placement, 1 in legalization
       (``CELL_PAD_IN_SITES_*``), placed and treed again
     - judged at global route
   * - 9d
     - 9c with trunk repeaters every 40 um (``CORE_CLK_TRUNK_SEGMENT``, 100 before)
     - stopped in the global-route stage: trunk latency 83 ps higher, skew no better

Tree stage (9a and 9b share it)
-------------------------------

.. code-block:: text

   trunk      4,100 sinks in 32 taps (widest 50.1 um); edges from the root 78.5, 90.6, 66.7,
              41.2, 26.8, 21.4 um, no repeater at a 100 um segment; 864 delay buffers
   core_clk   12,436 register pins at SS 445.5 to 467.6 ps (skew 22.1), FF skew 23.4;
              partition pins 267.0 to 272.3 ps against a target of 271.2
   reg_clk    SS 259.9 to 269.4 ps
   timing     slow setup -342.8 ps at the tree stage (top_route_8: -297.7)

Global route, variant by variant
--------------------------------

Worst setup slack at SS on global-route parasitics; "before" is the stage's first report, ahead
of any repair; clock figures are over the top's register pins after the clock-slew and balance
rounds.

.. code-block:: text

                           9a (M2 0.5, M3 0.35)   9b (0.15)            9c (padding)         top_route_8
   route time              20 min 51 s            6 min 24 s           7 min 25 s           6 min 12 s
   wirelength              1,271,054 um           1,183,654 um         1,262,340 um         1,220,372 um
   M2/M3/M4 demand         306k/493k/527k         444k/532k/426k       526k/579k/432k       461k/543k/435k
   M5/M6/M7 demand         291k/261k/67k          182k/225k/7k         167k/230k/7k         193k/225k/10k
   setup before repair     -777.4 (TNS -282 ns)   -363.2 (-164 ns)     -480.1 (-216 ns)     -291.4 (-58 ns)
   core_clk SS             527.0 to 649.3         455.5 to 509.9       484.0 to 549.8       486.1 to 574.6
   core_clk skew SS        122.3                  54.5                 65.8                 88.5
   after repair, in core   -282.0                 -62.7                -101.1               +14.7
   hold buffers            5,149 + 479 shift      4,240 + 195 shift    4,410                6,900 + 2,011
   overflow                0                      0                    0                    0

9a. Taking capacity off M2 and M3 moved the guides up as meant (M2 demand -34%, M7 from 0.44% to
4.0%), but the band under the partitions, where the buses turn along the partitions' lower
edges, needs that horizontal capacity. Long nets left it through the 8 um channels between
partitions: the repeater chain of ``u_port3/txc_data[159]`` ran up the channel beside
``u_port2`` to y = 189 um and down again, 610 ps of wire at FF, and its M2 and M3 guides covered
440 um for a net of 155 um. The core_clk trunk's root net took 370 um of M5 and M6 guides for
two edges of 181 um, reached the first-level buffers at 162 ps of slew, and the partitions' clock
pins landed 108 ps after their target (u_port3 at 379.4 ps). The same tree database without the
pairs (9b) read -363.2 ps before repair against 9a's -777.4. Rejected; the top sets no pairs
(commit cc117ee), and ``flow/scripts/layer_adjustments.tcl`` says why.

9b. Against top_route_8 at the same stage: core_clk skew 54.5 ps against 88.5 and insertion
509.9 ps against 574.6, both on global-route parasitics; 4,240 functional and 195 shift-mode hold
buffers against 6,900 and 2,011; 1,163 gcells over their tracks in the demand map against 2,386
(``fte_top_demand_top_route_9b_grt.png``). The worst setup path inside the top, -62.7 ps at SS,
runs from ``u_port3/txc_level[0]`` across the die into ``u_tx_sequencer.next_seq[11]`` through
twelve levels of logic; it is launched from u_port3's clock pin at 313.2 ps (42 ps after its tree
target, 65.8 ps of slew) and captured at 434.0 ps, 41 ps before the registers' mean. The PIPE
outputs read -337.3 ps in the flow, from the ideal pclk edge (review P15).

9c. Padding spread the band and lengthened the nets (wirelength +6.6% against 9b), and it put
more, not less, demand on M2 and M3: setup before repair -480.1 ps with a TNS of -216 ns against
9b's -363.2 and -164 ns, -101.1 ps inside the top after repair (the same u_port3 to next_seq
path) against -62.7, and core_clk skew 65.8 ps against 54.5. Its detailed route was not run, so
its effect on the router's work is not measured; on timing it loses to 9b, which went on.

9d. Repeaters every 40 um put a buffer on each of the first three trunk levels: the registers'
mean rose to 539.6 ps at the tree stage (9b: 456.8) and 558.2 at global route, skew 66.4 ps.
Stopped after the global-route stage's first report.

.. image:: fte_top_cells_top_route_9b_grt.png

.. image:: fte_top_demand_top_route_9b_grt.png

The routed-database ECO stage, tried on top_route_8
---------------------------------------------------

``flow/scripts/eco_route.tcl`` ran on a copy of top_route_8's hold-stage database, six threads.
Its shift step added 52 hold buffers (shift hold SS +18.6, FF +4.0 ps); its route step found
setup -12.2 ps at SS on 4 endpoints before repair (not read further), added 5 slew buffers, resized 12 cells and added 103 hold buffers: 170 cells new,
resized or moved, 350 nets stripped of their wires. Its incremental global route was quick, but
the detailed route assigned tracks to every net of the design again (297,912 vertical wires),
took 71 min for its first iteration and ended it with 8,211 violations, 4,808 of them M1 spacing
and 2,729 M2 spacing, where top_route_8's own route had ended clean. The second iteration was at
8,102 after 20% when it was stopped. The stage is out of the chain until it routes the touched
nets alone; the final stage reads the hold stage's database again (commit cc117ee).

Detailed route of 9b
--------------------

Fourteen threads, from ``5_1_grt.odb``; the machine carried the other variants' global routes
and, for 35 minutes, a CI run beside it.

.. code-block:: text

   iteration          0       1      2      3     4     5     6     7     8     9     10
   violations    38,672   8,184  6,275    872   562   429   408   393   390   372   348
   minutes           18      25     20     12     4     3     3     3     2     3     3

The first iteration took 18 minutes and left 38,672 violations, against top_route_8's 46 minutes
and 42,425 (its route ran beside other work, so the times compare only roughly). From the fifth
iteration on the count fell by a few a round, and the table of the tenth showed what stayed: 366
LEF58_RECTONLY markers on M5 and 3 on M6, 2 M3 spacing and one M4 short. The core_clk trunk's
rule (flow/scripts/clock_trunk.tcl) doubles width and spacing on M5 to M7, and a double-width
wire that ends on a via or on a normal-width wire makes a shape that is not a rectangle, which
the kit forbids on those layers and the router cannot mend by moving wires. The route was
stopped after the eleventh iteration. The detailed-route stage now draws the trunk at each
layer's own width and keeps the double spacing (commit a660c29), while global route still
reserves double width, and the route was started again from the same ``5_1_grt.odb``, with
nothing else on the machine:

.. code-block:: text

   iteration          0       1      2      3     4     5     6     7
   violations    37,404   7,014  4,979    183     2     1     1     0
   minutes           17      24     18     11     2     1     0     1

   total        1 h 14 min on fourteen threads, 15.2 CPU hours, peak 31.4 GB (top_route_8:
                3 h 59 min, 43.4 CPU hours, 33.1 GB)
   antennas     0 nets, 0 pins
   design area  55,532 um2, 54%

With no RECTONLY marker left, the route ended clean in eight iterations. Against top_route_8 the
first iteration's count is 12% lower, and the whole route took about a third of the CPU time:
top_route_8's later iterations fought a residue of a few hundred markers for over an hour.

After the route (9b)
--------------------

The post-route stages of the chain (extraction, slew flavors, setup flavors, hold flavors in
both modes, final, GDS) ran from the stage lines in 16 minutes. Flow figures on the extracted
parasitics:

.. code-block:: text

   slew stage    15 drivers to a faster flavor, 12 pins over their limit left
   setup stage   683 cells to another flavor; worst by group at SS: core_clk -97.7 ps,
                 reg_clk +1,582.0, pclk0 -291.4 (the PIPE outputs from the ideal edge)
   hold stage    229 cells to another flavor; functional hold after it SS +3.7 ps, FF -4.2 ps
                 (7 endpoints, -11.6 ps in all); shift mode SS +20.9, FF +2.3 ps
   core_clk      top registers SS 449.3 to 509.5 ps (skew 60.2), FF 269.0 to 321.2 (52.1)
   reg_clk       SS 271.1 to 301.3 ps

Routing cost the core_clk group 35 ps against global route (-62.7 ps there), where top_route_8
gained: the path from u_port3's txc_level into u_tx_sequencer.next_seq is the class-1 path of
the closure issue, and flavors alone do not mend it.

Flat clock tree of 9b (own check, partial)
------------------------------------------

``scripts/flat_checks.sh clock_tree`` on 9b's final netlist and parasitics with the sixth-pass
partition, functional mode at SS and FF only (TT and shift mode not run this session):

.. code-block:: text

   core_clk SS   19,176 registers 481.8 to 549.4 ps (skew 67.6); with the 16 macros' clock pins
                 432.8 to 549.4 ps (skew 116.6, earliest u_reorder_ram0's wclk)
   core_clk FF   registers 289.6 to 345.6 ps (skew 56.0); with the macros 79.5
   pclk SS       each partition's 4,466 registers skew 67.8 to 67.9 ps, insertion up to 487.1 ps
   verdict       FAIL: core_clk skew 116.6 ps over 100 at SS, counted over every clock pin

top_route_8 read 386.9 to 597.6 ps (skew 210.7) over the same pins at SS. The registers now meet
both the 600 ps insertion and the 100 ps skew; what the check fails on is the reorder macros'
clock pins, which the trunk clocks about 50 ps ahead of their launching registers on purpose
(hold on the macros' inputs, run record top_route_8). Whether the skew figure of the requirement
takes in those pins is for the specification to state; until it does, the check counts them and
fails.

Sign-off of 9b, slack only
--------------------------

``signoff run`` with ``--only slack`` (signoff 1.6d, fourteen jobs) on 9b's final layout, with a
copy of the top's configuration that names 9b's build folder. SIGNOFF FAIL; the other groups
were not run.

.. code-block:: text

   setup/func/SS         -97.7 ps, u_port3/txc_level[0] to u_tx_sequencer.next_seq[23]; 223 of
                         27,949 endpoints
   output_setup/func     SS -291.0 ps (395 of 1,110), TT -42.2 ps (2): PIPE outputs, ideal edge
   hold/func             SS -329.1, TT -258.6, FF -219.8 ps: PIPE inputs, ideal edge
   hold/shift            SS -20.0 ps (37), TT -15.2 (65), FF -15.6 (397): tlp_in_data[161] to
                         u_tx_ingress.pin_data[161], a core stream input in shift mode
   met                   setup at TT and FF and in shift mode; the hold/func counts hold more
                         endpoints than the 528 PIPE inputs (530 at TT, 547 at FF), not listed

Against top_route_8's partial sign-off, setup inside the top went from met to -97.7 ps, and
shift-mode hold from met to -20.0 ps at the stream inputs; the cause of the hold miss was not
read, and the tool rows' endpoints were not listed for 9b.

Causes read on 9b in the tenth session
--------------------------------------

Setup (-97.7 ps): every one of the 223 endpoints starts at u_port3's ``txc_level`` and ends in
the cone of tx_spray's take decision: ``u_tx_sequencer.next_seq`` (149), ``credit`` (51),
``has_credit`` (15), and ``u_tx_ingress`` and ``u_tx_spray`` registers (8). On the final
database the level leaves u_port3's pin at x = 437 um, the eligibility and take logic sits at
x = 195 to 238 um, and the pair counters at x = 322 to 344 um, so the take crosses the die twice
(117.6 ps on one BUFx12f net alone) and then runs through each counter's carry chain (five OR
levels and an XOR). The tenth pass registers the take in tx_sequencer (run record
`top_route_10 <top_route_10.rst>`_).

Hold at the stream inputs: tlp_in_data[161] into ``u_tx_ingress.pin_data[161]`` missed by 20.0 ps
at SS in shift mode, where the flow's hold stage read +20.9 ps, and by 7.3 ps at FF in func mode
(among the 547 func endpoints at FF that the run counts beside the PIPE inputs). Read in a flow
session on the final database:

.. code-block:: text

   flow's shift session       4,042 of 12,613 registers clocked; scan_clk mean 588.9 ps at SS;
                              tlp_in_data[161] hold +22.8 ps
   gates timed (sign-off's    12,613 registers; mean 598.1 ps (sign-off's own figure 598.095);
   library copies)            hold +0.1 ps
   sign-off                   reference u_rx_merge.g_stored[0].data[154] (mid 598.097 ps),
                              launching at its early arrival 552.5 ps; hold -20.0 ps

The kit's clock gate conditions its arcs on ENA and SE, so with scan_en at 1 the flow's timer
passes no edge through a gate and takes the mean over the ungated registers; sign-off takes the
conditions out. With the mean the same, the remaining 20 ps lie in which register sits nearest
the mean: the budget launches from that register's early arrival, and sign-off's choice, behind
a clock gate, arrives earlier than the flow's. The tenth pass times the gates in the flow's
shift-mode sessions and gives the tlp_* inputs 35 ps of hold at global route (commit 7b684da).

Full sign-off of 9b
-------------------

``signoff run`` on 9b's final layout with every group (six jobs, 75 min), at the tenth session's
working tree, whose tx_sequencer had already changed: the ``rtl`` group (2,168 registers' next
states differ from the RTL, all in the sequencer's cone) and ``levels`` (the partition's
sign-off is older than rtl/tx_sequencer.sv) compare against that RTL and say nothing about 9b.
SIGNOFF FAIL; 25 groups passed, among them drc, lvs, routing, ir, clocks, grid, power, crossings,
gatesim, equiv, placement and macros.

.. code-block:: text

   ir           PASS (the grid over the partitions of commit b28fe3b; top_route_8 2.28% VDD and
                2.53% VSS against 2%)
   clocks       PASS (top_route_8: clock-pin slew 76.3 ps at TT on 5 pins)
   drc, lvs     PASS
   electrical   FAIL: slew over 0.32 ns on 3 pins at SS, 2 at TT, 11 at FF; worst
                u_tx_spray.g_port[2].data[230]/D 0.413 ns, _51734_/A 0.369 ns
   slack        FAIL: as in the slack-only run above

Partition to GDS, fourth pass: clock gate copies and an incremental shift-mode route
===================================================================================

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

The top has not been run on this partition; its floorplan reads the partition's views, so the
top's whole flow follows.

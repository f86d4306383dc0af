Partition placement on the clock-gated RTL
==========================================

``fte_port`` from commit a452e72, synthesized with ORFS at the WC corner (``-noabc``, no adder
map, LVT, RVT and SLVT), then floorplan, scan swap, power grid, scan stitch and placement by the
project's stages.

.. code-block:: text

   25550 5.18E+03 cells
   Design area 5737 um^2 55% utilization.
   worst slack max 11.85
   tns max 0.00

The outline is 126.144 x 86.400 um (aspect 1.46), snapped so that each copy lands on the top's
sites and tracks. Placement added 1% of cell area, so utilization ends 1.1 points under the 56%
target, within the 1.5 points that the floorplan check allows. SLVT is 5.7% of cells. The scan
chains hold 4,465 registers on the pclk tree, 1,670 on core_clk and 80 on reg_clk.

The worst paths are the transmit FIFO read mux into ``port_tx``'s CRC state (15 to 18 cells, +74 to
+98 ps) and ``txc_level``, which now leaves the partition with 7 to 8 cells behind its registers
against a 600 ps output budget (+12 ps). Both need a second look after the clock tree.

The floorplan check passes on this database and fails, as it must, on a copy with
``u_replay_ram0`` turned to R0 (``FAIL: u_replay_ram0.u_macro and u_replay_ram1.u_macro are R0
and R0, not MY and R0``). ``signoff run --early`` on it passes lock, placement, constrained,
exceptions and sdc.

Not run: clock tree, routing, IR drop and every sign-off check after placement.

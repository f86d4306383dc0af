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
   detailed route 35,909 violations after the first iteration

Result
------

Not finished at this commit: the detailed route was running. Nothing of this pass is signed
off, and top_route_11 stays the last finished top layout.

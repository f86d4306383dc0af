Partition placement, first netlist
==================================

The first full synthesis of ``fte_port`` (working tree after commit 4c486f7) gave 37,000 cells
with 6,253 flip-flops, about 1.5 times the 25,000 cells of the size estimate. Placement at SS
with ideal clocks met timing with a worst setup slack of +80 ps.

Diagnosis
---------

ASAP7 has no flip-flop with an enable, so every register that holds its value is a flip-flop
and a multiplexer. The partition holds wide registers that load on an enable: the two 512-bit
staging buffers, the storage rows of both CDC FIFOs and the receive assembly registers. The
multiplexers made up most of the excess.

Fix
---

Each wide enable register group is clocked through the ``clock_gate`` wrapper (an ICG with
``scan_en`` as its test enable), which removes the multiplexers. This is the change of commit
a452e72.

.. list-table::
   :header-rows: 1

   * - Figure
     - This run
     - After the fix (`port_place_2 <port_place_2.rst>`_)
   * - Synthesized cells
     - 37,000
     - 25,550
   * - WNS at placement
     - +80 ps
     - +11.9 ps

The netlist and reports of this run were overwritten by the next run, so only the figures above,
taken from the flow's status notes, remain.

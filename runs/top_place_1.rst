Top placement, first netlist
============================

The first synthesis of ``fte_top`` with the partition as a black box gave 61,000 cells and 12,608
flip-flops against the 14,000 of the size estimate. On a floorplan of 599 x 148 um the placement
at SS ended at WNS -238 ps and TNS -32 ns.

Diagnosis
---------

The worst paths ran from partition outputs across the die into central logic: ``crd_rx_*`` of
each partition into ``credit_return``'s pair heads, and ``txc_ready`` through ``tx_spray`` into the
pair sequence and credit registers of ``tx_sequencer``, at 16 to 23 cells. About 400 ps of each
path was wire and repeater delay. The cell count came from enable registers built as flip-flop and
multiplexer, as in the partition.

Fix
---

The next run's RTL (commit a452e72) puts the wide enable registers of ``tx_ingress``,
``tx_spray``, ``rx_merge``, ``rx_egress`` and ``reorder_buffer`` behind clock gates. Its
``credit_return`` takes one port's event per cycle into an event register, selected by its own
registered ready, so the events of the four partitions meet only in a 4:1 select ahead of a
register. The die was rebuilt from the partition's abstract at 539 x 139 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - This run
     - After the fix (`top_place_2 <top_place_2.rst>`_)
   * - Synthesized cells
     - 61,000
     - 44,002
   * - Die
     - 599 x 148 um
     - 539.1 x 139.3 um
   * - WNS / TNS at placement
     - -238 ps / -32 ns
     - +3.2 ps / 0

Logic that combines all four partitions in one cycle remains the top's main timing risk. The
netlist and reports of this run were overwritten by the next run, so only the figures above,
taken from the flow's status notes, remain.

Top placement on the clock-gated RTL
====================================

``fte_top`` from commit a452e72 with the partition's abstract and placed timing views, four
partitions in R0 along the upper edge with 7.776 um channels, the eight reorder SRAMs mirrored in
pairs under ``u_port1`` and ``u_port2``.

.. code-block:: text

   Design area 53912 um^2 73% utilization.
   worst slack max 3.15
   tns max 0.00
     slack cells  startpoint -> endpoint
       3.1    15  u_credit_return.tail_pair[0]$_SDFF_PN0_/QN -> u_credit_return.crd_tx_head[24]$_DFFE_PP_/D
      23.9    12  u_tx_ingress.from_buffer$_SDFF_PN0_/QN -> u_tx_spray.g_port[3].data[253]$_DFF_P_/D

The die is 539.136 x 139.320 um. The synthesized top has 44,002 cells (43,990 by the sign-off
size check, which passes at the 1.5 times bar of the locked plan of 28,000), three times the
requirement's estimate of 14,000. The excess is buffer storage that the rules require: the merge
buffers of each port, the reorder write registers, the framing register file of the reorder
buffer and the skid buffers of both streams. Writing each entry half straight into its four SRAMs
would save about 7,000 cells and is listed as an open architecture change.

The worst path is the tail and head selection of ``credit_return`` (15 to 18 cells, +3 ps), then
the ingress buffer select into the spray registers of ``u_port3``, which crosses the die (+24 ps).
Before the clock tree the reorder SRAM write-data pins miss hold by up to 12 ps, which is the
50 ps macro hold that the clock tree stage is planned to absorb.

Not run: clock tree, routing, IR drop and every sign-off check after placement.

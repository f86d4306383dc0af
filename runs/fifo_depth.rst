FIFO depth
==========

``FIFO_DEPTH`` is the sizing parameter that moves the partition's size most. Both depths were
synthesized with the same ORFS settings from commit 96c51de, depth 3 from a copy of rtl/ with
only ``fte_pkg::FIFO_DEPTH`` changed.

.. list-table::
   :header-rows: 1

   * - Depth
     - Partition cells
     - Cell rate (depth sweep)
   * - 3
     - 22,941
     - 786
   * - 4
     - 25,550
     - 786

Depth 4 comes nearest the estimate of 25,000 cells and is the design's value. The top's size does
not depend on the depth beyond a few counter bits. The cell rate holds at every depth from 3 to 6.

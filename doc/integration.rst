Tombolo-FTE integration notes
=============================

``fte_top`` is integrated as one hard block with its four ``fte_port`` partitions inside. Its pins
are listed in the interface specification, and its timing at the pins is set by the port budgets
of the specification.

Clocks and resets
-----------------

``pclk0`` to ``pclk3`` come from the four port PHYs, ``core_clk`` from the switch core PLL and
``reg_clk`` from the management clock. They are mutually asynchronous, and no phase relation
between them is assumed. The insertion delay of pclk and core_clk from the pin to the registers is
at most 600 ps.

The PIPE budgets count from the mean clock arrival at the partitions' pclk registers, which lie
about 250 ps behind each ``pclkN`` pin of the top (a root multiplexer, one buffer and the
partition's own tree). The top has no pclk register, so a timing run on the top with the
partitions' Liberty views judges the PIPE ports against the ideal edge at the pin, where inputs
show a hold miss and outputs a setup miss of about that size. Judge them on the flat design
(both netlists with their parasitics), as the project's flat timing check does, or reference
the PHY's timing to the registers' mean arrival given there.
``scan_clk`` is used only in shift mode.

Every reset pin is active low and can be asserted and released at any time, because it is
synchronized inside every domain that uses it. Each reset must be held low for at least 20 ns
(20 cycles of pclk or core_clk, 5 cycles of reg_clk). A reset of one domain alone is allowed, with
the results given in the specification. Note that a core reset re-initializes all four links and
resets the peer engine's tunnel state, and that a pclk reset loses the cells held by that port. A
register read of the top's STATUS or counters waits while the core domain is in reset, so management
software should not read them then. In shift mode the resets are held high.

PHY transmit ready
------------------

The engine reads ``pipeN_tx_ready`` as two cycles of advance notice. Ready low in cycle t means that
the PHY takes no beat in cycle t + 2, and the engine then holds ``pipeN_tx_valid`` low in t + 2.
Ready high in cycle t means that a valid beat in t + 2 is taken. This must be confirmed against the
PHY, including its 128b/130b idle cycle. A PHY that drops ready in the same cycle as the idle
cycle, or one cycle ahead, loses beats.

Switch core
-----------

The core counts the credits of each pair. A count starts at 8 when ``rst_core_n`` ends, falls by one
for each cell of the pair transferred on ``tlp_in`` and rises by one for each cycle in which the
pair's bit of ``tlp_in_credit`` is high. The core offers a cell only for a pair whose count is above
zero. A cell offered without credit stalls ``tlp_in`` for every pair until credit returns.

The engine keeps the order of cells within a pair but not across pairs. A cell received with
``tlp_out_lost`` high follows skipped sequence numbers, so the TLP that contains it and the TLP
before it can be incomplete, and the core must discard them. Holding ``tlp_out_ready`` low
stops the peer's traffic through its credits, and no cell is lost.

Scan
----

The block has two modes. In ``func``, ``test_mode`` and ``scan_en`` are low. In ``shift``,
``test_mode`` is high, ``scan_clk`` runs at up to 100 MHz and clocks every register, and ``scan_en``
is high. There are 14 chains on ``scan_in[13:0]`` and ``scan_out[13:0]``, two of the top and three of
each partition. A capture mode is not supported.

Hand-off views
--------------

The Makefile builds the views from the repository's own checkout.

.. list-table::
   :header-rows: 1

   * - View
     - Level
   * - GDS
     - ``fte_top``
   * - LEF abstract and Liberty timing model
     - ``fte_port``, ``fte_top``
   * - Netlist
     - ``fte_port``, ``fte_top``
   * - SPEF
     - ``fte_port``, ``fte_top``
   * - SDC, ``func`` and ``shift`` modes
     - ``fte_port``, ``fte_top``

SRAM timing and power in these views rest on the kit's typical-only models and are estimates.

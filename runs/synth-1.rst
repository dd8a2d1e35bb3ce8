First synthesis and LANES
=========================

The first synthesis of the full RTL (commit de47a97, ``make synth``, Yosys through the flow with
``ABC_AREA = 1`` and hierarchy kept) set ``LANES``. Logic cells are counted by
``scripts/count_cells.py`` from the flow's ``synth_stat.txt``, without buffers, ties, pads and
macros. ``runs/cell_counts.csv`` holds the count per unit at ``LANES = 3``.

.. list-table::
   :header-rows: 1

   * - LANES
     - Logic cells
   * - 3
     - 84,792
   * - 4
     - 103,100
   * - 5
     - 121,300

Each lane costs about 18,300 cells and the shared logic about 29,900, against 5,000 and 13,000
in the plan. Three lanes come nearest 33,000, so ``LANES = 3``, which also keeps nine macros with
the main-channel delay in its own two-port macro.

The count is 2.6 times the plan. The largest units against their estimates are the window lanes
(18,300 against 5,000), ``hilbert_iq`` (11,430 against 2,500), ``spi_regs`` (3,447 against 800,
mostly the 768 tap register bits) and ``sample_fifo`` (2,473 against 900). The locked ceiling
is 66,000 planned cells, and sign-off's size check allows 1.5 times that in the synthesized
netlist. Plain Yosys synthesis without the flow's script gave 61,252 cells for the same RTL.

The counts for 4 and 5 lanes come from the same run's per-unit figures with one lane added or
two, not from separate syntheses.

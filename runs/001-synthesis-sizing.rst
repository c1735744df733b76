.. ====================================================================
.. 001-synthesis-sizing.rst  First synthesis and the table size
.. ====================================================================

==========================================
Run 001: first synthesis and table size
==========================================

The whole RTL was synthesized with the flow's synthesis step (ORFS, Yosys with
the slang front end, ABC speed script at 1111 ps, slow corner, LVT, RVT and
SLVT cells, flops kept to ``DFFHQN`` for the later scan swap), once with the
planned ``TABLE_ENTRIES`` of 40 and once with 32, at commit ``6a5779b`` plus
the response-ingress change of the next commit. The flow settings were an
early state of ``flow/config.mk`` with the same synthesis options as the
committed one.

The counts are in the following table (Yosys ``stat``, macros included).

.. list-table:: Synthesized size
   :header-rows: 1

   * - ``TABLE_ENTRIES``
     - Cells
     - Flops
     - Clock gates
     - Cell area (um2), macros excluded
   * - 40
     - 62,544
     - 10,616
     - 196
     - 8,235
   * - 32
     - 59,453
     - 9,861
     - 172
     - 7,690

One entry costs about 386 cells, 94 of them flops. Both sizes lie above the
49,000 placed cells of the estimate before the clock tree, repair and hold
buffers are added, so 32 entries come nearest, and ``TABLE_ENTRIES`` is set to
32. The estimate's 40,000 synthesized cells assumed 6,000 for the three egress
units, which came to about 15,000 (queue payloads of 128-bit messages and two
256-bit data registers a channel), and 16,000 for the table, which the
two address matches per entry at stage R and the stage D resolution exceed.

Nothing was cut to reach a size. The count is recorded again after placement.

Bank count from the first synthesis
===================================

The bank count is the sizing parameter ``BANKS``. The specification accepts 4 or 8 and
asks for the value whose design comes nearest 48,000 placed cells. Both values were
synthesized with the same RTL (commit ``d70fd32``), the same flow settings and the
ORFS synthesis of ``flow/config.mk``. ``BANKS`` = 4 was built as a variant with
``VERILOG_TOP_PARAMS = BANKS 4``.

.. list-table::
   :header-rows: 1

   * - BANKS
     - Cells
     - Flops
     - Inverters
     - Buffers
     - Other logic
   * - 8
     - 62,523
     - 16,723
     - 12,311
     - 3,642
     - 29,761
   * - 4
     - 71,850
     - 17,619
     - 12,514
     - 6,134
     - 35,493

With four banks the arbiter must also grant the prefetched descriptor's reads, which
needs a second set of child registers and eight crossbar lanes instead of four. The
crossbar grows from about 4,900 to about 12,000 cells, so four banks make the design
larger, not smaller. ``BANKS`` is therefore 8.

Both counts lie above the planned 48,000. About 12,300 of the cells are the inverters
that synthesis places at the flops, because the kit's scan-capable flop has only an
inverted output. The merge and the quantizer hold about 10,200 of the 16,700 flops,
mostly the four child boxes that travel with the parent through their eleven stages
(review finding R9). The count stays well inside the
specification's ceiling of 96,000 cells.

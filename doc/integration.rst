Integration notes
=================

Urson-BRU is placed once in every ray-tracing core as a flat hard macro. The fetch
unit feeds it from the west, its nodes go to L1 on the east, and the host reaches its
registers, clocks, resets and scan from the south. The specification gives the
outline, the pin table and the clocks, and the interface gives the behaviour at the ports.

Pins
----

``tri_*`` and ``sched_*`` are on the west edge and ``node_*`` on the east edge, both on
M4. Everything else, clocks and resets included, is on the south edge on M5. Each bus
is in bit order, and the LEF abstract gives the exact positions. The north-east corner
of the block carries no cells and no routing on M1 to M4. The top places the
process and thermal monitor there, at the same spot in every ray-tracing core.

.. list-table:: Port budgets, in each direction, against the mean clock arrival
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside the block
   * - ``tri_*``, ``sched_*``
     - ``clk``
     - 380 ps
   * - ``node_*``
     - ``clk``
     - 470 ps
   * - ``reg_*``
     - ``reg_clk``
     - 1.8 ns
   * - ``scan_*``, and all ports in ``shift``
     - ``clk`` or ``reg_clk``
     - 40% of the period

Each port is modelled with a ``BUFx2_ASAP7_75t_R`` driver and a 4 fF load. ``rst_n``
and ``reg_rst_n`` are asynchronous and feed only their reset synchronizers.

Clocks
------

``clk`` and ``reg_clk`` are asynchronous, and the block assumes no phase or frequency
relation between them. You can derive ``reg_clk`` from any source, a division of
``clk`` included. The block still times ``reg_*`` against ``reg_clk`` at the block's pin,
so the top must constrain those ports on that clock at the boundary. In ``shift`` both
clocks run at the scan period with ``scan_en`` high. The periods are in the
specification's Clocks and resets section.

Resets
------

Hold each reset low for at least three cycles of its own clock, with that clock
running, because both resets act through synchronizers. Either reset can be asserted
at any time, alone or with the other, and released in either order. After power-up or
any core reset, the core accepts no start until STATUS.core_reset reads 0.

Programming a pass
------------------

#. Wait until STATUS.core_reset reads 0.
#. Write NODE_BASE, LEAF_COUNT and PARENT_COUNT.
#. Write 1 to CONTROL, then read STATUS. If start_refused is set, the core was busy or
   in reset.
#. Let the fetch unit stream the triangles and descriptors. It can offer them before
   the start, and they wait at the ports.
#. Read STATUS until done is set, then read ROOT_BOX and, if you profile schedules,
   both conflict counters.

You can write the registers of the next pass while a pass runs, since the core
captured its values at the start.

Schedules and throughput
------------------------

Read ``BANKS`` and the loop length D from CONFIG. Build each level to be conflict-free
as the specification's Throughput section defines it, using the bank of each slot from
its Box store section, and offer descriptors without gaps. Such a level runs at one
parent a cycle plus the drain that the Throughput section gives. A conflict costs
cycles, which the conflict counters show, but does not change a result.

Hand-off views
--------------

The block is handed off with the views below. Their Makefile target is not written yet,
and the README lists it as open.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - Layout of the block
   * - LEF
     - Abstract with signal pins, obstructions and the supply pins on M9
   * - Liberty
     - Timing models at SS, TT and FF, one corner to a file
   * - Netlist
     - Final Verilog netlist, scan chains stitched
   * - SPEF
     - Extracted parasitics, one file to a corner
   * - SDC
     - Constraints of the block by mode (``func`` and ``shift``)

The Liberty arcs are written without the driving cell of the clock ports, to avoid
timing the clock buffer of the top twice. Figures that rest on the SRAM's typical-only view are
estimates.

IR drop
-------

The block's IR-drop limit in the specification covers the drop from its M9 supply pins
to its cells. The drop in the top's grid up to those pins adds to it, so the top must
budget its share such that the sum stays within the chip's allowance.

Placements 3 and 4: clock-gate enables and the staging credit
=============================================================

A first clock tree and global route on the design of placement 2 (run route-1) showed
that ``node_ready`` still reached a clock-gate enable. The skid register's gate enable
missed setup by 106 ps at global route, because a clock gate sits early in the tree
and ``node_ready`` arrives 470 ps into the cycle. Commit ``0d6bfbd`` enables both
output-stage gates on internal state alone, and ``node_ready`` only selects between
load and hold at the output register.

Placement 3 on that RTL met the placement target but showed a path from the staging
count through the occupancy adder, the credit, the arbiter's take and the descriptor
queue:

.. code-block:: text

   wns max -43.14
   Violating setup endpoints: 2
   Startpoint: packer.staging_count[0]$_SDFF_PP0_
   Endpoint: sequencer.queue_count[1]$_SDFF_PP0_
   -43.1   slack (VIOLATED)

Commit ``cf8a451`` registers the staging credit. It is computed from the previous
cycle's counts with a threshold of 63 instead of 64, which keeps the occupancy at 64
or below because at most one descriptor is taken a cycle. The bench still saw 68
descriptors taken during a long stall and 66 nodes leave back to back afterwards.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement 3
     - Placement 4
   * - Setup WNS at SS (ps)
     - -43.1
     - +21.3
   * - Setup TNS at SS (ps)
     - -50.9
     - 0.0
   * - Standard cells
     - 66,064
     - 65,141
   * - Utilization
     - 52.37%
     - 52.17%

The worst path of placement 4 is the node address adder at the packer's output
register (+21.3 ps).

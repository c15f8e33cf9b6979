Placement 1: node_ready on the credit paths
===========================================

The first run of the full design through global placement (RTL commit ``d70fd32``,
``make report-place``, eight threads, 10 minutes from scratch) passed every placement
check but missed setup at SS.

.. code-block:: text

   tns max -982.76
   wns max -103.04
   Violating setup endpoints: 32
   Startpoint: node_ready (input port clocked by clk)
   Endpoint: sequencer.queue_count[1]$_SDFF_PP0_
   -103.0   slack (VIOLATED)

Every failing endpoint started at ``node_ready``. Its budget leaves 470 ps of the
941 ps cycle, and the signal went through the packer's output-free decision into the
staging pointers, the staging credit, the descriptor queue and the arbiter's
descriptor load. The worst register-to-register path had +13.5 ps, so the datapath
itself was close to met.

The fix is in the RTL (commit ``da5fa5f``). The packer's output stage gained a skid
register, and the packer now sends a node to the output stage whenever the skid
register is empty. ``node_ready`` reaches only the output and skid registers. The
packer reports the handshake to the sequencer one cycle late, which delays pass done by
one cycle and lets at most one more descriptor load in the first cycle of a drain.
The bench runs all passed after the change, and the backpressure run saw 66 nodes
leave back to back after a long stall.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement 1
     - Placement 2
   * - Setup WNS at SS (ps)
     - -103.0
     - +6.1
   * - Setup TNS at SS (ps)
     - -982.8
     - 0.0
   * - Failing endpoints
     - 32
     - 0
   * - Standard cells
     - 63,921
     - 65,524

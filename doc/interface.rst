Urson-BRU interface
===================

You drive Urson-BRU through three valid/ready streams and a register port. The fetch
unit sends triangles and schedule descriptors on ``clk``, the block writes compressed
nodes to L1 on ``clk``, and the host programs and starts each pass through a 32-bit
request/acknowledge port on ``reg_clk``. This document gives everything that is seen
at those ports. The values inside a node follow the Arithmetic section of the
specification, and the throughput follows its Pass sequencing section.

Ports
-----

The top module is ``urson_bru`` with one parameter, ``BANKS`` (8, or 4), which CONFIG
reports.

================  ===  =====  ===========  ===========================================================
Port              Dir  Width  Clock        Function
================  ===  =====  ===========  ===========================================================
``clk``           in   1                   Core clock
``rst_n``         in   1      async        Core reset, active low
``reg_clk``       in   1                   Register port clock
``reg_rst_n``     in   1      async        Register port reset, active low
``tri_valid``     in   1      ``clk``      Triangle beat offered
``tri_ready``     out  1      ``clk``      Triangle beat taken
``tri_vertices``  in   288    ``clk``      Three vertices (triangle beat table)
``tri_slot``      in   9      ``clk``      Leaf slot, used on the last beat of a leaf
``tri_last``      in   1      ``clk``      Last triangle of its leaf
``sched_valid``   in   1      ``clk``      Descriptor offered
``sched_ready``   out  1      ``clk``      Descriptor taken
``sched_desc``    in   64     ``clk``      Descriptor
``node_valid``    out  1      ``clk``      Node offered to L1
``node_ready``    in   1      ``clk``      Node taken by L1
``node_data``     out  512    ``clk``      Node
``node_byte_en``  out  64     ``clk``      Byte enables, ``64'h0000_00FF_FFFF_FFFF`` with every node
``node_addr``     out  32     ``clk``      NODE_BASE + 64 x output index, modulo 2\ :sup:`32`
``reg_req``       in   1      ``reg_clk``  Access requested
``reg_ack``       out  1      ``reg_clk``  Access done
``reg_write``     in   1      ``reg_clk``  1 for a write
``reg_addr``      in   6      ``reg_clk``  Word address
``reg_wdata``     in   32     ``reg_clk``  Write data
``reg_rdata``     out  32     ``reg_clk``  Read data, valid while ``reg_ack`` is high after a read
``scan_en``       in   1                   Scan shift, and test enable of every clock gate
``scan_in``       in   8      per chain    Chain inputs, chains 0 to 6 on ``clk`` and 7 on ``reg_clk``
``scan_out``      out  8      per chain    Chain outputs
================  ===  =====  ===========  ===========================================================

Hold ``scan_en`` low in functional operation.

Streams
-------

A beat transfers on a rising edge of ``clk`` when valid and ready are both high. Once
valid is raised it stays high, with its data unchanged, until the beat is taken. Ready
may rise and fall in any cycle. The block keeps this rule on ``node_*``, and you must
keep it on ``tri_*`` and ``sched_*``. While ``node_valid`` is low, ``node_data``,
``node_byte_en`` and ``node_addr`` hold the last node presented, or 0 after a core
reset. In the cycle in which a core reset takes effect they are not specified.

FP32 values must be finite.

.. table:: Triangle beat (``tri_vertices``)

   =======  ======================
   Bits     Content
   =======  ======================
   95:0     v0 x, y, z (x in 31:0)
   191:96   v1 x, y, z
   287:192  v2 x, y, z
   =======  ======================

A leaf is a run of consecutive beats that ends with ``tri_last`` high. Its box is
written to the ``tri_slot`` of that last beat.

.. table:: Descriptor (``sched_desc``)

   =====  ================================================
   Bits   Field
   =====  ================================================
   8:0    Parent slot
   17:9   Child 0 slot
   26:18  Child 1 slot
   35:27  Child 2 slot
   44:36  Child 3 slot
   48:45  Child mask, bit 45 for child 0
   49     Level end, set on the last descriptor of a level
   63:50  Output node index
   =====  ================================================

Descriptors come in level order, deepest level first, and the last descriptor of a
pass is the root. The slot of an absent child is ignored.

.. table:: Box (192 bits, in the box store and ROOT_BOX)

   ======  =========================
   Bits    Content
   ======  =========================
   95:0    Lower x, y, z (x in 31:0)
   191:96  Upper x, y, z
   ======  =========================

.. list-table:: Node (``node_data``, little-endian bytes)
   :header-rows: 1

   * - Bytes
     - Bits
     - Content
   * - 0 to 11
     - 95:0
     - Parent lower corner x, y, z as FP32 (x in 31:0)
   * - 12 to 15
     - 104:96, 113:105, 122:114
     - Exponent fields of x, y and z
   * -
     - 126:123
     - Child mask, bit 123 for child 0
   * -
     - 127
     - 0
   * - 16 to 39
     - 319:128
     - Child *i* in bytes 16 + 6\ *i* to 21 + 6\ *i*, offsets in the order lower x,
       lower y, lower z, upper x, upper y, upper z
   * - 40 to 63
     - 511:320
     - 0 with byte enables of 0, since the child pointers there belong to the BVH
       builder

Register port
-------------

An access is a four-phase handshake on ``reg_clk``:

#. You raise ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, and
   hold them stable while ``reg_req`` is high.
#. The block performs the access and raises ``reg_ack``. After a read, ``reg_rdata``
   is valid while ``reg_ack`` is high.
#. You lower ``reg_req``.
#. The block lowers ``reg_ack``. You may start the next access once you have seen
   ``reg_ack`` low.

An access to a local register is answered within two ``reg_clk`` cycles. A start and a
read of a core result take a round trip through the core. Every other access is local,
a write of 0 to CONTROL and writes to read-only or unused addresses included. While both
clocks run and neither reset is asserted, each phase of the block completes within 4
``reg_clk`` cycles plus 6 ``clk`` cycles (10 ``reg_clk`` cycles at equal periods). The
request and the answer each pass a two-flop synchronizer and a register, and a start or
snapshot read first waits for the previous one's handshake to return to zero. The first
start after a register reset that met a start can also wait for that start's answer,
and completes within 4 ``reg_clk`` cycles plus 12 ``clk`` cycles.

.. list-table:: Registers (word address)
   :header-rows: 1
   :widths: 8 18 8 10 56

   * - Addr
     - Name
     - Access
     - Reset
     - Content
   * - 0
     - CONTROL
     - W
     -
     - Bit 0 = 1 starts a pass. Reads 0.
   * - 1
     - STATUS
     - R
     -
     - Status bits below
   * - 2
     - NODE_BASE
     - RW
     - 0
     - Byte address of output node 0
   * - 3
     - LEAF_COUNT
     - RW
     - 0
     - Bits 9:0, leaves in the pass
   * - 4
     - PARENT_COUNT
     - RW
     - 0
     - Bits 9:0, descriptors in the pass
   * - 5
     - CONFLICT_READ
     - R
     - 0
     - Read conflict cycles, as the specification's Bank arbiter section counts them
   * - 6
     - CONFLICT_WRITE
     - R
     - 0
     - Write conflict cycles, counted likewise
   * - 7
     - CONFIG
     - R
     -
     - Configuration fields below
   * - 8 to 13
     - ROOT_BOX
     - R
     - 0
     - Last root box written, lower x, y, z then upper x, y, z
   * - 14 to 63
     -
     -
     -
     - Read 0

Unused bits read 0. Writes to read-only addresses, to unused bits and to addresses 14
to 63 are ignored and acknowledged. The counters and ROOT_BOX reset with the core.
Both counters clear at an accepted start, and ROOT_BOX keeps its value until the next
root is written.

.. list-table:: STATUS
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
   * - 0
     - busy
     - A pass is running.
   * - 1
     - done
     - The last pass has finished. Cleared by an accepted start and by a core reset.
   * - 2
     - start_refused
     - The last start was refused. Cleared by an accepted start and by a register
       reset.
   * - 3
     - core_reset
     - The core is in reset, or has left it and not yet seen the register side
       acknowledge its reset notice.

.. table:: CONFIG

   =====  ======================
   Bits   Field
   =====  ======================
   7:0    ``BANKS``
   15:8   Staging depth in nodes
   19:16  Loop length D
   =====  ======================

With ``BANKS`` = 8, CONFIG reads ``32'h0008_4008``.

Start and snapshot
------------------

A write of 1 to CONTROL bit 0 is a start. The access completes only after the core has
answered it, so once you see ``reg_ack`` the start has been accepted or refused, and
STATUS.start_refused tells you which. The core accepts a start when it is not busy and
STATUS.core_reset is 0. It then captures NODE_BASE, LEAF_COUNT and PARENT_COUNT,
clears done, both counters and its leaf and descriptor counts, and sets busy. A read of
STATUS after an accepted start therefore shows busy, or done if the pass has already
finished. A write of 0 to CONTROL does nothing.

Reads of STATUS, CONFLICT_READ, CONFLICT_WRITE and ROOT_BOX take a snapshot. The core
captures busy, done, both counters and the root box in one cycle, and the read returns
the fresh word. Each read takes its own snapshot. While STATUS.core_reset is 1 these
reads complete without the core, from the words of the last snapshot, with busy and
done reading 0. STATUS.start_refused and STATUS.core_reset are kept on the register
side and are always current.

Pass sequencing at the ports
----------------------------

A pass runs as follows:

#. You write NODE_BASE, LEAF_COUNT and PARENT_COUNT, then start the pass.
#. ``tri_ready`` rises at the second ``clk`` edge after the core accepts the start, no
   later than one ``clk`` cycle after the start's ``reg_ack`` rises. It stays high until the
   LEAF_COUNT-th beat with ``tri_last`` high has been taken, one beat a cycle. Outside
   that window it is low.
#. ``sched_ready`` is high only during a pass, and only until PARENT_COUNT descriptors
   have been taken. It may fall at any time inside that window. Descriptors can be
   taken while triangles are still arriving.
#. The block sends one node for each descriptor, in descriptor order, to its node
   address. ``node_ready`` may stay low for any time. Up to 66 nodes then wait inside
   the block (64 staged and 2 in the output stage), and the block stops taking
   descriptors until they drain. Before the first node is accepted the block takes at
   most 68 descriptors: 64 under the staging credit, which counts parents in flight
   and staged nodes, 2 more whose nodes fill the output stage, and 2 in the descriptor
   queue.
   Once ``node_ready`` is high again, the waiting nodes leave back to back, one a cycle.
   No node is lost or reordered.
#. When all writebacks are done and L1 has taken PARENT_COUNT nodes, busy falls and
   done rises. ROOT_BOX then holds the box of the pass's last descriptor.

You may write the registers of the next pass while a pass runs.

Resets
------

``rst_n`` resets the core and ``reg_rst_n`` the register port. Either can be asserted
at any time and alone, and each is held as the integration notes require. The
synchronized reset of a domain rises on the second rising edge of its clock after the
pin falls and falls on the second rising edge after the pin rises, and the domain's
logic is in reset while it is high. While the core is in reset ``tri_ready``,
``sched_ready`` and ``node_valid`` are low, and while the register port is in reset
``reg_ack`` is low. A transfer completed before that is a normal transfer, and the
reset then discards its effect.

A core reset alone aborts the pass. No node of that pass is presented afterwards, and
busy, done, both counters and ROOT_BOX are 0 once STATUS.core_reset has cleared. The
register port keeps working, and NODE_BASE, LEAF_COUNT and PARENT_COUNT keep their
values. ``tri_ready`` and ``sched_ready`` stay low until a new start is accepted, which
is possible once STATUS.core_reset reads 0.

A register reset alone returns NODE_BASE, LEAF_COUNT, PARENT_COUNT and
STATUS.start_refused to 0 and clears the last snapshot words. A running pass continues
with the values it captured at its start, and its nodes are sent as usual.

In the first cycle after either reset ends, the ports work as usual. A register
access is served, and the streams take beats within a pass.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - Two descriptors of a pass name one parent slot
     - Both boxes are written, in descriptor order, and later reads see the later box.
       Each descriptor sends its own node.
   * - A child names a slot that a parent of the same level writes
     - The child gets the old or the new box. The order is free. A child that names a
       slot written by a leaf or by an earlier level gets the new box.
   * - A triangle's slot differs from the earlier triangles of its leaf
     - Only the slot of the beat with ``tri_last`` counts. The leaf's box covers all
       its triangles.
   * - Two leaves of a pass name one slot
     - Both boxes are written in order, and later reads see the later one.
   * - Two nodes have one address
     - Both are sent, in descriptor order, each with the content of its descriptor.
   * - Start while busy
     - Refused, STATUS.start_refused is set, and the running pass goes on.
   * - Start during a core reset
     - Refused while STATUS.core_reset is 1. A start that meets the beginning of a
       core reset is accepted or refused, and the order is free. In all cases no
       pass runs after the reset, and you start again once STATUS.core_reset reads 0.
   * - Register access during a register reset
     - Not answered while the reset lasts. A request still high when the reset ends is
       performed then, so a write is performed again and a start is sent again (and
       refused if the pass it started is still running).
   * - Register access during a core reset
     - Local registers answer as usual. A start is refused and sets
       STATUS.start_refused. A snapshot read returns
       the last snapshot words with busy and done 0.
   * - Register reset in the middle of a register handshake
     - ``reg_ack`` falls or stays low. A local access may or may not have been
       performed, and the reset clears it in both cases. A snapshot read is dropped. A
       start that has been sent to the core is either accepted with the words written
       before the reset, and its pass runs, or not (the order is free), and the block
       sends no other start until the core has answered it. You lower ``reg_req``, or
       hold it to have the access performed after the reset.
   * - Core reset in the middle of a register handshake
     - A local access completes as usual. A start completes as accepted or refused
       (the order is free) and no pass runs after the reset. A snapshot read completes
       with words captured before the reset or from the last snapshot (the order is
       free).
   * - Descriptors offered before a start
     - ``sched_ready`` stays low, and they are taken after the next accepted start as
       the first of that pass.
   * - Descriptors offered beyond PARENT_COUNT
     - ``sched_ready`` stays low until the next accepted start.
   * - Triangles offered after the LEAF_COUNT-th last beat
     - ``tri_ready`` stays low until the next accepted start.
   * - LEAF_COUNT of 0
     - No triangle is taken, and the first reads begin at once. Children read what
       the box store holds from earlier passes, which is unknown after power-up.
   * - PARENT_COUNT of 0
     - No descriptor is taken and no node is sent. The pass is done once the leaf
       phase ends, and ROOT_BOX keeps its value.
   * - LEAF_COUNT above 512 or PARENT_COUNT above 511
     - Counted as written. No treelet needs them.
   * - A child mask of 0
     - A driver error. The descriptor still counts and sends a node, but that node,
       the box written to its parent slot and everything later computed from that box
       are not specified. The pass completes.
   * - NODE_BASE, LEAF_COUNT or PARENT_COUNT written while busy
     - The register reads back the new value at once. The running pass uses the
       values captured at its start, and the next start captures the new ones.

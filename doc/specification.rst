Urson-BRU specification
=======================

Urson-BRU is the BVH refit unit of a GPU ray-tracing core. Each frame it recomputes
the boxes of skinned and deforming meshes without changing the tree's topology. One
pass refits a treelet of a 4-wide BVH with up to 512 boxes, leaves and internal nodes
together. Triangles stream in from the west and each leaf's box is written into an
eight-bank box store. A level sequencer then walks the schedule that the driver has
precomputed in level order, deepest level first. For each parent the block reads up
to four child boxes, merges them into the parent box, writes the parent back and sends
a 64-byte compressed node east to L1.

The block is one flat ASAP7 hard macro with ten 64x256 SRAMs, closed at the SS corner
(0.63 V, 100 C). Its ports, the descriptor, box and node formats, and the registers are
defined in the Urson-BRU interface, which you need alongside this document.

Units and data flow
-------------------

.. list-table::
   :header-rows: 1
   :widths: 16 26 58

   * - Unit
     - Module
     - Function
   * - Leaf bounds
     - ``bru_leaf_bounds``
     - Registers each triangle at the west edge, forms its box, accumulates the
       leaf's box and issues a leaf write on the leaf's last triangle.
   * - Level sequencer
     - ``bru_sequencer``
     - Descriptor queue, leaf-phase wait, level barrier, staging credit, pass done
       and root box.
   * - Bank arbiter
     - ``bru_arbiter``
     - Conflict check and grant for the write port and four child reads in one
       cycle, pending mask, conflict counters.
   * - Box store
     - ``bru_box_store``
     - Bank-side request and read registers beside each of the eight box macros.
   * - Crossbar
     - ``bru_crossbar``
     - 8-to-4 read multiplexer at 192 bits into the child registers, and write data
       to the banks.
   * - Merge
     - ``bru_merge``
     - Ordered minimum and maximum of the present children into the parent box.
   * - Quantize
     - ``bru_quantize``, ``bru_quant_lane``
     - Exponent per axis, then 24 lanes of child offsets.
   * - Output packer
     - ``bru_packer``
     - Node assembly, output register, and the staging buffer over two macros.
   * - Register port
     - ``bru_regs``, ``bru_cdc_handshake``
     - Register file on ``reg_clk``, and the start, snapshot and reset-notice
       handshakes across to the core.
   * - Wrappers
     - ``bru_clock_gate``, ``bru_sync``, ``bru_reset_sync``, ``bru_sram_64x256``
     - Clock gate, two-flop synchronizer, reset synchronizer and SRAM. No other
       module instantiates a kit cell or macro.

A parent passes through the arbiter, box store, crossbar and merge in a loop that sets
the rate of each level. The quantizer and packer follow at a fixed depth and do not
stall the loop. The four child boxes travel with the parent box into the quantizer,
because the child registers already hold the next parent's children by then.

Box store
---------

A slot is one box of the treelet. Slots interleave over the banks by their low bits,
and two slots conflict when they fall in the same bank. The bank count is the top
parameter ``BANKS``. Only 4 and 8 divide 512 slots evenly over eight 64-row macros, so
``BANKS`` is one of those two, and all eight macros are present in both cases.

.. list-table::
   :header-rows: 1

   * - ``BANKS``
     - Bank of a slot
     - Macro
     - Row
   * - 8
     - ``slot[2:0]``
     - ``slot[2:0]``
     - ``slot[8:3]``
   * - 4
     - ``slot[1:0]``
     - ``{slot[8], slot[1:0]}``
     - ``slot[7:2]``

A box occupies bits 191:0 of a macro word. The store is not reset. Its contents
survive a core reset and are unknown after power-up.

Pipeline
--------

The loop length D is the number of cycles from the grant of a parent's last child read
to the grant of its writeback. D is 8, and CONFIG reports it because the driver needs
it to build conflict-free schedules. The table counts cycles from that read grant.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Cycle
     - Work
     - Loaded at the end of the cycle
   * - 0
     - Arbiter grants the read
     - Request register of the macro, at the arbiter
   * - 1
     - Request travels to the macro
     - Bank-side request register beside the macro
   * - 2
     - Macro inputs settle
     - Macro (clocked about 60 ps early)
   * - 3
     - Macro read data
     - Bank-side read register
   * - 4
     - Crossbar
     - Child register of the lane
   * - 5 to 7
     - Merge
     - Parent register (end of cycle 7)
   * - 8
     - Arbiter grants the writeback
     - Request register of the macro

A child granted before its parent's last child waits in its child register, which loads
whenever its lane returns data. The writeback takes the same two-stage path as a read
and is written into the macro at the end of cycle 10. A read of another slot in that
bank granted in cycle 9 or later therefore sees the new box, and a read of that bank in
cycle 8 loses to the write and retries.

Bank arbiter
------------

In each cycle the write port has its bank first. It carries a parent writeback, or in
the leaf phase a leaf write, and is granted in the cycle it is presented. Child *i* of
the current descriptor is then granted when all of these hold:

* it is pending, and reads are allowed (the leaf phase has ended and the level barrier
  is open),
* its bank differs from the bank of the write in that cycle,
* no pending child *j* < *i* uses the same bank.

Granted children leave the pending mask. The next descriptor is loaded from the queue
in the cycle in which the mask becomes empty, and a parent without conflicts takes one
cycle. A descriptor with an empty mask is loaded and passes down the pipeline in one
cycle.

The conflict counters measure lost cycles. CONFLICT_WRITE counts the cycles in which
a pending child with reads allowed is refused because of the write's bank.
CONFLICT_READ counts the cycles in which such a child is refused because of a lower
pending child in the same bank. A child refused for both causes counts as a write
conflict. Each counter adds at most one per cycle, and both may count in the same cycle
when different children are refused for different causes. Both are 32 bits, wrap, and
clear at an accepted start.

With ``BANKS`` = 4 the four children of a parent take all four banks, and one parent at
a time would cost about 1.5 cycles a parent. The arbiter then also considers the next
descriptor, after the current one, under the same rule and only in banks that neither
the write nor a pending child of the current parent uses. Its last child is granted no
earlier than the cycle after the current parent's last child, which keeps parents in
order: when all its pending children could be granted, the highest-numbered one waits.
Its refusals are not counted. The leaf-phase wait and the level barrier
apply to it as to the current descriptor.

Arithmetic
----------

FP32 inputs are finite. NaN and infinity are outside the specification, and
denormals are legal and handled exactly. The reference model and the RTL agree bit for
bit.

Boxes are ordered on a key, compared as an unsigned 32-bit number::

   key(x) = x[31] ? ~x : (x | 32'h8000_0000)

The key places all negative values below all positive
values and -0 below +0. A minimum or maximum returns the chosen input's bit pattern, so
min(-0, +0) is -0 and max(-0, +0) is +0. On each axis, a leaf's lower bound is the
minimum over the three vertices of each of its triangles and its upper bound is the
maximum. A parent's lower bound is the minimum of its present children's lower bounds
and its upper bound the maximum of their upper bounds. Absent children, with a mask
bit of 0, take no part.

On each axis of a parent with lower bound *L* and upper bound *U*, the exponent *e* is
the smallest integer not below -156 for which

.. math::

   U - L \le 255 \cdot 2^{e}

with the difference taken exactly and either zero counting as 0. The node stores
*e* + 156 in a 9-bit field, and *e* runs from -156 (stored 0) to +122 (stored 278). A
zero extent takes -156. An extent of one denormal step (2\ :sup:`-149`) also gives -156,
and the widest extent, from the most negative finite value to the most positive, gives
+122.

A present child with bounds *cl* and *cu* on that axis is encoded by two offsets from
the parent's lower corner, with the lower bound rounded down and the upper rounded up:

.. math::

   \mathit{lower} = \left\lfloor \frac{cl - L}{2^{e}} \right\rfloor ,\qquad
   \mathit{upper} = \left\lceil \frac{cu - L}{2^{e}} \right\rceil

Both offsets lie in 0 to 255, because the parent encloses the child and its extent is
at most 255 steps. An absent child is written with the empty code, lower offsets 0xFF and
upper offsets 0x00 on all three axes, which decodes to an empty box. The parent's lower
corner goes into the node as the bit patterns of its bounds, and a -0 bound stays -0.

The hardware works on integers. A finite FP32 value *v* equals
*V* · 2\ :sup:`-149` for an integer *V* with \|\ *V*\ \| < 2\ :sup:`277`. With
*X* = *U*\ :sub:`int` - *L*\ :sub:`int` and *j* = *e* + 149, the exponent search becomes
the smallest *j* not below -7 with *X* ≤ 255 · 2\ :sup:`j`. If the leading one of *X*
is bit *p*, *j* is *p* - 7, or *p* - 6 when the eight bits from the leading one down are
all ones and any lower bit is set. A zero *X* gives -7. The exponent stage therefore
needs only the leading-one position of *X*, its top eight bits and a sticky bit of the
rest, which an aligned subtraction of *U* and *L* with guard and sticky bits provides.
The offsets are the same floor and ceiling on the integers. Nothing is approximated.
The model uses rational arithmetic, and the testbench compares all bytes of each node.

Pass sequencing
---------------

A pass begins when the core accepts a start, as the interface's Start and snapshot
section describes, and runs with the NODE_BASE, LEAF_COUNT and PARENT_COUNT captured
then.

Leaf phase
   Triangles are accepted from the start until the LEAF_COUNT-th beat with
   ``tri_last`` high has been accepted. The count is taken at the input register, so
   no triangle of a later pass is taken while the last leaf's write is still on its
   way. A leaf write is granted in the cycle in which it is presented. The leaf
   phase ends when LEAF_COUNT leaf writes have been granted, and the first
   descriptor's reads wait for that.

Descriptors
   Descriptors are accepted only during a pass, and only until PARENT_COUNT have been
   accepted, counted at the port handshake. A descriptor of the next pass therefore
   waits at the port until that pass starts. The queue ahead of the arbiter (a
   two-entry skid buffer and the arbiter's current register) may fill during the leaf
   phase.

Level barrier
   After a descriptor with the level-end flag, the next descriptor's reads are allowed
   from the cycle in which that descriptor's writeback is granted. A read of the
   written bank in that cycle loses to the write and retries in the next, where it
   sees the new box.

Staging credit
   The packer sends a node straight from its output register while L1 takes it. Its
   output stage holds two nodes, the output register and a skid register, so that
   ``node_ready`` reaches only those two. While ``node_ready`` is low, the skid register
   fills next and later nodes go into the staging buffer of 64 entries. A parent is in
   flight from the loading of its descriptor until its node reaches the output stage
   or the buffer. The credit is a register: a descriptor is loaded only when, in the
   previous cycle, the parents in flight plus the staged nodes were fewer than 63 and
   the buffer was empty or the output stalled (``node_valid`` high, ``node_ready``
   low). At most one descriptor is loaded a cycle, so the sum never exceeds 64. Nodes
   therefore fill the buffer during a stall, and the sequencer pauses while it drains.

Pass done
   The pass is done when PARENT_COUNT writebacks have been granted and PARENT_COUNT
   nodes have been accepted by L1. Busy falls and done rises at the second ``clk`` edge
   after the edge at which L1 takes the last node. With PARENT_COUNT = 0 it is done
   when the leaf phase ends. The last parent of a treelet is its root, and the box of the PARENT_COUNT-th
   writeback is kept as ROOT_BOX.

Throughput
~~~~~~~~~~

A level of N parents is conflict-free when the present children of each parent use
distinct banks, none of them the bank of the writeback granted in the cycle of that
parent's reads. For parent *k* ≥ D of a level that writeback belongs to parent *k* - D
of the same level. For the first parent of each level after the first it belongs to the
last parent of the previous level, and the other parents below D meet no writeback.

With ``BANKS`` = 8, ``node_ready`` high, the staging buffer empty and a descriptor
offered in each cycle, a conflict-free level of N parents takes N - 1 + D cycles from
the read grant of its first parent to that of the next level's first parent. Nodes
leave at a fixed latency after their grant, and the same spacing appears at the port
between the first node of one level and the first node of the next.

With ``BANKS`` = 4 a parent needs five bank cycles from four banks, and a level takes
at least 1.25 N cycles. The throughput goal allows N cycles (1.25 N with four banks) plus
at most 8 for a level of at least 64 parents.

Memories
--------

The ten macros are ``fakeram7_64x256`` behind ``bru_sram_64x256``.

.. list-table::
   :header-rows: 1

   * - Macros
     - Use
     - Word
   * - 8
     - Box banks
     - Box in bits 191:0
   * - 2
     - Staging buffer, 64 nodes
     - Node bits 255:0 in one macro and 511:256 in the other, with the 14-bit output
       index kept in node bits 333:320

A macro is 33.25 x 46.8 um with its pins on one vertical edge on M4. It has a 218 ps
clock-to-output delay and needs 50 ps of setup and of hold on its inputs. The kit
provides only a typical view. Any timing or power figure that rests on it is an
estimate. The project's own simulation model stands in for the macro in RTL
simulation.

The macro clock pins are fed about 60 ps before the bank-side registers that drive
them. The hold window at a macro input then ends about 2 ps before the launching edge
(50 ps hold plus 8 ps uncertainty, less 60 ps), where a late macro clock would put it
118 ps after that edge. This avoids hold buffers on the 200-odd input pins of each
macro. The register-to-macro path is short and
keeps about 800 ps of the 941 ps cycle after the early clock, setup and uncertainty,
and the read path from the macro gains the same 60 ps.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode
     - Period
     - Domain
   * - ``clk``
     - ``func``
     - 941.176 ps (1.0625 GHz)
     - Core
   * - ``reg_clk``
     - ``func``
     - 4 ns (250 MHz)
     - Register port, asynchronous to ``clk``
   * - ``clk``, ``reg_clk``
     - ``shift``
     - 5 ns (200 MHz)
     - Scan shift, ``scan_en`` high

Timing is closed with 30 ps of setup and 8 ps of hold uncertainty and 5% OCV, setup and
hold at SS and hold also at FF. The only signals that cross between the domains are the
two reset synchronizers, the start, snapshot and reset-notice request and acknowledge
pairs (each through ``bru_sync``), and the configuration and snapshot words. The core
captures the configuration from a copy of NODE_BASE, LEAF_COUNT and PARENT_COUNT taken
when the start request is launched, and the copy changes only at the next launch,
after the core's answer has returned to zero. The snapshot words are held stable while
their request is high.

``rst_n`` and ``reg_rst_n`` are active low and asynchronous at the pin. Each feeds only
a two-flop ``bru_reset_sync`` in its own domain, whose output asserts on the second
rising edge after the pin falls and releases on the second rising edge after it rises.
All registers take a synchronous reset from their domain's synchronizer, because no
ASAP7 scan flop has an asynchronous reset. The data stages of synchronizers are the
exception and keep sampling through a reset.

The handshake outputs ``tri_ready``, ``sched_ready``, ``node_valid`` and ``reg_ack``
are gated with the synchronized reset of their domain. They fall in the cycle in which
the logic behind them is reset and change only on their clock. No port therefore
accepts a transfer while its logic is in reset. No raw reset pin has a path to an output.

A register group of 16 bits or more with an enable has a ``bru_clock_gate``
(``ICGx1_ASAP7_75t_R``) whose test enable is ``scan_en``. A gated group sees its
synchronous reset only when its clock pulses, so each clock-gate enable is ORed with
the domain's synchronized reset. Without this a stalled output register would keep a
node of an aborted pass through a core reset. Two groups have no reset and no reset
term: the captured snapshot words, which the register side reads during a core reset,
and the launch copy of the configuration words, which a register reset must leave as it
is while a start is held.

Core reset alone
   The pass is aborted. The descriptor queue, the pipeline and the staging buffer are
   emptied, and busy, done, both counters and ROOT_BOX clear. No node of the aborted
   pass is presented afterwards. The box store keeps its contents. The register
   domain keeps working, and the core raises its reset notice.

Register reset alone
   The register file returns to its reset values, the captured snapshot words and
   STATUS.start_refused clear, and any snapshot request to the core is withdrawn. A
   start request that the reset meets stays raised, without an acknowledge, until the
   core answers it or raises its reset notice, and no new start is launched before that
   answer has returned to zero. Since the core captures the copy taken at the launch,
   such a start runs with the words written before the reset or not at all. Local
   accesses after the reset are answered as usual. The core returns its acknowledges
   to 0 and runs any pass to its end with the values it captured at the start.

Reset notice
   The core holds a notice flag, whose reset value is 1, to make sure that the
   register side sees even a core reset shorter than a ``reg_clk`` period. The flag is
   synchronized to ``reg_clk`` and shown as STATUS.core_reset. On the flag the register
   side withdraws its start and snapshot requests, completes a waiting start as
   refused and a waiting snapshot read from the last captured words, and raises a
   notice acknowledge. The core clears the flag once it sees the acknowledge and its
   start request low, and accepts no start while the flag is set. The register side
   then lowers the acknowledge.

Clock tree
----------

Each clock has one tree from its port, and every register sits two stages below
it, or three where a gate copy has a buffer in front. When the scan chains are
stitched, the registers of each clock gate and the free-running registers of each
clock are cut into leaf clusters of at most 32 registers within 40 um (width plus
height), by halving each set across its longer side, and each register keeps its
cluster in the layout database. The chains visit a gate's clusters one after
another, so that chain neighbours share their clock down to the leaf. Before the
tree is built, a gated cluster gets a copy of its gate, with the gate's enable,
and a free-running cluster gets a ``BUFx2`` in its place. Each copy or stand-in
drives one ``BUFx12`` leaf buffer beside the cluster, and the leaf buffer drives
the cluster. A copy takes its test enable from the nearest leaf of the
``scan_en`` tree. The tree builder then builds the trees of the two clock roots
alone, with the copies and stand-ins as its sinks, and no clock wire is split
after it, since a buffer added on a long net of the tree makes every cluster
below it late. The copies are ordinary ``ICGx1`` cells, so the function and the
scan behaviour of each gate are unchanged, and equivalence checking compares them
as enables.

The structure follows from the clock groups of release 1.1 (run route-9). The
tree builder had put the 76 gates on a tree of their own, which left the
registers' tree at the root, and had built a deep subtree under each gate. At
SS, a gate's registers then arrived from 28 ps before to 90 ps after the
free-running registers of the same region, and a path between two gated
groups shared only the clock's root buffer. Such paths make up most of the
logic, and OCV at FF then applied to about 230 ps of clock path on each. Of
the 8,844 ends whose worst hold path ran through a hold buffer, 5,786 were
flop data pins fed from another gate's group.

The groups are balanced against the free-running registers. A group's offset
is the mean, over its registers, of each register's clock arrival less the
mean arrival of the free-running registers of the same clock in its region,
one of a 4 x 4 grid over the core (a region with fewer than 16 free-running
registers takes in its neighbours ring by ring). Late arrivals are used at SS
and early ones at FF. Every gate must be within 30 ps at both corners on the
routed layout, and hold buffers may be at most half of release 1.1's 13,721.
After the tree is built, a copy more than 25 ps early gets up to two buffers
in front of it. A late copy is left as it is: a stronger gate is no faster
into one leaf buffer, and a stronger leaf buffer slows the gate more than it
gains.

The macros keep their own lines, hung on the tree about 60 ps ahead of their
bank-side registers as described under Memories.

Scan
----

The design has full scan. After synthesis each flop is replaced by an ``SDFHx*`` scan
flop and the flops are stitched by clock gate and leaf cluster into eight chains, one
clock domain to a chain. Chains 0 to 6 are on ``clk`` and chain 7 on ``reg_clk``, with
``scan_in[n]`` and ``scan_out[n]`` for chain *n*. ASAP7 scan flops have only an inverted
output. Each chain therefore inverts between its flops, and the pattern tools must
follow that polarity. The scan ports stand in the RTL with ``scan_out`` tied low and are
connected by the stitching step. During shift ``scan_en`` holds all clock gates open.

Size
----

The planned size was about 48,000 placed cells. Trial synthesis sets ``BANKS`` to the
value, 4 or 8, whose cell count comes nearest to that figure (8 is planned). The cell
count and the BANKS decision are recorded in the runs table.

The RTL measures larger, and the planned size is corrected to the measured one:
63,711 cells after synthesis and 84,990 standard cells in the routed block (run
route-6, RTL ``cf8a451``, from ``scripts/layout_report.py`` on the layout after the ECO
stage). The function is the same; the growth is in cells that the flow adds for timing.
The mended RTL of ``9b7b2cf`` adds the 52 flops of the launch copy and their clock
gate, and synthesizes to 64,187 cells (run route-13). The budget by class, of route-6:

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Note
   * - Scan flops
     - 17,060
     - every flop, ``SDFHx*`` after scan replacement
   * - Clock gates
     - 76
     - ``ICGx1``, one for each gated register group
   * - Inverters at flops
     - 5,351
     - inverters fed by a flop, since ASAP7 scan flops have only an inverted output
   * - Other logic
     - 37,646
     - the datapaths and control from synthesis
   * - Tie cells
     - 908
     - constant inputs, most of them at the macros' unused pins
   * - Clock tree
     - 2,886
     - buffers and inverters that drive a clock net, and the tree's dummy loads
   * - Hold buffers
     - 14,558
     - hold repair at FF after clock tree synthesis and global routing
   * - Port buffers
     - 833
     - buffers that the flow puts at input and output ports
   * - Repair buffers
     - 5,672
     - slew, capacitance, wire-length and setup repair
   * - **Standard cells**
     - **84,990**
     - the planned 48,000, corrected
   * - Taps
     - 6,887
     -
   * - Fill and decap
     - 46,240 and 76,885
     - placed after routing; not counted in the utilization

The count classes a cell by its kind, the name that the repair step gave it and the net
it drives; the classes are checked to add up to the cell counts.

Starting utilization is the area of the standard cells after scan replacement, with
taps, plus the macros, over the core area, before any repair buffer or clock tree. The
outline is sized for 52% at a width-to-height ratio of 1.25. The plan's first estimate
gives the core below, and the synthesized cell area replaces it before the outline is
fixed at RTL freeze.

.. list-table::
   :header-rows: 1

   * - Item
     - First estimate
     - Frozen RTL, measured
   * - Standard cells after scan replacement, with taps
     - 5,500 um\ :sup:`2`
     - 10,818 um\ :sup:`2` (10,580 of cells with 17,060 scan flops, 239 of taps)
   * - Ten macros of 33.25 x 46.8 um
     - 15,560 um\ :sup:`2`
     - 15,561 um\ :sup:`2`
   * - Cells and macros
     - 21,060 um\ :sup:`2`
     - 26,379 um\ :sup:`2`
   * - Core at 52% utilization
     - 40,500 um\ :sup:`2`
     - 50,718 um\ :sup:`2` (52.01%)
   * - Core at 1.25 : 1
     - 225 x 180 um
     - 251.802 x 201.420 um
   * - Standard cells after routing, taps, fill and decap aside
     -
     - 13,009 um\ :sup:`2`

The measured column is the floorplan stage's sizing of the synthesized netlist (run
route-6) and, in the last row, the routed cell area that sign-off reports for the same
run.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit ``9b7b2cf``, the last change to ``rtl/``, which mends the
register reset against a start and the four-bank lookahead. The outline was fixed at
the earlier freeze, commit ``cf8a451``, whose synthesized netlist, with scan flops and
estimated taps, sized the core at 251.802 x 201.420 um (746 rows of 0.27 um, 4,663
sites of 0.054 um) for 52.01% starting utilization, and the die at 256.122 x 205.740 um
(52,695 um\ :sup:`2`), with a margin of eight rows on every side. The flow takes the
core size from ``URSON_FROZEN_CORE`` in ``flow/config.mk`` and no longer from the
netlist, so a later netlist changes only the utilization.

After timing closes, leakage recovery moves cells to higher threshold voltages until
SLVT cells are at most 32% and RVT cells at least 30% of the standard cells (fill, tap
and decap excluded), with timing met at both corners. TT leakage is reported before and
after recovery.

Floorplan
---------

The core is a rectangle of 251.802 x 201.420 um (1.25 : 1), fixed at RTL freeze; the
first estimate was 225 x 180 um. A
15 x 15 um keep-out at its north-east corner blocks placement and routing on M1 to M4,
for the process and thermal monitor that the top places at the same spot in every
ray-tracing core.

Banks 0 to 3 stand in a row along the north edge and banks 4 to 7 along the south
edge, flush with the core edge. In each row the pins face the row's vertical centre
line, with the west half mirrored, and each pin edge has a channel of at least 10 um
for the bank-side registers. A row takes 4 x 33.25 + 4 x 10 = 173 um, which leaves the
north row clear of the keep-out. The two rows take 93.6 um of the height and leave a
centre band of 107.8 um. The band holds, from west to east, the input registers and leaf
unit, the sequencer and arbiter, the crossbar and merge, the quantizer and the packer.
The two staging macros sit side by side at the east end of the band with their pins
facing west towards the packer and a 10 um channel at each pin edge, and a strip of
standard cells east of them holds the node output registers.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layer
   * - West
     - ``tri_*``, ``sched_*``
     - 366
     - M4
   * - East, below the keep-out
     - ``node_*``
     - 610
     - M4
   * - South
     - ``clk``, ``rst_n``, ``reg_clk``, ``reg_rst_n``, ``reg_*``, ``scan_*``
     - 94
     - M5

Each bus is placed in bit order opposite the logic that uses it. The east edge has
165 um below the keep-out for 610 pins, about one pin to six M4 tracks. Signals
route on M1 to M7. M8 and M9 carry only power, and the block's supply pins are on M9.

Power grid and IR drop
----------------------

M1 and M2 carry the follow-pin rails of the standard-cell rows. Straps on M5 and M6
are sized for the drop, a macro grid on M5 connects to each macro's M4 power pins, and
straps on M8 and M9 carry the supply down from the M9 pins. Static IR drop is at most
3% per rail. The analysis assumes 3.5 mW for each box bank and 2.5 mW for each staging
macro, 33 mW for the ten.

The kit has one master for both uses, and sign-off analyses all ten macros at 3.5 mW
and adds each macro's Liberty clock power (up to 2.9 mW ungated) on top. That is
conservative by up to 10 x 2.9 + 2 x 1.0 = 31 mW, which is on the safe side for IR
drop.

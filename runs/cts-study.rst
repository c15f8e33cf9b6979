Clock tree study: port-register skew and clock-pin slew
=======================================================

Run route-1 missed two sign-off clock items: port-register skew at SS (60.8 ps against
47.1 ps, 263 of 821 port registers over) and clock-pin slew at TT (108 ps against
60 ps on 32 pins). The trees below were built on the stitched and legalized database of
placement 4 (RTL ``cf8a451``), in copies, and measured with placement parasitics.

Cause of the slew miss
   All 32 pins sit on gated clock nets with no leaf buffers, the bank read clocks and
   the register-port configuration clock. The tree builder gives a gated net of about
   200 sinks or fewer no sink clustering, so its last buffer drives up to 15 registers
   directly. The example pin ``box_store.bank[4].read_box[4]$_DFF_P_/CLK`` is driven by
   a BUFx24 with a fanout of 13 over about 105 um. The average sink wire on these nets is
   74 to 90 um, against 9 to 35 um elsewhere, and the stock clock-net repair does not
   split them.

Cause of the skew miss
   Sign-off takes the mean arrival over all registers of ``clk``. The gated branches
   are balanced only coarsely: branch means run from -62 to +88 ps around the mean, and
   the port registers sit on early branches, mainly the packer's output gate (351
   registers, -54 ps) and the ungated registers (-23 ps). The platform's clock-wire
   estimate of 51 ohm/um, against about 19 on M5, widens the spread.

.. list-table::
   :header-rows: 1

   * - Tree settings
     - Port skew at SS
     - Worst clock-pin slew at TT
     - Setup / hold after repair
   * - as in route-2
     - 55.4 ps, 253 over
     - 63.5 ps, 9 pins over
     - +0.36 / +7.95 ps, 13,614 hold buffers
   * - clock wires on M5
     - 46.7 ps, 0 over
     - 63.6 ps, 9 pins over
     - not run
   * - sink clusters of 10, 25 um
     - 81.2 ps, 38 over
     - 143.6 ps, 10 pins over
     - not run
   * - M5, leaf wires split at 35 um
     - 61.5 ps, 7 over
     - 37.3 ps
     - not run
   * - M5, leaf wires split at 50 um
     - 29.2 ps, 0 over
     - 46.6 ps
     - +0.42 / +8.40 ps, 5,927 hold buffers

``-balance_levels`` is obsolete in this OpenROAD (CTS-0132) and changed nothing, and a
clock max transition in the SDC left the tree unchanged.

The last row is now the flow: ``clock_tree_pre.tcl`` sets the clock wires on M5, and
``clock_tree_post.tcl`` splits clock leaf wires longer than 50 um before the macro
clocks are attached (54 buffers on 34 nets). All ten macros still lead their bank-side
registers, by 51 to 77 ps. The hold buffers fall by more than half.

Not yet shown: these figures rest on placement parasitics. In route-1 the worst pin
rose from 80 ps estimated to 108 ps routed, and the same factor on 46.6 ps gives about
63 ps, so a routed sign-off run must confirm the slew. The split adds SLVT and LVT
clock buffers (BUFx6f, BUFx12f) beside the RVT tree, and the 19 scan-input slews at SS
were outside this study.

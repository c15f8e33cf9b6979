Route 2: the current RTL to a routed database
=======================================================

The placed database of run place-4 (RTL ``cf8a451``) was taken through scan
stitching, placement repair, the clock tree and global route with the hooks of
``flow/config.mk`` on eight threads.

.. code-block:: text

   ==== Macro clocks
   box_store.bank\[0\].sram.macro     1 buffers, 200 registers at  739.0 ps, macro at  698.2 ps, lead  40.8 ps
   box_store.bank\[3\].sram.macro     1 buffers, 200 registers at  648.5 ps, macro at  587.6 ps, lead  60.9 ps
   packer.staging_low.macro           1 buffers, 127 registers at  612.3 ps, macro at  539.9 ps, lead  72.4 ps
   Hold buffers: 13614, cells added by repair: 13623
   [INFO RSZ-0032] Inserted 809 hold buffers.
   Total Overflow 0 on every layer, 22.65% usage
   final |  ... |    0.225 |        0.0 |        0.0 |      0 | merge.merge_gate.gate/ENA

After the tree, the flow's repair met setup (+0.6 ps) and hold. At global route, with
0 overflow, the repair again met setup (+0.2 ps) and added 809 hold buffers for a hold
margin of 10 ps. The paths through ``node_ready`` that failed route-1 are gone: the
worst path before repair now ended at the packer's output register data input, not at
a clock-gate enable, and repair fixed it.

The tree still has about 360 ps of setup skew by ``report_clock_skew``, as in route-1,
so the sign-off's port-register skew and clock-pin slew are expected to miss in the
same way until the tree settings change. The worst hold path before the repair after
the tree ended at a scan input (``box_store.bank[6].read_box[10]``, -106.8 ps), and
the hold repair then added 4,116 buffers. The hook's own count of hold buffers in the
database is 13,614, and the difference between the two figures has not been traced
yet.

Detailed routing then ended with 0 violations after its optimization iterations, and
the finish stage wrote the final database. The sign-off's timing checks were run on it
(``signoff run --only slack,clocks,electrical -D flow=build/flow_r4``):

.. code-block:: text

   fail setup/func/SS: -0.006315 ns, node_ready to packer.out_node[281]$_SDFFE_PP0P_/D;
   5 of 36145 endpoints miss, by 0.01969 ns in all
   fail hold/func/FF: -0.002837 ns, regs.cfg_parent_count[6]$_SDFF_PP0_/QN to
   sequencer.writebacks_remaining[6]$_SDFFE_PP0P_/D; 5 of 36136 endpoints miss
   fail port_skew/func/SS/clk: 0.080409 ns (at most 0.047059); 353 of 821 port registers over
   fail slew/func/TT: 71.987 ps (at most 60), box_store.bank[7].read_box[72]$_DFF_P_/CLK; 27 pins over
   fail slew/func/SS: 38 pins over; worst _94989_/A 0.3491 ns (at most 0.32)

Setup at SS improved from -86.8 ps in route-1 to -6.3 ps, and the remaining misses
start at ``node_ready`` into the output register. Hold misses by 2.8 ps at FF on the
configuration words that the core captures at start. The tree of this run still has
the settings from before the clock tree study, so its port skew and clock-pin slew miss
as route-1's did.

Not run on this layout: every sign-off check other than slack, clocks and electrical,
GDS, and the project's scripts.

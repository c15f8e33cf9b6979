Route 2: clock tree and global route of the current RTL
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

Not run: detailed routing was started on the global-route database and had not
finished when these figures were written, so no sign-off check has run on this
layout.

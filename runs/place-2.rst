Placement 2: setup met at SS
============================

RTL commit ``da5fa5f`` with the flow of commit ``ed85443``, ``make report-place`` on
eight threads. Synthesis gave 64,192 cells (17,059 flops, 76 clock gates, 12,403
inverters, 3,863 buffers), 89.4% RVT, 0.8% LVT and 9.8% SLVT by count.

.. code-block:: text

   Core: 251.802 x 201.420 um, 746 rows, starting utilization 52.08%
   Standard cells 65524 (scan flops 17059, clock gates 76, buffers and inverters 16693), taps 6887, macros 10
   Cell area 10725.8 um2, tap area 200.8 um2, macro area 15561.0 um2, core 50718.0 um2
   Utilization 52.23%
   tns max 0.00
   wns max 0.00
   worst slack max 6.07
   worst slack min -6.26
   All placement checks passed

The worst setup path is still the staging credit into ``sequencer.inflight`` (+6.1 ps),
now from registered state. The next are the leaf unit's triangle min/max
(``leaf_bounds.box_triangle``, +53 ps). The quantizer and the crossbar have more than
60 ps left. Hold before the tree is not judged here, since the clock tree and the
macro clock offset change it.

Not run at this stage: the clock tree, routing, extraction, and every sign-off check
that needs them. Starting utilization is measured as the specification defines it
(cells after scan replacement, taps and macros over the core, before repair and tree):
52.08% at the floorplan.

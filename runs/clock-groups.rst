Clock groups and the leaf-cluster tree
======================================

This study measures the clock groups of release 1.1 (run route-9) and tries three clock
structures at the clock-tree stage. Each trial starts from route 9's placed database
(``3_place.odb``, whose global placement has the SHA-1 prefix ``96e1ec0a96e6``), runs
the flow's clock-tree stage with its repair on 8 threads, and is judged on the stage's
own report with placement parasitics. The leaf-cluster tree of trial C, in the form of
trial F, is the one that the flow now builds (run route-12).

Release 1.1 measured
--------------------

``make layout-report`` with the clock-group section, on route 9's layout after the ECO
stage with its extracted parasitics (commit ``46ddb56``):

.. code-block:: text

   clk at SS: 16960 registers, mean arrival 496.0 ps, spread 122.4 ps
   worst gate at SS: box_store.bank\[2\].wdata_gate.gate on clk, 89.8 ps (at most 30)
   clk at FF: 16960 registers, mean arrival 247.0 ps, spread 65.0 ps
   worst gate at FF: box_store.bank\[2\].wdata_gate.gate on clk, 41.6 ps (at most 30)
   LAYOUT REPORT FAIL: SLVT 0.8%, RVT 99.0%, TT cell leakage 17.59 uW, 82837 cells, ...

At SS the 74 gates on ``clk`` run from -27.5 ps (``box_store.bank[0].read_gate``) to
+89.8 ps against the 861 free-running registers of their regions, and 36 gates are more
than 30 ps off. The late ones are the 24 quantizer lane gates (+21 to +79 ps, 36
registers each), the eight bank write-data gates (+28 to +90 ps) and the packer's skid
gate (+71 ps). Within a group the spread is at most 65 ps (``merge.held_gate``, 796
registers).

The tree builder had put the gates on a tree of its own (``Clock net "clk" for macros
has 74 sinks``) and balanced only that tree's mean against the registers' tree. A report
of the worst hold path to four buffered ends at FF shows the consequence:

.. code-block:: text

   Startpoint: quantize.order_children[374]$_DFF_P_
   Endpoint: quantize.align_children[374]$_DFF_P_
     25.4   70.0 ^ clkbuf_0_clk/Y (BUFx24_ASAP7_75t_R)
     15.0  140.2 ^ quantize.order_gate.gate/GCLK (ICGx1_ASAP7_75t_R)
      2.2  245.4 ^ quantize.order_children[374]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     ...
     29.1   80.0 ^ clkbuf_0_clk/Y (BUFx24_ASAP7_75t_R)
     20.2  164.7 ^ quantize.align_gate.gate/GCLK (ICGx1_ASAP7_75t_R)
      2.5  303.3 ^ quantize.align_children[374]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
      8.0  311.3   clock uncertainty
    -13.5  297.8   clock reconvergence pessimism

Launch and capture share only the clock's root buffer, so about 230 ps of each clock
path at FF is outside the common path, and the capture clock arrives 58 ps after the
launch clock. The worst hold path to each end within 40 ps of a miss at FF, classed by
the groups of its start and end:

.. list-table::
   :header-rows: 1

   * - Ends
     - Route 9, routed (after ECO)
     - Trial C at the tree stage
   * - Data pins fed from another gate's group
     - 9,016, of which 5,786 through a hold buffer
     - 8,284, of which 3,216
   * - Scan inputs fed from the same gate's group
     - 15,156, of which 2,355
     - 15,455, of which 2,680
   * - Macro inputs
     - 1,860, of which 513
     - 1,695, of which 364
   * - Data pins between a gate's group and free-running registers
     - 288, of which 164
     - 168, of which 69
   * - Others
     - 141, of which 26
     - 185, of which 24

Flow hold against sign-off hold
-------------------------------

The hold margin is set from the difference between the flow's hold after repair and
hold on the extracted routes. Route 9's database after global route was routed again
with the flow's settings and timed with its global-route parasitics, and route 9's
final database was timed with its extracted parasitics at FF, both with the flow's
constraints. Of the 26,582 ends within 40 ps of a hold miss in the flow, the extracted
hold was lower by 0.6 ps at the median, 7.7 ps at the 99th percentile, 14.0 ps at the
99.9th and 20.5 ps at worst (a macro address pin; flop data pins 19.4 ps, scan inputs
12.9 ps). Had every end been repaired to exactly the margin, 14 ends would miss hold on
the routes at a margin of 15 ps and 2 at 20 ps, so ``HOLD_SLACK_MARGIN`` stays at 20 ps,
and ``flow/config.mk`` gives these figures.

Trials at the clock tree
------------------------

.. list-table::
   :header-rows: 1

   * - Structure
     - Gates against free registers, SS
     - Hold buffers after the stage
     - Setup / hold after repair
     - clk insertion at SS
   * - Route 9 (stock tree, gates on a tree of their own)
     - -28 to +90 ps (routed)
     - 12,375
     - +5.5 / +18.5 ps
     - 467 to 581 ps
   * - A: each gate more than 10 ps off gets a buffer beside a tree buffer whose
       arrival suits it, driving the gate (a private line up to 80 um), then sized
     - -18 to +29 ps
     - 14,662
     - +9.0 / -34.5 ps
     - 483 to 563 ps
   * - B: gates moved up their own branch while late, buffered while early
     - did not converge, 142 ps after ten rounds
     - not run
     - not run
     - not run
   * - C: leaf clusters with gate copies, long tree wires split after the tree, late
       copies sized up
     - -17 to +34 ps
     - 9,480
     - +10.0 / +15.7 ps
     - 422 to 512 ps
   * - D: as C, late copies with a stronger leaf buffer, late last-level tree buffers
       moved one level up
     - -14 to +41 ps
     - not run to the end
     - not run
     - not run
   * - E: as C, no wire split after the tree, no sizing
     - -13 to +21 ps
     - 9,302
     - +13.9 / +16.7 ps
     - 489 to 558 ps
   * - F: as E, clusters chosen at scan stitching and chains ordered by cluster (the
       flow now)
     - -13 to +14 ps
     - 6,578
     - +14.2 / +16.7 ps
     - 481 to 541 ps

Trial A balanced the means but lost the common clock path: each line left the tree at
a different point, often near the root, so paths between gated groups carried more OCV
than before, and hold repair ended 34.5 ps short. Trial B moved most gates five to seven levels up, so
their pins and stubs loaded the upper nets of the gates' tree, which slowed those nets
and every gate below them, so the worst gate moved from 79 ps to 142 ps. An earlier form of
trial C that moved late copies up one level failed in the same way (101 ps).

Trial C cuts each gate's registers, and each clock's free-running registers, into
clusters of at most 32 registers within 40 um by halving across the longer side. A
gated cluster gets a copy of its gate (``ICGx1``, with the gate's enable and test
enable) and a free-running cluster a ``BUFx2`` in its place, and each drives one
``BUFx12`` leaf buffer. The tree is built for the two clock roots alone
(``clock_tree_synthesis -no_insertion_delay -clk_nets {clk reg_clk}``), with 948 sinks on
``clk`` and 11 on ``reg_clk``:

.. code-block:: text

   Leaf clusters: 76 gates with 813 copies added, 70 free-running clusters
   [INFO CTS-0010]  Clock net "clk" has 948 sinks.
   [INFO CTS-0010]  Clock net "reg_clk" has 11 sinks.
   Clock gate round 0: 129 copies changed, worst offset 53.5 ps
   Clock gate round 4: 0 copies changed, worst offset 54.8 ps
   Hold buffers: 9480, cells added by repair: 9484

The copies multiply each enable's fanout, so the stage buffers the enable nets before
the tree (157 buffers in 30 nets). Without the stage's list of cells not to use, which
ORFS sets only later, the first run of trial C buffered them with delay cells and
missed setup by 396 ps. Hold buffers on paths between gates' groups fell by 44%; those
on scan inputs rose by 14%, since chain neighbours of one gate now sit under different
copies. Two gates stay over 30 ps at the tree stage (``packer.output_gate`` +34.2 ps,
``box_store.bank[1].wdata_gate`` +29.0 ps), and the hold buffers (9,480 before global
route) stay above the target of 6,860.

The late copies of trial C sat at the east edge. Their tree leaves
(``clkbuf_leaf_106_clk`` to ``clkbuf_leaf_109_clk``) were driven by ``wire12290``, a
buffer that the flow's split of long clock wires (``repair_clock_nets -max_wire_length
50``) had added on a long net of the tree, so every cluster below it arrived about 60 ps
after the others. Trial D kept the split: a stronger leaf buffer slowed its copy, since
the gate then drives a larger input, and moving the late tree buffers up one level left
them behind the long wire. Trial E drops the split, which release 1.1 needed only
because the tree drove registers over 100 um; each leaf buffer now drives one cluster of
40 um at most. It also gives each copy's test enable from the nearest leaf of the
``scan_en`` tree, since the gate's own leaf was built for the sinks near the gate.

Run route-10 took trial C (commit ``c29a319``) from synthesis; its global placement again
had the SHA-1 prefix ``96e1ec0a96e6``, and its clock-tree stage equalled trial C. At
global route, hold repair found 638 ends under its margin and inserted 8 hold buffers
(1,346 in route 9), and setup after repair was +10.3 ps. It was stopped at the start of
detailed routing in favour of trial E, run route-11 (commit ``693391c``).

Trial E kept the classes of trial C: of the ends within 40 ps of a hold miss at FF,
3,246 data pins fed from another gate's group and 2,699 scan inputs fed from the same
gate's group ran through a hold buffer. The scan inputs were left because the chains,
ordered by gate and then in rows across the whole group, crossed from one cluster to
the next about twice a row, so chain neighbours sat under different copies. Trial F
cuts the clusters when the chains are stitched, keeps each register's cluster in the
database (the property ``leaf_cluster``), and lets each chain visit a gate's clusters
one after another; the clock-tree stage then reads the clusters instead of cutting
them again after placement repair. Placement repair and detailed placement were run
again from route 9's global placement, and the chains kept their lengths and end
registers:

.. code-block:: text

   Leaf clusters: 76 gates with 813 copies added, 69 free-running clusters
   Clock gate round 0: 1 copies buffered, worst offset 24.9 ps
   clk      16960 registers, insertion slow  480.8 to  540.7 ps (mean  512.4), fast  227.6 to  263.9 ps (mean  243.3)
   worst slack max 14.23
   worst slack min 16.71
   Hold buffers: 6578, cells added by repair: 6584

Run route-11 took trial E (commit ``693391c``) from the clock tree: its tree stage
equalled trial E, global route added 7 hold buffers and ended at +10.3 ps of setup.
It was stopped in detailed routing in favour of trial F, run route-12 (commit
``e66fc8f``), which restarts at placement repair.

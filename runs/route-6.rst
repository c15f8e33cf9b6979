Route 6: a whole make signoff at the head commit, inside the frozen outline
===========================================================================

``make signoff`` ran from a clean clone with an empty build folder, at commit
``673de4d``: synthesis to GDS, the ECO stage, ``signoff run signoff/urson_bru.toml`` with
every check in both modes and at all three corners, the project's scripts and ``make
views``. The RTL is the frozen ``cf8a451`` and the outline the frozen one
(``URSON_FROZEN_CORE``). The same checkout was then brought to commit ``223d0f0``, whose
changes after ``673de4d`` touch only the layout report and its make target, the routed
ECO that adds a cell
(``make eco-insert``, not part of ``make signoff``) and documents, and ``make signoff``
ran again: every flow stage was reported unchanged by content, the ECO stage and GDS
were written again, and sign-off, the scripts and the views ran in full.

The run reproduces route 5 exactly: the clock-tree database is bit-identical
(``4_cts.odb``), global routing gives the same 924,798 um with 0 overflow, detailed
routing the same 785,041 um with 0 violations, the ECO stage the same swaps, and the
DEF after the ECO stage is the same as route 5's, line for line.

Stages
------

On 8 threads (``NUM_CORES = 8``), wall time from the flow's logs:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
   * - Synthesis (Yosys)
     - 1:35
     - 0.6 GB
   * - Global placement, then placement repair
     - 3:57, 0:59
     - 1.9 GB
   * - Clock tree and its repair
     - 4:26
     - 2.0 GB
   * - Global route with repair
     - 18:06
     - 3.0 GB
   * - Detailed route
     - 1:07:49
     - 33.9 GB
   * - Finish (fill, extraction, reports)
     - 4:24
     - 3.4 GB

.. code-block:: text

   Total          6055827       1360818           22.47%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 924798 um
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 785041 um.

The ECO stage
-------------

.. code-block:: text

   ==== hold pass, before: setup 169.6 ps (0 endpoints), hold -0.4 ps (1 endpoints), slew 0, capacitance 0
   Hold: -0.4 ps at packer.staging_high.macro/wd_in[61], clock buffer packer.staging_high.macro_clock_1_buffer BUFx4_ASAP7_75t_R to BUFx4_ASAP7_75t_L
   ==== after hold repair: setup 169.6 ps (0 endpoints), hold 7.5 ps (0 endpoints), slew 0, capacitance 0
   ==== setup pass, before: setup 4.8 ps (0 endpoints), hold 34.1 ps (0 endpoints), slew 0, capacitance 0
   Setup: 1 cells one flavor faster in 1 rounds
   ==== after setup repair: setup 10.4 ps (0 endpoints), hold 34.1 ps (0 endpoints), slew 0, capacitance 0
   Vt recovery: 27080 candidates, 26224 swapped to RVT, 856 kept
   Vt recovery by class: logic 10037, decap 9939, fill 6248, tap 0
   ==== after Vt recovery: setup 8.0 ps (0 endpoints), hold 34.1 ps (0 endpoints), slew 0, capacitance 0
   ECO: 215012 cells, no cell or net added, moved or resized

(The setup pass loads only the slow corner, so its hold figure is at SS.)

Of the 26,224 swaps to RVT, 10,037 are logic cells; the other 16,187 are fill (6,248)
and decap (9,939) cells, which the flow places in all three flavors and which have no
signal pin, so no slack holds them. Route 5's record counted all 26,224 as cells moved
to RVT; the Vt mix counts standard cells only, and its 11.8-point move (SLVT 4.3% to
0.9%, RVT 87.1% to 98.9% of 84,990) is the 10,037 logic cells. No tap cell changed: the
taps are RVT from the start.

Sign-off
--------

``signoff run signoff/urson_bru.toml`` at ``673de4d`` and again at ``223d0f0``, with an
empty ``signoff/pending``:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 245 s
   PASS  clocks       16 of 16 items passed, 735 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS urson_bru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The new goal on die area passes at 52,695 um2 (at most 52,695). ``signoff run
signoff/urson_bru.toml --record`` on the same layout wrote ``runs/signoff.csv``, which
is the same, figure for figure, as the file that route 5's record run wrote:

.. code-block:: text

   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS urson_bru: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Main figures (``build/signoff/full/report.json``): setup +8.0 ps at SS and hold +8.8 ps
at FF (both modes), port-register skew 46.3 ps on 823 ``clk`` registers (limit 47.1 ps),
clock-pin slew 47.2 ps at TT, power 78.87 mW at TT on the workload, IR drop 1.16%, cell
area 13,009 um2, wire 785,041 um, 0 router and 0 DRC violations.

Worst paths after the ECO
-------------------------

From the sign-off's own reports (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``).

.. list-table::
   :header-rows: 1

   * - Mode, check
     - Start
     - End
     - Slack
   * - func, setup at SS
     - ``quantize.window_origin[0][80]``
     - ``quantize.lanes[5].lane.sum_floor[7]``
     - +8.0 ps
   * - shift, setup at SS
     - ``rst_n`` (input, ``max_delay`` of one period)
     - ``core_reset_sync.first_stage``
     - +365.0 ps
   * - func, hold at FF
     - ``leaf_bounds.box_slot[8]``
     - ``leaf_bounds.leaf_slot[8]``
     - +8.8 ps
   * - shift, hold at FF
     - ``leaf_bounds.box_slot[8]``
     - ``leaf_bounds.leaf_slot[8]``
     - +8.8 ps

In ``shift`` the register paths run at the shift clock, so the worst setup path there is
the reset input's ``max_delay``, which holds in both modes; the worst ``clk`` register path
in ``shift`` has +2,456 ps. Hold does not depend on the period, and the same path is worst
in both modes.

The func setup path at SS, its largest stages:

.. code-block:: text

                    0.0223    0.0029    0.5124 ^ quantize.window_origin[0][80]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     2    1.4709    0.0405    0.0910    0.6033 v quantize.window_origin[0][80]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
    25   27.5825    0.0631    0.0481    0.6515 v place9796/Y (BUFx5_ASAP7_75t_L)
     1    1.0085    0.0170    0.0891    0.7406 v _62717_/Y (AND2x2_ASAP7_75t_R)
     2    4.5352    0.0694    0.1059    0.9638 v _62721_/Y (OR5x1_ASAP7_75t_R)
     1    0.7756    0.0209    0.0652    1.0289 v _62772_/Y (OA221x2_ASAP7_75t_R)
     2    2.0741    0.0244    0.0541    1.1153 v _62775_/Y (MAJx2_ASAP7_75t_R)
     2    2.0521    0.0254    0.0514    1.1973 v _62777_/Y (MAJx2_ASAP7_75t_R)
                    0.0112    0.0001    1.2839 ^ quantize.lanes[5].lane.sum_floor[7]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                                        1.2839   data arrival time
                    0.0183    0.0014    1.3513 ^ quantize.lanes[5].lane.sum_floor[7]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                             -0.0300    1.3213   clock uncertainty
                              0.0049    1.3262   clock reconvergence pessimism
                             -0.0342    1.2920   library setup time
                                        0.0080   slack (MET)

What bounds it: the path is the quantizer lane's origin subtraction, a 32-bit add whose
carry out of the low 24 bits feeds the 8-bit floor sum (``bru_quant_lane``). After the
flop come a repair buffer with a fanout of 25 and 14 logic cells, 8 of them ``MAJx2``
carries in ripple: 771 ps from clock to D. It launches on the gated window clock
(``quantize.window_gate``, clock at 512 ps) and captures on the branch that the tree
builder made for the ungated registers (``clk_regs``, clock at 410 ps), so the clock
costs it 102 ps.
If the clock had to go faster, the first change would be in the tree: place the capture
registers of this stage on a branch that arrives no earlier than the gated launch
branch, which is worth up to the 102 ps. The second would be the adder: compute the low
carry one stage earlier, beside the window register, so that the sum stage holds only
the 8-bit add.

The hold path at FF, its largest stages: the launch clock arrives at 222.0 ps through
``leaf_bounds.box_gate`` and the capture clock at 276.5 ps through
``leaf_bounds.leaf_gate``, and the data path is 59.6 ps (the flop's 47.8 ps and one
``NOR2x1``).

.. code-block:: text

                    0.0131    0.0020    0.2220 ^ leaf_bounds.box_slot[8]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     2    4.5088    0.0373    0.0478    0.2697 ^ leaf_bounds.box_slot[8]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
     1    1.0203    0.0137    0.0117    0.2814 v _94594_/Y (NOR2x1_ASAP7_75t_R)
                    0.0137    0.0001    0.2816 v leaf_bounds.leaf_slot[8]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)
                    0.0134    0.0023    0.2765 ^ leaf_bounds.leaf_slot[8]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
                              0.0080    0.2845   clock uncertainty
                             -0.0135    0.2710   clock reconvergence pessimism
                              0.0018    0.2728   library hold time
                                        0.0088   slack (MET)

Port registers by side
----------------------

``scripts/layout_report.py`` on the layout after the ECO stage, with the finish stage's
extracted parasitics, at SS with the constraints' derates (late clock arrival at each
register's clock pin). It walks from each data and scan port through logic to the
registers, and groups them by the side of the port:

.. code-block:: text

   clock clk: 823 port registers, insertion delay 449.7 to 542.3 ps (mean 492.1), skew 92.6 ps at SS
   clock reg_clk: 90 port registers, insertion delay 244.8 to 264.6 ps (mean 251.1), skew 19.8 ps at SS
   east ports, clk: 357 registers, insertion delay 474.3 to 520.5 ps (mean 510.8), skew 46.2 ps, -17.9 to 28.3 ps from the mean of the clock's port registers, at SS
   south ports, clk: 14 registers, insertion delay 472.8 to 542.3 ps (mean 516.0), skew 69.6 ps, -19.3 to 50.2 ps from the mean of the clock's port registers, at SS
   south ports, reg_clk: 90 registers, insertion delay 244.8 to 264.6 ps (mean 251.1), skew 19.8 ps, -6.3 to 13.6 ps from the mean of the clock's port registers, at SS
   west ports, clk: 453 registers, insertion delay 449.7 to 524.2 ps (mean 476.6), skew 74.5 ps, -42.4 to 32.1 ps from the mean of the clock's port registers, at SS

The west side holds the triangle and schedule streams (``tri_*``, ``sched_*``), the east
side the node port (``node_*``), and the south side the register port (``reg_*``) and the
scan ports; the 14 ``clk`` registers on the south side are the first and last flops of
chains 0 to 6. The set is the sign-off's: 823 ``clk`` and 90 ``reg_clk`` port registers.
The figures are not the sign-off's measure, which reads 0.046269 ns from the mean for
the worst ``clk`` register, a west-side input register, and passes:

.. code-block:: text

   port_skew/func/SS/clk: 0.046269 ns (at most 0.047059), leaf_bounds.input_vertices[50]$_DFF_P_/CLK at 0.4166, mean 0.4629; 0 of 823 port registers over
   port_skew/func/SS/reg_clk: 0.015286 ns (at most 0.2), reg_reset_sync.rst_sync$_DFF_P_/CLK at 0.2467, mean 0.2314; 0 of 90 port registers over

By either measure the margin is set by the west-side input registers, which the tree
clocks earliest; the east node-port registers sit near the mean. More margin would come
from the tree, by making the branches that feed the west input registers later; that
has not been done, since the check passes.

Cell budget
-----------

The same script counts the routed cells by class; the classes must add up to the cell
counts, and one planted fault (a class left out) must fail:

.. code-block:: text

   budget: flops 17060, scan flops 17060, clock gates 76, flop inverters 5351, logic 37646, tie 908, clock tree 2886, hold buffers 14558, port buffers 833, repair buffers 5672, taps 6887, fill 46240, decap 76885
   cells: 84990 standard cells placed (17060 flops, 76 clock gates, 36184 buffers and inverters), 6887 taps, 123125 fill and decap, 10 macros

The specification's Size section holds this budget beside the planned 48,000, which is
corrected there to the measured 84,990. Hold buffers are the largest addition (14,558,
17% of the standard cells); the count is the same before and after the ECO stage, which
adds no cell.

Project scripts
---------------

From ``make signoff`` at ``223d0f0``:

.. code-block:: text

   PASS: floorplan targets met
   XCHECK PASS: 292 core and 66 register-port checks, 0 unknown outputs, 0 errors
   XCHECK SELF-TEST PASS: 2 of 2 bad inputs failed
   SCAN SHIFT PASS: chains 2424/2425/2425/2425/2425/2411/2425/100 flops, parity niiiiiin (i inverting), 0 mismatches, 0 trace problems
   SCAN SHIFT SELF-TEST PASS: the broken link fails the trace and the simulation
   LAYOUT REPORT PASS: SLVT 4.3%, RVT 87.1%, TT cell leakage 51.82 uW, 84990 cells, clk port skew 92.7 ps, reg_clk port skew 19.8 ps      (before the ECO)
   LAYOUT REPORT SELF-TEST PASS: 3 of 3 bad inputs failed
   LAYOUT REPORT PASS: SLVT 0.9%, RVT 98.9%, TT cell leakage 18.56 uW, 84990 cells, clk port skew 92.6 ps, reg_clk port skew 19.8 ps      (after the ECO)
   LAYOUT REPORT SELF-TEST PASS: 3 of 3 bad inputs failed
   check_views: PASS
   check_views: self-test PASS, 9 planted faults seen

The layout report's "port skew" in its summary line is the spread from the earliest to
the latest port register, not the sign-off's distance from the mean.

Routed ECO that adds a cell
---------------------------

``make eco-insert`` (commit ``36a6099``) ran on a copy of route 6's layout after the ECO
stage, in a build folder of its own (flow variant ``eco_insert``), beside the main run.
It puts one hold buffer in front of the endpoint with the least hold slack at FF, on
sites that fill cells give up, and routes again only the two nets that the buffer splits
(incremental global route, then ``detailed_route``); a check then requires every other
cell and every other net's wire length to be as it was.

.. code-block:: text

   ECO insert: 91887 cells and 86818 routed nets recorded
   ECO insert: least hold slack 8.8 ps at leaf_bounds.leaf_slot[8]$_SDFF_PP0_/D, net _19008_
   ECO insert: 1 fill cells give way at (43.362, 69.390) um, 0.240 um from the pin
   ECO insert: buffer eco_hold_buffer_028732 (BUFx2_ASAP7_75t_R) drives net eco_hold_net_028692

The buffer went in and the placement stayed legal. Detailed routing did not stay with the
two nets. It took pin access for all 215,012 instances (5 minutes) and then worked over
the whole block at 34 GB, its violation count rising as it went, where the route stage
had left 0:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 0 violations.
       Completing 30% with 186 violations.
       Completing 80% with 378 violations.
   [ERROR DRT-1231] Pin merge.merge_box\[124\]$_DFF_P_/SE does not have access point
   ECO insert: DRT-1231 at merge.merge_box\[124\]$_DFF_P_/SE, wires of net net12817 taken up, routing again
   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 100% with 837 violations.
   [INFO DRT-0199]   Number of violations = 848.
   Viol/Layer          M1     M2     M3     V3     M4
   CutSpcTbl            0      0      0      1      0
   Metal Spacing      253    576      4      0      0
   Recheck              0      4      6      0      1
   Short                0      1      2      0      0
   [INFO DRT-0195] Start 1st optimization iteration.
   [INFO DRT-0199]   Number of violations = 831.
   [INFO DRT-0195] Start 2nd optimization iteration.
   [ERROR DRT-1231] Pin box_store.bank\[6\].request_wdata\[129\]$_DFF_P_/SI does not have access point
   ECO insert: DRT-1231 at box_store.bank\[6\].request_wdata\[129\]$_DFF_P_/SI, wires of net _13724_ taken up, routing again

The first attempt stopped at DRT-1231 on a scan-enable net that the ECO had not touched,
as the sign-off's notes on closing describe for ECOs on routed blocks. With that net's
wires taken up, the second attempt ended its first pass with 848 violations, 829 of
them metal spacing on M1 and M2, and its next pass brought them only to 831 (14 minutes
a pass), then stopped at DRT-1231 on a second untouched net (a scan input). Where the
violations lie was not mapped. The run was stopped there, 72 minutes in, as not converging: no database
or GDS was written, and ``signoff run -D variant=eco_insert`` was not run.

Outcome: on this block a routed ECO that adds a cell does not stay local. The detailed
router re-reads the routed block, reports violations that the route stage did not, and
reworks the whole of it, at the memory and time of a full detailed route; each missing
access point starts the routing over. The signed-off layout does not need the buffer
(hold is +8.8 ps at FF), so it keeps the Vt-only ECO stage. What would be tried next:
route the new nets with every other net's wires held fixed in a routing region around the
buffer, or destroy every signal wire, keep the guides and route the whole block again
(about 70 minutes here), which is a full detailed route rather than an ECO.

Route 7: release 1.0
====================

Route 7 is the release run: ``make release`` (``make signoff`` with ``signoff run
--release``) from a clean clone with an empty build folder on a new machine, at commit
``ee75354``: synthesis to GDS, the ECO stage, sign-off with every check and the release
bars, the project's scripts and ``make views``. The RTL is the frozen ``cf8a451`` and
the outline the frozen one. The target ended with exit status 0.

The run reproduces route 6 figure for figure: global routing gives 924,798 um with 0
overflow, detailed routing 785,041 um with 0 violations, the ECO stage the same swaps,
and sign-off the same figures. The clock-tree database (``4_cts.odb``) and the DEF
after the ECO stage have the same SHA-1 as those of a whole ``make signoff`` at
``73fd16e`` on an earlier machine, which gave SIGNOFF PASS; on that layout a ``signoff
run --release`` at ``916fbda`` passed as well, but the machine was replaced before the
views and scripts of that run had finished, so route 7 was run again whole.
``doc/layout.png`` drawn from this layout is the same file, byte for byte.

Stages
------

On 8 threads (``NUM_CORES = 8``), wall time from the flow's logs. For its first half
hour a CI run on 4 threads shared the machine, which slowed global placement and
global routing. The whole ``make release`` from an empty build folder took
2 hours 30 minutes (06:39 to 09:09).

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
   * - Synthesis (Yosys)
     - 1:20
     - 0.6 GB
   * - Global placement, then placement repair and detailed placement
     - 3:55, 0:57, 0:46
     - 1.9 GB
   * - Clock tree and its repair
     - 3:30
     - 2.0 GB
   * - Global route with repair
     - 16:10
     - 3.0 GB
   * - Detailed route
     - 1:03:33
     - 34.3 GB
   * - Finish (fill, extraction, reports)
     - 4:05
     - 3.4 GB

.. code-block:: text

   Total          6055827       1360818           22.47%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 924798 um
   Total wire length = 785041 um.

The ECO stage
-------------

.. code-block:: text

   ==== hold pass, before: setup 169.6 ps (0 endpoints), hold -0.4 ps (1 endpoints), slew 0, capacitance 0
   ==== after hold repair: setup 169.6 ps (0 endpoints), hold 7.5 ps (0 endpoints), slew 0, capacitance 0
   ECO: 215012 cells, no cell or net added, moved or resized
   ==== setup pass, before: setup 4.8 ps (0 endpoints), hold 34.1 ps (0 endpoints), slew 0, capacitance 0
   ==== after setup repair: setup 10.4 ps (0 endpoints), hold 34.1 ps (0 endpoints), slew 0, capacitance 0
   Vt recovery: 27080 candidates, 26224 swapped to RVT, 856 kept
   Vt recovery by class: logic 10037, decap 9939, fill 6248, tap 0
   ==== after Vt recovery: setup 8.0 ps (0 endpoints), hold 34.1 ps (0 endpoints), slew 0, capacitance 0
   ECO: 215012 cells, no cell or net added, moved or resized

Sign-off
--------

``make release`` at ``ee75354``, with an empty ``signoff/pending`` (excerpt; every other
check passed too):

.. code-block:: text

   signoff run signoff/urson_bru.toml --release --out build/signoff/release
   PASS  coverage     3 of 3 items passed, 87 s
   PASS  slack        36 of 36 items passed, 154 s
   PASS  mutants      2 of 2 items passed, 167 s
   PASS  gatesim      22 of 22 items passed, 332 s
   PASS  ir           2 of 2 items passed, 494 s
   PASS  clocks       16 of 16 items passed, 522 s
   PASS  drc          3 of 3 items passed, 588 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS urson_bru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``build/signoff/release/report.json`` holds ``"release": true`` and no check left out.
The ``record`` check passed its 20 items, which hold the figures of ``runs/signoff.csv``
within its 2%.

At a release the extra clock-gating bench does not count, so the design's own bench
met the bars alone (items of ``report.json``):

.. code-block:: text

   coverage lines     100 % (at least 90), 633 of 633 covered
   coverage branches  99.177 % (at least 90), 241 of 243 covered; not rtl/bru_arbiter.sv:344 (cond_else), rtl/bru_arbiter.sv:345 (cond_else)
   mutants all        96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
   mutants control    100 % (at least 70), 20 of 20 caught (0 others proved equivalent, 1 set aside)
   note: survivor 4 (all): rtl/bru_clock_gate.sv:11: box_store.bank[2].read_gate.enable stuck at 1 at pin ENA of box_store.bank[2].read_gate.gate

Main figures (``report.json``): setup +8.0 ps at SS and hold +8.8 ps at FF (both modes),
port-register skew 46.3 ps on 823 ``clk`` registers (limit 47.1 ps), clock-pin slew
47.2 ps at TT, mean port-register clock arrival 462.9 ps at SS and 268.7 ps at FF on
``clk``, power 78.87 mW at TT on the workload (64.98 mW of it in the macros), IR drop
1.16% on VDD and 0.89% on VSS, cell area 13,009 um2, wire 785,041 um, 0 router and
0 DRC violations.

Hand-off views
--------------

``make views`` in the release run wrote the views into ``build/views/`` and checked
them against the layout:

.. code-block:: text

   check_views: all 13 views present in build/views
   check_views: netlist has 1070 port bits
   check_views: LEF SIZE 256.122 BY 205.74 um equals the die
   check_views: 1070 of the layout's 1070 signal pins compared, each with the layout's layer and rectangle in the LEF
   check_views: signal pins by side and layer: east M4 610, south M5 94, west M4 366
   check_views: supply pin VDD: USE POWER, 12 shapes on M9, as in the layout
   check_views: supply pin VSS: USE GROUND, 12 shapes on M9, as in the layout
   check_views: LEF M1 to M7 obstruct the whole block outside the pin strips (east M4 0.700, west M4 0.700, south M5 0.700 um deep, at most 0.5 um beyond the pins) and, on the keep-out layers, the north-east corner
   check_views: LEF obstructions on M1 11, M2 31, M3 21, M4 89, M5 18, M6 1, M7 1, M8 19, those on M8 all over supply straps
   check_views: keep-out 15.0 x 15.0 um at (238.962, 188.58) open on M1, M2, M3, M4 and obstructed on the other signal layers
   check_views: urson_bru_func_SS_setup.rpt: func SS worst setup slack 8.0 ps, total negative 0.0 ps, 0 violating endpoints (clk 8.0, reg_clk 1176.1, path delay 365.0), clocks clk 941.18, reg_clk 4000, 15 max paths shown
   check_views: urson_bru_func_FF_hold.rpt: func FF worst hold slack 8.8 ps, total negative 0.0 ps, 0 violating endpoints (clk 8.8, reg_clk 15.7), clocks clk 941.18, reg_clk 4000, 10 min paths shown
   check_views: urson_bru_shift_SS_setup.rpt: shift SS worst setup slack 365.0 ps, total negative 0.0 ps, 0 violating endpoints (clk 2456.2, reg_clk 1976.1, path delay 365.0), clocks clk 5000, reg_clk 5000, 15 max paths shown
   check_views: urson_bru_shift_FF_hold.rpt: shift FF worst hold slack 8.8 ps, total negative 0.0 ps, 0 violating endpoints (clk 8.8, reg_clk 15.7), clocks clk 5000, reg_clk 5000, 10 min paths shown
   check_views: urson_bru_SS.lib: 1072 pins, clocks ['clk', 'reg_clk'], 415 setup arcs (clk 373, reg_clk 42), held by case analysis ['scan_en']
   check_views: urson_bru_FF.lib: 1072 pins, clocks ['clk', 'reg_clk'], 415 setup arcs (clk 373, reg_clk 42), held by case analysis ['scan_en']
   check_views: 870 clock-to-output tables are faster at FF, for example clk to node_valid rise 835.3 ps SS, 467.3 ps FF at the smallest load
   check_views: PASS
   check_views: self-test PASS, 23 planted faults seen

The abstract obstructs M1 to M7 over the whole block. A strip 0.296 um deep (the pins'
depth and two tracks) along each pin edge, on the pins' layer, keeps the block's own shapes so that the top can
reach each pin, and the keep-out is open on M1 to M4 for the monitor. The earlier
abstract carried only the block's shapes, which left gaps that a top router could use,
and it obstructed the keep-out on M1 to M4, where the top places the monitor. The
timing reports are new: each mode and corner has a session of its own with the SDC as
it is, drivers included, and their worst slacks equal the sign-off's.

Probe of a ``scan_en`` change
-----------------------------

Both modes hold ``scan_en`` by case analysis, so no check times its change, and the
flow's slew repair distributed it with a chain of buffers (77 on the longest ``clk``
path, 30 on ``reg_clk``). ``make probe-scan-enable``, run after the release run in the
same build folder, takes the case analysis off in ``shift`` on this layout, with the shift SDC's 40% scan port budget:

.. code-block:: text

   SS  max clk      box_store.bank[3].request_wdata[62]$_DFF_P_/SE  5371.3 6039.8 -668.5 (VIOLATED)
   SS  max reg_clk  regs.start_crossing.acknowledge_sync.first_stage[1]$_DFF_P_/SE  5133.7 3913.4 1220.2 (MET)
   SS  min clk      box_store.bank[6].read_box[30]$_DFF_P_/SE  541.2  223.3 -317.9 (VIOLATED)
   SS  min reg_clk  reg_reset_sync.rst_sync$_DFF_P_/SE  284.0  399.6  115.5 (MET)
   FF  max clk      box_store.bank[3].request_wdata[62]$_DFF_P_/SE  5196.2 4068.6 1127.6 (MET)
   FF  min clk      box_store.bank[6].read_box[30]$_DFF_P_/SE  321.2  128.4 -192.8 (VIOLATED)

The farthest flop sees a change 3.54 ns after the pin at SS. This is a weakness of the
release, not a sign-off failure: ``scan_en`` must change between 0.32 ns and 1.33 ns
after a ``clk`` edge at the pin with a 5 ns shift clock, or with the clocks stopped, as
the integration notes say. The fix is to time ``scan_en`` in the flow's ``shift``
constraints, so that repair builds a timed tree, and to lay the block out again.

Where the hold buffers sit
--------------------------

After the release run, the layout report at ``f73622b`` (which adds a section that
classes each hold buffer by the timing ends it leads to) and ``make probe-hold`` at
``184469e`` ran on this layout in the same build folder, the probe at FF on the views'
FF SPEF with the functional SDC:

.. code-block:: text

   hold buffers by the pins they lead to: macro 509, data 10751, scan in 1377, scan enable 0, clock gate 0, port 0, logic 0, mixed 1921
   LAYOUT REPORT PASS: SLVT 0.9%, RVT 98.9%, TT cell leakage 18.56 uW, 84990 cells, clk port skew 92.6 ps, reg_clk port skew 19.8 ps
   LAYOUT REPORT SELF-TEST PASS: 4 of 4 bad inputs failed

   hold probe at FF, 36571 ends with a hold check
   buffered: ends whose worst hold path passes through a hold buffer
   separation: capture clock (late, with hold uncertainty, less pessimism removal) minus launch clock (early), ps
   kind      ends  buffered  mean hold time (ps)  from a port  buffered ends from a register or macro by separation: <-20 -20..0 0..10 10..20 20..40 40..80 >=80
   macro      1949       517                 50.0            0       0    295      0      6    195     21      0
   data      17051      6936                  2.6          579       0      0      1     47   3872   2377     60
   scan_in   17060      2371                  7.4            8       0      0     48   2002    299     14      0

Three of every four hold buffers lead to flop data pins. Of the 6,357 buffered data
ends launched from a register or macro, 6,309 have a separation of 20 ps or more, of
which the hold uncertainty is 8 ps: their capture clock comes 12 ps or more after the
launch clock once the common path is removed, and the flow repairs to a 20 ps hold
margin on top. An example, read on the global-route database with placement estimates
while the run went on: the hold path from ``quantize.order_children[673]`` to
``quantize.align_children[673]`` launches at 264.9 ps and captures at 351.1 ps at FF,
less 17.5 ps of pessimism removal, with 36.9 ps of clock-to-output; the two registers
sit behind different clock gates (``quantize.order_gate`` and ``quantize.align_gate``),
whose subtrees the tree builder did not balance against each other, and the path holds
three hold buffers. The 517 buffered macro ends answer the SRAM
view's 50 ps hold time, with little skew, and the scan-in ends sit at 10 to 20 ps, the
uncertainty and the short hop from the previous flop. A tree that balances the gated
subtrees more closely, or a smaller repair margin, would save most of the data-end
buffers; neither was run, so the number saved is not known.

Project scripts
---------------

From ``make release`` at ``ee75354``:

.. code-block:: text

   PASS: floorplan targets met
   XCHECK PASS: 292 core and 66 register-port checks, 0 unknown outputs, 0 errors
   XCHECK SELF-TEST PASS: 2 of 2 bad inputs failed
   SCAN SHIFT PASS: chains 2424/2425/2425/2425/2425/2411/2425/100 flops, parity niiiiiin (i inverting), 0 mismatches, 0 trace problems
   SCAN SHIFT SELF-TEST PASS: the broken link fails the trace and the simulation
   LAYOUT REPORT PASS: SLVT 4.3%, RVT 87.1%, TT cell leakage 51.82 uW, 84990 cells, clk port skew 92.7 ps, reg_clk port skew 19.8 ps
   LAYOUT REPORT SELF-TEST PASS: 3 of 3 bad inputs failed
   LAYOUT REPORT PASS: SLVT 0.9%, RVT 98.9%, TT cell leakage 18.56 uW, 84990 cells, clk port skew 92.6 ps, reg_clk port skew 19.8 ps
   LAYOUT REPORT SELF-TEST PASS: 3 of 3 bad inputs failed

The first layout report is of the layout before the ECO stage, the second after it. The
layout report's port skew is its own measure (late arrival with derates, without the
sign-off's pessimism removal), not the sign-off's 46.3 ps.

Not run
-------

Timing of the block in a top, ATPG, IR drop with the top's grid and dynamic IR drop,
electromigration and the routed ECO that adds a cell (tried in route 6) were not run.

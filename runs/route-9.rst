Route 9: release 1.1
====================

Route 9 is ``make release`` at commit ``060e2eb`` in a clean clone, with an empty build
folder, on 8 threads (``NUM_CORES = 8``): synthesis to GDS, the ECO stage, ``signoff run
signoff/urson_bru.toml --release``, the floorplan check, ``make xcheck``, ``make
scan-shift`` on the final netlist, ``make layout-report`` before and after the ECO stage,
and ``make views`` with its check. It is the release run of release 1.1. Its inputs are
those of route 8's layout except the shift SDC's bound on the ``scan_en`` crossings and
the ``shift`` reset crossings in the sign-off configuration (see route 8); it gives the
same layout and the same sign-off figures.

Stages
------

Wall time from the flow's logs. The machine was slower than route 8's: global and
detailed routing took 17 and 77 minutes, against 13 and 66.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - Synthesis (Yosys, then the flow's netlist step)
     - 1:20, 0:15
   * - Floorplan, scan replacement, macros, taps, power grid
     - 1:02 in all
   * - Global placement
     - 3:25
   * - Placement repair (scan stitching and the scan enable tree), detailed placement
     - 0:45, 0:46
   * - Clock tree and its repair
     - 4:03
   * - Global route with repair
     - 17:21
   * - Detailed route
     - 1:16:50 (33.9 GB)
   * - Fill, finish reports (before and after the ECO stage)
     - 4:23, 4:36

``make release`` started at 20:18 UTC and its sign-off ended at 22:42; the scripts and
views took until 23:21. The databases
that the flow hashes match route 8's where route 8 recorded them: global placement
gives ``3_3_place_gp.odb`` with the SHA-1 prefix ``96e1ec0a96e6``, as in routes 7 and 8.

.. code-block:: text

   Scan enable tree: 17136 sinks (17060 scan flop SE pins, 76 clock gate test pins, 0 other), 4 levels below the port buffer, buffers by level 1/8/64/512, 586 buffers, longest branch 95.7 um, trunk 109.6 um
       Completing 100% with 0 violations.
   Elapsed time: 1:16:50[h:]min:sec. CPU time: user 32808.18 sys 1083.70 (735%). Peak memory: 33893144KB.
   ==== hold pass, before: setup 164.3 ps (0 endpoints), hold 3.4 ps (0 endpoints), slew 0, capacitance 0
   ==== setup pass, before: setup 5.4 ps (0 endpoints), hold 31.8 ps (0 endpoints), slew 0, capacitance 0
   Vt recovery: 22673 candidates, 21891 swapped to RVT, 782 kept
   Vt recovery by class: logic 8136, decap 8465, fill 5290, tap 0
   ==== after Vt recovery: setup 8.0 ps (0 endpoints), hold 31.6 ps (0 endpoints), slew 0, capacitance 0

The scan enable step after the clock tree found the tree's hold at FF within its
margin and added no trunk buffer; its setup report at SS gives the same worst ends as
route 8.

Sign-off
--------

.. code-block:: text

   signoff 1.6d: urson_bru (block, asap7); logs in /var/cache/urson-bru/clean/build/signoff/release
   PASS  crossings    11 of 11 items passed, 185 s
   PASS  slack        36 of 36 items passed, 220 s
   PASS  mutants      2 of 2 items passed, 276 s
   PASS  lvs          7 of 7 items passed, 329 s
   PASS  gatesim      22 of 22 items passed, 351 s
   PASS  ir           2 of 2 items passed, 581 s
   PASS  drc          3 of 3 items passed, 743 s
   PASS  constrained  19 of 19 items passed, 843 s
   PASS  clocks       16 of 16 items passed, 844 s
   PASS  record       20 of 20 items passed, 0 s
   figures: bench_cycles=816 bench_banks=8 bench_level_parents=96 bench_level_cycles=103 synth_cells=63711 die_area_um2=52695 core_area_um2=50718 cell_area_um2=12756 wire_length_um=7.8977e+05 power_mw=78.931 period_ns=0.94118 setup_slack_ns=0.008008 hold_slack_ns=0.006045 timed_endpoints=90296 exceptions=25 excepted_endpoints=34644 max_delays_ns=5.9412 level_drain_cycles=7
   SIGNOFF PASS urson_bru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check that applies passed, ``record`` among them: each figure of
``runs/signoff.csv`` (renewed on route 8's layout) held within its 2%, and every figure
above equals route 8's. From the sign-off's items:

* setup at SS +8.0 ps (``merge.held_boxes[704]`` to ``merge.pair_second[4][29]``), hold
  at FF +6.0 ps (``box_store.bank[2].request_row[5]`` to the macro's ``addr_in[5]``),
  in both modes;
* port-register skew on ``clk`` 18.98 ps at SS (at most 47.06 ps, 823 registers), on
  ``reg_clk`` 20.8 ps; clock-pin slew at TT 59.2 ps (at most 60 ps);
* ``scan_en`` in ``shift`` (``timing/shift/SS/setup.rpt``): worst setup at SS +2.106 ns
  at ``merge.pair_gate.gate/SE``, through the port buffer and four tree levels, the same
  path as route 8's.

The ``scan_en`` hold at FF was not read again from a modified session script in this
run; route 8 gives +81.2 ps on ``clk`` and +189.2 ps on ``reg_clk`` on the same layout.

Scripts and views
-----------------

.. code-block:: text

   PASS: floorplan targets met
   XCHECK PASS: 292 core and 66 register-port checks, 0 unknown outputs, 0 errors
   XCHECK SELF-TEST PASS: 2 of 2 bad inputs failed
     17060 scan flops, 17060 on chains, 0 off chains, 0 other flops
   SCAN SHIFT PASS: chains 2424/2425/2425/2425/2425/2411/2425/100 flops, parity niiiiiin (i inverting), 0 mismatches, 0 trace problems
   SCAN SHIFT SELF-TEST PASS: the broken link fails the trace and the simulation
   LAYOUT REPORT PASS: SLVT 4.3%, RVT 89.2%, TT cell leakage 47.28 uW, 82837 cells, clk port skew 36.9 ps, reg_clk port skew 29.6 ps
   LAYOUT REPORT PASS: SLVT 0.8%, RVT 99.0%, TT cell leakage 17.59 uW, 82837 cells, clk port skew 37.0 ps, reg_clk port skew 29.6 ps
   check_views: PASS
   check_views: self-test PASS, 23 planted faults seen

The two layout reports are before and after the ECO stage; their cell classes equal
route 8's (13,721 hold buffers, 4,358 repair buffers, 37,105 other logic, 5,892 flop
inverters). The views' own timing reports give setup +8.0 ps at SS and hold +6.0 ps at
FF in ``func``, and ``scan_en``'s worst setup +2,106.0 ps on ``clk`` in ``shift`` at
SS. The FAIL lines in the log belong to the view check's self-test, whose planted
faults (a truncated report, a hold report with max paths, a wrong clock period,
unconstrained endpoints and 19 more) each fail as they must. ``make release``
ended at 23:21 UTC, 3 hours 3 minutes after it started, with no failing step (make
reported no error, and each step's status feeds the target's).

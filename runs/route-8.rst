Route 8: scan enable timed in shift
===================================

Route 8 lays out the frozen RTL (``cf8a451``) inside the frozen outline again, with
``scan_en`` timed in the ``shift`` mode and distributed by a tree built from the
placement of its sinks (``flow/scripts/scan_enable_tree.tcl``), in place of release
1.0's chain of slew buffers. It ran as ``make release`` in a clean clone, twice: the
first attempt at ``abd79e7`` from an empty build folder stopped in the ECO stage, and
the second at ``f4d5b19`` rebuilt from placement repair on, reusing synthesis to global
placement by their content stamps. Sign-off ran on that layout at ``ee1ec31``, whose
shift SDC bounds the crossing paths of ``scan_en`` that the earlier commits had made
false.

First attempt at abd79e7
------------------------

``make release`` from an empty build folder reached the ECO stage and stopped there:

.. code-block:: text

   [WARNING STA-1652] .../6_final.spef line 344027, pin scan_enable_tree_4_276:78 not found.
   ==== hold pass, before: setup 164.3 ps (0 endpoints), hold 3.4 ps (0 endpoints), slew 0, capacitance 0
   Error: eco.tcl, 165 invalid command name "NULL"

Two causes. Each tree buffer's output net had the buffer's own name, so a SPEF node
``scan_enable_tree_4_276:78`` (node 78 of that net) read as a pin of the buffer, and
every tree net lost its parasitics in the ECO stage's timing (sign-off extracts and
reads SPEF alike). The nets now take the suffix ``_net``. And the ECO stage's hold pass
took the worst hold end at FF (+3.4 ps, inside its 5 ps margin) to be a cell pin; that
end was a port, which has no instance. The pass now stops there with a message, as it
does for any end that it cannot mend by a clock buffer's flavor. Both fixes are in
``f4d5b19``. Up to routing the attempt gave the figures that the second run repeats
(below): global route 925,968 um with 0 overflow, detailed route 789,769 um with 0
violations in 1:07:14 and 34.0 GB, and the finish stage's timing in ``func`` +1.9 ps
setup at SS and +3.4 ps hold at FF before the ECO stage.

Stages
------

On 8 threads (``NUM_CORES = 8``), wall time from the flow's logs of the run at
``f4d5b19``. Synthesis, floorplan and global placement were reused from the first
attempt by their stamps, since their inputs had not changed; global placement gives
the same database as route 7 (``3_3_place_gp.odb`` has the same SHA-1 prefix,
``96e1ec0a96e6``).

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - Placement repair (scan stitching and the scan enable tree), detailed placement
     - 0:46, 0:43
   * - Clock tree and its repair
     - 3:24
   * - Scan enable hold at FF and setup report at SS, in ``shift``
     - 0:24, 0:24
   * - Global route with repair
     - 13:06
   * - Detailed route
     - 1:05:32 (33.7 GB)
   * - Finish (fill, extraction, reports)
     - 4:30

.. code-block:: text

   Total          6055814       1365881           22.55%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 925968 um
   Total wire length = 789769 um.
       Completing 100% with 0 violations.

The scan enable tree
--------------------

From the placement repair step's log and the step after the clock tree:

.. code-block:: text

   Scan enable tree: 17136 sinks (17060 scan flop SE pins, 76 clock gate test pins, 0 other), 4 levels below the port buffer, buffers by level 1/8/64/512, 586 buffers, longest branch 95.7 um, trunk 109.6 um
   [INFO RSZ-0038] Inserted 401 buffers in 142 nets.
   Scan enable tree: 17136 sinks, 5 buffer levels from the port (1/1/8/64/512), 586 buffers
   Scan enable hold at FF in shift: worst 87.9 ps, margin 40.0 ps
   Scan enable hold at FF in shift: 0 trunk buffers of BUFx2_ASAP7_75t_R added, worst 87.9 ps
   Scan enable setup at SS in shift: worst 2107.0 ps

The tree is five buffers deep from the port: the port buffer (``BUFx12f``), the top of
the tree (``BUFx12f``), two levels of ``BUFx6f`` and 512 leaf ``BUFx6f`` of 33 or 34
sinks each. Placement repair left it as built and inserted 401 buffers on other nets,
against 2,274 in route 7, most of which had formed the slew chain on ``scan_en``. With
placement estimates the tree's own delay meets hold at FF with 87.9 ps to spare (the
worst end is a flop behind a clock gate whose clock arrives 97 ps after the mean
arrival that the budget counts from), so the step added no trunk buffer. The worst
setup end at SS is a clock gate's test pin.

The ECO stage
-------------

.. code-block:: text

   ==== hold pass, before: setup 164.3 ps (0 endpoints), hold 3.4 ps (0 endpoints), slew 0, capacitance 0
   ==== after hold repair: setup 164.3 ps (0 endpoints), hold 3.4 ps (0 endpoints), slew 0, capacitance 0
   ==== setup pass, before: setup 5.4 ps (0 endpoints), hold 31.8 ps (0 endpoints), slew 0, capacitance 0
   ==== after setup repair: setup 10.2 ps (0 endpoints), hold 31.8 ps (0 endpoints), slew 0, capacitance 0
   Vt recovery: 22673 candidates, 21891 swapped to RVT, 782 kept
   Vt recovery by class: logic 8136, decap 8465, fill 5290, tap 0
   ==== after Vt recovery: setup 8.0 ps (0 endpoints), hold 31.6 ps (0 endpoints), slew 0, capacitance 0
   ECO: 214663 cells, no cell or net added, moved or resized

The worst hold end at FF (+3.4 ps) is inside the stage's 5 ps margin but is not a macro
pin, so the hold pass changed nothing; sign-off reads +6.0 ps there.

Sign-off
--------

``make release`` at ``f4d5b19`` was stopped when it reached sign-off, since its shift
SDC still made the crossing paths of ``scan_en`` false (fixed in ``ee1ec31``). The
layout was copied to a checkout at ``ee1ec31`` with ``signoff/urson_bru.toml`` as it
was committed next, and sign-off ran there. The first run, ``signoff run --record``
(which renewed ``runs/signoff.csv``), failed one check:

.. code-block:: text

   FAIL  crossings    8 of 9 items passed, 172 s
           fail unlisted/shift: 2 crossings with no [[crossing]] entry: reg_rst_n (asynchronous) to reg_reset_sync.first_stage (reg_clk), rst_n (asynchronous) to core_reset_sync.first_stage (clk).
   figures: ... cell_area_um2=12756 wire_length_um=7.8977e+05 power_mw=78.931 period_ns=0.94118 setup_slack_ns=0.008008 hold_slack_ns=0.006045 timed_endpoints=90296 exceptions=25 excepted_endpoints=34644 max_delays_ns=5.9412 level_drain_cycles=7
   SIGNOFF FAIL urson_bru (not signed off): 27 passed; failed: crossings; not applicable: frozen, antenna, rebuilt, levels, faults, record

With ``scan_en`` no longer held at 1 in ``shift``, each reset pin reaches its
synchronizer's first stage through the scan flop's data input in that mode too. The
reset entries were listed for ``func`` alone, so each now has a ``shift`` twin with its
reason; ``signoff run --only crossings`` then passed 11 of 11 items.

With the renewed ``runs/signoff.csv`` and the ``shift`` reset entries, ``signoff run
--release`` on the same layout passed:

.. code-block:: text

   PASS  crossings    11 of 11 items passed, 158 s
   PASS  slack        36 of 36 items passed, 231 s
   PASS  clocks       16 of 16 items passed, 801 s
   PASS  constrained  19 of 19 items passed, 802 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS urson_bru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed as well (``drc``, ``lvs``, ``ir``, ``power``, ``gatesim``,
``equiv``, ``bench``, ``mutants``, ``coverage``). Its ``clocks`` check reads the
port-register skew on ``clk`` as 18.98 ps at SS (at most 47.06) and the clock-pin slew
at TT as 59.2 ps (at most 60). The floorplan check, ``make xcheck``, ``make
scan-shift``, ``make layout-report`` and ``make views`` (23 planted faults seen) passed
on the same layout. ``make release`` from an empty build folder at the commit that adds
this record has not been run yet; the layout comes from ``f4d5b19``, whose flow inputs
differ only in the shift SDC, which the clock tree stage's scan enable step reads for
the hold of ``scan_en`` on each clock's own registers. That step found 87.9 ps of hold
and added nothing, and the changed lines only bound the cross-clock paths, which had no
hold check before or after.

Sign-off's own shift reports give the worst ``scan_en`` path at SS, a clock gate's test
pin (from ``timing/shift/SS/setup.rpt``):

.. code-block:: text

                              2.0000    2.4973 ^ input external delay
     1    2.6045    0.0250    0.0102    2.5075 ^ scan_en (in)
     1   21.4766    0.0368    0.0308    2.5383 ^ scan_enable_root/Y (BUFx12f_ASAP7_75t_R)
     8   76.7393    0.1158    0.0892    2.6276 ^ scan_enable_tree_1_0/Y (BUFx12f_ASAP7_75t_R)
     8   32.9057    0.0957    0.1645    2.7921 ^ scan_enable_tree_2_0/Y (BUFx6f_ASAP7_75t_R)
     8   15.8889    0.0480    0.0728    2.8649 ^ scan_enable_tree_3_3/Y (BUFx6f_ASAP7_75t_R)
    33   50.7581    0.1398    0.0859    2.9508 ^ scan_enable_tree_4_26/Y (BUFx6f_ASAP7_75t_R)
                    0.1624    0.0309    2.9817 ^ merge.pair_gate.gate/SE (ICGx1_ASAP7_75t_R)
                                        2.9817   data arrival time
                                        5.0876   data required time
                                        2.1060   slack (MET)

Sign-off's hold report at FF lists the five worst ends of each group, none of them on
``scan_en``. Its own session script (``timing/shift/FF/sta.tcl``), with one
``report_checks -from [get_ports scan_en] -path_delay min`` added before its end, gives
the worst ``scan_en`` hold at FF:

.. code-block:: text

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: box_store.bank[7].read_box[57]$_DFF_P_
                                 0.0000    0.2465 v input external delay
        1    2.4545    0.0097    0.0037    0.2502 v scan_en (in)
        1   21.3266    0.0073    0.0128    0.2630 v scan_enable_root/Y (BUFx12f_ASAP7_75t_R)
        8   76.1417    0.0327    0.0514    0.3144 v scan_enable_tree_1_0/Y (BUFx12f_ASAP7_75t_R)
        8   27.7922    0.0328    0.0567    0.3711 v scan_enable_tree_2_6/Y (BUFx6f_ASAP7_75t_R)
        8   14.6719    0.0185    0.0303    0.4014 v scan_enable_tree_3_48/Y (BUFx6f_ASAP7_75t_R)
       34   35.5293    0.0379    0.0282    0.4296 v scan_enable_tree_4_391/Y (BUFx6f_ASAP7_75t_R)
                       0.0380    0.0008    0.4305 v box_store.bank[7].read_box[57]$_DFF_P_/SE (SDFHx1_ASAP7_75t_R)
                                           0.4305   data arrival time
                                           0.3493   data required time
                                           0.0812   slack (MET)

On ``reg_clk`` the worst ``scan_en`` hold at FF is +189.2 ps, and setup at SS +2,251 ps.

Figures against release 1.0
---------------------------

From sign-off and ``scripts/layout_report.py`` on the layout after the ECO stage,
against route 7 (release 1.0).

.. list-table::
   :header-rows: 1

   * - Figure
     - Route 7
     - Route 8
     - Why it moved
   * - Setup at SS, hold at FF (sign-off)
     - +8.0 ps, +8.8 ps
     - +8.0 ps, +6.0 ps
     - another layout; both within the ECO stage's margins
   * - ``scan_en`` in ``shift``
     - untimed (probe: setup -668.5 ps at SS, hold -192.8 ps at FF)
     - setup +2,106 ps at SS, hold met at FF
     - timed, and distributed by the tree
   * - Standard cells
     - 84,990
     - 82,837
     - the slew chain on ``scan_en`` (about 1,870 repair buffers) gave way to the 586
       tree buffers; fewer hold buffers
   * - Repair buffers (the tree's 586 among them)
     - 5,672
     - 4,358
     - as above
   * - Hold buffers
     - 14,558
     - 13,721
     - 12,375 after the clock tree against 13,347, and 26 at global route against
       1,211; the rest by the layout report's count
   * - Hold buffers by the ends they lead to (macro, data, scan-in, mixed)
     - 509, 10,751, 1,377, 1,921
     - 487, 9,638, 1,484, 2,112
     - as above
   * - Flop inverters, other logic
     - 5,351, 37,646 (route 6)
     - 5,892, 37,105
     - the layout report classes an inverter by what drives it, after repair
   * - Cell area (sign-off)
     - 13,009 um²
     - 12,756 um²
     - fewer buffers
   * - Wire after detailed routing
     - 785,041 um
     - 789,769 um
     - the tree's branches
   * - Power at TT on the workload
     - 78.87 mW
     - 78.93 mW
     - ``scan_en`` does not switch in the workload
   * - TT leakage in standard cells, before and after recovery
     - 51.8 uW, 18.6 uW
     - 47.3 uW, 17.6 uW
     - fewer cells; recovery moved 21,891 cells to RVT against 26,224
   * - Vt mix after recovery (SLVT, RVT, LVT)
     - 0.9%, 98.9%, 0.2%
     - 0.8%, 99.0%, 0.2%
     -
   * - Port-register skew at SS, layout report's measure (``clk``, ``reg_clk``)
     - see route 7
     - 37.0 ps, 29.6 ps
     - sign-off's figure is in its ``clocks`` check (passed)
   * - Timed endpoints, exceptions (sign-off)
     - 73,160, 22
     - 90,296, 25
     - ``shift`` now times every SE pin and clock gate test pin, and bounds the
       ``scan_en`` crossings with two maximum delays and two hold exceptions


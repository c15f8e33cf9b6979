Route 12: the leaf-cluster clock tree to sign-off
=================================================

Route 12 is ``make signoff`` at commit ``e66fc8f`` on 8 threads, restarted by the stage
stamps at placement repair (the scan stage), on the results of route 10 up to global
placement (SHA-1 prefix ``96e1ec0a96e6``, as in route 9). It is the first routed layout
of the leaf-cluster tree in the form of trial F (``runs/clock-groups.rst``).

Stages: placement repair and detailed placement 1:36, clock tree 5:25, global route
9:31, detailed route 52:52 (32.2 GB, 0 violations), then fill, the final reports and the
ECO stage. The ECO stage's own timing on the extracted routes:

.. code-block:: text

   ==== hold pass, before: setup 167.0 ps (0 endpoints), hold 12.0 ps (0 endpoints), slew 0, capacitance 0
   ==== setup pass, before: setup 9.4 ps (0 endpoints), hold 46.0 ps (0 endpoints), slew 0, capacitance 0
   Setup: 13 cells one flavor faster in 13 rounds
   Vt recovery: 21766 candidates, 21011 swapped to RVT, 755 kept
   ==== after Vt recovery: setup 20.2 ps (0 endpoints), hold 46.1 ps (0 endpoints), slew 0, capacitance 0

Sign-off (``build/signoff/full``), then ``signoff run --record``, which renewed
``runs/signoff.csv`` on this layout:

.. code-block:: text

   FAIL  goals        5 of 6 items passed, 0 s
   FAIL  record       17 of 20 items passed, 0 s
   figures: ... cell_area_um2=11919 wire_length_um=7.753e+05 power_mw=79.616 period_ns=0.94118 setup_slack_ns=0.020159 hold_slack_ns=0.011908 timed_endpoints=92735 exceptions=25 ...
   SIGNOFF FAIL urson_bru (not signed off): 27 passed; failed: goals, record

Every other check passed, equivalence, gate simulation, DRC, LVS, IR and ``clocks``
among them. ``record`` failed only because the figures were release 1.1's; the rerun
with ``--record`` wrote them. The goal that fails is ``power_mw`` (79.616 mW against at
most 78.9). ``make power-shares`` gives the cause: the clock tree takes 6.92 mW (2,268
cells), against 6.06 mW (2,960 cells) in route 9, since the gates now sit at the leaves
and every level above them runs free; the hold buffers fall from 0.54 to 0.36 mW.

``make layout-report`` on the layout after the ECO stage fails on one bar:
``budget: 7132 hold buffers, more than 6860``. Global route added 554 of them to the
clock-tree stage's 6,578.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (route 9)
     - Route 12
     - Target
   * - Gates against free registers, SS / FF
     - -27.5 to +89.8 / -17.7 to +41.6 ps
     - worst +24.4 / -14.7 ps (worst copy -33.0 / -20.2 ps)
     - at most 30 ps, met
   * - clk register spread, SS / FF
     - 122.4 / 65.0 ps
     - 62.4 / 38.4 ps
     -
   * - Hold buffers
     - 13,721
     - 7,132 (6,112 to data pins, 434 to scan inputs, 360 to macros)
     - at most 6,860, missed
   * - Standard cells, cell area
     - 82,837; 12,756 um2
     - 75,514; 11,919 um2
     - lower, met
   * - Power at TT (clock tree, hold buffers)
     - 78.93 mW (6.06, 0.54)
     - 79.62 mW (6.92, 0.36)
     - lower, missed
   * - TT leakage after recovery
     - 17.6 uW
     - 15.5 uW
     - reported
   * - Setup at SS after recovery
     - +8.0 ps
     - +20.2 ps
     - at least +20 ps, met
   * - Hold at FF, both modes
     - +6.0 ps
     - +11.9 ps
     - at least +6.0 ps, met
   * - Clock-pin slew at TT
     - 59.2 ps
     - 52.3 ps
     - at most 54 ps, met
   * - Port-register skew, SS
     - 19.0 ps
     - 24.6 ps
     - at most 47.1 ps, met

Not run in route 12: the scan shift, xcheck and the views, which ``make signoff`` runs
after the layout reports; the layout report's self-test on this layout. The hold
margin was not measured again on this layout (extracted hold before the ECO stage was
12.0 ps against the flow's 20 ps after global route). Two targets are missed after
this attempt: hold buffers (by 272) and power.

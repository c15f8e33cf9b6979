Route 3: a clean checkout to GDS and a full sign-off run
=========================================================

``make signoff`` ran from a clean clone at commit ``d92d251`` (RTL ``cf8a451``) with the
clock tree settings of the clock tree study, a hold margin of 20 ps, a setup margin of
10 ps and slew and capacitance margins of 20%.

.. code-block:: text

   Total Overflow 0 on every layer, 22.48% usage
   [INFO DRT-0199]   Number of violations = 0.
   5_2_route.log: Elapsed time: 1:12:50, Peak memory: 33945864KB
   SIGNOFF FAIL urson_bru (not signed off): 24 passed; failed: rtl, slack, clocks, electrical; open: record
   fail port_skew/func/SS/clk: 0.054175 ns (at most 0.047059),
        box_store.bank[1].request_wdata[113]$_DFF_P_/CLK at 0.5189, mean 0.4647; 2 of 821 port registers over

Every other failure of that run was a pending row that no longer failed: setup is +8.1 ps
at SS, hold +0.1 ps at FF, the clock-pin slew and the pin slews now pass, and the RTL
comparison passes. Power is 79.08 mW and the bench, gate-level simulation, equivalence,
crossings, DRC, LVS, IR drop and routing checks pass. The project's scripts passed:
floorplan targets, the four-state reset check and the shift simulation through all eight
chains.

The remaining miss is a scan-chain head. The first flop of chain 2 was a bank write
register behind its clock gate and a two-level subtree, and a chain's first and last flops
are port registers. The stitch now starts and ends every chain on the ungated register
nearest its scan port (commit ``b76cb64``).

Route 4 rebuilt the layout from the scan stage with that change. The flow's final report
gives +4.8 ps of setup at SS and -0.4 ps of hold at FF on one endpoint, and detailed routing
ended with 0 violations. Sign-off has not been run on route 4.

The ECO stage (``make eco``) was run in parts on route 3's layout without its detailed
routing step: the hold pass at FF inserted one buffer (hold 0.1 to 6.6 ps), and the setup
pass at SS resized 8 cells to a margin of 8 ps and swapped about 9,900 of 10,800 LVT and
SLVT cells to RVT.

Route 1: first pass to GDS and a full sign-off run
==================================================

The placed design of run place-2 (RTL ``da5fa5f``) was taken through scan
stitching, the clock tree, global and detailed routing, fill and GDS with the hooks of
``flow/config.mk`` on eight threads, and then through ``signoff run`` with every check.
The RTL had moved on by then (``0d6bfbd`` and ``cf8a451``), so the layout is older than
the RTL.

Layout figures:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Scan chains
     - 8 chains: 2,422 or 2,423 flops on ``clk`` (chains 0 to 6), 100 on ``reg_clk``
       (chain 7). ``scripts/scan_shift.py`` on the final netlist: SCAN SHIFT PASS
   * - Macro clocks
     - all ten lead their bank-side registers by 44 to 69 ps at SS, through one or two
       BUFx4, pin slew 77 ps
   * - Insertion delay, ``clk``
     - 513 to 740 ps at SS, 266 to 387 ps at FF
   * - Hold buffers
     - 12,588 (11,940 after the tree, 648 at global route), 3.1% of cell area
   * - Global route
     - overflow 0 on every layer, 23% usage
   * - Detailed route
     - 0 violations after six iterations, 804,778 um of wire, 77 minutes

The first chain order, by location alone, joined flops of different clock-gate branches,
and about 5,000 scan hops missed hold. Hold repair stopped at 15,350 buffers
(RSZ-0060). Chains ordered by clock gate first and by location within each gate's
group removed most of them.

Sign-off (``signoff run signoff/urson_bru.toml``, 15 minutes):

.. code-block:: text

   SIGNOFF FAIL urson_bru (not signed off): 21 passed; failed: rtl, structure, power, ir,
   slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults
   fail setup/func/SS: -0.086753 ns (at least 0), node_ready to packer.skid_gate.gate/ENA;
   3 of 36143 endpoints miss, by 0.1411 ns in all
   fail port_skew/func/SS/clk: 0.060756 ns (at most 0.047059); 263 of 821 port registers over
   fail slew/func/TT: 108.2 ps (at most 60), box_store.bank[4].read_box[4]$_DFF_P_/CLK
   fail slew/func/SS: 19 pins over; worst regs.cfg_node_base[3]$_SDFF_PP0_/SI 0.3553 ns
   fail registers: 1476 of 16760 registers' next states differ from the RTL

Passed: lock, size, placement, design, grid, bench, macros, coverage, crossings,
equiv, parasitics, corners, mutants, lvs, gatesim (22 runs on the synthesized and final
netlists), routing, drc (0 violations; 54,871 markers in rules that stock blocks break
too), exceptions, constrained, sdc and goals. Hold is met at every corner (+0.8 ps at
FF). ``structure``, ``power`` and ``ir`` failed on configuration alone: the
specification's zero bits of the node were not listed under ``[[allow]]``, and the
power workload was not named as the bench names it. A rerun of those three checks with
the corrected configuration passed: 78.6 mW at TT on the workload, of which 65.0 mW in
the macros, and 1.16% static IR drop.

Causes and next steps:

- ``rtl`` and ``slack``: the layout predates the RTL fix that took ``node_ready`` off the
  clock-gate enables. Placement 4 of the current RTL met setup at global route after
  repair, with no overflow.
- ``clocks``: the tree balances gated and free branches coarsely (362 ps of skew on
  ``clk`` by ``report_clock_skew``, 187 ps by sign-off), and 32 register clock pins
  are driven with 108 ps slew at TT. The tree's buffer and cluster settings are next.
- ``electrical``: 19 scan inputs at the ends of long hops between clock-gate groups.
- ``record``: no figures are recorded until the layout is rebuilt on the current RTL.

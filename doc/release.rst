Releases
========

Release 1.1
-----------

Release 1.1 of Urson-BRU is commit ``060e2eb``: the hard macro of RTL commit
``cf8a451`` with ``scan_en`` timed in the ``shift`` mode within the scan port budget, on
a new layout inside the same outline, laid out and signed off by run route-9. Its one
change against release 1.0 is the scan enable:

* the ``shift`` mode times the change of ``scan_en`` at every SE pin and clock-gate
  test pin against 40% of the shift period on each clock, and the ``func`` mode holds
  it at 0;
* the flow distributes it with a buffer tree built from the placement of its sinks
  (586 buffers, five levels from the port), and meets its hold at FF at the root of
  the tree (``flow/scripts/scan_enable_tree.tcl`` and
  ``flow/scripts/scan_enable_hold.tcl``);
* the stage stamps cover each stage's recipe in ``flow/flow.mk`` as well.

At ``060e2eb``, ``make release`` ran in a clean clone with an empty build folder and
gave SIGNOFF PASS with the release bars (29 checks passed, ``record`` among them, with
the figures of ``runs/signoff.csv`` renewed on route 8's layout), and the floorplan
check, the reset simulation, the chain shift of the final netlist, the layout report
and the hand-off views with their check passed; the target ended with exit status 0.
The layout and every sign-off figure equal route 8's. The run took 3 hours 3 minutes on 8
threads, 77 minutes of it in detailed routing at a peak of 34 GB.

Against release 1.0: setup +8.0 ps at SS (unchanged), hold +6.0 ps at FF (was +8.8),
``scan_en`` setup +2,106 ps at SS and hold +81.2 ps at FF in ``shift`` (untimed before),
port-register skew 19.0 ps (was 46.3), clock-pin slew 59.2 ps at TT, 82,837 standard
cells (was 84,990), 78.93 mW (was 78.87). Run route-8's record gives each figure and
why it moved.

Contents and building are as for release 1.0, below. The integration notes' Scan
section gives ``scan_en``'s budget in place of release 1.0's window, and their Known
limits section the open items.

Release 1.0
-----------

Release 1.0 of Urson-BRU is the hard macro of RTL commit ``cf8a451``, laid out and
signed off by run route-7 at the release commit that the README names. It is the first
release handed to chip integration.

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Where
   * - RTL, frozen at ``cf8a451``
     - ``rtl/``, with the SRAM's simulation model in ``rtl/sim/``
   * - Testbench, cases and reference model
     - ``tests/``, ``model/``
   * - Constraints of the ``func`` and ``shift`` modes
     - ``constraints/``
   * - Flow settings and the project's floorplan, power-grid, clock, scan, repair and
       ECO scripts
     - ``flow/``
   * - Sign-off configuration and the locked limits
     - ``signoff/``
   * - Specification, interface, integration notes and the review table
     - ``doc/``
   * - Run records and the runs table
     - ``runs/``
   * - Hand-off views: GDS, abstract LEF, Liberty at SS and FF, netlist, SPEF, SDC and
       timing reports
     - built by ``make views`` into ``build/views/``, not committed

Building and checking
~~~~~~~~~~~~~~~~~~~~~

Install the tools that the README lists, check out the release commit beside the
locked limits, and run:

.. code-block:: text

   make signoff NUM_CORES=8

The target builds every stage from synthesis to GDS, runs the ECO stage, runs
``signoff run signoff/urson_bru.toml`` with every check, the project's own scripts and
``make views``, and fails if any of them fails. It takes two and a half to three hours on
8 threads and needs about 34 GB of memory during detailed routing. The sign-off's
``record`` check holds the figures in ``runs/signoff.csv`` within 2%. The release bars
are checked with:

.. code-block:: text

   signoff run signoff/urson_bru.toml --release --out build/signoff/release

At a release the design's own testbench must meet the mutant and coverage bars alone,
without the extra clock-gating bench.

Known limits
~~~~~~~~~~~~

The integration notes list the known limits and open items, and what was run and
what was not. In short:

* Setup at SS and the port-register skew pass with little margin (8.0 ps and 0.8 ps).
* Figures that rest on the SRAM's typical-only view are estimates.
* The block uses 1.16% of the 3% IR allowance, and the top's grid gets the rest.
* A routed ECO that adds cells does not stay local, so a late change needs a full
  detailed route.
* ``scan_en`` is not timed by sign-off, and its change misses the scan port budget
  (setup by 668 ps and hold by 318 ps at SS). It must change inside the window that the
  integration notes give, or with the clocks stopped. Release 1.1 closes this item.
* No ATPG has been run.
